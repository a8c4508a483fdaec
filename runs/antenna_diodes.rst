Antenna diodes at hardened blocks
=================================

The fault
---------

A stricter reading of the kit's antenna deck, on the GDS of the build at
commit 820d27d, found nets over the technology LEF's limit of 200 in all
four configurations (those databases were not kept, and the figures were
not measured again here):

- partition, base and ECO: 5 nets into SRAM address pins, cumulative ratios
  240 to 258 on Metal3 and Metal4, for example
  ``u_cell_buffer.g_bank[3].u_sram.u_sram/B_ADDR[6]`` at 258 on Metal3;
- top, base and ECO: 7 nets, five into partition inputs
  (``u_group0/rx_data[20]`` 249 on Metal4, ``rx_error[2]`` and
  ``rx_last[2]`` of several copies, 221 to 235 on Metal3) and two into
  the member table's BIST address pins (236 on Metal4 and 233 on Metal5).

The sign-off command passed all four, and so did the router's own check:
``check_antennas`` sees of a macro only what its LEF states. The SRAM's LEF
gives its pins' gate area and a partial metal area on Metal2, but not
all of the SRAM's own wire behind each pin (up to 41% of the limit, by
the sign-off command's closing notes for this kit); the partition's
abstract has no antenna values at all. The kit's ``antenna.drc`` takes a
net as protected at every metal once a diffusion joins it at any metal,
so a driver or diode that only a higher metal reaches counts at the lower
ones as well; the layout ``diode_m3`` of ``tests/antenna`` shows it.

The fix
-------

At each level a diode (``sg13g2_antennanp``) stands beside each input of a
hardened block and beside each gate that a block output drives
(``flow/common/antenna_diodes.tcl``):

- partition: beside every gate that a partition input drives, beside every
  SRAM input that logic drives (the first row beyond the SRAM's 20 um halo,
  under the pin) and beside every gate that an SRAM output drives
  (``flow/voltri_group/diodes.tcl``);
- top: beside every partition input and every member-table input, on the
  top's net, and beside every top gate that their outputs drive
  (``flow/voltri_lag/diodes.tcl``), as before for the partitions.

Each diode names the pin that it guards (property ``antenna_guard``), so
the same procedure runs again after each step that adds cells, and a pin
whose buffer took it from its diode gets a new one: after the partition's
global-route repairs (``route_diodes.tcl``) and in its ECO
(``eco_slew.tcl``), and at the top in ``route_repair.tcl`` and in every
ECO session before it locks its kept cells (``eco_edit.tcl``), which the
tree stage's hold sessions already run.

A tied SRAM input gets no diode where a tie cell of its own, within 80 um,
drives it: the tie's output diffusion (0.39 um2 for ``sg13g2_tiehi``,
0.30 um2 for ``sg13g2_tielo``, over the deck's 0.16 um2) guards the pin
from the same rows beyond the halo as a diode would. The partition's 1,024
tied SRAM pins are all such. The first placement gave every SRAM input a
diode, 1,508 in the partition (1,376 at the SRAMs); at 5.44 um2 each they
would have put the partition's utilization over 52%, so the tied pins were
left to their tie cells. The partition's diodes are not marked
do-not-touch, because the flow's ``repair_design`` stopped on the first net
where it would buffer ahead of one (RSZ-3006,
``antenna_sram_37/A``).

The check
---------

``make antenna-gds`` (``scripts/antenna_gds.sh``) runs a copy of the kit's
``antenna.drc``, made at run time in the output folder, on the GDS of each
configuration. In the copy a layer's ratio counts as 0 only where a
diffusion of over 0.16 um2 is joined through that layer and those below it,
and the deck's diode flag is 0 everywhere. The script checks that each edit
took once, and fails on a missing GDS, deck or tool, on a crash and on a
report that cannot be read or lacks the layer rules' categories. Each gate
over 200 is listed at the lowest layer where it is over, with its
cumulative ratio; a gate at most 220 on the metal rules stands, since the
copy reads up to a tenth over the limit where the rule holds (the sign-off
command's closing notes, ``signoff help closing``, ihp-sg13g2), and any
other violation fails the check.

``make antenna-gds-cases`` runs it on five small layouts from
``tests/antenna/make_cases.py`` with known verdicts, and runs in CI: a
Metal1 plate of 100 um2 on an inverter's input fails (ratio 415.8), the
same plate with a diode on Metal1 passes, a Metal2 plate whose diode only
Metal3 joins fails at Metal2 (416.2; the kit's own deck passes that
layout, 0 items), a plate at ratio 209.0 stands and passes, and one at
229.7 fails.

Results
-------

The eleventh build is the tenth's RTL on the flow of commit 15db2e7 (the
diodes, the check, and the top on 12 threads). Its steps ran as ``make
signoff SIGNOFF_RECORD=1`` runs them, in the working checkout with the
build folder in /var/cache; the partition's synthesis, floorplan,
placement and tree came from the same files in the same folder, made
before the run. Figures are from that run unless a line says otherwise.

Partition, base (``make group-final``, 136 minutes from global routing):

- diodes placed before global routing: 132 beside gates of partition
  inputs and 352 at the SRAMs, whose 1,024 tied pins each have a tie cell
  of their own; 28 more after the global-route repairs (new gates behind
  partition inputs); the flow's own antenna repair added 227 at global
  routing and 51 in two rounds after detailed routing;
