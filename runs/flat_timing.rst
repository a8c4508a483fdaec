Flat timing of voltri_lag
=========================

The sign-off command times each level alone, and the top sees the four
partitions only through their abstract. Paths that cross a partition's
boundary, and the clock arrivals of both levels against each other, are
therefore checked by a flat run of our own. ``make flat-timing`` links the
top's final netlist with the partition's, reads each level's extracted SPEF
(the partition's once for every instance, ``read_spef -path u_groupN``) and
times the whole design in OpenSTA 3.1.0 with ``constraints/voltri_lag.sdc``.
The scripts are ``scripts/flat_timing.tcl`` and ``scripts/check_clock.tcl``,
and the targets are in ``scripts/flat.mk``.

Sessions and inputs
-------------------

Each mode and corner is a session of its own, since with several corners
loaded the latency of the generated clock ``axil_clk`` mixes them. The four
sessions run side by side on one thread each.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - ``slow_1p08V_125C.spef``, maximum RC
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - ``fast_1p32V_m40C.spef``, minimum RC

The standard cells are the flow's platform copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), which the flow and the sign-off
command read, and the SRAMs the kit's. Up to the run on the base routed
top the script read the kit's own standard-cell files, a later revision
whose pins have minimum and maximum capacitances. OpenSTA loads early
paths with the first and late paths with the second, and on a clock that
splits at a partition's clock pin that left 34 ps more skew than sign-off
sees, which CRPR cannot take back. One scan path inside ``u_group0`` read
-0.027 ns flat against +0.015 ns in the partition's own sign-off run; with
the platform's files, in a session on the base run's inputs, it read
+0.008 ns, none of the 45 partition endpoints of that run's func fast hold
misses failed, and the top's fell from 289 to 136. The remaining 7 ps between the
two runs is the slower edge that the H-tree's stub gives the partition's
first clock buffers (0.12 to 0.15 ns at fast, against 0.06 to 0.07 ns
behind the partition SDC's driving cell).

Netlist and SPEF come from the same ``signoff run`` folder of each level,
``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef``. The make variables
``FLAT_GROUP_SIGNOFF`` and ``FLAT_TOP_SIGNOFF`` name the two folders
(``build/signoff/voltri_group_eco`` and ``build/signoff/voltri_lag_eco`` by
default, the ECO databases).
The flow's ``6_final.v`` does not serve, because ORFS leaves the antenna
diodes out of it and the extraction names them. On the partition it gave 908
``read_spef`` warnings and 17 partly annotated drivers, against none with the
sign-off netlist.

The mode is set as the SDC reads it, through ``SIGNOFF_MODE`` (``func`` or
``shift``). The SDC counts its port budgets from the registers' mean clock
arrival, so the session sets ``clock_tree_built`` before reading it and
propagates every clock. The SPEF is read before the SDC, so that the port
loads are in place when the first delay calculation reduces the networks.

A session fails, and writes no summary, when a netlist or a SPEF is
missing, when an instance has no Liberty cell, when a partition instance is
not the linked ``voltri_group``, or when ``read_spef`` warns, which it does
for any SPEF name that the netlist lacks. It fails after its reports when
``report_parasitic_annotation`` lists a loaded driver without parasitics or
with partly annotated loads, or when any endpoint has negative setup or
hold slack. Drivers without loads, such as the outputs of the tree's dummy
load cells and the unused data outputs of each SRAM's write port, are left
out of the annotation count.

Reports
-------

Each session writes its reports to ``FLAT_REPORTS/MODE_CORNER/``
(``build/flat/reports`` by default) and a short summary to
``FLAT_SUMMARIES/MODE_CORNER.txt`` (``runs/flat/eco`` by default, where the
ECO databases are timed; ``runs/flat/base`` holds the run on the base
databases). The summary names its inputs by path and the
start of their MD5 sum.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``setup.rpt``, ``hold.rpt``
     - WNS, TNS, every violating endpoint with the units of its start and
       end (``top``, ``port``, ``u_group0`` to ``u_group3``), the worst
       paths through a partition pin, and the worst paths in full
   * - ``checks.rpt``
     - slew, capacitance, fanout, pulse width, recovery and removal
       violators, and ``check_setup``; listed, not judged
   * - ``annotation.rpt``, ``spef.log``
     - the annotation report and the SPEF reader's messages
   * - ``clock.rpt``
     - the clock measurements below (``func``, slow corner only)

A path crosses the boundary when it passes a pin of a partition instance,
so both directions count, top to partition and partition to top.

For the hand-off each session also writes the worst paths in full to
``FLAT_HANDOFF/MODE_CORNER/`` (``build/handoff/flat`` by default), and an
excerpt of them beside its summary (``MODE_CORNER_paths.txt``), which
``make flat-timing`` requires.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``setup.rpt``, ``hold.rpt``
     - the worst 50 endpoints of each path group, clock paths expanded
   * - ``setup_boundary.rpt``, ``hold_boundary.rpt``
     - the worst 20 paths of each group through a partition pin
   * - ``hold_spine.rpt``
     - for each partition and direction, the three worst hold paths between
       a register of the top and one of the partition's port registers
   * - ``MODE_CORNER_paths.txt``
     - one line for each of the ten worst endpoints, the ten worst through
       a partition pin, the worst spine path of each partition and
       direction, and the worst setup and hold slack through every port
       group of both levels (the four copies of a partition pin together,
       the top's ports with their group number as ``ag*`` and ``up*``)

H-tree report
-------------

``make htree-report`` reports the tree of ``clk`` on the same inputs. It runs
the ``func`` session at slow and at fast with the clock measurements alone
(``FLAT_CLOCK_ONLY=1``), and ``scripts/htree_arrivals.tcl`` then writes one
fact a line from what ``check_clock.tcl`` measured. A third session reads the
top's final database (``HTREE_DB``) with ``scripts/htree_layout.tcl`` for the
tree's wire by layer, its buffers and the partitions' orientations, and
``scripts/htree_report.py`` writes the report from the three: in full to
``build/handoff/htree.txt`` and short to ``runs/htree.txt``.

It gives each tap's arrival and the spread of the four, each partition's
insertion from its tap to its first and last flip-flop and to its SRAM
clock pins, the top's registers by the root of their tree, the flat skew
figures of ``clock.rpt`` at both corners, and the hold paths between the
spine and the partitions' port registers. For each such path the report
gives the clock delay from the last pin that launch and capture share to
each clock pin, and the OCV there, which is half the difference of late and
early arrival at each clock pin less that at the common pin. The clock
checks' verdicts stay with ``make flat-timing``, so the report target reads
the sessions' facts and not their exit codes. It fails when a session left
no facts, when an H-tree net of the database is not routed, or when the
database and the netlist disagree on the tree's buffers.

Clock measurements
------------------

The clock checks run in the ``func`` session at the slow corner. A sink's
arrival is the midpoint of its early and late clock arrival at the rising
edge, so that the 5% derates cancel. Insertion takes the late arrival.
Sinks are all flip-flops of both levels (``clk`` and ``axil_clk``) and the
``A_CLK`` and ``B_CLK`` pins of the 17 SRAMs. Clock gates are no sinks.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - tap spread
     - latest minus earliest arrival at the four partitions' ``clk`` pins,
       each taken at the cells that the pin drives inside the partition
     - 120 ps
   * - insertion
     - latest late arrival at any sink
     - 5.1 ns
   * - flat skew, spread
     - latest minus earliest flip-flop arrival over both levels
     - 0.8 ns
   * - flat skew, paths
     - capture minus launch arrival on the worst setup path and the worst
       hold path of every register endpoint, SRAMs included
     - 0.8 ns
   * - top offset
     - mean arrival of the top's flip-flops minus that of the partitions'
     - 0.1 ns

Both skew figures must pass. We compute them from the arrivals because
``report_clock_skew`` pairs the late launch with the early capture latency
and adds the uncertainty, so it reads well above the spread. It is appended
to ``clock.rpt`` for comparison.

``make flat-clock-fault`` shows that each check can fail. It runs the clock
checks twice on the same inputs (``FLAT_CLOCK_ONLY=1``, so without the
setup and hold reports): once with every limit far below any real tree
(1 ps of tap spread, 0.5 ns of insertion, 10 ps of skew, 0.5 ps of offset),
where all five must fail, and once with the top's buffer that drives
``u_group0/clk`` replaced by a ``sg13g2_dlygate4sd3_1`` before the SPEF is
read, where the tap spread must fail. The target passes only if they do.

Development run
---------------

No routed top exists yet, so the targets were proven on a stand-in: the
top's ``4_cts.odb`` (clock tree built, not routed) with parasitics estimated
from placement, over the routed partition with the extraction of
``signoff run signoff/voltri_group.toml --only parasitics``. The 29 clock
delay cells of the stand-in were renamed first (see below). Every figure
here is an estimate, and none of it is a sign-off result. The whole run
took 9 min 34 s on four threads, and each session 9 to 11 minutes, most of
it in reading the SDC (whose mean-arrival references need a full timing
update) and in listing every violating endpoint.

.. list-table:: Stand-in, 5% OCV, the specification's uncertainty
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - setup violators
     - hold WNS (ns)
     - hold violators
   * - func, slow
     - -0.741
     - 72 (49 in the top)
     - +0.053
     - 0
   * - func, fast
     - +1.229
     - 0
     - -0.358
     - 469 (418 in the top)
   * - shift, slow
     - +13.231
     - 0
     - -0.202
     - 69, all in the top
   * - shift, fast
     - +15.504
     - 0
     - -0.534
     - 534

.. list-table:: Clock measurements of the stand-in, func, slow
   :header-rows: 1

   * - check
     - measured
     - limit
   * - tap spread
     - 9 ps (2.684 to 2.693 ns)
     - 120 ps
   * - insertion
     - 5.898 ns, at a flip-flop of ``gen_group[2].u_port``
     - 5.1 ns
   * - flat skew, spread
     - 1.080 ns over 48,196 flip-flops (2.936 ns with the SRAMs)
     - 0.8 ns
   * - flat skew, paths
     - 2.422 ns, table SRAM ``B_CLK`` to ``u_table/s3_rdata[15]``
     - 0.8 ns
   * - top offset
     - +0.252 ns (top 4.980 ns, partitions 4.727 ns)
     - 0.1 ns

The partitions' flip-flops arrive between 4.49 and 4.87 ns, the top's
between 4.77 and 5.57 ns, and the table SRAM's clock pins at 2.63 ns, 2.3 ns
before its capture flip-flops. ``make flat-clock-fault`` on the same inputs
failed all five checks at the tight limits. With the delay cell in place of
``htree_north``, which feeds both northern partitions, the taps read 5.122,
2.691, 5.128 and 2.682 ns and the tap spread failed at 2.445 ns.

The stand-in's clock balancing cells (``flow/voltri_lag/balance.tcl``) carry
the same name as their output nets. An internal SPEF node of such a net,
``clk_port0_delay0:1``, then reads as pin ``1`` of the instance, and
``read_spef`` warned 232 times, which fails the session. If the extraction
of the routed top names its nodes the same way, the flat run fails until
the nets are named apart.

Routed runs
-----------

Every routed run took the partition's ECO database
(``build/signoff/voltri_group_eco``). The first base run read the second
routed top and the kit's standard-cell files; the runs after it read the
platform's files. The third top's ECO (run record "Routing of voltri_lag,
third run" and the ECO record) replaced the second top's in
``runs/flat/eco``. Each session ran about 4 minutes on this session's
machine, all four side by side.

.. list-table::
   :header-rows: 1

   * - figure
     - second top, base
     - second top, ECO
     - third top, ECO
     - limit
   * - setup, func, slow
     - -0.439 ns, 86 endpoints
     - -0.110 ns, 1 endpoint (``scan_in[1]`` into ``u_group0``'s SCD)
     - -0.524 ns, 15 endpoints in the member egress stages
     - 0
   * - hold, func, fast
     - -0.212 ns, 334 endpoints (45 inside the partitions)
     - -0.041 ns, 13 endpoints, all in the top
     - -0.133 ns, 52 endpoints in the top (``axil_clk`` into ``clk``)
     - 0
   * - hold, shift, slow
     - -0.284 ns, 127 endpoints
     - -0.245 ns, 71 endpoints (the AXI4-Lite inputs)
     - +0.051 ns
     - 0
   * - hold, shift, fast
     - not read
     - -0.082 ns, 83 endpoints
     - -0.133 ns, 90 endpoints (52 top, 38 port stage)
     - 0
   * - tap spread
     - 64 ps
     - 107 ps (1.818, 1.710, 1.813, 1.711 ns)
     - 83 ps (2.038, 1.965, 2.040, 1.956 ns)
     - 120 ps
   * - insertion
     - 4.657 ns
     - 4.554 ns
     - 4.648 ns
     - 5.1 ns
   * - flat skew, arrival spread
     - 0.873 ns
     - 0.818 ns over 48,176 flip-flops
     - 0.714 ns over 48,176 flip-flops
     - 0.8 ns
   * - top mean arrival against the partitions'
     - +0.370 ns
     - +0.206 ns (4.085 against 3.879 ns)
     - +0.029 ns (4.086 against 4.057 ns)
     - 0.1 ns

The second top's ECO aimed the top's clock delays at the partition views'
latency plus the taps' arrival, and the views' latency came from a
placement estimate that read about 0.1 ns longer than the routed
partitions' in flat timing. The third top aims at the mean arrival that the
partition's sign-off extraction gives (2.037 ns from the tap at slow), and
its registers now arrive 0.029 ns after the partitions'. The flat skew on
timed paths (-2.385 ns, from ``u_table/done_pending[0]`` to the table
SRAM's ``B_CLK``) is the SRAM's clock pin, which the tree reaches long
before the capture flip-flops: the arrival spread is 2.620 ns with the SRAM
clock pins and 0.714 ns without.

Fourth run
----------

On the fourth top's final ECO database, over the partition rebuilt on its
taller outline (``make flat-timing``, runs/flat/eco), setup and hold pass in
all four sessions: setup +0.048 ns (``func``, slow), hold +0.027 ns at fast
and +0.180 ns at slow. The taps arrive within 28 ps (1.815 to 1.843 ns),
insertion is 4.276 ns, the arrival spread 0.576 ns, and the top's
registers arrive 0.003 ns after the partitions' mean, with the table
SRAM's clock pins among them. Before the ECO's last clock balance the 48
receive-side port registers of partition 1 came in 1.1 ns late (insertion
5.192 ns, spread 1.449 ns; run record "Routing of voltri_lag, fourth
run"). The skew on timed paths fails at -1.095 ns into the partition's
cell-buffer SRAMs, which its tree clocks at 2.77 to 2.85 ns, about 1 ns
before its flip-flops, so the spread with them is 1.304 ns.

Hand-off reports on a stand-in
------------------------------

No routed top existed when the path excerpts, the H-tree report and ``make
handoff`` were written, so they were proven on a stand-in: a top rebuilt on
these sources up to global routing, with its netlist written by OpenROAD
and its parasitics estimated from placement at slow and fast, over the
partition's ECO database and its sign-off extraction. None of its figures
is a sign-off result, and none is kept here.

``make flat-timing`` ran its four sessions in about 12 to 15 minutes each
on the shared machine and wrote the full reports and the four excerpts.
The spine paths took about 70 s of a session and the port groups 55 to
77 s.
``make htree-report`` ran end to end on the same inputs, where the H-tree
nets of the global-routed database were given short wires of their own,
since it has none. ``make handoff`` collected every view, with a top GDS
made of the partition's GDS placed four times.

Each check was also run on a bad input, and each failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - ``make flat-timing``, excerpt
     - a session with ``FLAT_CLOCK_ONLY=1``, which writes none
   * - H-tree facts
     - a session without the clock measurements, one asking for spine paths
       from a unit that has none, and a top netlist whose ``u_group0/clk``
       hangs on the ``clk`` port with no buffer
   * - ``htree_layout.tcl``
     - no database, the partition's database, the placed top (no H-tree
       buffers), the global-routed top (28 nets not routed)
   * - ``htree_report.py``
     - facts cut short, fast facts given as slow, a buffer missing from the
       database, wire on an unknown layer, no layout facts
   * - ``check_gds_merge.py``
     - the partition emptied, a via cell with one more shape, a second top
       cell, three copies, no ``voltri_group`` in either GDS, no file
   * - ``make handoff``
     - the script without its variables, no top at all, missing top GDS,
       SPEF and SDC, views of a placed partition, a top netlist that
       defines ``voltri_group`` too, a DEF without the four partitions

``htree_layout.tcl`` measures wire along its centre line. On the first
5,000 routed nets of the partition it found every net on the same layers
as the shape sums of ``check_clock_layers.tcl``, and never more, at most
5% less on layers with over 100 um of wire, which is the shapes' end
extension.

Not checked
-----------

Pulse width, slew, capacitance and fanout are listed in ``checks.rpt`` and
judged only by the sign-off run of each level.
