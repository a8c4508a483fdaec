Runs
====

One row for each flow run that decided something. Timing is at the slow
corner in ``func``, with 5% OCV and the specification's uncertainty. Rows
that stop at placement use ideal clocks and placement parasitics, so their
figures are estimates. Routed rows give the sign-off command's figures with
extracted parasitics (hold at the fast corner) where a sign-off run was
made, and the flow's own estimate otherwise. DRC is the detailed router's
count of violations left; the kit's DRC deck is in the sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit of the RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - group 1
     - voltri_group
     - e47e2e4
     - placement
     - -0.05
     - -0.43
     - not read
     - not run
     - not run
     - not read
     - Placement of voltri_group, section Runs
   * - group 2
     - voltri_group
     - e47e2e4
     - placement
     - -0.72
     - not read
     - not read
     - not run
     - not run
     - not read
     - Placement of voltri_group, section Runs
   * - group 3
     - voltri_group
     - 764c9d9
     - placement
     - +0.19
     - 0
     - not read
     - not run
     - not run
     - not read
     - Placement of voltri_group, section Runs
   * - group 5
     - voltri_group
     - f47942c
     - placement
     - -0.115
     - -0.18
     - -0.20
     - not run
     - not run
     - 48.1% utilization
     - Placement of voltri_group
   * - top final
     - voltri_lag
     - f47942c
     - placement
     - +0.013
     - 0
     - -0.095
     - not run
     - not run
     - 837,000 um2 in the arm, 47.6% of its rows
     - Placement of voltri_lag
   * - group trial
     - voltri_group
     - a21ddaf
     - GDS
     - -0.614 (sign-off)
     - -0.84 (3 endpoints)
     - -0.014 (sign-off, fast)
     - 0
     - 0
     - 52.9% utilization
     - Clock tree and routing of voltri_group, trial run
   * - group final
     - voltri_group
     - 5d366e2
     - GDS, sign-off run
     - +0.649 (sign-off)
     - 0
     - +0.004 (sign-off, fast)
     - 0
     - 0
     - 53.0% utilization
     - Clock tree and routing of voltri_group, final run
   * - group eco
     - voltri_group
     - 5d366e2
     - GDS, whole sign-off run (OPEN, mutants only; DRC with the kit's main rules)
     - +0.651 (sign-off)
     - 0
     - +0.005 (sign-off, fast)
     - 0
     - 0
     - 53.0% utilization
     - Slew ECO of voltri_group
   * - top route 1
     - voltri_lag
     - 5d366e2
     - detailed route, stopped
     - -0.11 (global route estimate)
     - -0.11
     - +0.04 (estimate, fast)
     - 2,475
     - 3,764
     - 941,819 um2 of cells
     - Clock tree and routing of voltri_lag
   * - top route 2
     - voltri_lag
     - 5d366e2
     - GDS, sign-off run without DRC
     - -0.247 (sign-off)
     - -3.05
     - -0.096 (sign-off, fast)
     - 1,212
     - 3
     - 944,530 um2 of cells
     - Routing of voltri_lag, second run
   * - top eco 1
     - voltri_lag
     - 5d366e2
     - GDS, sign-off run without DRC, LVS and levels
     - +0.032 (sign-off)
     - 0
     - -0.079 (sign-off, shift, slow)
     - 
     - 0
     - 946,150 um2 of cells
     - Clock balance and hold ECO of voltri_lag, round 1
   * - top route 3
     - voltri_lag
     - 5d366e2
     - GDS, sign-off run without DRC, LVS, bench and mutants
     - -0.732 (sign-off)
     - -19.58
     - -0.125 (sign-off, fast)
     - 2,447
     - 0
     - 943,555 um2 of cells
     - Routing of voltri_lag, third run
   * - top eco 2
     - voltri_lag
     - 5d366e2
     - GDS, sign-off run without DRC (LVS passes)
     - -0.524 (sign-off)
     - -4.28
     - -0.133 (sign-off, fast)
     - 
     - 0
     - 946,293 um2 of cells
     - Clock balance and hold ECO of voltri_lag, on the third routed base
   * - group final 2
     - voltri_group
     - 5d366e2
     - GDS on the 2,540.16 um outline, sign-off timing only
     - +0.477 (sign-off)
     - 0
     - +0.014 (sign-off, fast)
     - 0
     - 0
     - not read
     - Routing of voltri_lag, fourth run
   * - group eco 2
     - voltri_group
     - 5d366e2
     - GDS, whole sign-off run, SIGNOFF PASS (DRC with the kit's main rules)
     - +0.475 (sign-off)
     - 0
     - +0.013 (sign-off, fast)
     - 0
     - 0
     - 51.8% utilization
     - Routing of voltri_lag, fourth run
   * - top route 4
     - voltri_lag
     - 5d366e2
     - GDS, sign-off timing only
     - -0.180 (sign-off)
     - -0.21
     - -0.157 (sign-off, fast)
     - 3,882
     - 26
     - not read
     - Routing of voltri_lag, fourth run
   * - top eco 3
     - voltri_lag
     - 5d366e2
     - GDS, whole sign-off run (FAIL on port skew alone)
     - +0.048 (sign-off)
     - 0
     - +0.004 (sign-off, fast)
     - 
     - 0
     - 950,105 um2 of cells
     - Routing of voltri_lag, fourth run
   * - top eco 4
     - voltri_lag
     - 5d366e2
     - GDS, whole sign-off run, SIGNOFF PASS (DRC with the kit's main rules)
     - +0.048 (sign-off)
     - 0
     - +0.027 (sign-off, fast)
     - 
     - 0
     - 950,127 um2 of cells
     - Routing of voltri_lag, fourth run
   * - make signoff, partition
     - voltri_group
     - 5d366e2
     - GDS from a fresh clone, whole sign-off runs of base and ECO, both SIGNOFF PASS once the base row was recorded
     - +0.475 (sign-off)
     - 0
     - +0.013 (sign-off, fast)
     - 0
     - 0
     - 51.8% utilization
     - make signoff
   * - make signoff, top
     - voltri_lag
     - 5d366e2
     - GDS from a fresh clone, whole sign-off runs, ECO SIGNOFF PASS (32 checks), base FAIL as listed in signoff/pending
     - +0.048 (sign-off)
     - 0
     - +0.027 (sign-off, fast)
     - 
     - 0
     - 950,127 um2 of cells
     - make signoff
   * - group 5
     - voltri_group
     - 5d366e2
     - GDS, SRAMs clocked with their capture flops; whole sign-off run (4.3 h, the kit's extra rules) passes 29 checks and failed only on the record of the old setup slack, which was renewed
     - +0.225 (sign-off)
     - 0
     - +0.008 (sign-off, fast)
     - not read
     - 0
     - 391 hold buffers at the tree, 121 at global routing
     - SRAM clocks of voltri_group
   * - group eco 5
     - voltri_group
     - 5d366e2
     - GDS, 2 drivers resized, 53 hold buffers on the extraction; slack, electrical and frozen pass
     - +0.225 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 
     - 0
     - not read
     - SRAM clocks of voltri_group
   * - top member bands
     - voltri_lag
     - 5d366e2
     - global placement, dropped
     - -20.64 (ideal clocks)
     - -491.14
     - -0.26
     - not run
     - not run
     - not read
     - Base flow of voltri_lag, misses fixed at their causes
   * - top 5
     - voltri_lag
     - 5d366e2
     - detailed route, stand-in partition views, drawn H-tree; 6 violations after 64 iterations, cut off by the session's end in the antenna repair's routing
     - -0.26 (estimate)
     - -2.67
     - +0.04 (estimate)
     - 2,324 tiles
     - 6
     - not read
     - Base flow of voltri_lag, misses fixed at their causes
   * - top 6
     - voltri_lag
     - 5d366e2
     - GDS on the rebuilt partition's views; whole sign-off run: routing, antenna, LVS, DRC, placement and 19 more pass, hold and two electrical items open (signoff/pending)
     - +0.121 (sign-off)
     - 0
     - -0.004 (sign-off, fast, 1 endpoint)
     - 1,483 tiles at global route
     - 0
     - 944,760 um2 of cells
     - Routing of voltri_lag, sixth run
   * - top eco 6
     - voltri_lag
     - 5d366e2
     - GDS; whole sign-off run SIGNOFF PASS, 31 checks, after the partition's ECO run passed; flat skew fails (runs/flat/eco)
     - +0.114 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 
     - 0
     - 945,645 um2 of cells
     - Routing of voltri_lag, sixth run
   * - top eco 7
     - voltri_lag
     - 5d366e2
     - GDS, sixth base with the clock gates' root sized in the ECO; whole sign-off run SIGNOFF PASS, 31 checks; flat timing passes every check (skew 0.642 ns spread, 0.434 ns on timed paths)
     - +0.114 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 
     - 0
     - 945,620 um2 of cells
     - Clock gates' root in the top ECO
   * - top base 7 (experiment)
     - voltri_lag
     - 5d366e2
     - GDS in a build of its own from flow changes not landed (rx_ready port buffers kept, clock drivers split at the tree stage, hold margin at global route); router 0 violations; whole sign-off run (``signoff run signoff/voltri_lag.toml -j 3``) passes every check but the two pending rows of the base, under which nothing fails, and the record of excepted endpoints (2,586 against 2,548)
     - +0.133 (sign-off; -0.14 estimate at global route)
     - 0
     - +0.019 (sign-off, fast)
     - 1,760 tiles at global route
     - 0
     - 946,890 um2 of cells
     - not written
   * - group base 8
     - voltri_group
     - af9a245
     - GDS on the 2,729.16 um outline; router 0 violations after three antenna rounds; whole sign-off run with the kit's extra rules (``make signoff SIGNOFF_RECORD=1``) SIGNOFF FAIL on size and slack, 26 checks pass, DRC with the extra rules in 3.2 hours
     - +0.065 (sign-off)
     - 0
     - -0.027 (sign-off, fast, 6 endpoints)
     - 0 at global route
     - 0
     - 1,416,450 um2 of cells after the ECO
     - Eighth partition
   * - group eco 8
     - voltri_group
     - af9a245
     - GDS; whole sign-off run SIGNOFF FAIL on frozen placement (1 resized cell moved), size open (55,196 cells); utilization 52.01%
     - +0.067 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 
     - 0
     - 1,416,450 um2 of cells
     - Eighth partition
   * - group base 9
     - voltri_group
     - c21f62e
     - entry-gated lane buffers on the 696-row outline from synthesis; GDS, router 0 violations, no antenna left; utilization 53.5%, over 52%, so the outline was derived again from it
     - +0.142 (estimate at global route)
     - 
     - 
     - 0 at global route
     - 0
     - 1,410,812 um2 of cells
     - Ninth and tenth partition
   * - group eco 9
     - voltri_group
     - c21f62e
     - GDS; ECO sized 3 SRAM drivers in place, frozen passed; whole run SIGNOFF FAIL on setup, slew at one entry gate's enable and clock slew at 1 pin (156.17 ps)
     - -0.547 (sign-off)
     - -1.08
     - +0.038 (sign-off, fast)
     - 
     - 0
     - 1,413,200 um2 of cells
     - Ninth and tenth partition
   * - group base 10
     - voltri_group
     - c21f62e
     - GDS on the 720-row outline, ``make group-final`` 84 min, router 0 violations, no antenna left; utilization 51.7%; whole run misses setup, hold and one SRAM input slew (pending rows of the base)
     - -0.428 (sign-off)
     - -2.43
     - -0.029 (sign-off, fast, 29 endpoints)
     - 0 at global route
     - 0
     - 1,411,266 um2 of cells
     - Ninth and tenth partition
   * - group eco 10
     - voltri_group
     - c21f62e
     - GDS; ECO: 5 SRAM drivers sized in place, 31 weak drivers buffered, 464 hold cells; whole run SIGNOFF PASS, 29 checks; utilization 51.9%
     - +0.207 (sign-off)
     - 0
     - +0.042 (sign-off, fast)
     - 
     - 0
     - 1,419,400 um2 of cells
     - Ninth and tenth partition
   * - top base 8
     - voltri_lag
     - af9a245
     - GDS on the 5,560.38 um die; router 0 violations; whole sign-off run SIGNOFF FAIL, 26 checks pass, misses in signoff/pending (setup on 1 scan input endpoint, hold at fast on 5, 5 antenna nets, clock slew at 4 pins, levels from the partition's ECO run)
     - -0.013 (sign-off; -0.88 estimate at global route)
     - -0.01
     - -0.050 (sign-off, fast, 5 endpoints)
     - 2,300 tiles at global route
     - 0
     - 949,550 um2 of cells
     - Eighth top
   * - top eco 8
     - voltri_lag
     - af9a245
     - GDS; first ECO: setup missed on 75 endpoints after a buffer of the ECO's design-rule repair; second ECO (04fe7d6), setup repaired again on estimates: whole sign-off run (``-j 4``, without ``--record``) SIGNOFF FAIL, 29 checks pass with DRC and LVS, clock slew at 4 pins and levels open, record failed as the run was not recorded
     - met (sign-off; -0.751 in the first ECO)
     - 0
     - met (sign-off, fast)
     - 
     - 0
     - not read
     - Eighth top
   * - top base 10
     - voltri_lag
     - c21f62e
     - GDS on the 5,575.50 um die, ``make top-final`` 45 min, router 0 violations, no antenna left; whole run SIGNOFF FAIL on slack alone (hold on scan paths at every corner, setup on one egress endpoint), 29 checks pass with clocks, DRC and LVS
     - -0.279 (sign-off)
     - -0.28
     - -0.148 (sign-off, slow; -0.089 at fast)
     - 
     - 0
     - 954,660 um2 of cells
     - Tenth top
   * - top eco 10
     - voltri_lag
     - c21f62e
     - GDS; ECO 51 min; whole run (``-j 8 --record``) SIGNOFF PASS, 31 checks; flat timing misses insertion (5.121 ns), flat skew (0.850 ns) and setup on 3 scan inputs in func
     - met (sign-off); -0.399 flat
     - 0
     - met (sign-off, every corner); +0.042 flat
     - 
     - 0
     - 955,180 um2 of cells
     - Tenth top
   * - top eco 10, flat step
     - voltri_lag
     - c21f62e
     - GDS; ``eco_flat.tcl`` on the ECO's database: one delay cell off ``clk_port0``, 12 port buffers, 2 repeaters, router 0 violations; whole run (``-j 8 --record``) SIGNOFF PASS, 31 checks; flat timing passes (insertion 5.043 ns, flat skew 0.776 ns)
     - +0.060 (sign-off); +0.048 flat
     - 0
     - +0.053 (sign-off, fast); +0.042 flat
     - 
     - 0
     - 955,503 um2 of cells
     - Tenth top
   * - group base 11
     - voltri_group
     - c21f62e
     - GDS with the antenna diodes (flow at 15db2e7), ``make group-final`` 136 min from global routing, router 0 violations, no antenna left; GDS antenna check 0 violations; utilization 51.8%; whole run misses setup, hold at fast and typical and one SRAM input slew
     - -0.187 (sign-off)
     - -0.69
     - -0.048 (sign-off, fast, 14 endpoints)
     - 
     - 0
     - 1,413,583 um2 of cells
     - Antenna diodes at hardened blocks
   * - group eco 11
     - voltri_group
     - c21f62e
     - GDS; ECO 94 min: 38 diodes, 413 hold cells, 27 weak drivers buffered; whole run (``-j 3 --record``) SIGNOFF PASS, 30 checks; GDS antenna check 0 violations; utilization 52.0%
     - +0.124 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 
     - 0
     - 1,421,007 um2 of cells
     - Antenna diodes at hardened blocks
