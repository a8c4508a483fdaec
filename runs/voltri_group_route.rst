Clock tree and routing of voltri_group
======================================

Both runs below went from synthesis to GDS with ``make group-final`` on 4
threads, with the settings of ``flow/voltri_group/config.mk``. Flow figures
(WNS, hold) come from the flow's own repair at global routing, with
estimated parasitics and both corners loaded. Sign-off figures come from
``signoff run signoff/voltri_group.toml`` on the routed database, with
parasitics extracted at slow and fast, one corner a session.

Clock tree
----------

The tree starts at the ``clk`` pin in the middle of the east edge, which is
the tap that the top's H-tree reaches. The kit's fanout limit of 8 holds on
clock nets too, so leaves take at most six sinks
(``CTS_CLUSTER_SIZE = 6``) and root buffers stand at most 100 um apart. The
tree builder puts the 34 clock gates on a tree of their own and builds the
gated branches below them. At slow, a register sees about 2.0 to 2.2 ns from
the tap (the recovery path in the trial's sign-off report reaches a
``frame_row`` flop at 2.19 ns).

Each SRAM's clock pins are taken off the net before the tree is built
(``clock_pre.tcl``) and hung on a leaf buffer of their own afterwards
(``clock_post.tcl``). The plan asks for each SRAM on the same leaf as its
capture flip-flops (review R14), but those flops sit behind the clock gate
``u_capture_gate`` while the SRAM runs on the free clock, so no leaf can serve
both. The SRAM's buffer hangs on the net that clocks the capture flops' gate.
It then sees the capture flops' arrival less the gate and its small tree,
which gives the read path margin and the write inputs hold margin.

Timing is repaired only after the tree, with the SDC read again, because the
port budgets count from the registers' mean arrival.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - CTS WNS (ns)
     - global route WNS (ns)
     - overflow
     - router violations
     - hold buffers
     - utilization
     - time
   * - trial
     - a21ddaf
     - +0.005
     - +0.001
     - 0
     - 0 after 4 rounds
     - 523
     - 52.9%
     - 89 min
   * - final
     - 5d366e2
     - +0.153
     - +0.271
     - 0
     - 0 after 4 rounds and two antenna rounds
     - 788 (1.01% of the cell area)
     - 53.0%
     - 113 min (84 in detailed routing)

Trial run
~~~~~~~~~

Global routing met with no overflow (Metal2 58%, Metal3 37%, Metal4 25%,
Metal5 3%), and detailed routing ended with no violation. A sign-off run of
the timing, routing and deck checks on the trial gave::

    fail setup/func/slow_1p08V_125C: -0.61383 ns, u_reader.buffer_read[1]$_DFFE_PN0P_/Q
         to u_reader.eg_data[5]$_DFFE_PN0P_/D; 3 of 20390 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.013519 ns, u_cell_buffer.rd_row[42]$_DFF_P_/Q
         to u_queues.g_group[6].info_row[1][111]$_DFFE_PP_/SCD
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_queues.g_group[4].u_cell_gate.u_gate/GATE
         2.653 ns (at most 2.507), ANTENNA_80/A
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], ...
    fail unread_input: 8 unread inputs ...: cfg_wdata[24] ... cfg_wdata[31]
    PASS lvs, routing, antenna, parasitics, clocks, sdc, constrained, exceptions, macros

The setup miss is a path that global routing had left at +0.001 ns. Its
extracted delays put a ``nor2_1`` with ten loads at 2.0 ns and an ``inv_1``
with 162 fF at 1.9 ns::

    2.7674 ^ u_reader.buffer_read[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    6.0659 ^ _165325_/Y (sg13g2_nor2_1)     fanout 10, 181 fF, slew 2.30 ns
    7.9282 v _179194_/Y (sg13g2_inv_1)      fanout 5, 162 fF, slew 1.33 ns
   10.1361 ^ u_reader.eg_data[5]$_DFFE_PN0P_/D
   -0.6138   slack (VIOLATED)

The slew misses are enable nets that the antenna repair loaded with a diode
after the last repair. The scan ports were stitched after the flow had
buffered the ports, so six of them reached their flops directly.

A gate-level simulation of the workload on the trial's netlist sent frames
with zero payloads. The cause was our first ``clock_post.tcl``, which hung
each SRAM on a leaf of the gated capture clock, so the SRAM wrote only in
cycles that captured a read. The SRAMs now hang on the free clock as
described above.

Fixes for the final run: repair aims 0.3 ns beyond setup and 20% inside the
slew and capacitance limits (``SETUP_SLACK_MARGIN``, ``SLEW_MARGIN``,
``CAP_MARGIN``), every scan port gets a buffer of its own after stitching
(``flow/voltri_group/scan.tcl``), and ``signoff/voltri_group.toml`` lists
``cfg_wdata[31:24]`` as unread, since no partition register field lies above
bit 23 (interface specification, partition registers). The trial's DRC was
stopped after two hours, so its deck results were not read.

Final run
~~~~~~~~~

The final run is the RTL of commit 5d366e2, which also moved the queue
manager's rounding after the descriptor read. Global routing again had no
overflow, and repair left +0.271 ns of setup and +0.050 ns of hold (flow
estimate). The router needed two antenna rounds (15 and then 1 violation,
42 diodes) and ended clean.

The final database holds 1,272,744 um2 of cells and 602,601 um2 of SRAM in a
core of 3,536,120 um2, so utilization is 53.0% against the specification's
52% (``make check-utilization``). Placement left 48.1%, and the tree and
repair added the rest. At 52% the same cells need a core of 3,606,430 um2,
which at the same width is 668 rows: the partition becomes 1,440.00 x
2,540.16 um (core 1,430.40 x 2,525.04 um). That outline is not built yet.

Sign-off of the final run
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/voltri_group.toml -j 6`` on the final database
(lines as printed in ``runs/signoff/voltri_group.txt`` up to commit 0bef25e;
the file now holds the base run of the 52% outline). Every check that
ended passed except two:

* ``electrical``: one pin over the slew limit at slow, in both modes::

      fail slew/func/slow_1p08V_125C: 1 pins over; worst
           u_cell_buffer.g_bank[0].u_sram.u_sram/A_DIN[14] 0.6063 ns (at most 0.5952)

  The pin is bank 0's write data. Sizing its driver up is the first item
  of the ECO.
* ``mutants``: 24 of 30, the open item of signoff/pending.

Timing passes in both modes at both corners with extracted parasitics:
setup +0.649 ns (func, slow) and hold +0.004 ns (fast). The gate-level bench
passes on the synthesized and the final netlist (22 of 22), as do
equivalence, the RTL comparison, LVS, routing, antennas, the grid and IR
drop (0.09%, 1.05 mV, against 1.5%). The scan shift simulation passes on the
final netlist through all four chains (``make scan-sim-group``, 13 min). The
DRC decks were still running when this record was written (two of them,
the latch-up and one other, had taken over 80 minutes each on one thread),
so DRC has no verdict yet, and neither has the run as a whole.
