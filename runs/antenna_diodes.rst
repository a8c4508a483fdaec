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
gives its pins' gate area and a partial metal area on Metal2, but not the
SRAM's own wire behind each pin, up to 41% of the limit; the partition's
abstract has no antenna values at all. The kit's ``antenna.drc`` passes
most of these nets as well, since it takes a net as protected at every
metal once a diffusion joins it at any metal, and a driver that only a
higher metal reaches then counts at the lower ones.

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

RESULTS
