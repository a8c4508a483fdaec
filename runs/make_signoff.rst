make signoff
============

``make signoff`` (``scripts/signoff.sh``) builds the partition and the top
from their sources to GDS, runs the sign-off command on each, then flat
timing, the scan shift simulation, the project's own checks, the four-state
check and the hand-off views. Each step runs even when an earlier one
fails, and ``build/signoff-all/summary.txt`` lists every step with its time
and result.

The base databases' whole sign-off runs go on in the background, each in
a folder of its own (``build/signoff/NAME_whole``), once a short run of
their extraction alone (``--only parasitics``) has given the ECO its
parasitics, and the script waits for them at the end.

It has not yet been run end to end. This session's build folder started
empty, and its steps were run one by one on the working tree, with these
times:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make group-final`` (partition, synthesis to GDS, 4 threads)
     - 64 min
     - GDS, router clean
   * - ``signoff run signoff/voltri_group.toml --only parasitics``
     - 3 min
     - extraction for the ECO
   * - ``make group-eco``
     - 24 min
     - GDS
   * - ``signoff run signoff/voltri_group_eco.toml -j 4 --record``
     - 28 min, DRC with the kit's main rules
     - OPEN, mutants only, the same figures as the earlier run (runs/signoff/voltri_group_eco.txt)
   * - ``make group-abstract GROUP_ABSTRACT_STAGE=6_final``
     - 1 min
     - views and insertion
   * - ``make top-place``, ``top-cts``, ``top-grt``, ``top-final`` (8 threads)
     - 9, 5, 7 and 43 min
     - GDS
   * - ``signoff run signoff/voltri_lag.toml --only parasitics``
     - 2 min
     - extraction for the ECO
   * - base sign-off of the top, every check but drc, lvs, frozen, levels,
       bench, coverage and mutants (``-j 4``)
     - 8 min
     - OPEN (runs/voltri_lag_route_3.rst)
   * - ``make top-eco`` (the third attempt; runs/voltri_lag_eco.rst)
     - 28 min
     - GDS, router clean
   * - the top ECO's sign-off run, every check but DRC (``-j 6``)
     - 22 min, of which LVS 20
     - FAIL on a stale pending row, since removed; slack, electrical and
       levels open (runs/signoff/voltri_lag_eco.txt)
   * - the top ECO's DRC, main rules (``-j 6``, own ``--out``)
     - 30 min
     - every rule passes (runs/signoff/voltri_lag_eco_drc.txt)
   * - ``make flat-timing``, ``make checks``
     - 4 and 1 min
     - FAIL (runs/flat/eco); utilization fails, the other checks pass
   * - ``make scan-sim-top``
     - not run on these netlists
     - 

The base partition's whole run with the kit's extra DRC rules took 4.4
hours in an earlier session and was not run again. The partition, the
ECO and the top through detailed routing took about 3 hours here, on a
machine that ran the partition's flow in 64 minutes where an earlier one
took 113.
