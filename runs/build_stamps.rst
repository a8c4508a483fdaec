Stage stamps of the physical flow
=================================

ORFS redoes a stage only when a result before it is newer, and it does not
count the hook scripts, the scripts they source or the SDC among a stage's
prerequisites. The top's clock tree and routing targets called ORFS's
``do-*`` targets, which ignore dates altogether, and every ``make`` dated
the tracked files at their last commit so that a kept build folder was not
redone from synthesis. A build folder could therefore hold results that the
committed scripts would not give, and a changed script was taken up only
after its stage's results were removed by hand.

Each level's ORFS settings now stand in one file for each stage
(``flow/voltri_group/synth.mk`` to ``final.mk``, the same in
``flow/voltri_lag``), and ``config.mk`` includes them in that order.
``scripts/stages.sh`` runs before ORFS and writes a manifest for every stage:
the fingerprint of the stage before it, the values that ORFS gives the
variables that the stage's own file exports, and a SHA-256 of every file
named by those
values (RTL, SDC, hook scripts, libraries, LEF, GDS, the partition's
abstract), with each Tcl file that such a script sources. A stage whose
stamp differs from its manifest, or that has results and no stamp, is
cleared with every later stage, and the kept results are handed to ORFS as
old files (``make -o``), so dates count for nothing. The ECOs and the
partition abstract are single steps stamped on their own inputs, and
``make adopt-stamps LEVEL=...`` stamps results that the caller knows match
the current files. ``scripts/checkout_dates.sh`` is gone.

.. list-table:: What each stamp covers
   :header-rows: 1

   * - stage
     - settings and the files they name
     - stamp
   * - synthesis, both levels
     - ``config.mk`` and ``synth.mk``: RTL, SDC, the SRAM's LEF and Liberty
       and the slow standard-cell Liberty; at the top also the abstract's
       LEF and Liberty
     - ``results/.../base/synth.stamp``
   * - floorplan
     - ``floorplan.mk``: outline, track, fastroute, pin, macro, tap and PDN
       scripts, repair margins and placement density; at the top the die
       from the abstract's size and the wire values
     - ``floorplan.stamp``
   * - placement
     - ``place.mk``: placement hooks, slew and capacitance margins
     - ``place.stamp``
   * - clock tree
     - ``cts.mk``: clock hooks and tree settings; at the top the partition's
       insertion from the abstract
     - ``cts.stamp``
   * - global routing
     - ``grt.mk``: routing hooks and router settings
     - ``grt.stamp``
   * - detailed routing and fill
     - ``route.mk``: detailed route hook, antenna rounds, filler cells
     - ``route.stamp``
   * - final and GDS
     - ``final.mk``: SRAM GDS; at the top also the partition's ECO GDS
     - ``final.stamp``
   * - ``group-eco``, ``top-eco``
     - the base's ``final.stamp``, the ECO scripts and the base sign-off
       extraction (``*.spef``)
     - ``results/.../eco/group-eco.stamp``, ``top-eco.stamp``
   * - ``group-abstract``
     - ``GROUP_ABSTRACT_STAGE``, the partition database and its SDC,
       ``group_insertion.tcl``, and for a ``6_*`` stage the extraction
     - ``build/flow-top/group/group-abstract.stamp``
   * - ``top-netlist``
     - the top's synthesis settings with the port list
     - ``build/ci-top/.../synth.stamp``

A setting goes in the file of the first stage that ORFS lists it for, so
the setup and hold margins, ``TNS_END_PERCENT``, ``PLACE_DENSITY`` and
``SKIP_REPORT_METRICS`` moved to the floorplan files.
``stages.sh`` checks this against ORFS's variable list on every run.

Settings before and after the split
-----------------------------------

We printed every one of the 91 variables that the two configurations set
(``make print-VAR``) and wrote ``make vars`` for five cases: the partition,
its ECO variant, the top without views, the top with a scratch abstract (so
that the die size and the insertion are computed) and the top with the port
list of the CI netlist. All 20 files were identical before and after the
split, and again after both ``config.mk`` files took their stage files in
one ``include`` line. The same comparison with ``PLACE_DENSITY`` set to 0.51
in a scratch edit reported ``PLACE_DENSITY: 0.50`` against ``0.51``.

Runs
----

