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
DRC leaves hold misses in shift and at the fast corner, two capacitance
pins and one clock pin's slew; the top's DRC runs apart and had not ended
(see Status).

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
| scan shift through every chain | pass | flat top on the ECO netlists: 20 chains, 48,176 flops (4 x 10,065 in the partitions, 7,916 in the top), pass | `make scan-sim-top`, runs/scan.rst |
| partition setup and hold, func and shift, slow and fast | 0 ns | setup +0.651 ns (func, slow), hold +0.005 ns (fast); slack check 42 of 42 | partition ECO sign-off run (runs/signoff/voltri_group_eco.txt) |
| partition slew, capacitance, fanout | Liberty | base: one pin 0.606 ns against 0.595 ns; after the slew ECO worst 0.469 ns, none over | partition sign-off runs (base, ECO), runs/voltri_group_eco.rst |
| partition utilization, final database | 52% | 53.0% | `make check-utilization`, runs/voltri_group_route.rst |
| IR drop, each level | 1.5% | partition 0.09% (1.05 mV), top 0.23% (2.74 mV) | sign-off runs of the partition and the top ECO |
| grid current density, partition | LEF DC limits | worst 0.22 of the limit (Metal1 cell pin) | `make check-current-density`, runs/checks.rst |
| hold buffers | under 10% of cell area | partition 1.01% (788 buffers), top 0.83% (480) | `make check-hold-buffers` on the ECO databases |
| partition DRC, LVS, antennas, routing | clean | all pass; base database with the kit's extra rules (4.4 h), ECO database with its main rules | partition sign-off runs, runs/signoff/voltri_group.txt and voltri_group_eco.txt |
| channel widths | 40 um | outer 30 and 31.08 um, middle 39.9 um | `make check-channels` on the top ECO database |
| top setup and hold, func and shift, slow and fast | 0 ns | setup +0.032 ns (func, slow); hold -0.027 ns (func, fast, 4 endpoints), -0.079 ns (shift, slow, 67 AXI4-Lite inputs); base -0.247 and -0.096 ns | top ECO sign-off run, runs/signoff/voltri_lag_eco.txt |
| top slew and capacitance | Liberty | no slew pin over; 2 capacitance pins over (355.5 fF against 300 fF), buffers that the ECO added; base 6 slew and 7 capacitance pins | top ECO sign-off run |
| top routing, antennas, LVS, DRC | clean | routing and antennas pass, LVS passes (11 of 11, the partition taken as clean from its own run), DRC (main rules) had not ended after 4 h | top ECO sign-off runs |
| tap spread, insertion, flat skew | 120 ps, 5.1 ns, 0.8 ns | 107 ps, 4.554 ns, 0.818 ns (top registers 0.206 ns late against the 0.1 ns of R11; base 0.370 ns) | `make flat-timing` on the ECO databases, runs/flat/eco |
| H-tree on Metal5 and TopMetal1 | pin stubs only below | 7 of 24 nets with wire below Metal5, 4,314 um in all | `make top-clock-layers` on the top ECO database |
| flat setup and hold | 0 ns | setup -0.110 ns (func, slow, one scan input path), hold -0.245 ns (shift, slow), -0.041 ns (func, fast), none inside the partitions | `make flat-timing` on the ECO databases, runs/flat/eco |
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

The top's ECO (run record "Clock balance and hold ECO of voltri_lag") sized
the clock delays again on the sign-off extraction and repaired slew, setup
and hold. Setup, structure, equivalence, antennas and the frozen table now
pass. Its hold repair ran in the flow's mode, where the AXI4-Lite registers
sit on `axil_clk`, so their inputs still miss hold in shift, and the
buffers that it added were sized for no wire. A second round that split the
ECO in two sessions did not reach a database, and is described in the same
record. Flat timing on the ECO databases has no miss inside the partitions
since the flat script reads the same standard-cell Liberty as sign-off;
the top's registers still arrive 0.206 ns after the partitions' and the
flat arrival spread is 0.818 ns. Seven H-tree nets keep wire below Metal5,
where the detailed router left the global route's guides at the die edge
and in the arm's middle column. The top's DRC on its ECO GDS had run for
over 4 hours without ending when this was written, and `make signoff`
has not been run end to end (runs/make_signoff.rst).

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
