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
freeze, with a slew ECO on its routed database, and its whole sign-off run
(DRC included) leaves open only the mutant score (25 of 30 with the current
bench) and, on the base database, the slew miss that the ECO removes. The
top is routed to GDS and has had a sign-off run of every check but DRC,
which runs apart; it misses setup, hold, slew and its scan-output netlist
names, and a timing ECO on its routed database is under way (see Status).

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
| scan shift through every chain | pass | partition 4 chains, 10,065 flops, pass; flat top not yet run on final netlists | `make scan-sim`, runs/scan.rst |
| partition setup and hold, func and shift, slow and fast | 0 ns | setup +0.649 ns (func, slow), hold +0.004 ns (fast); slack check 42 of 42 | partition sign-off run |
| partition slew, capacitance, fanout | Liberty | base: one pin 0.606 ns against 0.595 ns; after the slew ECO worst 0.469 ns, none over | partition sign-off runs (base, ECO), runs/voltri_group_eco.rst |
| partition utilization, final database | 52% | 53.0% | `make check-utilization`, runs/voltri_group_route.rst |
| partition IR drop | 1.5% | 0.09% (1.05 mV) | partition sign-off run |
| grid current density, partition | LEF DC limits | worst 0.22 of the limit (Metal1 cell pin) | `make check-current-density`, runs/checks.rst |
| hold buffers, partition | under 10% of cell area | 1.01% (788 buffers) | `make check-hold-buffers` |
| partition DRC, LVS, antennas, routing | clean | all pass (DRC 4.4 h, latch-up rules on one thread) | partition sign-off run, runs/signoff/voltri_group.txt |
| channel widths | 40 um | outer 30 and 31.08 um, middle 39.9 um (placed top) | `make check-channels`, runs/checks.rst |
| top setup and hold, func and shift, slow and fast | 0 ns | setup -0.247 ns (func, slow), hold -0.096 ns (fast) | top sign-off run on the base routed top, runs/signoff/voltri_lag.txt |
| top slew and capacitance | Liberty | 6 slew and 7 capacitance pins over (table SRAM address pins up to 0.746 ns) | top sign-off run |
| top routing, antennas, LVS, DRC | clean | routing passes (the router left 3 shorts at a partition's receive pins), one antenna net at 216 of 200, top LVS passes but for the partition's own verdict, DRC still running | top sign-off run |
| tap spread, insertion, flat skew | 120 ps, 5.1 ns, 0.8 ns | 64 ps, 4.657 ns, 0.873 ns (top registers 0.370 ns late against the 0.1 ns of R11) | `make flat-timing` on the base routed top, runs/flat/base |
| flat setup and hold | 0 ns | setup -0.439 ns (func, slow), hold -0.284 ns (shift, slow), -0.212 ns (func, fast) | `make flat-timing` on the base routed top, runs/flat/base |
| partition outline | 52% | built 1,440 x 2,487.24 um; at 52%, 1,440 x 2,540.16 um | doc/plan.rst, RTL freeze |
| die | from the partitions and a spine | built 3,320.16 x 5,076.54 um; at 52%, 3,320.16 x 5,182.38 um | doc/plan.rst |

## Status

The RTL is frozen at commit 5d366e2 (doc/plan.rst, "RTL freeze and
outlines"). Both levels' flows run from synthesis with `make group-final`
and `make top-final`. What stands open is listed in signoff/pending with its figure.

The top was routed in its second run (run record "Routing of voltri_lag,
second run") after its south end was cleared of the port buffers that the
legalizer had pushed beside the arm. Detailed routing left 3 shorts of one
edge branch of the clock at a partition's receive pins, and the routing
stage's antenna repair moved parts of seven H-tree nets below Metal5. On the
sign-off extraction the four taps arrive within 64 ps and the deepest flop
at 4.657 ns, but the top's registers arrive 0.370 ns after the partitions'
and the flat arrival spread is 0.873 ns. `make top-eco` sizes the clock
delays again on that extraction, repairs slew, setup and hold, renames the
scan output nets and routes the touched nets and the H-tree again. It had
not finished when this was written, so its figures are not here. The flat
scan simulation has not run on the final netlists. Every miss is listed in
signoff/pending with its figure.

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