All runs were made in ``build/`` of this worktree on the shared 15-core
machine, (a) to (d) in a work folder of their own
(``GROUP_WORK=build/flow-group-a``). The partition ran at its pinned 4
threads, and the abstract and ``top-synth`` ran under ``taskset -c 0-3``,
since the top's pinned count is 8. The commands are ``make``
targets.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - redone
     - time
   * - (a) empty folder
     - ``group-floorplan``
     - synthesis (Yosys 2 min 0 s) and floorplan, both stamped
     - 3 min 26 s
   * - (b) no change
     - ``group-floorplan``
     - nothing: ``synth kept``, ``floorplan kept``, ``Nothing to be done for
       'floorplan'``
     - 7.1 s
   * - (c) every tracked file and ``1_synth.odb`` touched
     - ``group-floorplan``
     - nothing, as in (b)
     - 7.8 s
   * - (d) ``pins.tcl`` edited
     - ``group-floorplan``
     - ``floorplan cleared, file ./flow/voltri_group/pins.tcl changed``,
       synthesis kept
     - 50 s, and 60 s after the revert
   * - sourced script: ``flow/common/scan.tcl`` edited (sourced by
       ``scan_replace.tcl``)
     - ``group-floorplan``
     - ``floorplan cleared, file ./flow/common/scan.tcl changed``
     - 50 s, and 50 s after the revert
   * - global placement
     - ``ci-place``
     - placement to ``3_3_place_gp``, then the checks
     - 6 min 51 s
   * - (b) no change
     - ``ci-place``
     - nothing in ORFS, the checks only
     - 1 min 28 s
   * - (e) ``CTS_BUF_DISTANCE`` 120 in ``cts.mk``
     - ``ci-place``
     - nothing: all three stages kept
     - 1 min 28 s
   * - (e) ``SLEW_MARGIN`` 25 in ``place.mk``
     - ``ci-place``
     - ``place cleared, setting SLEW_MARGIN=25``, synthesis and floorplan
       kept
     - 10 min 28 s
   * - (f) stamps removed
     - ``ci-place``
     - ``synth cleared, no stamp``, floorplan and placement after it, all
       rebuilt
     - 12 min 43 s
   * - (f) stamps removed again
     - ``adopt-stamps LEVEL=group``, then ``ci-place``
     - three stages stamped (a second call: ``already stamped``), then
       nothing in ORFS
     - 3.1 s and 1 min 7 s
   * - partial stage
     - ``group-place`` after ``ci-place``
     - ``3_4_place_resized`` and ``3_5_place_dp`` only
     - 2 min 13 s
   * - abstract
     - ``group-abstract GROUP_ABSTRACT_STAGE=3_place`` with the base
       results, then again
     - views built, then ``group-abstract kept``
     - 1 min 13 s and 0.4 s
   * - top
     - ``top-synth``, again, and again with the abstract touched
     - synthesis, then ``synth kept`` twice
     - 59 s, 4.9 s and 4.5 s
   * - abstract from the floorplan
     - ``group-abstract GROUP_ABSTRACT_STAGE=2_floorplan``, ``top-synth``
     - ``group-abstract cleared, setting GROUP_ABSTRACT_STAGE=2_floorplan``,
       then ``synth cleared, file ./build/flow-top/group/voltri_group_fast.lib
       changed``
     - 39 s and 60 s
   * - CI netlist
     - ``top-netlist`` from empty, then again
     - top synthesis, then ``synth kept`` and ``is up to date``
     - 59 s and 8 s

CI ran as ``bash .ci/run`` in a fresh clone of this branch, with an empty
``HOME``, ``CI=true`` and ``taskset -c 0-3``: ``9 passed, 0 failed`` in 30
min 49 s at e3e2e22, and again in 29 min 48 s at 4b2050e. Its ``ci-place``
and ``top-netlist`` steps stamped their stages (``voltri_group synth
stamped`` and so on). Global placement took 13 to 15 minutes of the 24 of
``group-ci-place``, since the four lanes shared four cores.

For (c), ORFS on its own (``make -n floorplan`` in a folder touched the
same way) listed
``do-yosys-canonicalize`` through ``do-2_floorplan.sdc``, which is the whole
of synthesis and floorplan that the dates would have redone.

Checks that must fail
---------------------

With ``PLACE_DENSITY`` moved to ``place.mk`` in a scratch edit, ``make
group-floorplan`` stopped before ORFS with ``stages: PLACE_DENSITY is set
for place, but ORFS reads it from floorplan on``. A step with a missing
input stops with ``stages: x has no input /nonexistent.tcl``, a step stamp
outside a folder of its own with ``a step's stamp needs a results folder
of its own``, and ``make adopt-stamps LEVEL=x`` with ``LEVEL must be group,
group-eco, group-abstract, top or top-eco``. Under ``make -n`` a step only
lists what it would clear (``group-abstract to be cleared, no stamp``) and
leaves the folder as it was.

What failed and what went unchecked
-----------------------------------

The first run from empty stamped synthesis alone: the result patterns were
expanded in the work folder instead of the results folder. The reason line
also came out twice, because ``diff`` under ``pipefail`` ran both of its
greps. Both were fixed, and (a) to (d) were then run again in a fresh
folder.

The manifests first took every variable that a stage's file set, exported
or not. The CI netlist then followed the abstract's LEF through
``GROUP_LEF``, a plain make variable, although that netlist reads the port
list instead, and ``top-netlist`` was redone after the abstract was built.
Only exported variables reach ORFS and the hook scripts, so the manifests
now take those alone. Every stamp of the older form then differed
(``synth to be cleared, setting COMMON_DIR=./flow/common dropped``), and we
stamped the results in our folders with ``make adopt-stamps LEVEL=group``
and ``LEVEL=top``, since their files had not changed, and let the CI
netlist build again (1 min 7 s). With the abstract built again from the
placed partition, ``top-netlist`` kept its synthesis while ``top-synth``
redid it (``file ./build/flow-top/group/voltri_group_fast.lib changed``).
The rows above ran before this change. The guard gave the same
``PLACE_DENSITY`` failure after it.

Clock tree, routing, GDS and both ECOs were not run, so their stamps, the
``-o`` handling of the final targets (``6_report.log`` and the merged GDS,
whose rule always has ``check-klayout`` as a prerequisite) and the ECO
steps are untested on real results. The top was taken through synthesis
only. Tool versions (OpenROAD, Yosys, ORFS's own scripts) are not part of
any stamp, and neither are the make recipes of ``group-eco``, ``top-eco``
and ``group-abstract``, which stay in ``flow/flow.mk`` and ``flow/top.mk``.
