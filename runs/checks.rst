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
     - ``check_current_density.py``
     - ratio to the LEF's DC limit at most 1.0
     - ``build/signoff/voltri_group`` and ``voltri_lag``
       (``CHECKS_GROUP_SIGNOFF``, ``CHECKS_TOP_SIGNOFF``)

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
writes ``ir/NET.current.csv`` in amperes. A wire's current is divided by its
width and compared with its layer's ``DCCURRENTDENSITY`` in mA/um. A via's
current is divided by its number of cuts and compared with the cut layer's
value, taken as mA per cut. The technology LEF has no CURRENT unit, so the
values are in LEF's default of milliamperes. Rows that are cell pins are
skipped, and a row on a layer without a limit fails.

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
     - none
     - no IR output exists
     - not run

The partition's utilization rises from 48.1% when placed to 52.8% after the
clock tree and timing repair, and stays at 52.9% to the final database.
``report_design_area`` on the same database agrees (1,871,902 um2, 53%). The
final figure is therefore 0.94 points over the specification's 52%, and the
outline or the repair needs another look. The 523 hold buffers equal the
counts that the flow logs (377 after the tree, 146 after global routing).

The current-density check has not judged a real grid yet. A sign-off run of
``--only ir`` on the placed partition stopped because extraction found no
routed net. On the routed partition it stopped earlier, because the workload
failed on the final netlist (``CHECK FAILED cycle 753: member 1 sent an
unknown frame of 68 bytes``, zeros for payload). That run took the bench
and RTL of commit 5d366e2, which changed the queue manager, against a netlist
of the older RTL, so the failure may come from the mismatch and not from the
layout. The script's reading of
the CSV therefore follows the sign-off tool's description. It expects a
header with ``layer``, ``current_a``, and ``width_um`` for wires or
``cuts`` for vias, and it fails on any other header until it is checked
against a real output.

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
     - sign-off folder without ``ir/``
     - ``FAIL: no ir/NET.current.csv in build/signoff/voltri_group``
   * - current density
     - CSV written at run time with a Metal4 strap of 2.2 um at 5.1 mA
     - ``FAIL: Metal4 ... worst 1.159 of 2 mA/um``
   * - current density
     - CSV with an unknown header
     - ``unread header ['net', 'value']``

Not checked
-----------

The channel and hold-buffer figures of the top wait for its final
database. The current-density check waits for a sign-off run that gets
through the IR analysis, and its CSV reading must be checked against it.
The kit's cut values (0.4 for Via1 to Via4, 1.4 for TopVia1 and 10 for
TopVia2) are read per cut. Read per square micron of cut instead, the
Via1 limit would be about 0.014 mA, far below the wire it joins.
