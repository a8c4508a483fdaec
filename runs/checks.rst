Physical checks outside the sign-off run
========================================

Four targets of the specification are not measured by ``signoff``: the
partition's utilization, the width of the plain channels in the top, the
area of hold buffers at each level and the current density of the supply
grids. Each has its own script in ``scripts/``, and ``make checks`` runs all
four from ``scripts/checks.mk``. A script prints its figure, the limit and
PASS or FAIL, and exits non-zero on FAIL. A missing database or output
folder, an unread report line or a missing object (such as fewer than four
partitions) is a FAIL too.

.. list-table:: Targets, inputs and make variables
   :header-rows: 1

   * - target
     - script
     - limit
     - input (make variable)
   * - ``check-utilization``
     - ``check_utilization.tcl``
     - at most 52%
     - partition ``6_final.odb`` (``CHECKS_GROUP_DB``)
   * - ``check-channels``
     - ``check_channels.tcl``
     - at most 40 um
     - top ``6_final.odb`` (``CHECKS_TOP_DB``)
   * - ``check-hold-buffers``
     - ``check_hold_buffers.tcl``
     - under 10% of the cell area
     - both ``6_final.odb``
   * - ``check-current-density``
     - ``check_current_density.py`` (``openroad -python``)
     - ratio to the LEF's DC limit at most 1.0
     - ``build/signoff/voltri_group`` and ``voltri_lag``
       (``CHECKS_GROUP_SIGNOFF``, ``CHECKS_TOP_SIGNOFF``), each with its
       ``6_final.odb``

The limits are make variables as well (``CHECKS_UTILIZATION_PCT``,
``CHECKS_CHANNEL_UM``, ``CHECKS_HOLD_PCT``, ``CHECKS_DENSITY_RATIO``), and the
Tcl scripts read ``CHECK_DB`` and ``CHECK_LIMIT`` from the environment.

How each figure is taken
------------------------

Utilization is the area of standard cells and macros over the core area.
Fillers and decap cells (both CORE SPACER in the kit's LEF), taps and end
caps are left out, and the four SRAMs count.

The channel check finds the partitions as the instances of master
``voltri_group`` and sorts them into two columns and two rows. It measures
each partition's distance to the die edge on its outer sides, and the gap
between the rows in each column. The vertical arm of the spine holds the top
logic and is printed without a verdict.

Hold buffers are the instances named ``hold`` and a number, which is how
``repair_timing -hold`` names them. A plain ``hold*`` pattern is wrong here,
because it also takes the registers ``u_queues.holding[0]`` to ``[7]``. Every
match must be a cell with one input and one output. The cell area excludes
macros, the partitions (in the top), fillers, decaps and taps.

Current density is read from the IR analysis of the sign-off run, which
writes ``ir/NET.current.csv`` with one row per resistor of its grid model
(both nodes with layer and place in um, then the current in A). The CSV
carries no width, so the script reads the routed database that the sign-off
run read and looks each row up in it:

* A row with two nodes on one layer is a wire. Its width is that of the
  widest shape of the net on that layer that holds both nodes, taken across
  the segment's longer side (the solver's own rule). The shapes are the
  special wires, the metal of their vias, the block pins (the sign-off run
  turns them into wires) and the cell and macro pins, because the solver
  merges all of these into one grid. Where a node sits in a cell pin and the
  other on the rail, no single shape holds both, and the narrower of the two
  touching shapes is taken.
* A row between adjacent layers is a via. It is matched to the placed via of
  that layer pair under either node. The solver merges nodes closer than its
  node pitch, so a few via nodes end up beside their via, and those rows take
  the nearest via within 2 um (``--via-radius``). The solver can also split
  one large via into several rows, so the rows of one placed via are summed
  and divided by its number of cuts.

A row that matches no shape fails the check, as does a missing database or
CSV, an unread header or row, and a layer without a limit. Wire rows are
reported separately for grid shapes and for cell pins, since the pins are the
cells' own metal, and both are judged.

The technology LEF has no CURRENT unit, so its values are in LEF's default of
milliamperes. Routing layers give mA per um of width. For cut layers the
LEF/DEF Language Reference (version 5.8, section "Layer (Cut)") defines
``DCCURRENTDENSITY AVERAGE`` as mA per square micron of cut area, unless a
``CUTAREA`` table is given, and the kit gives none. Still, its values only
make sense per cut. Read per area, a Via1 cut (0.19 x 0.19 um) would carry
0.014 mA, under a tenth of what a minimum Metal1 wire (0.16 um at 1 mA/um)
may carry into it, and the three via classes would
differ by 25 times in allowed current density (0.4, 1.4 and 10 mA/um2). Read
per cut, they come to 11, 8 and 12 mA/um2, which is the consistent picture one
expects of the vias of one process. We therefore judge cuts per cut. The
stricter reading is kept as ``--cut-basis area`` and its figures are given
below, so the verdict does not depend on the choice as long as both pass.

