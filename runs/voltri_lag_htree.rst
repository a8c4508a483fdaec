Drawn H-tree of voltri_lag
==========================

The H-tree carries ``clk`` from the port at the southwest corner along the
south channel, up the arm to the center, north and south to the height of
the partition taps and across to the four taps, with edge legs through
the middle channel and up and down the outer channels. The fourth top
(run record "Routing of voltri_lag, fourth run") kept 2,414 um of its wire
below Metal5 on the base and 2,860 um on the ECO database, most of it
``clk_htree_east_middle`` on Metal4. The global router had put that leg on
TopMetal1, and the detailed router made the Metal4 wire. Three runs had
tried to keep the tree up by routing settings alone.

The flow now draws the tree's wires itself, in the tree stage, as fixed
wires that neither router changes. This run repeats the tree stage and
global routing of the top from the fourth top's placement (``make top-cts``
and ``make top-grt`` with ``TOP_THREADS=4``), and routes the H-tree's nets
alone in a scratch session. The top was not routed to the end.

What is drawn
-------------

Each of the 28 nets is drawn complete, pin to pin, since a router leaves a
net with a partial fixed wire as it is, with its pins open. Pins that
reach a common Metal5 track form a group with one Metal5 bus, and a net
with several groups joins their buses with a TopMetal1 column and a
TopVia1 on each bus. Tracks and columns are chosen against an index of
the supply grid's wires and of every layer of its via stacks, the macros
and the wires already drawn, at the spacing that the layer's table gives
the wider shape.

.. list-table:: Tracks and columns of the drawn tree
   :header-rows: 1

   * - part
     - layer
     - position (um)
   * - trunk, port to the arm
     - Metal5
     - y 5.88, the row above the port
   * - arm, trunk to the center
     - TopMetal1
     - x 1652.18 below the south branch, x 1647.62 beside it
   * - center to the north and south branches
     - TopMetal1
     - x 1652.18
   * - branches to the taps and the port roots
     - Metal5
     - y 1302.84 (south) and 3880.80 (north)
   * - edge legs across the middle channel
     - Metal5
     - y 2586.78 and 2587.20, one row below the center buffer
   * - edge legs up and down the outer channels
     - TopMetal1
     - x 6.02 and 3314.30
   * - stubs into the taps
     - Metal5
     - y 1301.16 and 3881.22, into the Metal5 pin

At a tree buffer or root the stack stands inside the pin's Metal1 shape,
on the Metal2 and Metal5 track grids where the pin allows: Via1_YY,
Via2_YX, Via3_XY and Via4_YX, with a 0.21 x 0.8 um patch on each of Metal2
to Metal4, since a lone via pad (0.29 x 0.21 um) breaks the minimum area
of 0.144 um2. Where the bus track is not at the pin's height, Metal4
carries the stack up to 3 um. The clk port is a Metal2 pin on the die
edge, and a 5.6 um Metal2 stub leaves it for the trunk's track. The taps
take the Metal5 bus straight into their pin.

The tree's buffers and the roots of the top's trees take legal sites at
once, with their inputs toward the upstream wire, and stay FIRM, so that
the legalizer places the other cells around them. The delays that
``clock_post.tcl`` sizes now stand between each root and its tree, beside
the tree's first buffer. Ahead of the root they had changed the pins of a
drawn net. The drawn nets and the tree's cells are kept from every repair,
and the database refuses a connection to a drawn net (ODB-0373), so
``route_prep.tcl`` gives the partitions' clock pins no antenna diode, and
the ECO scripts neither clear nor route again a drawn net.

Wire estimates
~~~~~~~~~~~~~~

The global router skips a net that has a wire, so its estimate gave the
drawn nets no wire at all. After each estimate, at the tree and
global-route stages, every drawn net takes the pi model and Elmore delays
of its own wire at each corner's layer values
(``htree_parasitics.tcl``). A first version read them in as SPEF, which
with two corners took the place of every other net's estimate, and its
tree stage balanced and repaired on bare wires. That run is not counted
below.

``make top-htree-image`` draws the tree stage's database, where the drawn
nets are the only wires (runs/voltri_lag_htree.png, in the README).

Checks
------

``make top-clock-layers CHECK_STAGE=4_cts`` now reports the stubs below
Metal5 pin by pin and fails on any such wire outside a pin's outline grown
by 8 um, and on any pin that its net's wire does not reach::

    pass: clk, 4.5 um on Metal5 and TopMetal1, 5.8 um below in stubs at clk, htree_trunk_0/A
    pass: clk_htree_east_middle, 2600.1 um on Metal5 and TopMetal1, 0.0 um below in stubs at htree_east_south/A, htree_east_middle/X, htree_east_north/A
    H-tree nets: 28, 15992 um on Metal5 and TopMetal1, 34.0 um below Metal5 in 65 pin stubs
    all checks passed

