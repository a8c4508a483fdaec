make signoff
============

``make signoff`` (``scripts/signoff.sh``) builds the partition and the top
from their sources to GDS, runs the sign-off command on each, then flat
timing, the scan shift simulation, the project's own checks, the four-state
check and the hand-off views. Each step runs even when an earlier one
fails, and ``build/signoff-all/summary.txt`` lists every step with its time
and result.

The base databases' whole sign-off runs go on in the background, each in
a folder of its own (``build/signoff/NAME_whole``), once a short run of
their extraction alone (``--only parasitics``) has given the ECO its
parasitics, and the script waits for them at the end.

End-to-end run
--------------

``make signoff`` ran end to end once, at commit b11e69b, in a fresh clone
of the repository with an empty build folder, on the 15-core machine, from
07:46 to 12:48 UTC: 5 hours 2 minutes. The steps, as
``build/signoff-all/summary.txt`` listed them:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make group-final`` (partition, synthesis to GDS, 4 threads)
     - 44 min
     - pass
   * - ``signoff run signoff/voltri_group.toml --only parasitics``
     - 2 min
     - pass
   * - ``make group-eco``
     - 14 min
     - pass
   * - ``signoff run signoff/voltri_group_eco.toml --only parasitics``
     - 2 min
     - pass
   * - ``make group-abstract GROUP_ABSTRACT_STAGE=6_final``
     - 2 min
     - pass
   * - ``make scan-sim-group`` (background)
     - 5 min
     - SCAN PASS, 4 chains, 5,098 cycles
   * - ``signoff run signoff/voltri_group_eco.toml -j 3`` (background)
     - 32 min
     - SIGNOFF PASS, 30 checks, setup +0.475 ns, hold +0.013 ns
   * - ``signoff run signoff/voltri_group.toml -j 3`` (background, base)
     - 104 min
     - SIGNOFF FAIL on ``record`` alone, 28 checks pass: the base row of
       ``runs/signoff.csv`` was then still from the shorter outline
   * - ``make top-place``, ``top-cts``, ``top-grt``
     - 11, 2 and 7 min
     - pass
   * - ``make top-final`` (8 threads)
     - 92 min
     - pass
   * - ``signoff run signoff/voltri_lag.toml --only parasitics``
     - 1 min
     - pass
   * - ``signoff run signoff/voltri_lag.toml -j 3`` (background, base)
     - 46 min
     - SIGNOFF FAIL, 23 checks pass; the base top is not the database
       handed off. It misses routing (8 shorts of one feed net), antenna,
       LVS, slack and electrical, each listed in ``signoff/pending``, and
       drc, levels and record failed on pending rows that nothing fails or
       on the missing base row
   * - ``make top-eco``
     - 87 min
     - pass
   * - ``signoff run signoff/voltri_lag_eco.toml --only parasitics``
     - 2 min
     - pass
   * - ``signoff run signoff/voltri_lag_eco.toml -j 8`` (background)
     - 38 min
     - SIGNOFF PASS, 32 checks, setup +0.048 ns, hold +0.027 ns
   * - ``make scan-sim-top`` (background)
     - 34 min
     - SCAN PASS, 20 chains, 5,098 cycles
   * - ``make flat-timing``
     - 6 min
     - FAIL on skew on timed paths alone, -1.095 ns against 0.8 ns
       (``clock_skew`` in ``signoff/pending``); setup, hold, tap spread,
       insertion, arrival spread and the top's mean arrival pass
   * - ``make checks``
     - 0 min
     - FAIL: the current density check read the folder of the short
       extraction, which has no drop analysis
   * - ``make xcheck``
     - 0 min
     - XCHECK PASS after 558 cycles
   * - ``make handoff``
     - 0 min
     - pass

The ``checks`` step ran before the whole ECO runs had ended, and read
``build/signoff/NAME_eco``, where only the extraction is. In the same clone,
``make checks`` with ``CHECKS_GROUP_SIGNOFF`` and ``CHECKS_TOP_SIGNOFF`` on
the whole runs' folders then passed all four: utilization 51.8%, widest
plain channel 39.90 um, hold buffers 0.60% and 1.50% of the cell area, worst
current density ratio 0.22 in the partition and 0.47 in the top. The script
now runs ``make checks`` after the whole runs, on their folders.

