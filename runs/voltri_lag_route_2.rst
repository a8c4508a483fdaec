Routing of voltri_lag, second run
=================================

The first route of the top (run record "Clock tree and routing of
voltri_lag") stopped in detailed routing at 3,764 violations, nearly all of
them where the arm meets the south channel. This run placed the top again
with the fixes below and went through the clock tree, global and detailed
routing to GDS with ``make top-place``, ``make top-cts``, ``make top-grt``
and ``make top-final`` on 8 threads, with the partition's views from its
slew ECO database (``make group-eco``, run record "Slew ECO of
voltri_group"). Logs are in ``build/flow-top/logs``.

Cause and fix
-------------

The overflow of the first run sat in tiles over the partitions' south
corners, with nets of the AXI4-Lite ports and of ``u_axil`` and
``u_regs``. A look at those nets showed their port buffers and some repair
buffers placed in the south channel rows beside the arm, 40 to 60 um west
and east of it::

    net7008: input7009/X (sg13g2_buf_1) @1428,4 -> u_axil/_606_/A @1620,4
    net7044: input7045/X (sg13g2_buf_1) @1892,0 -> u_axil/_580_/A0 @1814,0

The legalizer keeps every cell that belongs to no placement guide out of
the guides' regions, so the port buffers, which the resizer adds after
global placement, were pushed out of the south end's guide and beside the
arm, and their wires came back through the corners. The fixes:

* ``guides_release.tcl`` removes the guides ahead of the resizer, once
  global placement has used them
* ``guides.tcl`` blocks the south channel for 150 um on either side of the
  arm; the blockages stop one database unit short of the arm, since the
  placer adds the area of every blockage that touches a region into that
  region's fixed area (GPL-0307 and GPL-0305 until then)
* the south end's guide is held at 42% instead of 55%
* ``pins.tcl`` spreads each row of ports over the arm's width (south ports
  1.92 um apart instead of 1.44)

Two changes came from the reports of this run's earlier stages:

* ``scan_stitch.tcl`` puts an AND with ``test_mode`` on every scan output,
  so the 3.8 mm from a north partition's chain end to the south edge is no
  func path (``scan_out[3]`` and ``[11]`` missed setup in the first run)
* ``route_prep.tcl`` removes chains of rebuffer cells before global
  routing: the tree stage's setup repair had strung 20 ``buf_1`` rebuffers
  in series on a side input of a member egress stage, 2.1 ns of the
  -0.49 ns path (24 removed)

Results
-------

.. list-table:: By stage, slow corner in func unless noted; the flow's estimates until sign-off
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - violations
   * - placement, ideal clocks
     - -0.02 / -0.03
     - -0.11 (not repaired)
     - not routed
     - not routed
   * - clock tree, both corners in one session
     - -0.21 / -1.83
     - +0.05 (fast)
     - not routed
     - not routed
   * - global route, global-route parasitics
     - -0.14 / -0.62
     - -0.19 (fast)
     - 1,212 (first run 2,475)
     - not routed
   * - detailed route, sign-off extraction (base, 6_final)
     - -0.247 / -3.05
     - -0.096 (fast, 102 endpoints)
     - 
     - 3 (first run 3,764)

Global routing now overflows only at the receive pins of the partitions
(x under 60 um and over 3,260 um, y 3,800 to 3,910 um at the north pair),
where 48 receive registers, their ports and the edge branch of the clock
share a 30 um channel. The south end is clear.

Detailed routing reached 0 violations in its 57th iteration (19,453 after
the first, 4,881 after the second, 101 after the fourth). Antenna repair
then found 367 nets and routed them again, and the second and third
passes ended at 3 shorts of the edge branch ``clk_htree_west_north`` with
``u_group0`` on Metal5, at the same receive pins. The stage took 67
minutes. Antenna repair also rerouted some H-tree nets without the clock
nets' layer range, down to Metal3 and Metal4 for up to 1.3 mm (``make
top-clock-layers``: 7 of 24 H-tree nets fail). ``route_detail.tcl`` now
gives the routing stage the range too; that has not been run yet.

Not checked here
----------------

The kit's DRC deck on the top's GDS is a sign-off run of its own and had
not ended when this was written.
