Routing of voltri_lag, fourth run
=================================

The third run (run record "Routing of voltri_lag, third run") and its ECO
left setup -0.524 ns in the member egress stages, hold -0.133 ns at fast on
scan paths from ``axil_clk`` into ``clk``, output hold -0.034 ns in
``shift``, the member table's SRAM clocked 2.4 ns before the registers
around it, and a partition at 53.0% of its core against the
specification's 52%. This run builds both levels again from synthesis: the
partition on its taller outline, then the top with the fixes below. The
partition ran ``make group-final`` and ``make group-eco`` on 4 threads, the
top ``make top-place``, ``make top-cts``, ``make top-grt``, ``make
top-final`` and ``make top-eco`` on 8.

Cause and fix
-------------

Wire values
~~~~~~~~~~~

At global routing the third top read -0.16 ns of setup, and its sign-off
extraction -0.73 ns on the same path. The path from
``gen_member[2].u_egress/order_read_ptr[1]`` runs down the arm into a slot
of ``gen_member[2].u_fifo`` 1.5 mm to the south and back to
``discard_left[4]``. Its longest net, 825 um on Metal4, extracts at
177 fF, of which 105 fF is coupling, where the kit's wire values give
137 fF.

``flow/voltri_lag/correlate_rc.tcl`` writes the wire resistance and
capacitance of every routed net of the base from the sign-off extraction at
slow, with its length on each layer, and ``correlate_rc.py`` fits one value
a layer by least squares over the 9,220 nets of at least 100 um (``make
top-correlate``, which writes ``flow/voltri_lag/setRC.tcl``). The flow
reads that file through ``LAYER_PARASITICS_FILE``:

.. list-table:: Per-layer capacitance (fF/um) and resistance (ohm/um)
   :header-rows: 1

   * - layer
     - kit, C
     - fitted, C
     - kit, R
     - fitted, R
   * - Metal2
     - 0.169
     - 0.182
     - 2.54
     - 1.44
   * - Metal3
     - 0.183
     - 0.162
     - 1.54
     - 1.48
   * - Metal4
     - 0.166
     - 0.208
     - 0.63
     - 0.65
   * - Metal5
     - 0.086
     - 0.171
     - 0.68
     - 1.18
   * - TopMetal1
     - none
     - 0.141
     - none
     - 0.41

The fit's extracted over fitted capacitance is 0.84, 1.03 and 1.17 at the
10th, 50th and 90th percentile. The resistances take in the vias, which the
fit cannot separate (Metal5 and TopMetal1 above all). On the third top's
global-route database the fitted values read -0.617 ns, against -0.165 ns
with the kit's and -0.732 ns at sign-off.

Input buffers at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

With the fitted values the third top's floorplan, placed again, read
-0.78 ns at global routing (TNS -78.4 ns), and the worst path started at
``up2_tx_ready``. Its buffer stood beside the member egress, 1.74 mm from
the pin on the north edge, so the budget's external ``sg13g2_buf_2`` drove
379 fF (1.0 ns). ``place_repair.tcl`` now puts the buffer of every input on
the north and south edges in the first row at its pin (124 in this run).
The resets keep theirs.

Member table SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder gave the table SRAM's clock pins a tree of their own, two
buffers deep under ``clock_root_core``, which reached them at 2.6 ns
against about 4.1 ns at the registers around it. Flat timing measured
-2.385 ns of skew on the paths into the SRAM. ``clock_post.tcl`` moves each
clock pin onto the registers' tree, to a leaf buffer of its own beside the
nearest register leaf, and removes the emptied buffers.

Global-route repair
~~~~~~~~~~~~~~~~~~~

With the fitted values ``repair_design`` at global routing wanted to
buffer ahead of a port's antenna diode and stopped (RSZ-3006, load pin
``antenna_in_270/A`` is dont_touch). ``route_repair.tcl`` releases the
diodes and the middle channel's feed buffers for the repairs, as the ECO
already did.

