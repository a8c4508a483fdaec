Routing of voltri_lag, sixth run
================================

The fifth top (run record "Base flow of voltri_lag, misses fixed at their
causes") was built on stand-in partition views and never finished its
detailed routing. This run builds the top again from synthesis on the views
of the rebuilt partition (its ECO database, with the SRAM clocks of run
record "SRAM clocks of voltri_group"), with ``make top-place``, ``make
top-cts``, ``make top-grt`` and ``make top-final`` on 8 threads. Three
causes were fixed on the way, each in the stage where it arose.

Receive port stages in the outer channels
-----------------------------------------

The fifth top's detailed routing left shorts of the receive nets against
the partitions' obstructions, 28 to 37 um inside the partitions, next to
their receive pins. Each receive net passed a port buffer, one or two hold
delays and its port stage flip-flop in the 30 um channel beside the pins,
and the rows there ended 10 um short of the partition, so one access group's
44 flip-flops (16.8 um each), 44 port buffers and about 60 delay cells
spread over 340 um of the channel for pins that span 80 um.

``edge_rows.tcl`` now runs the rows on the die side of each partition to
2 um from its edge, and ``place_repair.tcl`` takes the 192 port buffers off
the receive ports, whose flip-flops stand beside them. After placement the
port stage of access group 1 spans 220 um (y 1,213 to 1,432 um), and the
detailed router ends clean:

.. list-table::
   :header-rows: 1

   * - top
     - violations after the first iteration
     - last
     - time of the first routing pass
   * - fifth
     - 20,737
     - 6 after 64 iterations (``ag2_rx_data[17]`` against partition 2)
     - 4,686 s
   * - sixth
     - 19,731
     - 0 after 7 iterations
     - 1,960 s

Core tree
---------

With the drawn H-tree the core's 6,453 registers arrived at 3.847 ns at
slow against the partitions' 3.566 ns, with no delay left to remove. Its
root now takes the trunk's end ahead of the center buffer, which gave
3.737 ns against 3.576 ns, and the tree builder puts a buffer every 200 um
instead of 100 um (``CTS_BUF_DISTANCE``), since the core's tree runs 2.5 mm
to either end of the arm. A trial of the tree stage alone on the same
placement gave the tree 3.297 ns before its root's delay, and the flow then
balanced it to 3.605 ns::

    balance: clk_core with 6453 registers from 3.605 to 3.605 ns, 1 delay cells, target 3.576 ns

The hold sessions after the tree repaired more than on the fifth top:
``func`` at fast from -0.594 ns to +0.051 ns with 530 delay cells, and
``shift`` at fast from -0.647 ns to +0.051 ns with 226, mostly on the
AXI4-Lite inputs, whose budget counts from the core registers' mean
arrival. The slow sessions found nothing under +0.170 ns.

Antenna repair of the drawn nets
--------------------------------

The first routing of this top stopped after 64 minutes::

    route_detail: clk_htree_west_middle has neither a guide nor a wire
    Error: detail_route.tcl, 79 Design has unrouted nets.

The flow's antenna repair after detailed routing had taken the wire of the
west edge leg, a drawn net with no guides, and no router put it back.
``route_detail.tcl`` now makes the 28 drawn nets special while the repair
runs, which then skips them. The check after the repair and the sign-off
antenna check still judge them. The second routing inserted 518 and then 21
diodes and ended with no router violation and no antenna violation, in
60 minutes.

Results
-------

Global routing overflowed in 1,483 tiles (2,324 on the fifth top), 1,291 of
them on TopMetal1 along the outer channels, which the detailed router
cleared. Its estimate gave setup +0.03 ns at slow and hold -0.03 ns at fast
on one endpoint. ``make top-clock-layers`` on the routed base::

    H-tree nets: 28, 16001 um on Metal5 and TopMetal1, 32.7 um below Metal5 in 65 pin stubs
    all checks passed

Sign-off of the base
--------------------

``signoff run signoff/voltri_lag.toml -j 3 --record`` on the routed base
(54 minutes) passed 24 checks, among them routing, antenna, LVS, DRC,
placement, clocks and IR drop (0.21%). Its routing, antenna and LVS checks
failed only because signoff/pending still held the fourth base's rows for
them, which are now removed. Its ``levels`` check read the partition's
release run, which fails on its mutants bar (README), in place of the
partition's whole run. Open:

.. list-table::
   :header-rows: 1

   * - check
     - fourth base
     - sixth base
   * - setup, func, slow
     - -0.180 ns (egress)
     - +0.121 ns
   * - hold, fast
     - -0.157 ns (76 endpoints, ``u_axil`` to ``u_regs``)
     - -0.004 ns (1 endpoint, ``u_table/done_pending_bucket[0][3]`` SCD)
   * - slew, capacitance
     - 3 and 3 pins over
     - none
   * - fanout
     - 9 at a table clock leaf
     - 32 at ``clkbuf_0_axil_clk``
   * - port buffers
     - pass
     - 15 ``rx_ready`` outputs share their net with a scan input
   * - routing, LVS, antenna
     - 8 shorts, 1 LVS short, 1 antenna
     - clean

The egress setup class, the worst path of every earlier top, is met on
this base (global routing's estimate was +0.03 ns). It was -0.635 ns at
placement with ideal clocks, as before, and which change of this run
closed it after the tree was not isolated. The two electrical misses are new and come from this run's
own changes. ``place_repair.tcl`` took the port buffers off the receive
outputs as well as the inputs, and with a buffer every 200 um the tree
builder hung all 32 leaf buffers of ``axil_clk`` on its first buffer, whose
registers then arrive 0.79 ns after the core's at slow (4.343 ns against
3.556 ns). The base flow still has both causes. The top ECO's last step
(``eco_drivers.tcl``) buffers the 15 outputs and splits the first buffer's
loads over three copies of it.

ECO
---

``make top-eco`` ran its clock ECO, the hold ECO at fast in each mode with
routing, the rerouting of violations and the final clock balance on the
base's extraction, and this run added a last step, ``eco_drivers.tcl``. It
buffers the 15 ``rx_ready`` outputs at their flip-flops and splits the
first ``axil_clk`` buffer's 32 loads over three copies of it placed
beside it. The first version kept the port's name on the inner net, and
the exported netlist then shorted each buffer (structure and equivalence
failed in the ECO's first whole run, which was stopped). The script now
renames the inner net. The built database had its 15 net pairs renamed to
match, which moves no wire, and its report and GDS steps ran again.

The hand-off's merge check then failed on the top's GDS::

    FAIL: cell RM_IHPSG13_2P_DEC00 differs from the partition's GDS: placed cells

The kit's 256x16 and 512x32 SRAMs hold cells of the same names with other
contents, and the flow's GDS merge added one to the other, so both SRAMs
were changed in the top's GDS while the sign-off DRC passed and its LVS
took SRAMs and partitions as black boxes. The top now merges a copy of the
table SRAM's layout whose cells below its top cell carry the prefix
``T256_`` (``sram_gds.py``). The base's final stage ran again and gave the
same ``6_final.odb``, and both GDS files were written again, after which
``make handoff`` collects 28 views with the merge check passing.

Sign-off of the ECO
-------------------

The partition's ECO configuration passed its own whole run first
(``SIGNOFF PASS voltri_group_eco: 31 passed``), which the top's LVS and
``levels`` checks need. ``signoff run signoff/voltri_lag_eco.toml -j 8
--record`` on the renamed and re-merged ECO then gave::

    SIGNOFF PASS voltri_lag_eco: 31 passed; not applicable: rebuilt, faults, record

with setup +0.114 ns (func, slow), hold +0.029 ns (fast), no router or DRC
violation and IR drop 0.21%. ``signoff run signoff/voltri_lag.toml --only
drc,lvs`` on the base's rewritten GDS passed both. Flat timing of the two
ECO databases passes setup and hold and fails the skew limit on the
``axil_clk`` registers (signoff/pending, ``clock_skew``). Not run on this
build: ``make signoff`` end to end, and the top's release run.
