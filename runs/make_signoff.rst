make signoff
============

``make signoff`` (``scripts/signoff.sh``) builds the partition and the top
from their sources to GDS, runs the sign-off command on each, then flat
timing, the scan shift simulation, the project's own checks, the four-state
check and the hand-off views. Each step runs even when an earlier one
fails, and ``build/signoff-all/summary.txt`` lists every step with its time
and result.

It has not yet been run end to end from a clean checkout. Its steps were
run one by one on the working tree, with these times:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make group-final`` (partition, synthesis to GDS, 4 threads)
     - 113 min
     - GDS, router clean
   * - ``signoff run signoff/voltri_group.toml -j 4``
     - 4.4 h, most of it the kit's extra DRC rules on one thread
     - OPEN but for ``record`` (runs/signoff/voltri_group.txt)
   * - ``make group-eco``, ``signoff run signoff/voltri_group_eco.toml -j 4``
     - 43 min for the sign-off run, main DRC rules
     - OPEN, mutants only (runs/signoff/voltri_group_eco.txt)
   * - ``make group-abstract``, ``make top-place`` to ``make top-final``
       (8 threads)
     - about 2 h, of which detailed routing 67 min
     - GDS
   * - ``signoff run signoff/voltri_lag.toml -j 5``, every check but DRC
     - 38 min
     - FAIL (runs/signoff/voltri_lag.txt)
   * - ``make top-eco``, ``signoff run signoff/voltri_lag_eco.toml -j 5``
       without DRC
     - 12 min for the sign-off run, and 39 min for frozen, lvs and levels (``-j 4``)
     - FAIL (runs/signoff/voltri_lag_eco.txt)
   * - the top ECO's DRC, main rules, ``-j 3``
     - over 4 h, not ended
     - not judged
   * - ``make flat-timing``
     - 8 min, four sessions side by side
     - FAIL (runs/flat/eco)
   * - ``make scan-sim-top``
     - 59 min, one thread
     - pass, 20 chains
   * - ``make checks``
     - 6 min
     - utilization fails (53.0%), channels, hold buffers and current density
       pass

A whole run from a clean checkout therefore takes about 11 hours before the
top's DRC, which alone ran past 4 hours, so it has not fitted in one
working session.
