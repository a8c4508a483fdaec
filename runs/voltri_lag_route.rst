Clock tree and routing of voltri_lag
====================================

The placed top (run record "Placement of voltri_lag") was taken through its
clock tree and global routing, and into detailed routing, in
OpenROAD-flow-scripts with ``make top-cts``, ``make top-grt`` and ``make
top-final``, on 4 threads. The tree and global routing saw the abstract that
``make group-abstract GROUP_ABSTRACT_STAGE=4_cts`` wrote from the
partition's clock tree stage. Before detailed routing the views were written
again from the routed partition (``GROUP_ABSTRACT_STAGE=6_final``), with the
same pins and size. Logs are in
``build/flow-top/logs``. Single-corner timing below comes from ``make
top-corner`` (one corner, one sign-off mode, propagated clocks), which reads
the database as sign-off does but with placement or global-route parasitics,
so every slack here is an estimate until sign-off extracts the layout.

Clock tree
----------

``clk`` enters at the southwest corner. ``flow/voltri_lag/htree.tcl`` runs
before the tree builder and draws the tree from objects it finds by query
(the partitions by their master, their ``clk`` pins, the port ``clk``):

* a trunk of ``sg13g2_buf_16`` along the south channel (spans of at most
  500 um, Metal5) and up the arm (spans of at most 1,300 um, TopMetal1) to
  the center buffer at (1,660.1, 2,538.3)
* two branches north and south along the arm to the height of the taps
  (3,801.8 and 1,274.7 um), each ending in a buffer that drives its two
  taps over Metal5 stubs of 190 um
* edge branches through the middle channel and up and down the outer
  channels, for the receive registers of the port stages, which stand at the
  die edge
* roots of the top's own trees, expanded by the tree builder: ``clk_port0``
  to ``clk_port3`` (277 registers each, at the branch ends), ``clk_edge0``
  to ``clk_edge3`` (48 receive registers each), ``clk_core`` (6,455 sinks,
  at the center) and ``clk_gates`` (the AXI4-Lite clock gate)

Every orientation of the partition puts its tap on the arm, so the four taps
see the same branch. The tree builder gets the roots with ``-clk_nets``,
``-sink_clustering_size 8`` and ``-distance_between_buffers 100``.
``flow/voltri_lag/clock_post.tcl`` then puts delay cells ahead of each root
(``flow/voltri_lag/balance.tcl``) until its registers' mean arrival at the
slow corner is within 0.05 ns of the partitions' registers, that is the tap
arrival plus the partition's insertion. ``make group-abstract`` reads that
insertion from the partition's tree (2.186 ns at slow, 1.137 ns at fast).
The delays are sized, legalized and sized again, and once more on
global-route parasitics.

.. list-table:: Clock arrivals at the slow corner after the tree (last tree run, Metal5 estimate for clock nets)
   :header-rows: 1

   * - point
     - arrival (ns)
   * - taps of partitions 0 to 3
     - 1.463, 1.465, 1.469, 1.455
   * - partitions' registers (tap + 2.186)
     - 3.641 to 3.655
   * - port stages, mean of each
     - 3.599 to 3.643
   * - edge registers, mean of each
     - 3.648 to 3.666
   * - core, mean
     - 3.676
   * - AXI4-Lite registers, mean
     - 3.698

Routing
-------

The first full route did not converge, and there is no routed database,
fill, final report or GDS yet. ``flow/voltri_lag/route_prep.tcl`` runs before global routing. It sets the
layer adjustments (0.5 on Metal2 and Metal3, 0.1 above), gives every clock
net that clocks no register directly the range Metal5 to TopMetal1
(``set_routing_layers -clock``), takes the tree builder's non-default
rules off, leads the 20 nets that cross a partition column through the
middle channel with a buffer at each end, and puts an ``sg13g2_antennanp``
beside each partition input and beside each top gate that a partition
output drives (552 and 792). ``flow/voltri_lag/route_repair.tcl`` then
repairs on global-route parasitics, sizes the clock delays again and routes
the whole design once more.

