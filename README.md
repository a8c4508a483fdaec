# VOLTRI-LAG

VOLTRI-LAG is the upstream aggregation and LAG hashing stage of a 16-port
802.1BR port extender in IHP SG13G2 at 125 MHz. Four copies of the hardened
partition `voltri_group` each tag, hash and buffer the frames of four GbE
access ports, and the top `voltri_lag` maps 256 flow buckets to four
2.5 Gb/s LAG members, with failover, credit return and AXI4-Lite registers.
The specification is doc/interface.rst, the plan doc/plan.rst and the review
table doc/design_review.rst.

![voltri_group routed: SRAMs at the four corners, logic between them](runs/voltri_group_routed.png)

The design is not signed off. Both levels gave SIGNOFF PASS on their ECO
databases in the whole runs of the fourth build (runs/signoff/voltri_group_eco.txt,
runs/signoff/voltri_lag_eco.txt), and `make signoff` repeated them from a
fresh clone (runs/make_signoff.rst). Flat skew on timed paths into the
partition's SRAM clock pins failed there (-1.095 ns against 0.8 ns), and so
did the H-tree's wire below Metal5. Both are now fixed in the flow: the
partition clocks each SRAM with its capture flip-flops (run record "SRAM
clocks of voltri_group") and the top draws its H-tree as fixed wires (run
record "Drawn H-tree of voltri_lag"). The partition has been rebuilt with
the new SRAM clocks; a top on its views, and the flat timing that judges the
skew, come with the next `make signoff`. What stays open is in
signoff/pending and under Status.

## Targets and results

Figures name the run that made them. Figures from placement or from the
partition's abstract are estimates.

| target | limit | measured | run |
|---|---|---|---|
| bench, every run at both levels | pass | 14 of 14 pass | sign-off runs of the partition and the top ECO (runs/signoff/voltri_group_eco.txt, voltri_lag_eco.txt) |
| `ingress_accept_pct`, `uplink_words_per_cycle_pct` | 100, 100 | 100, 100 | bench workload run |
| coverage, lines and branches | 90% | 100% and 100% at both levels | runs/coverage.rst |
| mutants caught, all / control | 85% / 70% | partition 26 of 30 (87%) and 20 of 20 with its reset bench, 25 of 30 (83.3%) by the top-level bench alone, which binds at a release; top 30 of 30 and 19 of 20 (95%) | `signoff run --only design,bench,mutants` on both levels, runs/mutants.rst |
| gate-level bench, synthesized and final netlists | pass | 22 of 22 at both levels | sign-off runs of the partition and the top ECO |
| no control output unknown after reset (R5) | none | none | `make xcheck`, runs/xcheck.rst |
| scan shift through every chain | pass | partition netlist: 4 chains, 10,065 flops, pass; flat top: 20 chains, 48,176 flops (4 x 10,065 in the partitions, 7,916 in the top), pass | `make scan-sim-group`, `make scan-sim-top`, runs/scan.rst |
| partition setup and hold, func and shift, slow and fast | 0 ns | setup +0.475 ns (func, slow), hold +0.013 ns (fast); slack check 42 of 42 | partition ECO sign-off run |
| partition slew, capacitance, fanout | Liberty | none over, on the base and the ECO database | partition sign-off runs, runs/voltri_lag_route_4.rst |
| partition utilization, final database | 52% | 51.8% on the 1,440 x 2,540.16 um outline | `make check-utilization`, runs/voltri_lag_route_4.rst |
| IR drop, each level | 1.5% | partition 0.09% (1.07 mV), top 0.23% (2.80 mV) | sign-off runs of the partition and the top ECO |
| grid current density | LEF DC limits | worst 0.22 of the limit in the partition, 0.47 in the top | `make check-current-density`, runs/checks.rst |
| hold buffers | under 10% of cell area | partition 0.60% (463 buffers), top 1.50% (871) | `make check-hold-buffers` on the ECO databases |
| partition DRC, LVS, antennas, routing | clean | all pass, DRC with the kit's main rules | partition ECO sign-off run |
| channel widths | 40 um | outer 30 and 31.08 um, middle 39.90 um | `make check-channels` on the top ECO database |
| top setup and hold, func and shift, slow and fast | 0 ns | every item passes: setup +0.048 ns (func, slow), hold +0.027 ns (fast); fourth base -0.180 and -0.157 ns | top ECO sign-off run, runs/signoff/voltri_lag_eco.txt |
| top slew, capacitance and fanout | Liberty | none over; fourth base 3 slew, 3 capacitance and 1 fanout pin | top ECO sign-off run |
| top port skew | 0.5 ns | passes; 1.115 ns before the last clock balance of the ECO | top ECO sign-off run, runs/voltri_lag_route_4.rst |
| top routing, antennas, LVS, DRC | clean | all pass: LVS 11 of 11, DRC with the kit's main rules, antennas, routing | top ECO sign-off run |
| tap spread, insertion, flat skew | 120 ps, 5.1 ns, 0.8 ns | 28 ps, 4.276 ns, arrival spread 0.576 ns; top registers +0.003 ns against the partitions'; skew on timed paths -1.095 ns into the partition's SRAM clock pins, which its tree clocked 1 ns early (open); the rebuilt partition's own skew into and out of its SRAMs is -0.017 to +0.047 ns and -0.104 to -0.162 ns at slow, read path +0.225 ns | `make flat-timing` on the fourth build's ECO databases, runs/flat/eco; `report_sram_clock.tcl` on the rebuilt partition's base, runs/voltri_group_sram_clock.rst |
| H-tree on Metal5 and TopMetal1 | pin stubs only below | fourth base 7 of 28 nets, 2,414 um below Metal5; its ECO 8 of 28, 2,860 um; drawn tree at the tree stage, 28 of 28 nets, 34 um in 65 pin stubs | `make top-clock-layers`, runs/voltri_lag_route_4.rst, runs/voltri_lag_htree.rst |
| flat setup and hold | 0 ns | every session passes: setup +0.048 ns (func, slow), hold +0.027 ns (fast); none inside the partitions | `make flat-timing` on the ECO databases, runs/flat/eco |
| partition outline | 52% | 1,440 x 2,540.16 um | doc/plan.rst, RTL freeze and outlines |
| die | from the partitions and a spine | 3,320.16 x 5,182.38 um | doc/plan.rst |

