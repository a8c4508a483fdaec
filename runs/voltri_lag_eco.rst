Clock balance and hold ECO of voltri_lag
========================================

The routed top (run record "Routing of voltri_lag, second run") missed
setup by 0.247 ns and hold by 0.096 ns, slew at the member table's address
pins, and capacitance at seven pins. Flat timing of that database put the
top's registers 0.370 ns after the partitions' mean register arrival, and
the written netlist joined the scan chains to the scan output ports by
name. ``make top-eco`` works on the routed base database in an ORFS
variant of its own (``build/flow-top``, FLOW_VARIANT ``eco``), on the
sign-off command's extraction of the base (``build/signoff/voltri_lag``),
and ``signoff/voltri_lag_eco.toml`` judges it with a [frozen] table
against the base.

Round 1
-------

``flow/voltri_lag/eco_clock.tcl`` in one session, 8 threads:

* the delays ahead of the top's clock roots sized again on the extraction
  (``clk_core`` from 4.285 to 3.966 ns against a target of 3.981 ns)
* ``repair_design`` with 20% margins (39 buffers, 2 resized), setup repair
  with the test ports at 0 (13 resized, estimate +0.092 ns) and hold repair
  in the flow's mode (73 buffers, estimate +0.052 ns)
* every changed net, every H-tree net and the base router's three shorts
  routed again under the clock layer range: 190 nets, 0 violations after
  the second optimization pass, no antenna violation
* the scan output nets renamed, so that each port's net carries its name

Sign-off of round 1 (``signoff run signoff/voltri_lag_eco.toml -j 5 --only``
every check but drc, lvs and levels)::

    FAIL  electrical   15 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_regs/wire26799/X 355.5 fF (at most 300), fanout26786/X 312.7 fF (at most 300)
    FAIL  slack        35 of 39 items passed
            fail hold/func/fast_1p32V_m40C: -0.027352 ns (at least 0), gen_group[1].u_port/group_cfg_valid$_DFF_PN0_/Q to gen_member[3].u_fifo/slot_mem[1][248]$_DFFE_PP_/SCD; 4 of 16365 endpoints miss
            fail hold/shift/slow_1p08V_125C: -0.078857 ns (at least 0), axil_araddr[10] to u_axil/ar_addr[10]$_DFFE_PP_/D; 67 of 16361 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.027361 ns (at least 0), gen_group[1].u_port/group_cfg_valid$_DFF_PN0_/Q to gen_member[3].u_fifo/slot_mem[1][248]$_DFFE_PP_/SCD; 71 of 16361 endpoints miss
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 299.78 ps (at most 150), gen_group[1].u_port/group_rsp_grant$_DFF_P_/CLK; 1 of 7916 pins over
    FAIL  frozen       4 of 5 items passed
            fail logic: 32 changes: scan_out[0] (its logic differs from scan_out_gate_0.X on), ...

Structure, equiv, rtl and antenna passed, which all failed on the base.
Setup passed at +0.032 ns.

Diagnosis:

* The two capacitance pins are ``buf_1`` cells that this ECO's
  ``repair_design`` added. The resizer gives its new nets no parasitics
  while the others carry the extraction (EST-0027), so it sized them for
  no wire. ``u_regs/wire26799`` drives 1.4 mm.
* The shift misses are the AXI4-Lite inputs. In func their registers are
  on ``axil_clk``, and the flow's SDC leaves that clock's hold paths to
  sign-off, so the hold repair never saw them. In shift the same registers
  run on ``clk`` through the open gate.
* The clock slew pin is a port register that the tree builder left on a
  level-3 net of ``clk_port1``, which runs 1.4 mm between leaf buffers.
* The frozen logic changes are the renamed scan output nets. In the base
  each of those names belonged to a partition's chain net.
* ``make top-clock-layers`` still fails 7 of 24 H-tree nets, with 4,314 um
  below Metal5 (base 4,328 um). The clock layer range did not keep the
  router on Metal5 and TopMetal1 for these nets.

Round 2, not completed
----------------------

A second round was to close the round 1 misses. It split the ECO in two
sessions, because OpenSTA cannot drop the func mode's generated clock to
time shift in the same session: the first as round 1 up to the hold repair,
then a second ``repair_design`` on placement estimates (7 buffers in 7
nets) and every register on a clock net that also drives clock buffers
moved to the nearest leaf buffer of its root (``group_rsp_grant`` and
``group_cfg_valid`` of ``gen_group[1]``); the second the shift SDC, hold
repair in shift at both corners (123 endpoints, 29 buffers, estimate
+0.051 ns) and the routing.

No attempt reached a database:

* The second ``repair_design`` stopped on a feed buffer of the middle
  channel, which is do-not-touch like the partition pins' diodes
  (RSZ-3006). Releasing the feeds too got past it.
* The edge trees have no leaf buffers, so the register move found none for
  ``clk_edge3``. Moving only registers on nets that also drive clock
  buffers got past it.