Global routing ends with overflow along the partitions' edges, in tiles
that a partition fills but for its pins, one to three wires each::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          323188        160400           49.63%             1 /  7 / 392
    Metal3          391392        126874           32.42%             9 /  0 / 440
    Metal4          594283        263519           44.34%             1 /  9 / 252
    Metal5          656582         27719            4.22%            10 /  1 / 425
    TopMetal1        90717         20295           22.37%             0 /  3 / 939
    Total          2056162        598807           29.12%            21 / 20 / 2448

Thirty rounds did not bring it down (1,898 to 1,739 between rounds 5 and
20), so ``GLOBAL_ROUTE_ARGS`` stops after ten with ``-allow_congestion`` and
the detailed router takes the rest. Every later incremental round of the
global router stopped on the same overflow (GRT-0116) or spent over 15
minutes rerouting, the flow's antenna repair among them, so
``route_prep.tcl`` gives incremental rounds ``-allow_congestion``,
antennas are repaired after detailed routing only, and ``route_repair.tcl``
routes from the start (under three minutes) instead of incrementally.

Timing
------

.. list-table:: Figures by stage (slack in ns; placement from its run record, ideal clocks)
   :header-rows: 1

   * - stage, parasitics
     - setup WNS / TNS, slow
     - setup WNS, fast
     - hold WNS, slow / fast
     - overflow
     - DRC
     - std-cell area (um2)
   * - placement, placement estimate
     - +0.013 / 0
     - not run
     - -0.095 / not run (not repaired)
     - not routed
     - not routed
     - 854,904
   * - clock tree, placement estimate, one corner a session
     - -0.45 / -3.42
     - +1.25
     - +0.08 / +0.02
     - not routed
     - not routed
     - 932,351
   * - global route, global-route parasitics, both corners in one session
     - -0.11 / -0.11
     - +1.45
     - +0.09 / +0.04
     - 2,475
     - not routed
     - 941,819
   * - detailed route, stopped after 6 of 64 iterations
     - not extracted
     - not extracted
     - not extracted
     - 
     - 3,764
     - 941,819 and DRT's diodes (not written)

Setup at the clock tree stage is short on two kinds of path, neither of
them the tree's. ``scan_out[3]`` and ``scan_out[11]`` come from
partitions 0 and 1, whose views give 4.87 ns from the tap to the pin, and
run 3.8 mm to the south edge, against the func mode's budget of 4 ns. The
reads of ``gen_member[3]``'s FIFO start at ``up3_tx_ready`` with 4 ns of
input budget, and were already at +0.013 ns with ideal clocks; registering
``tx_ready`` would give them the margin. In func mode ``scan_out`` has no
function, but sign-off times it.

.. list-table:: Clock arrivals at the slow corner on global-route parasitics, after the last routing
   :header-rows: 1

   * - root
     - registers' mean (ns)
     - target (ns)
   * - ``clk_port0`` to ``clk_port3``
     - 3.789, 3.777, 3.709, 3.688
     - 3.741, 3.727, 3.721, 3.700
   * - ``clk_edge0`` to ``clk_edge3``
     - 3.868, 3.828, 3.819, 3.727
     - 3.741, 3.727, 3.721, 3.700
   * - ``clk_core``
     - 3.902
     - 3.722

The taps arrive at 1.514 to 1.555 ns, within 41 ps of each other. The
port stages are within 0.05 ns of their partitions, but the core is 0.18 ns
and three edge roots 0.10 to 0.13 ns late, beyond the specification's 0.1
ns. The delays were sized on the first global routes and the design routed
once more, and the second sizing read the new delay cells' nets before they
had routes, so it took them for faster than they came out. The partition's
own tree, read again from its routed database, has 2.239 ns of insertion
instead of 2.186, which brings the core to 0.13 ns late.

Detailed routing
----------------

``make top-final`` started detailed routing at 03:26 on the database of
``make top-grt`` (overflow 2,475). It was stopped at 06:31, during the
seventh iteration, because the violations had stopped falling:

.. list-table:: Detailed routing, violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 28,565
     - 10,884
     - 8,447
     - 3,886
     - 3,807
     - 3,778
     - 3,764
   * - minutes
     - 30
     - 17
     - 14
     - 45
     - 36
     - 24
     - 11

