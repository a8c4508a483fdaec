Eighth partition
================

The eighth partition is the repaired RTL of commit af9a245 (run record
"RTL repairs after layout") laid out from synthesis on the outline that
the plan derives from it, 1,440 x 2,729.16 um with 718 rows (Plan of
VOLTRI-LAG, "Outlines"). ``make group-final`` took 105 minutes on 4
threads, 79 of them in detailed routing, and ``make signoff
SIGNOFF_RECORD=1`` then ran the partition's extraction, ECO, views and
whole sign-off runs.

Synthesis and routing
---------------------

The 16-word lane buffers raised the synthesized partition from 1,895,226
to 2,034,373 um2 (SRAMs included) and from 49,786 to 55,196 cells, buffers
and ties aside. Global routing had no overflow (Metal2 at 58.8%, Metal3 at
37.1%), and the repair at that stage ended with setup met on the flow's
estimate. Detailed routing went from 18,712 violations to 0 in five
iterations. The antenna repair then found 32, 5 and 1 violations in three
rounds, each followed by another detailed route, which is most of the
longer run time.

::

   [INFO GRT-0018] Total wirelength: 5945882 um
   [INFO DRT-0199]   Number of violations = 18712.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 32 antenna violations.
   [INFO GRT-0012] Found 5 antenna violations.
   [INFO GRT-0012] Found 1 antenna violations.

ECO
---

On the base's sign-off extraction, ``eco_slew.tcl`` sized up two SRAM
input drivers and repaired 142 hold endpoints with 140 cells. One of the
sized drivers no longer fitted at its place, and legalization put it one
row up, which the ECO's frozen placement counts as a change.

::

   eco_slew: place29644   sg13g2_buf_1 -> sg13g2_buf_2, net net29640 at 0.262 of its limit (was 0.894)
   eco_slew: place29638   sg13g2_buf_1 -> sg13g2_buf_2, net net29634 at 0.239 of its limit (was 0.831)
   eco_slew: 140 cells added by hold repair
   eco_slew: place29638 moved from 381120 260820 to 381600 264600

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO
   * - setup, func, slow
     - +0.065 ns
     - +0.067 ns
   * - hold, fast
     - -0.027 ns on 6 of 22,652 endpoints, scan paths in the reader
     - +0.045 ns
   * - synthesized cells, buffers and ties aside
     - 55,196 against 51,000
     - 55,196 against 51,000
   * - frozen placement
     - not judged
     - 1 cell moved
   * - utilization, final database
     - not judged
     - 52.01% (``make check-utilization``)
   * - power, workload
     - 58.76 mW
     - 58.77 mW
   * - IR drop
     - not read
     - 0.08%

Every other check of the ECO's whole run passed: LVS, DRC with the kit's
main rules, antennas, routing, electrical (19 of 19), clocks, the grid,
equivalence, gate-level benches (20 of 20), mutants (27 of 30 and 20 of
20) and coverage (100% of lines and branches). Its verdict was SIGNOFF
FAIL on ``frozen``, with ``size`` open.

::

   FAIL  frozen       6 of 7 items passed, 373 s
           fail placement: 1 changes: place29638 (was 381.12 260.82 MX, is 381.6 264.6 R0)
   PASS  slack        42 of 42 items passed, 628 s

The utilization misses by 0.01 points. The outline's estimate from
synthesis was 51.8%, and the routed cells and the ECO's hold buffers took
the rest. Each lane buffer entry on a clock gate of its own, in place of an
enable multiplexer on each of its flip-flops, synthesized to 50,684 cells
and 1,951,192 um2 in a build apart, which would meet both the size bar and
the utilization with a new outline. That RTL has not been laid out.

The base's whole run passed DRC with the kit's extra rules in 3.2 hours,
and every other check but ``size`` and ``slack`` (SIGNOFF FAIL, 26 checks
passed; both misses now stand in signoff/pending).
