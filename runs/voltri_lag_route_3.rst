Routing of voltri_lag, third run
================================

The second run (run record "Routing of voltri_lag, second run") and its
ECO left 7 of 24 H-tree nets with 4,314 um of wire below Metal5, one
register on an upper level of a port stage tree (clock pin slew 0.30 ns
against 0.15 ns), the AXI4-Lite inputs short of hold in ``shift``, and the
top's registers 0.206 ns after the partitions' in flat timing. This run
builds the top again from synthesis with the fixes below, after the
partition was rebuilt from a clean checkout (``make group-final`` and
``make group-eco``, which gave the same sign-off figures as before). The
top ran ``make top-place``, ``make top-cts``, ``make top-grt`` and ``make
top-final`` on 8 threads.

Cause and fix
-------------

The H-tree's vertical legs on TopMetal1 were looked at with a trial top
on the partition's floorplan view, routing the H-tree nets alone in the
detailed router after a full global route:

* Every vertical leg stood between the two straps of a TopMetal1 supply
  pair (the die's middle and the middle of each outer channel), 4.8 um
  apart. A TopMetal1 wire needs 1.64 um and 1.64 um of spacing on each
  side, so no track there is legal, and the detailed router left the
  global route's guide for Metal4. ``htree.tcl`` now puts each leg on the
  nearest TopMetal1 track that clears the straps and the partitions
  (``clear_column.tcl``).
* The global router counts a TopMetal1 track as free unless a strap covers
  it. ``strap_columns.tcl`` takes the capacity off every 7.2 um tile that
  holds no legal track (291 tile columns). A region adjustment of 1.0
  leaves a region's first and last tile columns as they were, so each
  region takes in one tile on each side.
* The nets from the branch ends to the taps had their guides on Metal2 and
  Metal3. The global router treats a clock net that reaches a register as
  a leaf, and a partition's clock pin counts as one. Each tap now has a
  buffer of its own 16 um outside the partition edge.

With these the H-tree nets routed alone had 979 um below Metal5, against
4,314 um before.

The other fixes:

* ``clock_post.tcl`` moves every register that the tree builder left on a
  net that also drives its buffers to the nearest leaf net with room
  within 100 um, or gives it a leaf buffer of its own. Three registers got
  a buffer in this run. The builder's dummy loads (``clkload*``) stay.
* In ``shift`` the AXI4-Lite registers run on ``clk`` through the open
  gate, and their inputs count from the core registers' mean arrival. The
  SDC's ``flow`` mode now gives those inputs a minimum delay of the gap
  between the two clocks' mean arrivals at slow, and the flow's hold
  repair keeps the paths within ``axil_clk``. Only the crossings between
  ``clk`` and ``axil_clk`` stay out of it, since OpenSTA gives the
  generated clock the slow corner's source latency at the fast corner too.
* ``group_insertion.tcl`` reads the partition's sign-off extraction at
  slow for the mean register arrival that the top's delays aim at: 2.037
  ns, where the placement estimate of the same database gave 2.186 ns.

Results
-------

.. list-table:: Slow corner in func unless noted; the flow's estimates until sign-off
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - violations
   * - clock tree, both corners in one session
     - -0.21 / -1.84
     - +0.05
     - not routed
     - not routed
   * - global route, global-route parasitics
     - -0.16 / -1.15
     - -0.02
     - 2,447 (TopMetal1 1,958; second run 1,212)
     - not routed
   * - detailed route, sign-off extraction (base, 6_final)
     - -0.732 / -19.58
     - -0.125 (fast, 100 endpoints)
     - 
     - 0

The stages took 5, 7 and 43 minutes. Detailed routing reached 0
violations in its 11th iteration.

Sign-off of the base (``signoff run signoff/voltri_lag.toml -j 4 --only``
every check but drc, lvs, frozen, levels, bench, coverage and mutants,
``--out build/signoff/voltri_lag_base``)::

    OPEN  antenna      fail nets: 3 nets break an antenna rule: cfg_rdata[90] on Metal2 ... (ratio 383.25, at most 200.00)
    OPEN  electrical   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_table/u_sram/u_sram/A_ADDR[6] 0.6469 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 7 pins over; worst gen_member[3].u_egress/link$_DFF_PN0_/Q 377.4 fF (at most 300)
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.73179 ns, gen_member[2].u_egress/order_read_ptr[1]$_DFFE_PN0P_/Q to gen_member[2].u_egress/discard_left[4]$_DFF_PN0_/D; 79 of 16375 endpoints miss
                       fail hold/func/fast_1p32V_m40C: -0.1247 ns, u_axil/axil_rdata[4]$_DFFE_PN0P_/Q to u_regs/req_addr[13]$_DFFE_PP_/SCD; 100 of 16365 endpoints miss

Against the second run's base, structure, equivalence, rtl and clocks now
pass, and hold in ``shift`` at slow passes (+0.037 ns, was -0.079 ns after
the ECO). Setup is worse (-0.732 ns against -0.247 ns), in the same member
egress stages, and the tree's upper nets came out slower on the
extraction than estimated: the taps arrive at 1.96 to 2.00 ns, where the
global route estimate gave about 1.5 ns. The ECO sizes the delays again on
the extraction and repairs the rest.

``make top-clock-layers CHECK_STAGE=6_final`` on the base: 5 of 28 H-tree
nets fail, with 2,171 um below Metal5 in all (second run 4,328 um). 1,266
um of it is the east edge leg, which stood between the outer channel's
supply pair and the partition, where the wires to the partition's pins
crowd TopMetal1. The west leg, by the die edge, stayed up. The ECO moves
both edge legs to the track nearest the die edge.

Not checked here
----------------

DRC of the base GDS was not run; the ECO's GDS is the one judged.
