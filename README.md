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

Both sign-off configurations have given SIGNOFF PASS in release runs
(`signoff run --release`), but not yet at one commit, so release 1.0 is
not made (see Release). The partition's ECO (`voltri_group_eco`, 31
checks) passed at commit d4c5d3a and the seventh top ECO (`voltri_lag_eco`,
32 checks) at commit 1819714, on the same design, databases and
constraints. Flat timing of the two passes setup, hold, tap spread,
insertion and skew. The design is not signed off as a whole: the top's
base configuration misses hold by 4 ps and two electrical items
(signoff/pending), whose fixes are not landed yet, and `make signoff` has
not been run end to end from a fresh clone.

## Targets and results

Figures name the run that made them. "Sixth build" is the partition of run
record "SRAM clocks of voltri_group" and the top of run record "Routing of
voltri_lag, sixth run", at commits 9a069ad to a66be4b. "Seventh top ECO" is
the top ECO of run record "Clock gates' root in the top ECO" on that base,
at commits 9190209 to 1819714. Figures from placement or from the
partition's abstract are estimates.

| target | limit | measured | run |
|---|---|---|---|
| bench, every run at both levels | pass | top 14 of 14, partition 13 of 13 (its own bench, ten runs) | whole and release runs of this session |
| `ingress_accept_pct`, `uplink_words_per_cycle_pct` | 100, 100 | 100, 100 | bench workload run |
| coverage, lines and branches | 90% | 100% and 100% at both levels, the partition's by its own bench | whole and release runs, runs/coverage.rst |
| mutants caught, all / control | 85% / 70% | partition 26 of 30 and 20 of 20 by its own bench; top 30 of 30 and 19 of 20 | partition release runs, top whole run of the seventh ECO, runs/mutants.rst |
| gate-level bench, synthesized and final netlists | pass | 22 of 22 at both levels | whole sign-off runs |
| no control output unknown after reset | none | none, XCHECK PASS after 558 cycles | `make xcheck` at commit 0517ff7 |
| scan shift through every chain | pass | partition ECO 4 chains (sixth build), flat top 20 chains (seventh top ECO), SCAN PASS | `make scan-sim-group`, `make scan-sim-top`, runs/scan.rst |
| partition setup and hold, func and shift, slow and fast | 0 ns | ECO +0.225 ns (func, slow) and +0.045 ns (fast); base +0.225 and +0.008 ns | partition whole runs, sixth build |
| partition DRC, LVS, antennas, routing, electrical | clean | all pass; the base's DRC with the kit's extra rules (4.3 h), the ECO's with the main rules | partition whole runs, sixth build |
| partition utilization, final database | 52% | 51.9% on the 1,440 x 2,540.16 um outline | `make checks` on the sixth build |
| IR drop, each level | 1.5% | partition 0.09%, top 0.21% | whole sign-off runs |
| top setup and hold, func and shift, slow and fast | 0 ns | seventh ECO +0.114 ns (func, slow) and +0.029 ns (fast), slack check 39 of 39; base +0.121 and -0.004 ns (1 endpoint) | whole run of the seventh top ECO (runs/signoff/voltri_lag_eco.txt); base: runs/voltri_lag_route_6.rst |
| top slew, capacitance, fanout, port buffers | Liberty | seventh ECO: electrical 19 of 19; base: fanout 32 at the first `axil_clk` buffer and 15 outputs without a port buffer | top whole runs |
| top routing, antennas, LVS, DRC | clean | seventh ECO and sixth base: all pass (DRC with the kit's main rules), router 0 violations | top ECO whole run; `--only drc,lvs` on the base's rewritten GDS |
| H-tree on Metal5 and TopMetal1 | pin stubs only below | 28 of 28 nets, 16,001 um on Metal5 and TopMetal1, 32.7 um below in 65 pin stubs, on the sixth base and the seventh ECO | `make top-clock-layers`, runs/voltri_lag_gates.rst |
| tap spread, insertion | 120 ps, 5.1 ns | 3 ps, 4.221 ns | `make flat-timing` on the seventh top ECO and the partition's ECO, runs/flat/eco |
| flat skew | 0.8 ns | 0.434 ns on timed paths, 0.642 ns of arrival spread over 48,176 flip-flops (SRAM clock pins included) | `make flat-timing`, runs/flat/eco/func_slow.txt |
| flat setup and hold | 0 ns | setup +0.113 ns (func, slow), hold +0.023 ns (fast), both modes | `make flat-timing`, runs/flat/eco |
| channel widths | 40 um | outer 30 and 31.08 um, middle 39.90 um | `make checks` on the sixth build |
| hold buffers | under 10% of cell area | partition 0.73%, top 2.01% | `make checks` on the seventh top ECO and the partition's ECO |
| grid current density | LEF DC limits | worst 0.22 of the limit in the partition, 0.51 in the top | `make checks` on the same databases' drop analysis |
| partition outline, die | 52%; from the partitions | 1,440 x 2,540.16 um; 3,320.16 x 5,182.38 um | doc/plan.rst |

## Status

The RTL is frozen at commit 5d366e2 (doc/plan.rst, "RTL freeze and
outlines"). Both levels run from synthesis with `make group-final` and
`make top-final`, and their ECOs with `make group-eco` and `make top-eco`.

The partition's SRAMs are clocked from their capture flip-flops' gate
through a buffer chain sized to those flip-flops (run record "SRAM clocks
of voltri_group"). The partition now has a bench of its own
(tb/voltri_group_tb.sv), which drives and checks only its ports as the top
would, and is the bench of its design file. It catches 26 of 30 mutants
and 20 of 20 in control logic and reaches every line and branch, where the
top-level bench caught 25 of 30 at the partition, below the 85% bar of a
release (runs/mutants.rst, "Bench of the partition").

The sixth top (run record "Routing of voltri_lag, sixth run") routes with
no router violation in 60 minutes. The access groups' port stages have the
whole outer channel, the core's root takes the trunk's end, and the drawn
H-tree stays out of the antenna repair. Its base passes routing, antennas,
LVS, DRC and setup, and misses hold by 4 ps on one scan path, a fanout of
32 at the first `axil_clk` buffer and a port buffer on 15 `rx_ready`
outputs. The top ECO repairs all three.

The seventh top ECO (run record "Clock gates' root in the top ECO") also
sizes the delays ahead of the AXI clock gate on the routed top, in a
session with the shift constraints, where `axil_clk` is not a generated
clock. The `axil_clk` registers moved from 4.50 to 3.83 ns at slow, and
flat timing now passes every check, skew included. Its whole sign-off run
gives SIGNOFF PASS with 31 checks.

The base flow's three misses have fixes at their causes (port buffers kept
on the receive outputs, clock drivers split at the tree stage, more hold
margin ahead of the global-route stage's last clock balance). A top built
with them in a build folder of its own routed with no router violation,
and its whole sign-off run passed every check but the two pending rows,
under which nothing failed any more (setup +0.133 ns, hold +0.019 ns,
electrical 19 of 19). The fixes are not in this repository yet, because
the top ECO and its sign-off runs must be rebuilt on that base first
(runs/runs.rst, "top base 7").

## Release

Release 1.0 is not made yet. The release runs of this build:

| configuration | commit | verdict |
|---|---|---|
| `voltri_group_eco` | eb7a512 | SIGNOFF FAIL on `record` alone: four throughput figures of the top-level bench stood in runs/signoff.csv, which the partition's own bench does not print (rows removed) |
| `voltri_group_eco` | 1592370 and d4c5d3a | SIGNOFF PASS, 31 passed, mutants 26 of 30 and 20 of 20 by the partition's own bench |
| `voltri_lag_eco` | 1819714 | SIGNOFF PASS, 32 passed, setup +0.114 ns, hold +0.029 ns |
| `voltri_lag_eco` | d4c5d3a | SIGNOFF FAIL on `record` alone: power 321.24 mW against the recorded 293.19 mW |

The top's power counts each partition with the power of the partition's
own sign-off report. The run at d4c5d3a took 58.69 mW from the partition's
release run beside it, measured with the partition's own bench, and the
earlier runs 51.67 mW from the partition's whole run of the sixth build,
made with the top-level bench. The commits between 1819714 and d4c5d3a
change only documents, recorded partition figures and signoff/pending.
Release 1.0 needs the partition's whole run made again with its own bench,
the top's power recorded from it, and both release runs at that commit
(runs/signoff/voltri_group_eco_release.txt,
runs/signoff/voltri_lag_eco_release.txt and
runs/signoff/voltri_lag_eco_release_1819714.txt hold these runs' output).

## Next steps

- Land the base flow fixes with a full top rebuild, its ECO and their
  sign-off runs.
- Size the gates' root on the sign-off extraction, which reads its
  registers 0.3 ns later than the flow's extraction.
- Run the partition's ECO whole run again with its own bench, record the
  top's power from it, and make both release runs at one commit for
  release 1.0.
- Run `make signoff` from a fresh clone (the partition's base run with the
  kit's extra rules alone takes over four hours).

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