## Status

The RTL is frozen at commit 5d366e2 (doc/plan.rst, "RTL freeze and
outlines"). Both levels' flows run from synthesis with `make group-final`
and `make top-final`, and the ECOs with `make group-eco` and `make
top-eco`. What stands open is listed in signoff/pending with its figure.

Both levels were built again from synthesis on the partition's 52% outline
(run record "Routing of voltri_lag, fourth run"). The partition's ECO
database gives SIGNOFF PASS in a whole run, its DRC with the kit's main
rules, as a release of over 10,000 cells does; its base had a timing run
only. The top's flow now estimates wires with values fitted to its own
extraction, buffers the north and south inputs at their pins and clocks the
member table's SRAM from the registers' tree. Its ECO adds a hold repair at
the fast corner alone in each mode, routes again the nets that the router
left with violations, and sizes the roots' delays once more on the routed
ECO's own extraction. The top ECO's whole run gives SIGNOFF PASS with 31 checks, LVS and DRC with the kit's main rules among them, and 32 in the end-to-end run, where its figures also matched the recorded ones. Flat timing passes setup and hold in both
modes at both corners, tap spread, insertion and the arrival spread. Its
skew on timed paths fails into the partition's SRAM clock pins, which the
partition's tree clocks about 1 ns early for the read path. The H-tree
keeps 2,860 um below Metal5, most of it the east edge leg.

The flow now draws the H-tree as fixed wires on Metal5 and TopMetal1, which
neither router changes (run record "Drawn H-tree of voltri_lag"). At the
tree stage its 28 nets reach every pin with 34 um below Metal5, all of it
in stubs at pins, and routed alone they leave no violation. Global routing
leaves them alone and ends with 2,250 overflowing tiles (4,067 on the
fourth top). No top has been routed to the end with the drawn tree yet.

The base top's flow now repairs hold between `clk` and `axil_clk` at each
corner alone after the tree, fixes the member table's capture flip-flops at
their pins, keeps the table's clock leaf under the fanout limit, repairs
20% inside the slew and capacitance limits and leads each feedthrough
through the channel nearest its far pins (run record "Base flow of
voltri_lag, misses fixed at their causes"). The egress setup class, -0.6 ns
at placement, stays open.

![voltri_lag H-tree at the tree stage: Metal5 across (red), TopMetal1 up (blue), the four partitions and the member table](runs/voltri_lag_htree.png)

`make signoff` ran end to end once, at commit b11e69b in a fresh clone, in
5 hours 2 minutes (runs/make_signoff.rst). It rebuilt the four databases
byte for byte, and both ECO runs gave SIGNOFF PASS again. Its flat timing
failed on the SRAM skew above, and its `checks` step read the folder of the
short extraction, which has no drop analysis. The same checks passed on the
whole runs' folders, and `make signoff` now runs them after those runs.

## Use

The sign-off command `signoff` (installed on the machine) is the project's
sign-off tool; only SIGNOFF PASS is signed off. The test command is

    make ci

It runs, side by side, the reference model's check, the four-state check,
`signoff run --only lock,design,bench,mutants,coverage` on both levels, the
partition's flow through global placement with its placement and floorplan
checks, and `signoff run --early` on the placed partition and on the top's
synthesized netlist (about 15 minutes). It needs OpenROAD-flow-scripts
(`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`), Yosys, OpenROAD, Verilator
and Icarus Verilog.

`make signoff` builds both levels from their sources to GDS, runs the
sign-off command on each, then flat timing (`make flat-timing`), the scan
shift simulation (`make scan-sim`), the project's own checks (`make
checks`: utilization, channel widths, hold-buffer area, grid current
density), the four-state check, the H-tree report (`make htree-report`,
runs/htree.txt) and `make handoff`, which collects GDS, LEF, Liberty,
netlists, SPEF and SDC in build/handoff for the chip, as the integration
note ("Integration of VOLTRI-LAG") describes. It takes several hours and
runs outside CI. Other targets: `make model` runs the Murphi models (Debian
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