* The incremental router of the second session knows only that session's
  edits, so the nets that the first session had made stayed unrouted.
  Marking them by connecting a pin again stopped on a do-not-touch delay
  cell (ODB-0370), and with that released the detailed router reached 0
  violations and no antenna violation, but nets were still left unrouted
  ("unrouted nets after the ECO").
* Routing the changed nets alone by name (``grt::add_net_to_route`` and a
  plain ``global_route``) reached 0 violations, and the antenna repair that
  followed stopped with a segmentation fault (make error 139).
* One attempt stopped on a stray brace because the script was edited while
  OpenROAD read it, which it does as it goes.

The split scripts are therefore not in the tree. The top's ECO database,
its sign-off figures and everything that uses them are round 1's, made by
``flow/voltri_lag/eco_clock.tcl`` as it stands. The next round should keep
one session and time shift in a second OpenROAD session only to list the
shift misses, which the first session then repairs by name (for example
with ``insert_buffer``), so that the incremental router sees every edit.
The [frozen] table lists ``scan_out*`` under except, with its reason.

On the third routed base, one session
-------------------------------------

The base was routed again (run record "Routing of voltri_lag, third run"),
and ``eco_clock.tcl`` stays one session. Against round 1 it releases the
feed buffers with the diodes, repairs design rules a second time on
placement estimates once timing is repaired, clears the global router's
congested marks ahead of each detailed route, and routes the changed nets
with a full global route. Three attempts were made, 8 threads each:

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - result
   * - 1
     - incremental global route, edge legs of the H-tree moved to the
       TopMetal1 track nearest the die edge
     - detailed route stopped after antenna repair (DRT-0352, "Input route
       guides are congested"); then, with the marks cleared, 5 shorts and
       spacing faults of ``ag2_rx_ready[1]`` with ``u_group2`` on Metal4
   * - 2
     - edge legs left in place; the layers at full capacity for the
       incremental route
     - 9 faults of ``ag2_rx_ready[1]`` again, and the 48 receive nets of
       ``u_group2`` that got hold buffers routed round the die (about 8 mm
       each, 1.9 pF and 14 ns of slew at sign-off)
   * - 3
     - full global route with the base flow's settings (committed script)
     - 0 faults, no antenna violation, no net longer than three times its
       pin box plus 300 um; 28 minutes

The hold buffers most likely went onto the receive nets of ``u_group2``
because the ECO moved ``clk_edge2`` from 3.961 to 4.016 ns, against the partition's
registers at 4.036 ns.

Sign-off of attempt 3 (``signoff run signoff/voltri_lag_eco.toml -j 6
--only`` every check but drc)::

    OPEN  electrical   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_table/u_sram/u_sram/A_ADDR[4] 0.6054 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_table/u_sram/u_sram/B_DOUT[7] 67.5 fF (at most 64), gen_member[0].u_fifo/wire26691/X 302 fF (at most 300)
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.52411 ns, gen_member[2].u_egress/order_read_ptr[1]$_DFFE_PN0P_/Q to gen_member[2].u_egress/discard_left[4]$_DFF_PN0_/D; 15 of 16377 endpoints miss
                       fail hold/func/fast_1p32V_m40C: -0.13289 ns, u_axil/axil_rdata[4]$_DFFE_PN0P_/Q to u_regs/req_addr[13]$_DFFE_PP_/SCD; 52 of 16365 endpoints miss
                       fail output_hold/shift/fast_1p32V_m40C: -0.03434 ns, u_axil/axil_bvalid$_DFF_PN0_/Q to axil_bvalid; 30 of 225 endpoints miss

Structure, equivalence, antennas, routing, LVS (11 of 11), IR drop
(0.22%), frozen (with no exception now, since the scan outputs keep their
names from the base) and the rest pass; levels is OPEN because the
partition's whole run is OPEN on its mutant score. Clocks failed only on
its pending row, which this run showed to be stale and which is gone.
The hold misses are scan paths from ``axil_clk`` registers into ``clk``
registers. The flow leaves the crossings between the two clocks out of
hold repair, because with both corners in one session OpenSTA gives
``axil_clk`` the slow corner's source latency at the fast corner, so they
need a repair timed one corner at a time. Setup misses in the member
egress stages as in the base (-0.732 ns), now on 15 endpoints.

``make top-clock-layers FLOW_VARIANT=eco CHECK_STAGE=6_final``: 8 of 28
H-tree nets fail, 4,998 um below Metal5, where the base had 2,171 um. The
ECO routes every H-tree net again, and the full global route gave them
guides that the detailed router left as the base's had not.

The kit's main DRC rules on the same GDS (``signoff run
signoff/voltri_lag_eco.toml -j 6 --only drc --out build/so-top-eco-drc``)
pass every rule in 30 minutes (runs/signoff/voltri_lag_eco_drc.txt). The
run failed only on the pending row that still listed the DRC as running,
which is gone.
