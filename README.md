# VOLTRI-LAG

VOLTRI-LAG is the upstream aggregation and LAG hashing stage of a 16-port
802.1BR port extender in IHP SG13G2 at 125 MHz. Four copies of the hardened
partition `voltri_group` each tag, hash and buffer the frames of four GbE
access ports, and the top `voltri_lag` maps 256 flow buckets to four
2.5 Gb/s LAG members, with failover, credit return and AXI4-Lite registers.
The specification is doc/interface.rst, the plan doc/plan.rst, the
integration notes doc/integration.rst and the review table
doc/design_review.rst.

![voltri_lag routed: the four partitions, the spine between them and the top's clock wiring with the drawn H-tree](runs/voltri_lag_routed.png)

The design is not signed off. In the sixth build (partition rebuilt with
its SRAMs clocked from their capture flip-flops' gate, top rebuilt on its
views) both ECO databases give SIGNOFF PASS in whole sign-off runs
(`voltri_group_eco` 31 checks, `voltri_lag_eco` 31 checks, commits 9a069ad
to acaadd4), but flat timing fails the 0.8 ns skew limit on the `axil_clk`
registers, the top's base database still misses hold by 4 ps and two
electrical items, `make signoff` was not run end to end on this build, and
no release was made. What stays open is in signoff/pending and under
Status.

## Targets and results

Figures name the run that made them; "sixth build" is the partition of run
record "SRAM clocks of voltri_group" and the top of run record "Routing of
voltri_lag, sixth run", at commits 9a069ad to a66be4b. Figures from
placement or from the partition's abstract are estimates.

| target | limit | measured | run |
|---|---|---|---|
| bench, every run at both levels | pass | 14 of 14 pass | whole sign-off runs of the sixth build |
| `ingress_accept_pct`, `uplink_words_per_cycle_pct` | 100, 100 | 100, 100 | bench workload run |
| coverage, lines and branches | 90% | 100% and 100% at both levels | whole sign-off runs, runs/coverage.rst |
| mutants caught, all / control | 85% / 70% | partition 26 of 30 and 20 of 20 with its reset bench; 25 of 30 (83.3%) by the design's own bench, which binds at a release and failed the partition's release run; top 30 of 30 and 19 of 20 | whole and release runs, runs/mutants.rst |
| gate-level bench, synthesized and final netlists | pass | 22 of 22 at both levels | whole sign-off runs |
| no control output unknown after reset | none | none, XCHECK PASS after 558 cycles | `make xcheck`, this session |
| scan shift through every chain | pass | sixth build's ECO netlists: partition 4 chains and flat top 20 chains, SCAN PASS | `make scan-sim-group`, `make scan-sim-top`, runs/scan.rst |
| partition setup and hold, func and shift, slow and fast | 0 ns | ECO +0.225 ns (func, slow) and +0.045 ns (fast); base +0.225 and +0.008 ns | partition whole runs, sixth build |
| partition DRC, LVS, antennas, routing, electrical | clean | all pass; the base's DRC with the kit's extra rules (4.3 h), the ECO's with the main rules | partition whole runs, sixth build |
| partition utilization, final database | 52% | 51.9% on the 1,440 x 2,540.16 um outline | `make checks` on the sixth build |
| IR drop, each level | 1.5% | partition 0.09%, top 0.21% | whole sign-off runs |
| top setup and hold, func and shift, slow and fast | 0 ns | ECO +0.114 ns (func, slow) and +0.029 ns (fast), slack check 39 of 39; base +0.121 and -0.004 ns (1 endpoint) | whole runs of the top ECO and base, runs/voltri_lag_route_6.rst |
| top slew, capacitance, fanout, port buffers | Liberty | ECO: electrical 19 of 19; base: fanout 32 at the first `axil_clk` buffer and 15 outputs without a port buffer | top whole runs |
| top routing, antennas, LVS, DRC | clean | ECO and base: all pass (DRC with the kit's main rules), router 0 violations | top ECO whole run; `--only drc,lvs` on the base's rewritten GDS |
| H-tree on Metal5 and TopMetal1 | pin stubs only below | 28 of 28 nets, 16,001 um on Metal5 and TopMetal1, 32.7 um below in 65 pin stubs, on the routed base and ECO | `make top-clock-layers`, runs/voltri_lag_route_6.rst |
| tap spread, insertion | 120 ps, 5.1 ns | 3 ps, 4.735 ns | `make flat-timing` on the sixth build's ECO databases, runs/flat/eco |
| flat skew | 0.8 ns | fails: -0.916 ns on timed paths and 1.131 ns of arrival spread, both from the `axil_clk` registers (open); the SRAM clock pins no longer widen the spread | `make flat-timing`, runs/flat/eco/func_slow.txt |
| flat setup and hold | 0 ns | setup +0.113 ns (func, slow), hold +0.017 ns (fast) | `make flat-timing`, runs/flat/eco |
| channel widths | 40 um | outer 30 and 31.08 um, middle 39.90 um | `make checks` on the sixth build |
| hold buffers | under 10% of cell area | partition 0.73%, top 2.01% | `make checks` on the sixth build |
| grid current density | LEF DC limits | worst 0.22 of the limit in the partition, 0.51 in the top | `make checks` on the sixth build's ECO drop analysis |
| partition outline, die | 52%; from the partitions | 1,440 x 2,540.16 um; 3,320.16 x 5,182.38 um | doc/plan.rst |

## Status

The RTL is frozen at commit 5d366e2 (doc/plan.rst, "RTL freeze and
outlines"). Both levels run from synthesis with `make group-final` and
`make top-final`, and their ECOs with `make group-eco` and `make top-eco`.

The partition's SRAMs are clocked from their capture flip-flops' gate
through a buffer chain sized to those flip-flops (run record "SRAM clocks
of voltri_group"). Its base passed every check of its whole run but the
record of the old setup slack, which was renewed, and its ECO likewise. Its
release run (`signoff run signoff/voltri_group_eco.toml --release`) failed
on the mutants bar alone: the design's own bench, the top-level bench with
the partition in it, catches 25 of 30 (83.3%), since mutant 16 shows only
at the partition's pins, which the reset bench checks and which no top port
shows (runs/mutants.rst).

The sixth top (run record "Routing of voltri_lag, sixth run") routes with
no router violation in 60 minutes, where the fifth stalled. The access
groups' port stages now have the whole outer channel, and the receive
ports have no port buffers. The core's root takes the trunk's end and its
tree a buffer every 200 um, so its registers arrive with the partitions'
(+0.018 ns flat). The drawn H-tree stays out of the antenna repair. The
base passes routing, antennas, LVS, DRC and setup, and misses hold by 4 ps
on one scan path, a fanout of 32 at the first `axil_clk` buffer and a port
buffer on 15 `rx_ready` outputs, the last two caused by this build's own
changes. The top ECO repairs all three (its last step, `eco_drivers.tcl`)
and gives SIGNOFF PASS with 31 checks. The top's GDS now merges a copy of
the table SRAM's layout with its own cell names, since the kit's two SRAMs
share cell names with other contents and the merge had added one to the
other (found by `make handoff`'s merge check, which now passes).

Flat timing of the sixth build passes setup and hold in both modes at both
corners, tap spread and insertion, and fails on skew. The four delay cells
that the tree stage puts ahead of the AXI clock gate are sized on
placement estimates, take 2.0 ns routed at slow, and no later balance
touches that root, so the `axil_clk` registers arrive up to 1.1 ns after
the rest.

## Next steps

- Balance the clock gates' root after routing in a session with the shift
  SDC, where `axil_clk` is not a generated clock, ahead of the ECO's hold
  repair.
- In the base flow, keep the port buffers of the receive outputs, and split
  the first `axil_clk` buffer's loads before timing repair.
- Run `make signoff` from a fresh clone and, once it passes, the release
  runs of both levels; a partition-level design bench is needed for the
  partition's mutants bar at a release.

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
