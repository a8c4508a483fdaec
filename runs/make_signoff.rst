make signoff
============

``make signoff`` (``scripts/signoff.sh``) builds the partition and the top
from their sources to GDS, runs the sign-off command on each, then flat
timing, the scan shift simulation, the project's own checks, the four-state
check and the hand-off views. Each step runs even when an earlier one
fails, and ``build/signoff-all/summary.txt`` lists every step with its time
and result.

It has not yet been run end to end from a clean checkout. Its steps were
run one by one on the working tree, with these times on 4 flow threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make group-final`` (partition, synthesis to GDS)
     - 113 min
     - GDS, router clean
   * - ``signoff run signoff/voltri_group.toml -j 6``
     - over 2 h, DRC still running
     - every check that ended passed but ``electrical`` (one slew) and
       ``mutants`` (open); see ``runs/signoff/voltri_group.txt``
   * - ``make scan-sim-group``
     - 13 min
     - pass, 4 chains
   * - ``make check-utilization``, ``check-hold-buffers``,
       ``check-current-density`` on the partition
     - under 2 min each
     - 53.0% (fail), 1.01% (pass), 0.22 of the limit (pass)
   * - ``make group-abstract``, ``make top-final``
     - top stopped in detailed routing
     - no top GDS
   * - top sign-off, ``make flat-timing``, ``make scan-sim-top``,
       ``make handoff``
     - not run
     - need the routed top

A whole run therefore takes at least the partition's 113 minutes and its
sign-off of over two hours, and then the top's flow, whose detailed routing
alone was still running after 75 minutes.
