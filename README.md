# VOLTRI-LAG

VOLTRI-LAG is the upstream aggregation and LAG hashing stage of a 16-port
802.1BR port extender in IHP SG13G2 at 125 MHz. Four copies of the hardened
partition `voltri_group` each tag, hash and buffer the frames of four GbE
access ports, and the top `voltri_lag` maps 256 flow buckets to four
2.5 Gb/s LAG members, with failover, credit return and AXI4-Lite registers.
The specification is doc/interface.rst, the plan doc/plan.rst and the review
table doc/design_review.rst.

![voltri_group routed: SRAMs at the four corners, logic between them](runs/voltri_group_routed.png)

The design is not signed off. The partition is routed to GDS at the RTL
freeze, with a slew ECO on its routed database, and the whole sign-off run
of that database is OPEN with only the mutant score (25 of 30 with the
current bench) left. The top is routed to GDS with a clock balance and
timing ECO on its routed database, whose sign-off run of every check but
DRC leaves setup misses in the member egress stages, hold misses on scan
paths from `axil_clk` into `clk`, and one slew and two capacitance pins;
its DRC, run apart, passes (see Status).

## Targets and results

Figures name the run that made them. Figures from placement or from the
partition's abstract are estimates.

| target | limit | measured | run |
|---|---|---|---|
| bench, every run at both levels | pass | 11 of 11 pass | partition sign-off run (runs/signoff/voltri_group.txt) |
| `ingress_accept_pct`, `uplink_words_per_cycle_pct` | 100, 100 | 100, 100 | bench workload run |
| coverage, lines and branches | 90% | 100% and 100% at both levels | runs/coverage.rst |
| mutants caught, all / control | 85% / 70% | top 97% and 95%; partition 83% (open, signoff/pending) and 100% | `signoff run --only mutants`, runs/mutants.rst |
| gate-level bench, synthesized and final partition netlist | pass | 22 of 22 | partition sign-off run |
| no control output unknown after reset (R5) | none | none | `make xcheck`, runs/xcheck.rst |
| scan shift through every chain | pass | flat top on the second top's ECO netlists: 20 chains, 48,176 flops (4 x 10,065 in the partitions, 7,916 in the top), pass; not yet run on the third top's | `make scan-sim-top`, runs/scan.rst |
| partition setup and hold, func and shift, slow and fast | 0 ns | setup +0.651 ns (func, slow), hold +0.005 ns (fast); slack check 42 of 42 | partition ECO sign-off run (runs/signoff/voltri_group_eco.txt) |
| partition slew, capacitance, fanout | Liberty | base: one pin 0.606 ns against 0.595 ns; after the slew ECO worst 0.469 ns, none over | partition sign-off runs (base, ECO), runs/voltri_group_eco.rst |
| partition utilization, final database | 52% | 53.0% | `make check-utilization`, runs/voltri_group_route.rst |
| IR drop, each level | 1.5% | partition 0.09% (1.05 mV), top 0.22% (2.64 mV) | sign-off runs of the partition and the top ECO |
| grid current density, partition | LEF DC limits | worst 0.22 of the limit (Metal1 cell pin) | `make check-current-density`, runs/checks.rst |
| hold buffers | under 10% of cell area | partition 1.01% (788 buffers), top 0.77% (447) | `make check-hold-buffers` on the ECO databases |
| partition DRC, LVS, antennas, routing | clean | all pass; base database with the kit's extra rules (4.4 h), ECO database with its main rules | partition sign-off runs, runs/signoff/voltri_group.txt and voltri_group_eco.txt |
| channel widths | 40 um | outer 30 and 31.08 um, middle 39.9 um | `make check-channels` on the top ECO database |
| top setup and hold, func and shift, slow and fast | 0 ns | setup -0.524 ns (func, slow, 15 endpoints in the member egress stages); hold -0.133 ns (fast, 52 scan paths from `axil_clk` into `clk`), shift hold at slow +0.058 ns; third base -0.732 and -0.125 ns | top ECO sign-off run, runs/signoff/voltri_lag_eco.txt |
| top slew and capacitance | Liberty | 1 slew pin (0.605 ns against 0.595 ns) and 2 capacitance pins (67.5 fF against 64 fF, 302 fF against 300 fF); third base 6 slew and 7 capacitance pins | top ECO sign-off run |
| top routing, antennas, LVS, DRC | clean | all pass: LVS 11 of 11 (the partition taken as clean from its own run), DRC with the kit's main rules in 30 min | top ECO sign-off runs, runs/signoff/voltri_lag_eco.txt and voltri_lag_eco_drc.txt |
| tap spread, insertion, flat skew | 120 ps, 5.1 ns, 0.8 ns | 83 ps, 4.648 ns, 0.714 ns; top registers +0.029 ns against the partitions' (0.1 ns of R11) | `make flat-timing` on the ECO databases, runs/flat/eco |
| H-tree on Metal5 and TopMetal1 | pin stubs only below | third base 5 of 28 nets, 2,171 um below Metal5; its ECO 8 of 28, 4,998 um | `make top-clock-layers`, runs/voltri_lag_route_3.rst |
| flat setup and hold | 0 ns | setup -0.524 ns (func, slow, 15 top endpoints), hold -0.133 ns (func and shift, fast), shift at slow passes; none inside the partitions | `make flat-timing` on the ECO databases, runs/flat/eco |
| partition outline | 52% | built 1,440 x 2,487.24 um; at 52%, 1,440 x 2,540.16 um | doc/plan.rst, RTL freeze |
| die | from the partitions and a spine | built 3,320.16 x 5,076.54 um; at 52%, 3,320.16 x 5,182.38 um | doc/plan.rst |