The run repeats the databases behind the committed records: the DEF of the
partition's base and ECO, and of the top's base and ECO, are byte for byte
those of the build that made ``runs/signoff/*.txt`` (the GDS differ only in
their time stamps), the top ECO's ``record`` check found its 20 figures
equal to ``runs/signoff.csv``, and the flat timing summaries equal
``runs/flat/eco`` in every figure.

After the run, both base databases had a whole run with ``--record`` in
the working build (runs/signoff/voltri_group.txt and voltri_lag.txt), which
gave ``runs/signoff.csv`` their rows. The partition's base then gives
SIGNOFF PASS (28 checks), and the three stale rows of the top were taken out
of ``signoff/pending``.

The critical path is the partition (64 minutes to its views), the top to
its ECO (3 hours 19 minutes, 92 minutes of it in the base's detailed
routing and 87 in the ECO) and the top ECO's whole run (38 minutes).

Earlier, step by step
---------------------

Before the end-to-end run, the partition and the top were built again from
synthesis on the taller outline, in a worktree with a build folder of its
own, and the steps ran one by one with these times:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make group-final`` (partition, synthesis to GDS, 4 threads)
     - 45 min
     - GDS, router clean
   * - ``signoff run signoff/voltri_group.toml --only parasitics``
     - 3 min
     - extraction for the ECO
   * - ``make group-eco``
     - 14 min
     - GDS
   * - ``signoff run signoff/voltri_group_eco.toml --only parasitics``
     - 3 min
     - extraction for the views
   * - ``make group-abstract GROUP_ABSTRACT_STAGE=6_final``
     - 1 min
     - views and insertion (1.977 ns)
   * - ``signoff run signoff/voltri_group_eco.toml -j 4 --record``
     - 25 min, DRC with the kit's main rules
     - SIGNOFF PASS (runs/signoff/voltri_group_eco.txt)
   * - ``make top-place``, ``top-cts``, ``top-grt``, ``top-final`` (8 threads)
     - 9, 2, 8 and 101 min (98 in detailed routing)
     - GDS, 26 router violations
   * - ``signoff run signoff/voltri_lag.toml --only parasitics``
     - 2 min
     - extraction for the ECO
   * - ``signoff run signoff/voltri_lag.toml --only parasitics,timing``
     - 9 min
     - OPEN, slack and electrical (runs/voltri_lag_route_4.rst)
   * - ``make top-eco``
     - 73 min
     - GDS, 13 router violations after the hold ECO's routing
   * - ``eco_drc.tcl``, then the report and GDS steps, by hand
     - 5 and 3 min
     - router clean; now part of ``make top-eco``
   * - ``signoff run signoff/voltri_lag_eco.toml -j 8 --record``
     - 42 min, DRC with the kit's main rules
     - FAIL on port skew alone, 30 checks pass
   * - ``eco_balance.tcl``, then the report and GDS steps, by hand
     - 9 and 4 min
     - router clean; now the last session of ``make top-eco``
   * - ``signoff run signoff/voltri_lag_eco.toml -j 8 --record``
     - 38 min
     - SIGNOFF PASS (runs/signoff/voltri_lag_eco.txt)
   * - ``make flat-timing``, ``make checks``
     - 5 and 1 min
     - timing passes, skew on timed paths fails (runs/flat/eco); every check passes
   * - ``make scan-sim-group``, ``make scan-sim-top`` (one thread)
     - 5 and 32 min
     - pass, 4 and 20 chains

The partition and the top took about 5.5 hours from synthesis to the top
ECO's final sign-off here. The top's detailed routing (98 minutes) and the
hold ECO's routing (44 minutes) took most of it.

Eighth build
------------

``make signoff SIGNOFF_RECORD=1`` ran on the repaired RTL in a build folder
that began empty, at commits 77553e8 to 90ddd10 (tests and documents
changed meanwhile, and no flow file of the partition), with ``make
group-final`` (105 minutes) run just before it. The partition's steps all
passed. The top stopped at its tree stage, where the H-tree found no Metal5
track for the trunk's last net on the taller die, and every later top step
failed at once (runs/signoff/make_signoff_summary.txt). The partition's
whole runs went on in the background: the ECO's in 37 minutes (SIGNOFF
FAIL on frozen placement), the base's in 191 minutes, 3.2 hours of it the
kit's extra DRC rules (SIGNOFF FAIL on size and slack). After the grid was
mended (run record "Eighth top"), the top's steps ran by hand in the same
order: ``make top-place`` (13 min), ``make top-cts`` (4 min), ``make
top-grt`` (10 min), ``make top-final`` (34 min), the base's whole run
(43 min) and ``make top-eco`` (43 min), twice.


Tenth build
-----------

``make signoff SIGNOFF_RECORD=1`` ran on the entry-gated lane buffers, in a
build folder that began empty. ``make group-final`` (84 minutes) and the
partition's extraction passed. The partition ECO then stopped twice, on
EST-0104 and on unrouted nets (run record "Ninth and tenth partition"),
and every later step failed at once. After each fix the steps from the
partition ECO on ran again, as ``scripts/signoff.sh`` orders them, in
build/signoff-rest: the ECO (30 minutes), its extraction, the SRAM clock
reports, the partition's views, and the partition ECO's whole run (35
minutes, SIGNOFF PASS) in the background, then the top's stages
(``make top-place`` 12 minutes, ``make top-cts`` 4, ``make top-grt`` 8).
The base partition's whole run, with the kit's extra DRC rules, went on
from the first attempt.

Two whole runs of the failed attempts were started with ``--record`` on
inputs that did not exist and emptied rows of runs/signoff.csv; those
rows were restored from the repository before the next runs.

The top's steps followed in the same run: ``make top-final`` (45
minutes), the top base's whole run (48 minutes, SIGNOFF FAIL on slack
alone), ``make top-eco`` (51 minutes), the SRAM clock reports, ``make
flat-timing`` (9 minutes, FAIL on insertion, flat skew and 3 scan-input
setup paths), ``make xcheck`` and ``make htree-report`` (pass), ``make
handoff`` (pass), and the top ECO's whole run and the scan shift
simulations in the background. ``make checks`` then passed on the ECO
databases: utilization 51.9%, widest plain channel 39.90 um, hold buffers
2.71% and 1.88% of the cell area, grid current at 0.24 and 0.43 of the
DC limits.

Flat timing then missed insertion, flat skew and three scan-input setup
paths, all from the top (run record "Tenth top", "Flat timing repair").
The top ECO got a last step, ``eco_flat.tcl``, which ran by hand on the
ECO's database as ``make top-eco-flat`` runs it (6 minutes, then 5 for the
report and GDS), and the ECO's stamp was then renewed with ``make
adopt-stamps LEVEL=top-eco``. The steps after the top ECO ran again: the
ECO's extraction (2 minutes), its whole run (``-j 8 --record``, 41
minutes, SIGNOFF PASS, 31 checks), ``make flat-timing`` (10 minutes, every
session passes), ``make htree-report``, ``make checks`` (every check
passes, hold buffers 1.87% of the top's cell area), ``make handoff`` and
the top's scan shift simulation (SCAN PASS, 20 chains, 5,666 cycles).

Both release runs then ran side by side at commit be84be7, the
partition's with ``-j 4`` (35 minutes) and the top's with ``-j 8`` (43
minutes). Each gave SIGNOFF PASS, with its record check against
runs/signoff.csv (runs/signoff/*_release_be84be7.txt).

Once the signoff limits of both levels held the release outlines as
``die_area_um2`` goals (commit 1631d41), the goals check ran on the tenth
build's databases in all four configurations, with the checks that
measure its figures: ``--only lock,placement,goals`` for the partition and
``--only lock,bench,placement,goals`` for the top. Each passed
(runs/signoff/goals_1631d41.txt): die area 3,940,876.8 um2 against at most
3,940,877 in the partition's base and ECO, and 18,511,552 um2 against at
most 18,511,553 in the top's, whose bench goals (ingress accept and uplink
words per cycle, 100%) passed as well. The lock check passed in each run.

Clean checkout at 1631d41
-------------------------

``make signoff`` ran once from a fresh clone of commit 1631d41 with an
empty build folder, on the 15-core machine, from 22:08 to 04:30 UTC
(6 hours 22 minutes). The commit holds the tenth build's sources and
flow, with the outline goals in the signoff limits. Every step passed, ECOs included,
and the summary ends with "make signoff: all steps passed"
(runs/signoff/make_signoff_summary_1631d41.txt):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - main figures
   * - ``voltri_group_eco``
     - SIGNOFF PASS, 31 checks
     - setup +0.207 ns, hold +0.042 ns
   * - ``voltri_lag_eco``
     - SIGNOFF PASS, 32 checks
     - setup +0.060 ns, hold +0.053 ns; record check 20 of 20
   * - ``voltri_group`` (base)
     - SIGNOFF OPEN, 28 checks pass; open: slack and electrical, on
       their rows in signoff/pending
     - setup -0.428 ns, hold -0.029 ns; DRC with the kit's extra rules
       passes (230 minutes)
   * - ``voltri_lag`` (base)
     - SIGNOFF OPEN, 30 checks pass; open: slack, on its rows in
       signoff/pending
     - setup -0.279 ns, hold -0.148 ns

The project's scripts in the same run: flat timing passes every session
(11 minutes), the four-state check gives XCHECK PASS after 1,440 cycles,
the scan shift simulations SCAN PASS at both levels (4 and 20 chains,
5,666 cycles), ``make checks`` passes (utilization 51.9%, widest plain
channel 39.90 um, hold buffers 2.71% and 1.87% of the cell area, grid
current at 0.24 and 0.43 of the DC limits), and the H-tree report and the
hand-off views were written. The ECO whole runs' outputs are runs/signoff/voltri_group_eco_1631d41.txt and
runs/signoff/voltri_lag_eco_1631d41.txt.

The run repeats the tenth build: the DEF of the partition's base and ECO
and of the top's base and ECO are byte for byte those of the build behind
the release runs, and the flat timing summaries equal runs/flat/eco in
every figure (only the parasitics files' checksums, whose headers carry a
date, and the run times differ). Step times: ``make group-final`` 92
minutes, ``make group-eco`` 43, ``make top-final`` 61, ``make top-eco`` 75
(the flat-timing step included), the top ECO's whole run 46; the base
partition's whole run, with the kit's extra DRC rules, took 230 minutes in
the background. The top ECO's DRC ran the kit's main rules, as the
command does for a design of over 10,000 cells.

Eleventh build, with the antenna diodes
---------------------------------------

``make signoff SIGNOFF_RECORD=1`` ran on the flow of commit 15db2e7 in the
working checkout, with the partition's synthesis to tree already built
from the same files in the same build folder. The steps that had ended
when this was written, with their times:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - ``make group-final`` (from global routing)
     - pass
     - 136
   * - partition base extraction
     - pass
     - 4
   * - ``make antenna-gds-group`` (background)
     - PASS, 0 violations
     - 34
   * - ``make group-eco``
     - pass
     - 94
   * - partition ECO extraction
     - pass
     - 6
   * - ``make group-sram-clock``, slow and fast
     - pass
     - 1 and 1
   * - ``make group-abstract``
     - pass
     - 3
   * - ``make scan-sim-group`` (background)
     - SCAN PASS
     - 10
   * - ``make antenna-gds-group-eco`` (background)
     - PASS, 0 violations
     - 36
   * - partition ECO whole run (background)
     - SIGNOFF PASS, 30 checks
     - 62
   * - ``make top-place``, ``make top-cts``, ``make top-grt``
     - pass
     - 19, 9 and 15

The partition base's whole run was in DRC with the kit's extra rules, and
``make top-final`` in detailed routing; the top's later steps had not
started. The run record "Antenna diodes at hardened blocks"
(runs/antenna_diodes.rst) gives the figures.