Results
-------

The partition figures come from the partition run on the RTL of commit
a21ddaf, with the clock-tree and routing settings of the working tree at the
time. The top is only placed,
so its figures are from ``3_place.odb``. Databases were copied to a scratch
folder before they were read.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - figure
     - verdict
   * - utilization
     - partition, placed (older RTL, ``flow-group-old-placed``)
     - 48.1%, 3.88 points below
     - PASS
   * - utilization
     - partition, ``4_cts.odb``
     - 52.8%
     - FAIL
   * - utilization
     - partition, ``6_final.odb``
     - 52.9% (1,269,432 um2 of cells, 602,601 um2 of SRAMs, core 3,536,120 um2), 0.94 points above
     - FAIL
   * - channels
     - top, ``3_place.odb``
     - west and east 30.00 um, south and north 31.08 um, middle 39.90 um in both columns, arm 380.16 um
     - PASS
   * - hold buffers
     - partition, ``6_final.odb``
     - 523 ``sg13g2_dlygate4sd3_1``, 8,540 um2 of 1,269,432 um2, 0.67%
     - PASS
   * - hold buffers
     - top, ``3_place.odb``
     - none yet, since hold is repaired after the tree
     - PASS, not final
   * - current density
     - partition, ``6_final.odb`` with ``build/signoff/voltri_group/ir``
     - worst 0.220 (Metal1 in a cell pin), grid wires 0.143 (Metal1 rail),
       vias 0.028 (Via1 to Via4) per cut, 0.778 read per cut area
     - PASS
   * - current density
     - top
     - no sign-off output yet
     - FAIL (missing input)

The partition's utilization rises from 48.1% when placed to 52.8% after the
clock tree and timing repair, and stays at 52.9% to the final database.
``report_design_area`` on the same database agrees (1,871,902 um2, 53%). The
final figure is therefore 0.94 points over the specification's 52%, and the
outline or the repair needs another look. The 523 hold buffers equal the
counts that the flow logs (377 after the tree, 146 after global routing).

The current-density figures come from the partition's sign-off run in
``build/signoff/voltri_group``, whose ``layout/final.odb`` is byte-identical to
the flow's ``6_final.odb``. It was checked with

.. code-block:: sh

   make check-current-density

which took 65 to 75 s for the partition (both nets, one thread, about 1 GB) and
then failed on the top for lack of ``build/signoff/voltri_lag``. Every one of
the 457,240 VDD and 433,084 VSS rows was matched to a shape. Nine via rows
were matched to a via beside their nodes, at most 0.87 um away (four Via4 rows
of VDD, two Via4 and three TopVia1 rows of VSS).

.. list-table:: Worst ratio to the LEF limit by layer, partition
   :header-rows: 1

   * - layer
     - limit
     - VDD
     - VSS
     - worst place (VDD)
   * - Metal1, rails
     - 1 mA/um
     - 0.143
     - 0.126
     - 0.063 mA in the 0.44 um rail at (947.5, 911.0)
   * - Metal1, cell pins
     - 1 mA/um
     - 0.220
     - 0.166
     - 0.057 mA in a 0.26 um pin at (1328.1, 1417.6)
   * - Via1 to Via4
     - 0.4 mA/cut
     - 0.028
     - 0.028
     - 0.055 mA through the 5-cut stack at (1402.5, 1024.4)
   * - Metal4, pins
     - 2 mA/um
     - 0.0005
     - 0.0004
     - 2.81 um pin
   * - Metal5
     - 2 mA/um
     - 0.0010
     - 0.0007
     - 2 um strap
   * - TopVia1
     - 1.4 mA/cut
     - 0.020
     - 0.020
     - 2-cut via at (1402.5, 1024.4)
   * - TopMetal1
     - 15 mA/um
     - 0.000
     - 0.000
     - see below

Read per square micron of cut (``--cut-basis area``), Via1 to Via4 reach
0.761 (VDD) and 0.778 (VSS) and TopVia1 0.114, so the partition passes under
either reading. The worst Metal1 current, 0.063 mA, equals the solver's own
maximum in ``ir/VDD.log`` (6.30e-05 A).

