# VOLTRI-LAG

VOLTRI-LAG is the upstream aggregation and LAG hashing stage of a 16-port
802.1BR port extender in IHP SG13G2 at 125 MHz. Four copies of the hardened
partition `voltri_group` each tag, hash and buffer the frames of four GbE
access ports, and the top `voltri_lag` maps 256 flow buckets to four
2.5 Gb/s LAG members, with failover, credit return and AXI4-Lite registers.
The specification is doc/interface.rst, the plan doc/plan.rst, the
integration notes doc/integration.rst and the review table
doc/design_review.rst.

![voltri_lag routed, eighth build before its ECO: the four partitions, the spine between them and the top's clock wiring with the drawn H-tree](runs/voltri_lag_routed.png)

The RTL was repaired after the first sign-off (commit af9a245): the round
robins' and the row rotation's two-bit indices were signed, an egress lane
could run dry inside a frame with three or four lanes streaming, and access
ready did not rise in the first cycle whose byte is taken after a core
reset (run record "RTL repairs after layout"). Both levels were laid
out again from synthesis on outlines derived from the repaired RTL, the
"eighth build". The partition, its ECO and the top's base are routed and
have their whole sign-off runs, and the top's ECO meets setup and hold in
every mode and corner; its DRC and LVS, flat timing and the top's own
checks are not run yet. The design is not signed off, and signoff/pending
lists every miss with its figure.

## Targets and results

Figures name the run that made them. The "eighth build" is this layout,
of the RTL at commit af9a245 (run records "Eighth partition" and "Eighth
top"; the partition's figures come from `make signoff SIGNOFF_RECORD=1`, whose whole runs are
in build/signoff/NAME_whole). Figures from placement or synthesis are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| bench, every run at both levels | pass | top 14 of 14, partition 13 of 13 | `--only lock,design,bench,mutants,coverage` on both levels at commit 77553e8; partition whole runs |
| `ingress_accept_pct`, `uplink_words_per_cycle_pct` | 100, 100 | 100, 100, and no pause inside a frame at either level | bench workload runs |
| coverage, lines and branches | 90% | 100% and 100% at both levels | same runs |
| mutants caught, all / control | 85% / 70% | partition 27 of 30 and 20 of 20 (90%, 100%); top 100% and 95% | same runs |
| no control output unknown, frames from all 16 ports leave defined | none | XCHECK PASS after 1,440 cycles | `make xcheck`; `make xcheck-faults` catches both planted faults |
| synthesized partition cells | 51,000 (1.5 x 34,000) | 55,196, buffers and ties aside: miss, in signoff/pending | partition whole runs |
| partition setup and hold, func and shift, slow and fast | 0 ns | ECO +0.067 ns (func, slow) and +0.045 ns (fast); base +0.065 ns and -0.027 ns on 6 endpoints (pending) | partition whole runs, eighth build |
| partition DRC, LVS, antennas, routing, electrical, IR drop | clean, 1.5% | ECO: all pass (DRC with the kit's main rules), IR drop 0.08% | partition ECO whole run |
| partition ECO keeps the base's placement | frozen | 1 resized cell moved one row: miss, in signoff/pending | partition ECO whole run |
| partition utilization, final database | 52% | 52.01% on the 1,440 x 2,729.16 um outline: miss by 0.01 points, in signoff/pending | `make check-utilization` on the eighth partition ECO |
| scan shift through every chain | pass | partition ECO 4 chains, SCAN PASS | `make scan-sim-group`, eighth build |
| top base: setup and hold, func and shift, slow and fast | 0 ns | setup -0.013 ns on 1 scan input endpoint, hold -0.050 ns at fast on 5 scan endpoints: misses, in signoff/pending | top base whole run, eighth build (run record "Eighth top") |
| top base: DRC, LVS, routing, electrical, IR drop | clean, 1.5% | all pass (DRC with the kit's main rules), electrical 19 of 19 | same run |
| top base: antennas, clock slew | clean, 150 ps | 5 nets over the ratio (worst 319 against 200), clock slew 169.75 ps at 4 receive registers: misses, in signoff/pending | same run |
| top ECO: setup and hold, func and shift, slow and fast | 0 ns | met in every mode and corner (slack 39 of 39 items) | top ECO whole run, eighth build, second ECO (commit 04fe7d6), partial at this commit (run record "Eighth top") |
| top ECO: electrical, antennas, routing, frozen, gate-level benches, equivalence | clean | all pass; clock slew 169.94 ps at 4 receive registers: miss, in signoff/pending | same run |
| top DRC and LVS after the ECO, flat timing, scan shift of the top, H-tree report, hand-off | as in the requirements | not measured on the eighth build yet | the ECO's whole run was still in DRC at this commit |
| partition outline, die | 52%; from the partitions | 1,440 x 2,729.16 um; 3,320.16 x 5,560.38 um | Plan of VOLTRI-LAG, "Outlines" |

The top's figures of the build before the RTL repairs (seventh top ECO,
SIGNOFF PASS with 31 checks, flat skew 0.434 ns) are in runs/runs.rst and
its run records; they no longer describe this RTL.

## Status

The partition's flow runs from synthesis with `make group-final` and its
ECO with `make group-eco`, the top's with `make top-final` and `make
top-eco`. The outlines are derived from the repaired RTL's synthesis in
the plan ("Outlines"), and the signoff limits hold no outline goal until
the RTL is frozen again.

The base flow of the top now keeps the port buffers of the `rx_ready`
outputs, splits clock drivers over the fanout limit at the tree stage
(flow/voltri_lag/clock_drivers.tcl, also used by the ECO) and repairs hold
at global route with 0.05 ns more margin, the three causes of the earlier
base's misses. The top's Metal5 straps are set three rows above the die's
middle row and four below, where the H-tree's center buffers stand; on the
taller die a strap fell on that row and the H-tree could not be drawn.

The 16-word lane buffers put the partition at 55,196 synthesized cells,
over the size bar of 51,000, and its final database at 52.01%. Giving each
lane buffer entry a clock gate of its own, in place of an enable on each
of its flip-flops, synthesized to 50,684 cells and 1,951,192 um2 (SRAMs
included) in a build apart; that RTL is not in this repository and has
not been laid out.

## Release

Release 1.0 is not made. The release runs made so far (runs/signoff/
voltri_group_eco_release*.txt and voltri_lag_eco_release*.txt) are of the
RTL before the repairs and of its databases.

## Next steps

- Top ECO of the eighth build: its whole sign-off run to the end (DRC,
  LVS, record), the clock slew at the east receive registers, then flat
  timing, scan shift, H-tree report, hand-off and `make checks`.
  `eco_drivers.tcl` changes nothing on this base and can leave the ECO.
- Bring the partition under the size bar and the utilization limit (clock
  gates on the lane buffer entries, then a new outline and layout), and
  have eco_slew.tcl size a driver only where the stronger cell fits at its
  place.
- Release 1.0: both release runs at one commit.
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