## Status

The RTL is frozen at commit 5d366e2 (doc/plan.rst, "RTL freeze and
outlines"). Both levels' flows run from synthesis with `make group-final`
and `make top-final`, and the ECOs with `make group-eco` and `make
top-eco`. What stands open is listed in signoff/pending with its figure.

The partition's ECO database has a whole sign-off run (runs/signoff/
voltri_group_eco.txt): 28 checks pass and the mutant score stays open. Its
DRC ran the kit's main rules, as a release of over 10,000 cells does; the
base database had passed the extra rules too, and the ECO only resized six
drivers.

The top was routed a third time (run record "Routing of voltri_lag, third
run"). Its H-tree legs stand on TopMetal1 tracks clear of the supply pairs,
each partition tap has a buffer of its own, no register hangs on an upper
tree level, the flow repairs the AXI4-Lite inputs' hold for `shift`, and the
top's delays aim at the partitions' register arrival from their extraction.
Structure, equivalence, clocks and hold in `shift` at slow now pass on the
base. Its ECO (run record "Clock balance and hold ECO of voltri_lag")
reroutes the changed nets from a full global route, after an incremental
one had sent 48 receive nets round the die. In flat timing the top's
registers now arrive 0.029 ns after the partitions' and the arrival spread
is 0.714 ns. Setup in the member egress stages (-0.524 ns), hold on scan
paths from `axil_clk` into `clk` (-0.133 ns at fast, left out of the flow's
hold repair because of the two-corner latency of the generated clock) and
the H-tree's wire below Metal5 (4,998 um after the ECO) stay open. The
top's DRC passes on the ECO GDS with the kit's main rules, in a run of its
own, and `make signoff` has not been run end to end
(runs/make_signoff.rst).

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
density), the four-state check and `make handoff`, which collects GDS, LEF,
Liberty, netlists, SPEF and SDC in build/handoff. It takes several hours and
runs outside CI. Other targets: `make model` runs the Murphi models (Debian
package rumur), `make count` counts cells at first synthesis,
`make group-final` and `make top-final` run one level's flow, `make
group-eco` and `make top-eco` the ECOs on the routed databases (each after
its level's sign-off run, whose extraction it reads), and `make
group-abstract` writes the partition's views, one corner a session.