- 790 diodes in the final database, 512 of them placed by the procedure;
- router 0 violations; utilization 51.8%, 0.21 points below 52%
  (``make check-utilization`` on the base database; the tenth base had
  0.27 points);
- ``make antenna-gds-group``: PASS, 0 violations, 34 minutes
  (runs/antenna/voltri_group.txt).

Partition, ECO (``make group-eco``, 94 minutes, against 43 for the tenth;
its antenna rounds took the difference):

- 38 diodes beside the gates that hold repair put behind partition
  inputs, 413 hold cells, 27 weak drivers buffered, no SRAM driver resized
  (3 had no stronger size that fits; one of them, at 1.03 of its slew
  limit on the base extraction, is among the buffered drivers); the
  flow's antenna repair added 15 diodes in two rounds;
- 843 diodes in the final database, 550 of them placed by the procedure;
- utilization 52.0%, 0.02 points below 52% (``make
  check-utilization``), against 51.9% for the tenth ECO;
- ``make antenna-gds-group-eco``: PASS, 0 violations, 36 minutes
  (runs/antenna/voltri_group_eco.txt).

The ECO sources the flow's global-route hook for the router's settings
(``route_layers.tcl``), which now places diodes and legalizes as well.
There it added no diode, and the legalization moved no cell (total
displacement 0.0 um in the ECO's log).

The partition ECO's whole run (``signoff run
signoff/voltri_group_eco.toml -j 3 --record``) gave SIGNOFF PASS in 30
checks, frozen placement, electrical, DRC with the kit's main rules, LVS,
antenna and the gate-level benches among them, with setup +0.124 ns and
hold +0.015 ns (the tenth ECO had +0.207 and +0.042); the record check
wrote its figures instead of comparing them
(runs/signoff/voltri_group_eco_15db2e7.txt). The scan shift simulation
passed its 4 chains (5,666 cycles).

The base partition's whole run had, when this was written, judged every
check but DRC with the kit's extra rules. Slack and electrical miss as the
tenth base did, but on other endpoints: setup -0.187 ns on 9 endpoints,
hold -0.048 ns at fast on 14 and -0.013 ns at typical on 1 (a corner that
the tenth base's row did not name), and slew 0.613 ns against 0.595 at the
SRAM pin ``u_cell_buffer.g_bank[0].u_sram.u_sram/A_ADDR[0]``, whose
``sg13g2_buf_1`` driver now reaches the pin and its diode beyond the halo;
the ECO buffers that driver. The run read the tenth build's rows, so it
will end SIGNOFF FAIL on the typical hold miss; signoff/pending now holds
rows that name this build's misses.

Top: ``make top-place`` (19 minutes), ``make top-cts`` (9) and ``make
top-grt`` (15) passed. The tree stage's hold sessions placed 1,520 diodes
at the partitions and the table; no table pin met the tie-cell
exception, so every input of the table got a diode.

Rebuild from an empty folder
----------------------------

``make signoff SIGNOFF_RECORD=1`` ran again at commit 32087be, with the
partition on 12 threads, in a build folder that began empty. The
partition gave the same diode counts, hold cells, buffered drivers and
whole-run figures as above (ECO SIGNOFF PASS, setup +0.124 ns, hold
+0.015 ns), and both partition GDS checks passed with 0 violations.
``make group-final`` took 49 minutes from synthesis and ``make group-eco``
23.

The top: ``make top-final`` 33 minutes, router 0 violations, the flow's
antenna repair added 530 diodes at global routing and 49 after detailed
routing. ``make antenna-gds-top`` passed, with 8 gates standing at 200.1
to 202.4 and none over 220 (runs/antenna/voltri_lag.txt). The base's whole
run was SIGNOFF OPEN on slack alone, 29 checks passing: setup -0.524 ns
on 25 endpoints in member 1's egress and hold -0.111 ns on scan paths.

``make top-eco`` (49 minutes) left setup at -0.388 ns on 20 endpoints.
Member 1's FIFO read select had an ``sg13g2_nor2_2`` driving 256 fF
(1.19 ns) and an ``sg13g2_a22oi_1`` driving 82 fF (0.85 ns), and the
resizer could not buffer those nets on the extraction (RSZ-0075). Flat
timing agreed (-0.388 ns on 21 endpoints in func at slow; every other
session passed, insertion 5.057 ns, flat skew 0.792 ns). The ECO's first
whole run was stopped by the kernel's out-of-memory killer after 14
checks, beside the partition base's run and two antenna checks.

A new last step of the top ECO, ``eco_wires.tcl``, puts an
``sg13g2_buf_8`` beside each such driver. It buffered the two, and the
ECO's whole run then gave SIGNOFF FAIL on slack alone, 30 checks passing:
setup -0.157 ns on 4 endpoints in member 3's egress, hold +0.035 ns
(runs/signoff/voltri_lag_eco_32087be.txt). ``make antenna-gds-top-eco``
passed on that GDS with the same 8 standing gates
(runs/antenna/voltri_lag_eco.txt).

Open
----

- The top ECO misses setup by 0.157 ns on 4 endpoints (pending row).
  Flat timing, the top's scan shift simulation and ``make checks`` were
  not run on the ECO after ``eco_wires.tcl``.
- The tied SRAM pins rest on their tie cells, by the reasoning above; the
  partition's GDS check found no violation at any of them.
- The partition ECO is at 52.0% utilization, 0.02 points inside the
  limit; the diodes took 0.06 points of the base's margin.
- The partition ECO took 94 minutes, against 43, because each antenna
  round of the router reruns its first passes.