.. list-table:: Third top's floorplan at global routing, func, slow
   :header-rows: 1

   * - flow
     - setup WNS / TNS (ns)
     - hold WNS, fast (ns)
   * - kit wire values (third run)
     - -0.16 / -1.15
     - -0.02
   * - fitted values
     - -0.78 / -78.43
     - -0.14
   * - fitted values, input buffers at pins, table SRAM on the register tree
     - -0.23 / -1.63
     - -0.01

Hold at the fast corner alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With both corners in one session OpenSTA gives the generated ``axil_clk``
the slow corner's latency at fast, so the clock ECO leaves the crossings
between ``clk`` and ``axil_clk`` out of hold repair. ``make top-eco`` now
follows the clock ECO with ``eco_hold.tcl`` in two sessions with the fast
corner alone, on the extraction that the flow's report step makes of the
clock ECO: ``func``, then ``shift``, each with the sign-off SDC of its
mode. The second session routes every net that the two changed
(``eco_route.tcl``, the clock ECO's routing steps). On the third top's ECO
database the two sessions found 101 endpoints at -0.140 ns in ``func`` and
39 at -0.039 ns in ``shift``, added 95 and 39 buffers, and routed them in
8 minutes with no violation or antenna left. The sign-off command's timing
on that database (``--only parasitics,timing``) then passed every hold
item, with setup and the electrical pins as before.

The clock ECO no longer routes the H-tree's nets again. Routed again from a
full global route they came out with 4,998 um below Metal5, against the
base's 2,171 um.

Partition on the taller outline
-------------------------------

The partition's outline grew from 1,440 x 2,487.24 um to
1,440 x 2,540.16 um (668 rows, plan section "RTL freeze and outlines").
``make group-final`` took 45 minutes from synthesis, ``make group-eco``
14 minutes.

Results
-------

Partition
~~~~~~~~~

The rebuilt partition passes the utilization target, and its ECO database
is signed off:

::

    make check-utilization
    cells:  71071, 1268882 um2
    macros: 4, 602601 um2
    core:   1430.40 x 2525.04 um, 3611817 um2
    PASS: utilization 51.8%, limit 52%, 0.18 points below

    signoff run signoff/voltri_group_eco.toml -j 4 --record
    SIGNOFF PASS voltri_group_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record

The whole run took 25 minutes (runs/signoff/voltri_group_eco.txt). Its
mutants check counts the partition's reset bench (run record "Mutants of
voltri_group and voltri_lag"). The base database had a run of its timing
alone (``signoff run signoff/voltri_group.toml --only parasitics,timing``):
setup +0.477 ns, hold +0.014 ns, and no slew pin over, so the base's two
slew rows left signoff/pending. The slew ECO upsized three drivers of SRAM
input nets. The base was not given a whole sign-off run, whose DRC with the
kit's extra rules took 4.4 hours on the first outline.

.. list-table:: Partition ECO database, sign-off figures
   :header-rows: 1

   * - figure
     - first outline
     - 2,540.16 um outline
   * - utilization
     - 53.0%
     - 51.8%
   * - setup, func, slow (ns)
     - +0.651
     - +0.475
   * - hold, fast (ns)
     - +0.005
     - +0.013
   * - register latency from the tap, slow (ns)
     - 2.037
     - 1.977
   * - verdict
     - OPEN (mutants)
     - PASS

Top, base database
~~~~~~~~~~~~~~~~~~

``make top-final`` spent 98 minutes in detailed routing, against about 35
on the third run, and left 26 violations (Metal5 and TopMetal1 shorts) and
one antenna net. Global routing ended with 3,882 overflowing tiles
(TopMetal1 most of them, as before). The sign-off command's timing on the
base (``signoff run signoff/voltri_lag.toml --only parasitics,timing``)
agrees with the global-route estimate, as the fitted values meant it to:

::

    fail setup/func/slow_1p08V_125C: -0.1802 ns (at least 0),
      gen_member[2].u_egress/order_read_ptr[0]$_DFFE_PN0P_/Q to
      gen_member[2].u_egress/tx_data[14]$_DFFE_PN0P_/D; 2 of 16381 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.15681 ns (at least 0),
      u_axil/cmd_addr[12]$_DFFE_PN0P_/Q to u_regs/req_addr[12]$_DFFE_PP_/SCD;
      76 of 16365 endpoints miss

.. list-table:: Routed base at sign-off, func, slow
   :header-rows: 1

   * - figure
     - third run
     - fourth run
   * - setup WNS / TNS (ns)
     - -0.732 / -19.58
     - -0.180 / -0.21
   * - setup endpoints missed
     - 79
     - 2
   * - hold, fast (ns)
     - -0.125
     - -0.157
   * - slew / capacitance / fanout pins over
     - 6 / 7 / 0
     - 3 / 3 / 1
   * - H-tree wire below Metal5 (make top-clock-layers)
     - 2,171 um, 5 of 28 nets
     - 2,414 um, 7 of 28 nets

The fanout pin is ``clkbuf_7_49_0_clk_core_regs/X`` at 9 against 8:
``clock_post.tcl`` gave each of the table SRAM's two clock pins a leaf
buffer of its own on that net. The hold ECO now merges them into one, and
``clock_post.tcl`` still makes two, so the next base will show the same pin
until it takes one buffer for each macro.

Top ECO
~~~~~~~

``make top-eco`` ran for 73 minutes in three sessions, and the last
session's routing left 13 violations, which a fourth session cleared:

* The clock ECO (13 minutes) sized the delays on the extraction, where the
  taps arrive at 1.75 to 1.79 ns and the partitions' registers at 3.73 to
  3.76 ns. The core tree came from 3.936 to 3.746 ns by losing its delay
  cells, and the east edge tree of partition 3 from 4.100 to 3.761 ns. It
  repaired setup to +0.059 ns and hold to +0.054 ns against its margins
  on the extraction, with 66 new or resized cells and 84 nets routed again
  to no violation and no antenna.
* The hold ECO at fast in ``func`` found 97 endpoints at -0.176 ns (the
  ``axil_clk`` crossings) and added 90 buffers. It also moved the table
  SRAM's ``B_CLK`` onto the leaf buffer of its ``A_CLK``.
* The hold ECO at fast in ``shift`` found 39 endpoints at -0.016 ns and
  added 39 buffers, then routed the changed nets with two rounds of
  antenna repair (44 minutes). The detailed router left 13 violations,
  shorts of ``ag1_rx_data[13]`` and ``ag1_rx_data[17]`` with ``u_group1``
  on Metal4 and Metal5 where the nets reach the partition's receive pins.
* ``eco_drc.tcl`` routed those two nets again from a new global route, to
  no violation and no antenna, in 5 minutes. It was run by hand on this
  database and is now a step of ``make top-eco``.

The H-tree keeps its base wires except on the nets that the clock ECO
changed: 8 of 28 nets with 2,860 um below Metal5 (``make top-clock-layers
FLOW_VARIANT=eco CHECK_STAGE=6_final``), against 4,998 um after the third
run's ECO. ``clk_htree_east_middle``, the east edge leg beside the
partition, still has 1,319 um on Metal4.

First sign-off of the top ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/voltri_lag_eco.toml -j 8 --record`` on the database
above took 42 minutes. Setup, hold, slew, capacitance, LVS,
DRC with the kit's main rules, antennas, routing, IR drop (0.23%), frozen,
gatesim and levels pass, and the partition's whole run now counts as PASS.
One check fails:

::

    fail port_skew/func/slow_1p08V_125C/clk: 1.1146 ns (at most 0.5),
      gen_group[1].u_port/group_rx_data[13]$_DFF_P_/CLK at 4.945, mean 3.83;
      48 of 577 port registers over

The 48 registers are the receive-side port stage of partition 1, on
``clk_edge1``. The clock ECO put four delay cells ahead of its root, sized
on the base's extraction, where the new cells' nets had no parasitics. The
legalizer found room for them in the west channel only at y = 1,138 to
1,452 um, so the chain runs 800 um back and forth, and its registers came
in 1.1 ns late.

Flat timing (``make flat-timing``) on that database passed setup and hold
in both modes at both corners (worst setup +0.048 ns, hold +0.000 ns), and
its insertion (5.192 ns) and skew checks (1.449 ns spread, -1.443 ns on a
path) failed at the same registers.

Clock balance on the ECO's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco_balance.tcl`` sizes the roots' delays once more, now on the flow's
extraction of the routed ECO, where every net has its wires, and routes
the changed nets. On that extraction ``clk_edge1`` read 4.737 ns against a
target of 3.703 ns, and the script brought it to 3.683 ns with two delay
cells. It moved four other roots by 0.08 to 0.15 ns, to within 0.05 ns of
their targets, with 8 new cells in all, and the router finished with no
violation and no antenna. It is the last
session of ``make top-eco``. On this database it ran by hand, from a copy
of the ECO's final database in a variant of its own, and its result was
copied back before the report and GDS steps.

Final sign-off
~~~~~~~~~~~~~~

``signoff run signoff/voltri_lag_eco.toml -j 8 --record`` on the balanced
database took 38 minutes (runs/signoff/voltri_lag_eco.txt)::

    PASS  clocks       13 of 13 items passed, 441 s
    PASS  drc          3 of 3 items passed, 2268 s
    SIGNOFF PASS voltri_lag_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Top ECO database at sign-off
   :header-rows: 1

   * - figure
     - third run's ECO
     - fourth, before eco_balance.tcl
     - fourth, final
   * - setup, func, slow (ns)
     - -0.524
     - +0.048
     - +0.048
   * - hold, fast (ns)
     - -0.133
     - +0.004
     - +0.027
   * - slew / capacitance pins over
     - 1 / 2
     - 0 / 0
     - 0 / 0
   * - port skew, slow (ns)
     - passes
     - 1.115
     - passes
   * - H-tree below Metal5 (um)
     - 4,998
     - 2,860
     - 2,860
   * - verdict
     - FAIL (stale row), DRC in a run of its own
     - FAIL, port skew alone
     - PASS

Flat timing on the final databases (``make flat-timing``, runs/flat/eco)
passes setup and hold in ``func`` and ``shift`` at slow and fast (worst
setup +0.048 ns, worst hold +0.027 ns at fast). The taps arrive within
28 ps, insertion is 4.276 ns, the arrival spread over the 48,176
flip-flops 0.576 ns, and the top's registers arrive 0.003 ns after the
partitions' mean. The skew on timed paths fails at -1.095 ns, from
``u_group0/u_writer.mem_wr_data[17]`` to a cell-buffer SRAM's ``A_CLK``:
the partition's ``clock_post.tcl`` hangs each SRAM on a leaf of its own
ahead of its capture flops' clock gate, so the SRAMs are clocked at 2.77
to 2.85 ns, about 1 ns before the partition's flip-flops, which the
6.63 ns read path uses. That stays open in signoff/pending. ``make checks``
passes all four: utilization 51.8%, channels 39.90 um, hold buffers 0.60%
and 1.50% of cell area, current density 0.22 and 0.47 of the LEF's limits.
``make scan-sim-group`` and ``make scan-sim-top`` pass on the final
netlists (20 chains, 48,176 flip-flops).

Not run
-------

The top's base had no whole sign-off run, only its extraction and timing.
The partition's base had no DRC with the kit's extra rules. ``make
signoff`` was not run end to end.

Since these runs the three ECO scripts take their bookkeeping (each net's
pins, each cell's place, locking kept cells, clearing changed wires) from
``eco_edit.tcl``. The procedures were lifted out of the scripts unchanged
and tried on the final database, but no ECO has run through them yet.
