# VOLTRI-LAG

VOLTRI-LAG is the upstream aggregation and LAG hashing stage of a 16-port
802.1BR port extender in IHP SG13G2 at 125 MHz. Four copies of the hardened
partition `voltri_group` each tag, hash and buffer the frames of four GbE
access ports, and the top `voltri_lag` maps 256 flow buckets to four
2.5 Gb/s LAG members, with failover, credit return and AXI4-Lite registers.
The specification is doc/interface.rst, the plan doc/plan.rst, the
integration notes doc/integration.rst and the review table
doc/design_review.rst.

![voltri_lag routed, tenth build after its ECO: the four partitions, the spine between them and the top's clock wiring with the drawn H-tree](runs/voltri_lag_routed.png)

The RTL was repaired after the first sign-off (commit af9a245, run record
"RTL repairs after layout"), and the 16-word lane buffers it brought put
the partition over the size check. Each lane buffer entry now has a clock
gate of its own (commit c21f62e), and both levels were laid out again from
synthesis on outlines derived from a first layout of that RTL: the "tenth
build" (run records "Ninth and tenth partition" and "Tenth top").
One `make signoff` run from a clean checkout of commit 1631d41 rebuilt
both levels from their sources to GDS, ECOs included, and every step
passed: the partition's ECO is SIGNOFF PASS (31 checks), the top's ECO is
SIGNOFF PASS (32 checks, levels among them), and flat timing across both
levels passes in every mode and corner, with insertion, skew and tap
spread inside their limits. The base configurations of both levels are
SIGNOFF OPEN on their rows in signoff/pending, the misses that their ECOs
repair.

The tenth build's GDS breaks the kit's antenna rule on 5 nets of the
partition and 7 of the top, by a stricter reading of the kit's deck that
counts a driver or diode only from the metal that joins it and sees the
metal and gates inside the SRAMs and partitions. The sign-off command and
the kit's own deck pass those nets. The flow now puts antenna diodes at
the pins of the hardened blocks, and `make antenna-gds` makes that reading
on the GDS of every configuration (run record "Antenna diodes at hardened
blocks", runs/antenna_diodes.rst). The eleventh build is the tenth's RTL
on that flow. Its GDS passes that check in all four configurations, and
the partition's ECO is SIGNOFF PASS, but the top's ECO misses setup by
0.157 ns on 4 egress endpoints, so the design is not signed off.

## Targets and results

### Eleventh build

The tenth build's RTL on the flow with the antenna diodes, rebuilt from an
empty build folder by one `make signoff SIGNOFF_RECORD=1` run at commit
32087be (partition on 12 threads), with the top ECO's `eco_wires.tcl`
step run after it on the ECO's database as `make top-eco-flat` now runs
it (run record "Antenna diodes at hardened blocks").

| target | limit | measured | run |
|---|---|---|---|
| antennas in the GDS, with the macros' metal and gates, a driver or diode counted from the metal that joins it | 200 (a gate at most 220 stands) | PASS in all four: partition base and ECO 0 violations; top base and ECO 8 gates standing at 200.1 to 202.4 | `make antenna-gds` (runs/antenna/) |
| partition ECO, every sign-off check | pass | SIGNOFF PASS, 30 checks, frozen, electrical, DRC (kit's main rules), LVS, antenna, gate-level benches and goals among them | partition ECO whole run (runs/signoff/voltri_group_eco_15db2e7.txt) |
| partition ECO setup and hold, func and shift, slow and fast | 0 ns | setup +0.124 ns, hold +0.015 ns (tenth: +0.207 and +0.042) | same run |
| partition base | misses in signoff/pending only | setup -0.187 ns on 9 endpoints, hold -0.048 ns at fast on 14 and -0.013 ns at typical on 1, slew 0.613 ns against 0.595 at one SRAM input; SIGNOFF OPEN in the rebuild, 27 checks pass, DRC with the kit's extra rules among them; open: slack and electrical, on their rows | partition base whole run |
| partition utilization, final database | 52% | 51.8% base, 52.0% ECO (0.02 points below) | `make check-utilization` |
| scan shift, partition ECO | pass | SCAN PASS, 4 chains, 5,666 cycles | `make scan-sim-group` in the same run |
| top base | misses in signoff/pending only | SIGNOFF OPEN, 29 checks pass; setup -0.524 ns on 25 egress endpoints, hold -0.111 ns on up to 15 scan endpoints | top base whole run |
| top ECO, every sign-off check | pass | SIGNOFF FAIL on slack alone, 30 checks pass (DRC with the kit's main rules, LVS, levels, frozen among them); setup -0.157 ns on 4 endpoints in member 3's egress, hold +0.035 ns; the row now stands in signoff/pending | top ECO whole run after `eco_wires.tcl` (runs/signoff/voltri_lag_eco_32087be.txt) |
| flat timing | 0 ns, 5.1 ns, 0.8 ns, 120 ps | before `eco_wires.tcl`: setup -0.388 ns on 21 endpoints (func, slow), every other session passes; insertion 5.057 ns, flat skew 0.792 ns, tap spread 0.003 ns; not run after it | `make flat-timing` |


### Tenth build, before the diodes

Figures name the run that made them. The tenth build is the RTL at commit
c21f62e on the flow at the commits named; its steps ran as `make signoff
SIGNOFF_RECORD=1` does, with the whole runs in build/signoff/NAME_whole
(runs/make_signoff.rst, "Tenth build"). The clean-checkout `make signoff`
run at commit 1631d41 rebuilt the same four databases byte for byte and
gave the same figures (runs/make_signoff.rst, "Clean checkout at
1631d41"). Figures from placement or synthesis are estimates.

| target | limit | measured | run |
|---|---|---|---|
| bench, every run at both levels | pass | top 14 of 14, partition 13 of 13 | ECO whole runs, tenth build |
| `ingress_accept_pct`, `uplink_words_per_cycle_pct` | 100, 100 | 100, 100, and no pause inside a frame at either level | bench workload runs |
| coverage, lines and branches | 90% | 100% and 100% at both levels | same runs |
| mutants caught, all / control | 85% / 70% | partition 28 of 30 and 20 of 20 (93%, 100%; both survivors are equivalent mutants, runs/mutants.rst); top 100% and 95% (commit c21f62e, `--only lock,design,bench,mutants,coverage`) | same runs |
| no control output unknown, frames from all 16 ports leave defined | none | XCHECK PASS | `make xcheck` |
| synthesized partition cells | 51,000 (1.5 x 34,000) | 50,684, buffers and ties aside | partition whole runs, tenth build |
| partition setup and hold, func and shift, slow and fast | 0 ns | ECO +0.207 ns (func, slow) and +0.042 ns (fast); base -0.428 ns setup on 11 endpoints and -0.029 ns hold on 29, which the ECO repairs (pending rows of the base) | partition whole runs, tenth build |
| partition DRC, LVS, antennas, routing, electrical, clocks, IR drop | clean, 1.5% | ECO: all pass (DRC with the kit's main rules), IR drop 0.09% | partition ECO whole run |
| partition ECO keeps the base's placement | frozen | pass: only new cells (31 wire buffers, 464 hold cells) and 5 drivers resized in place | partition ECO whole run |
| partition utilization, final database | 52% | 51.9% on the 1,440 x 2,736.72 um outline | `make check-utilization` on the tenth partition ECO |
| scan shift through every chain | pass | partition ECO 4 chains, SCAN PASS; top 20 chains, SCAN PASS (5,666 cycles) | `make scan-sim-group`, `make scan-sim-top` |
| top base: setup and hold, func and shift, every corner | 0 ns | setup -0.279 ns on 1 egress endpoint, hold -0.148 ns (slow) to -0.089 ns (fast) on up to 10 scan endpoints, which the ECO repairs (pending rows of the base) | top base whole run, tenth build: SIGNOFF FAIL on slack alone, 29 checks pass |
| top base: DRC, LVS, antennas, routing, electrical, clocks, IR drop | clean, 150 ps clock slew | all pass | same run |
| top ECO: setup and hold, every mode and corner | 0 ns | met (slack 39 of 39 items), setup +0.060 ns, hold +0.053 ns | top ECO whole run, tenth build with the flat-timing step |
| top ECO: electrical, clocks, antennas, routing, frozen, gate-level benches, equivalence, levels | clean | all pass: SIGNOFF PASS, 31 checks, DRC with the kit's main rules and LVS among them; 32 checks with the outline goals in `make signoff` at 1631d41 | same run; runs/signoff/voltri_lag_eco_1631d41.txt |
| flat setup and hold across both levels, func and shift, slow and fast | 0 ns | setup +0.048 ns (func, slow), hold +0.042 ns (fast); every session passes | `make flat-timing` on the tenth build after the top's flat-timing step (runs/flat/eco) |
| tap arrivals within 120 ps; insertion 5.1 ns; skew 0.8 ns | as given | tap spread 0.001 ns; insertion 5.043 ns; flat skew 0.776 ns | same run; `make htree-report` (runs/htree.txt) |
| utilization, channels, hold-buffer area, grid current density | 52%, 40 um, 10%, DC limits | 51.9%; 39.90 um; 2.71% (partition) and 1.87% (top); 0.24 and 0.43 of the limits | `make checks` on the tenth build's ECO databases |
| partition outline, die | at most 3,940,877 um2 and 18,511,553 um2 (`die_area_um2` goals) | 1,440 x 2,736.72 um (3,940,876.8 um2); 3,320.16 x 5,575.50 um (18,511,552 um2) | goals check of all four configurations on the tenth build (runs/signoff/goals_1631d41.txt); Plan of VOLTRI-LAG, "Outlines" |

The figures of earlier builds are in runs/runs.rst and their run records.
The seventh top ECO was SIGNOFF PASS on the RTL before the repairs; it no
longer describes this RTL.

## Status

The partition's flow runs from synthesis with `make group-final` and its
ECO with `make group-eco`, the top's with `make top-final` and `make
top-eco`. The outlines are derived in the plan ("Outlines") and are
`die_area_um2` goals in the signoff limits of both levels.

Changes of the tenth build beyond the lane buffers:

- The partition ECO (flow/voltri_group/eco_slew.tcl) sizes an SRAM
  driver only where the stronger cell fits at its place, and buffers weak
  drivers of long wires that the extraction shows beyond the flow's
  estimates.
- The H-tree puts a port register that the placer left in the middle
  channel on its partition's arm root. On the edge root it shared a leaf
  with receive registers 1.4 mm away, whose clock slew read 170 ps.
- The top's base flow allows four rounds of antenna repair after
  detailed routing.
- The top ECO ends with flow/voltri_lag/eco_flat.tcl. A port root whose
  latest register arrives more than 0.32 ns after its target loses delay
  cells, and the scan inputs that lost their port buffers, or that reach a
  partition with over 0.8 ns of slew, get a buffer at the pin or a
  repeater. Two far port registers of partition 0 had set the flat
  insertion and skew, and the partition's views, whose input setups are
  single numbers, read 0.69 ns more slack at the slow scan inputs than
  the flat design (run record "Tenth top", "Flat timing repair").

The eleventh build adds antenna diodes at the pins of the hardened
blocks, at both levels (flow/common/antenna_diodes.tcl; run record
"Antenna diodes at hardened blocks"). They took 0.06 points of the
partition's utilization margin, and the partition ECO ends at 52.0%.

The base configurations of both levels miss setup and hold on the
sign-off extraction, and their ECOs repair them; those rows stand in
signoff/pending. The partition flow still uses the kit's wire values,
which put long nets below their extraction.

The entry clock gates deepened the partition's clock tree. Its registers
arrive 2.31 to 3.08 ns after its tap at slow (mean 2.77 ns), and their
spread inside one partition (0.775 ns in the flat design) now sets the
flat skew, 24 ps inside its limit.

## Release

Release 1.0 is the tenth build at commit be84be7. `signoff run --release`
gave SIGNOFF PASS on both ECO configurations at that commit: the
partition in 30 checks (runs/signoff/voltri_group_eco_release_be84be7.txt)
and the top in 32 (runs/signoff/voltri_lag_eco_release_be84be7.txt), each
with its recorded figures (the record check) among them. As for every
release of over 10,000 cells, both ran DRC with the kit's main rules; the
partition base's whole run passed the extra rules as well
(runs/signoff/voltri_group.txt). Later commits change documents, run
records and the outline goals of the limits, and from commit 71b80ca
the flow. Flat timing, the scan shift
simulations at both levels, the four-state check and `make checks` pass
on the same databases.

One `make signoff` run from a clean checkout of commit 1631d41, ECOs
included, gave SIGNOFF PASS on the partition's ECO (31 checks) and the
top's ECO (32 checks), with flat timing, the scan shift simulations, the
four-state check and `make checks` passing in the same run
(runs/make_signoff.rst, "Clean checkout at 1631d41";
runs/signoff/make_signoff_summary_1631d41.txt). That commit differs from
be84be7 in documents, run records and the outline goals of the limits,
and the run rebuilt the release's four databases byte for byte. Their
GDS, release 1.0's, breaks the kit's antenna rule on 5 partition nets and
7 top nets by the stricter reading that `make antenna-gds` makes, which
the sign-off command does not see, so release 1.0 is not fit for tape-out
as it stands. The eleventh build, with the diodes, is to replace it once
it passes at both levels. `make handoff` builds the hand-off views from
the databases in the build folder.

## Next steps

- Repair the top ECO's last setup miss in member 3's egress (-0.157 ns),
  then run flat timing, the top's scan shift and `make checks` on the
  eleventh build, and `signoff run --release` on both ECO configurations.
- Shorten the partition's tree under the entry clock gates, to win back
  margin on the flat skew and insertion.
- Fit the partition flow's wire values to its extraction, as the top's
  are, so that the base repairs its long wires itself.
- Give partition inputs a slew limit in the top's flow, so that the
  views' single setup figures hold without the ECO's repeaters.

## Use

The sign-off command `signoff` (installed on the machine) is the project's
sign-off tool; only SIGNOFF PASS is signed off. The test command is

    make ci

It runs, side by side, the reference model's check, the four-state check,
the GDS antenna check on five small layouts with known verdicts (`make
antenna-gds-cases`), `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the
partition's flow through global placement with its placement and floorplan
checks, and `signoff run --early` on the placed partition and on the top's
synthesized netlist (about 15 minutes). It needs OpenROAD-flow-scripts
(`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`), Yosys, OpenROAD,
Verilator, Icarus Verilog and KLayout.

The sign-off command's antenna check is `check_antennas`, which sees of a
macro only what its LEF states, and the kit's own antenna deck counts a
diode or driver that only a higher metal joins. `make antenna-gds`
(scripts/antenna_gds.sh) stands in for both: it runs a copy of the kit's
deck, made at run time, in which a diode or driver counts only from the
metal that joins it, on the GDS with the metal and gates inside the
macros. It fails on any gate over the limit of 200, except one at most 220
on the metal rules, which the copy reads as much as a tenth high.

`make signoff` builds both levels from their sources to GDS, runs the
sign-off command and the GDS antenna check (`make antenna-gds`, about 35
minutes for the partition) on each, then flat timing (`make flat-timing`), the scan
shift simulation (`make scan-sim`), the project's own checks (`make
checks`: utilization, channel widths, hold-buffer area, grid current
density), the four-state check, the H-tree report (`make htree-report`,
runs/htree.txt) and `make handoff`, which collects GDS, LEF, Liberty,
netlists, SPEF and SDC in build/handoff for the chip, as the integration
note ("Integration of VOLTRI-LAG") describes. It takes several hours and
runs outside CI. With `SIGNOFF_RECORD=1` the whole runs record their
figures in runs/signoff.csv. Other targets: `make model` runs the Murphi models (Debian
package rumur), `make count` counts cells at first synthesis,
`make group-final` and `make top-final` run one level's flow, `make
top-htree-image` draws the H-tree of the top's tree stage, `make
group-eco` and `make top-eco` the ECOs on the routed databases (each after
its level's sign-off run, whose extraction it reads), and `make
group-abstract` writes the partition's views, one corner a session.

A flow stage of either level is redone, with every stage after it, when
the content of its settings (flow/voltri_group/STAGE.mk or
flow/voltri_lag/STAGE.mk), of the scripts and constraints that they name or
of its inputs changed, and file dates do not count (scripts/stages.sh). The
ECOs and the partition's abstract follow their inputs the same way, and a
build folder from before the stage stamps is redone unless `make
adopt-stamps LEVEL=group` (or `group-eco`, `group-abstract`, `top`,
`top-eco`) stamps results that are known to come from the current files.