On a copy with a Metal4 piece added to a trunk net and a diode connected
to a tap net, it fails::

    FAIL: clk_tap0 does not reach negative_diode/A
    FAIL: clk_htree_trunk_1 has Metal4 at (599.90, 5.78) away from its pins
    checks failed: 2

In a scratch session on the tree stage's database every other signal net
was removed but one short net, which the detailed router needs for a
guide, and the design was routed with ``global_route`` and
``detailed_route``::

    drawn nets kept: 28, other signal net left: _00_
    drawn nets with global-route guides: 0
    [INFO DRT-0199]   Number of violations = 0.
    drawn nets changed by the routers: 0 of 28

The detailed router raised no connectivity error (DRT-0206), and
``check_antennas`` on the result found no violation (ANT-0002, 0 net
violations), so antenna repair has no reason to touch the tree. The
detailed router does not check one fixed shape against another, so the
drawn shapes were also checked in KLayout against the supply grid and
against each other, from a DEF of the same database: shorts, width,
spacing (0.21 um, 0.24 um beside metal 0.39 um wide or more, 1.64 um on
TopMetal1), minimum area on Metal2 to Metal5 and cut spacing on Via1 to
TopVia1::

    tree shapes: Metal1 66, Metal2 66, Metal3 65, Metal4 65, Metal5 36, TopMetal1 5, TopVia1 13, Via1 66, Via2 65, Via3 65, Via4 65
    failures: 0

Results
-------

The global router left the drawn nets alone: after ``make top-grt`` they
have no guides, and their shapes are the same as at the tree stage. It
takes their wires off its capacity: 868 Metal5 and 1,438 TopMetal1 track
tiles fewer than before (GRT-0053, original resources). ``make
top-clock-layers CHECK_STAGE=5_1_grt`` passes with the same lines as at
the tree stage.

.. list-table:: Fourth top (copied results, 8 threads) and this run (4 threads), slow corner
   :header-rows: 1

   * - figure
     - fourth top
     - this run
   * - H-tree wire below Metal5
     - 2,414 um, 7 of 28 nets fail (routed base)
     - 34 um, all in 65 pin stubs, 28 of 28 nets pass (tree stage and global route)
   * - tap arrival at the tree stage (ns)
     - 2.28 to 2.29
     - 1.59
   * - tree stage, setup / hold WNS (ns)
     - 0.00 / +0.05
     - 0.00 / +0.05
   * - tree stage, buffers for setup / hold
     - 22 / 511
     - 5 / 282
   * - diodes at partition inputs
     - 552
     - 548
   * - global route overflow, first round (TopMetal1)
     - 2,730 (2,307)
     - 2,078 (1,656)
   * - global route overflow, last round (TopMetal1)
     - 4,067 (2,385)
     - 2,250 (1,769)
   * - global route, setup WNS / TNS (ns)
     - -0.14 / -0.36
     - -0.44 / -4.32
   * - global route, hold WNS (ns)
     - +0.03
     - +0.02
   * - root tree furthest from its target at global route
     - ``clk_port2``, +0.138 ns
     - ``clk_core``, +0.247 ns
   * - tree stage / global route time
     - 2:55 / 13:44
     - 4:57 / 26:32

The fourth top's tree stage estimated the tree on Metal5 at one layer's
values, and its taps came out at 1.75 to 1.79 ns on the extraction of the
routed base. The drawn wires give 1.59 ns, so the partitions' target for
the top's registers moved 0.69 ns earlier. The core tree holds no delay
cell to take out, and its registers now arrive 0.25 ns after the target at
global routing (the edge roots of partitions 0 and 2 0.22 and 0.18 ns).
The worst setup path at global routing ends at
``gen_member[2].u_fifo/read_ptr[2]``, -0.44 ns, where the fourth top read
-0.14 ns at ``gen_member[2].u_egress/tx_data[19]``. It was not looked into.

Not run
-------

Detailed routing of the whole top (about two hours), the ECO and the
sign-off command were not run with the drawn tree, so its routed wire
below Metal5, routing violations beside the drawn wires and the routed
top's timing are not known. The fourth top's figures came from 8 threads
and this run's from 4, so the two do not repeat exactly. The KLayout check
covers the rules listed above, not the kit's whole deck, and leaves out
the partitions' and cells' own shapes.
