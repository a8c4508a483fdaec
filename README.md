# VOLTRI-LAG

VOLTRI-LAG is the upstream aggregation and LAG hashing stage of a 16-port
802.1BR port extender in IHP SG13G2 at 125 MHz. Four copies of the hardened
partition `voltri_group` each tag, hash and buffer the frames of four GbE
access ports, and the top `voltri_lag` maps 256 flow buckets to four
2.5 Gb/s LAG members, with failover, credit return and AXI4-Lite registers.
The specification is doc/interface.rst, the plan doc/plan.rst and the review
table doc/design_review.rst.

The design is not signed off. No layout picture exists yet: the placed
partition has not been committed.

## Targets and results

| target | limit | measured |
|---|---|---|
| core clock, slow corner | 8 ns | not measured at placement in a committed run |
| partition cells (logic, typical Liberty, Yosys) | estimate 17,000 | 35,563 at NUM_TC 4 (link memory in flip-flops) |
| bench `ingress_accept_pct`, `uplink_words_per_cycle_pct` | 100, 100 | not measured: the bench fails on the current RTL |
| Murphi models (`make model`) | pass | pass, five configurations and ten faulty variants (runs/model.rst) |
| partition utilization | 52% | not measured |
| IR drop, tap spread, insertion, skew, hold buffers | see specification | not measured |

## Use

The sign-off command `signoff` (installed on the machine) is the project's
sign-off tool; only SIGNOFF PASS is signed off. The test command is

    make ci

which runs the reference model's check and `signoff run --only
lock,design,bench` on both levels. Open items stand in tb/pending.
`make model` runs the Murphi models (Debian package rumur). `make
group-place` runs the partition flow through placement in OpenROAD-flow-scripts.