Iterations 3 to 5 ran mostly on one thread. Iteration 0 came after 5 minutes
of pin access. At iteration 5, 3,416 of
the 3,778 markers were shorts and 354 spacing faults (report
``5_route_drc.rpt-5.rpt``). Two places hold nearly all of them::

    markers   x (um)   y (um)   what
    2,498     1,470 to 1,850   0 to 250   south end of the arm
    1,175     in a partition   0 to 250   at the partitions' south corners
       54     30 to 70         3,750      receive pins of u_group0

At the south end they sit at the two corners where the arm meets the south
channel beside ``u_group1`` and ``u_group3`` (x 1,460 and 1,840, y 30 to
40), on every layer from Metal2 to Metal5, and the nets are the AXI4-Lite
ports' (``axil_wdata``, ``axil_araddr``, ``axil_awaddr``, ``axil_rdata``) and
the buffers of ``u_axil`` and ``u_regs``. The 160 south ports stand three
Metal2 tracks apart between x 11.9 and 1,772.5 um, the south end's cells
are placed at 58% in the first 60 um of the arm, and the rows west and
east of the arm stop at 18.9 um, so the wires leave the port row sideways
into tiles that the partitions' corners fill. The shorts at the receive
pins are wires that the global router had left over the partition's edge.

Not checked
-----------

No detailed route was finished, so there is no extraction, fill, final
report, antenna check, merged GDS or layout picture, and ``make
top-final`` has run only its first step. ``make top-clock-layers`` (the
H-tree on Metal5 and TopMetal1 only) needs a routed database; it was seen
to fail on the partition's own routed ``clk`` net (875.5 um below Metal5).
The clock balance after routing is 0.18 ns off on the core, and hold and
setup were judged on estimates only. ``make top-check`` passes on the
placed and the globally routed database.

How we got there
----------------

Most of the work went into the clock tree. The first runs of the tree stage
failed or could not be repaired for the reasons below, each met in turn.

.. list-table:: Clock tree stage, one run after another
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - ODB-0369, ODB-0373 when connecting
     - do-not-touch set on the tree's buffers and nets before wiring them;
       the tree builder wires its root buffers to our nets
     - do-not-touch on our instances only, after wiring
   * - DPL-0036 on ``clkload`` cells, the center buffer legalized 190 um off
     - the legalizer keeps every cell of no group out of the placement
       guides
     - ``htree.tcl`` removes the guides, which have done their work
   * - taps 160 ps apart
     - ``-repair_clock_nets`` put a buffer on a branch of the H-tree
     - flag left out of ``CTS_ARGS``
   * - setup repair stuck at -8.8 ns on ``RESET_B``
     - the resets' input delay had the mean arrival's reference pin, whose
       5 ns of latency ``-ignore_clock_latency`` does not remove
     - ``set_input_delay -clock clk 0`` on the resets, with the reason in
       the SDC
   * - setup repair stuck at -6.4 ns on ``u_group2/test_mode``
     - ``scan_en`` and ``test_mode`` free in the flow SDC
     - setup repaired with both at 0, hold with both free
   * - setup repair stuck at -2.0 ns on ``SCD`` of receive registers
     - the port stages' 48 receive registers each stand at the die edge; the
       tree builder left them on a copy of the root buffer, 1.5 ns early
     - edge branches and roots ``clk_edge0`` to ``clk_edge3``
   * - hold -1.3 to -1.5 ns on ``axil_clk`` paths
     - the AXI4-Lite clock gate hung on the core tree, its registers a gate
       and a tree late
     - the gate gets a root of its own, ``clk_gates``
   * - signal 11 in ``Genclks::copyGenClkSrcPaths``
     - a delay cell inserted on the source path of ``axil_clk``
     - generated clocks removed while the delays change
   * - slow setup -2.39 ns into ``u_axil/axil_rdata``, in one-corner timing
     - hold repair with both corners loaded put nine delay cells on
       ``axil_clk`` paths whose hold misses exist only there (the generated
       clock's latency mixes the corners)
     - ``axil_clk`` paths left out of hold repair in the flow
   * - roots up to 0.57 ns late after legalization; single-corner fast hold
       -0.31 ns
     - delay chains stood on their root's spot and were spread by the
       legalizer; the platform's clock wire (2.49 ohm/um) made the H-tree
       look 0.5 ns slower a span than Metal5 and TopMetal1
     - sizing, legalizing and sizing again, with clock nets estimated on
       Metal5
