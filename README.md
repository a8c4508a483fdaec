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
freeze and has had one full sign-off run, which meets timing in both modes
at slow and fast and leaves two open items (a slew miss at one SRAM pin and
the routed utilization of 53%). The top has its H-tree and clock trees and
is in detailed routing; it has no GDS or sign-off run yet (see Status).

## Targets and results

Figures name the run that made them. Figures from placement or from the
partition's abstract are estimates.

| target | limit | measured | run |
|---|---|---|---|
| bench, every run at both levels | pass | 11 of 11 pass | partition sign-off run (runs/signoff/voltri_group.txt) |
| `ingress_accept_pct`, `uplink_words_per_cycle_pct` | 100, 100 | 100, 100 | bench workload run |
| coverage, lines and branches | 90% | 100% and 100% at both levels | runs/coverage.rst |
| mutants caught, all / control | 85% / 70% | top 97% and 95%; partition 80% (open, signoff/pending) and 100% | `signoff run --only mutants` |
| gate-level bench, synthesized and final partition netlist | pass | 22 of 22 | partition sign-off run |
| no control output unknown after reset (R5) | none | none | `make xcheck`, runs/xcheck.rst |
| scan shift through every chain | pass | partition 4 chains, 10,065 flops, pass; flat top not yet run on final netlists | `make scan-sim`, runs/scan.rst |
| partition setup and hold, func and shift, slow and fast | 0 ns | setup +0.649 ns (func, slow), hold +0.004 ns (fast); slack check 42 of 42 | partition sign-off run |
| partition slew, capacitance, fanout | Liberty | one pin 0.606 ns against 0.595 ns (bank 0 `A_DIN[14]`) | partition sign-off run, signoff/pending |
| partition utilization, final database | 52% | 53.0% | `make check-utilization`, runs/voltri_group_route.rst |
| partition IR drop | 1.5% | 0.09% (1.05 mV) | partition sign-off run |
| grid current density, partition | LEF DC limits | worst 0.22 of the limit (Metal1 cell pin) | `make check-current-density`, runs/checks.rst |
| hold buffers, partition | under 10% of cell area | 1.01% (788 buffers) | `make check-hold-buffers` |
| partition DRC, LVS, antennas, routing | clean | LVS, antenna and routing pass; DRC see Status | partition sign-off run |
| channel widths | 40 um | outer 30 and 31.08 um, middle 39.9 um (placed top) | `make check-channels`, runs/checks.rst |
| tap spread, insertion, flat skew | 120 ps, 5.1 ns, 0.8 ns | not yet measured on routed data | `make flat-timing`, runs/flat_timing.rst |
| flat setup and hold | 0 ns | not yet run on routed data | `make flat-timing` |
| partition outline | 52% | built 1,440 x 2,487.24 um; at 52%, 1,440 x 2,540.16 um | doc/plan.rst, RTL freeze |
| die | from the partitions and a spine | built 3,320.16 x 5,076.54 um; at 52%, 3,320.16 x 5,182.38 um | doc/plan.rst |

## Status

The RTL is frozen at commit 5d366e2 (doc/plan.rst, "RTL freeze and
outlines"). Both levels' flows run from synthesis with `make group-final`
and `make top-final`. What stands open is listed in signoff/pending with its figure.

The top (run record "Clock tree and routing of voltri_lag") has its
scripted H-tree and its own trees. On global-route parasitics at slow the
four taps arrive within 41 ps of each other (1.514 to 1.555 ns), the port
stages within 0.05 ns of their partitions' registers, and the core root
0.18 ns late, over the 0.1 ns that the specification allows. Global routing
leaves 2,475 tiles of overflow along the partitions' edges, and detailed
routing of that database had not converged when this was written (3,886
violations after its fourth round). So the top has no GDS, no sign-off run,
and flat timing, the flat scan shift and the top's own checks have not run
on final data. These are estimates and open items, not results.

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
`make group-final` and `make top-final` run one level's flow, and `make
group-abstract` writes the partition's views, one corner a session.