TopMetal1 shows no current because the sign-off run makes the partition's
TopMetal1 stripes its voltage sources, so every node on them is held at the
supply. The figure says nothing about these stripes, and their load is only
seen in the top's run, where the partition pins are fed from the top grid.

Failure cases
-------------

Each check was run once on an input that it must reject:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - output
   * - utilization
     - placed partition with ``CHECK_LIMIT=45``
     - ``FAIL: utilization 48.1%, limit 45%, 3.12 points above``
   * - utilization
     - ``CHECK_DB`` naming no file
     - ``FAIL: no database /nope.odb``
   * - channels
     - top with ``CHECK_LIMIT=35``
     - both middle channels FAIL at 39.90 um
   * - channels
     - copy of the top with ``u_group0`` moved 10 um north at run time
     - ``FAIL: u_group0 to u_group1, middle 49.90 um``
   * - channels
     - the partition's database, which has no ``voltri_group`` instance
     - ``FAIL: 0 instances of voltri_group, 4 expected``
   * - hold buffers
     - routed partition with ``CHECK_LIMIT=0.5``
     - FAIL at 0.67%
   * - current density
     - the top, whose sign-off folder does not exist yet
     - ``FAIL: no ir/NET.current.csv in .../build/signoff/voltri_lag``
   * - current density
     - partition with ``--limit 0.2``
     - ``FAIL: Metal1 cell pin ... worst 0.2196 of 1 mA/um``
   * - current density
     - copy of the partition's CSVs with the Via1 row at (1402.355, 1024.38)
       raised from 0.055 mA to 3 mA
     - ``FAIL: Via1 grid ... worst 1.5000 of 0.4 mA/cut, 3 mA through 5 cuts``
   * - current density
     - copy with one extra Metal5 row at (3, 3) to (6, 3), where the net has
       no shape
     - ``FAIL: Metal5 1 rows without a shape``
   * - current density
     - ``--db`` naming no file
     - ``FAIL: no database /nope.odb``

Results on the ECO databases
----------------------------

``make checks`` on the partition's ECO database and the third top's ECO
database, with their sign-off runs (``build/signoff/voltri_group_eco``,
``build/signoff/voltri_lag_eco``)::

    FAIL: utilization 53.0%, limit 52%, 1.03 points above
    PASS: widest plain channel 39.90 um, limit 40 um
    PASS: hold buffers 1.01% of the cell area, limit 10%
    PASS: hold buffers 0.77% of the cell area, limit 10%
    PASS: /work/main/build/signoff/voltri_group_eco: worst ratio 0.2196, limit 1, cut layers per cut, 31 s
    PASS: /work/main/build/signoff/voltri_lag_eco: worst ratio 0.2652, limit 1, cut layers per cut, 13 s

The top has 447 hold buffers (7,299 um2; the second top's ECO had 480).
Its outer channels are 30 um on the west and east and 31.08 um on the
north and south, and the middle channels 39.90 um. The worst current density is a Metal1 cell pin
at both levels, 0.22 of the limit in the partition and 0.27 in the top.

Not checked
-----------

The partition's TopMetal1 is not judged in a useful way (see above), and
the solver's currents rest on the sign-off run's power figures, so they are
as good as its activity.

Fourth run
~~~~~~~~~~

``make checks`` on the ECO databases of the partition, rebuilt on its
1,440 x 2,540.16 um outline, and of the fourth top, with the sign-off runs
``build/signoff/voltri_group_eco`` and ``voltri_lag_eco``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - utilization, partition
     - 51.8% (1,268,882 um2 of cells, 602,601 um2 of SRAMs, core 3,611,817 um2), 0.18 points below
     - PASS
   * - channels, top
     - west and east 30.00 um, south and north 31.08 um, middle 39.90 um, arm 380.16 um
     - PASS
   * - hold buffers
     - partition 463 buffers, 0.60% of 1,268,882 um2; top 871, 1.50% of 950,127 um2
     - PASS
   * - current density
     - worst 0.220 of the limit in the partition (a Metal1 cell pin), 0.473 in the top (a Metal1 rail)
     - PASS

On the sixth build's ECO databases, with the drop analysis of their whole
sign-off runs, ``make checks`` passes: utilization 51.9% of the
partition's core, widest plain channel 39.90 um, hold buffers 0.73% of the
partition's cell area and 2.01% of the top's, and current density at most
0.221 of the limit in the partition and 0.509 in the top.
