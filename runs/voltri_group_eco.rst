Slew ECO of voltri_group
========================

The routed partition of RTL 5d366e2 met timing at sign-off but left one
pin over its slew limit at the slow corner, in both modes::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_cell_buffer.g_bank[0].u_sram.u_sram/A_DIN[14] 0.6063 ns (at most 0.5952)

Since the partition is frozen, we fix it by an ECO on its routed database
rather than by a new flow run. ``make group-eco`` runs
``flow/voltri_group/eco_slew.tcl`` on the base ``6_final.odb`` and writes
the variant ``eco`` next to ``base``. The sign-off configuration
``signoff/voltri_group_eco.toml`` has the base's limits and settings, and
holds the result to the base database through its ``[frozen]`` table.

Cause
-----

The pin is bank 0's write data bit 14. A ``sg13g2_buf_1`` that placement
repair inserted (``place26029``) drives about 256 um of wire to it, 64 fF
in all, and its own input comes from another ``buf_1`` with a slew of
0.81 ns. The flow repaired slew 20% inside the limits, but on estimated
parasitics. Its own extraction of the final database puts the pin at
0.547 ns, and sign-off's slow corner, which takes the extracted
capacitance times 1.12, at 0.606 ns against the SRAM's 0.5952 ns.

Five more SRAM write inputs were within 20% of the limit on sign-off's
extraction, all driven the same way from repair buffers:

.. list-table::
   :header-rows: 1

   * - pin
     - driver before
     - slew before (ns)
     - driver after
     - slew after (ns)
   * - bank 0 ``A_DIN[14]``
     - ``buf_1``
     - 0.606
     - ``buf_2``
     - 0.326
   * - bank 3 ``A_DIN[0]``
     - ``buf_2``
     - 0.584
     - ``buf_4``
     - 0.321
   * - bank 0 ``A_ADDR[8]``
     - ``buf_1``
     - 0.559
     - ``buf_2``
     - 0.298
   * - bank 2 ``A_ADDR[3]``
     - ``buf_1``
     - 0.532
     - ``buf_2``
     - 0.289
   * - bank 2 ``A_DIN[14]``
     - ``buf_1``
     - 0.517
     - ``buf_2``
     - 0.274
   * - bank 0 ``A_DIN[6]``
     - ``buf_1``
     - 0.504
     - ``buf_2``
     - 0.263

Slews are at the slow corner, read in OpenSTA on sign-off's slow extraction
of the base and of the ECO database.

Fix
---

The script reads the base sign-off's extraction at both corners, so it sees
the slews that the electrical check sees, and refuses an extraction older
than the database. It finds every SRAM input net with a standard-cell
driver (1,211), and sizes each driver whose pin is over 80% of its limit
up one drive strength at a time until the pin is under 80%. It then checks
hold through each resized buffer, since a faster write input loses hold
margin against the SRAM's early clock (the smallest was +0.353 ns), and
stops if one misses.

Every other placed cell is LOCKED during legalization and antenna repair.
Two of the six buffers had no room where they stood and moved
(``place26053`` one site left, ``place26082`` one row down). The wires of
the resized buffers' nets are removed and routed again. Detailed routing
started from 380 violations and was clean in its fifth round. One net
then broke the antenna rule, so four diodes were inserted and the router
ran once more, clean. Filler and supply connections follow, and the flow's
own final report and GDS steps write ``6_final.odb`` and ``6_final.gds``.
The ECO took 48 minutes on 4 threads, 39 of them in the script (7.5 in
pin access, about 25 in routing) and 9 in the final report.

Results
-------

Before: the checks of the base sign-off run (``runs/signoff/voltri_group.txt``
up to commit 0bef25e,
slack to four places from the timing reports of a later run on the same
database). After: ``signoff run signoff/voltri_group_eco.toml --only
timing,electrical,frozen,routing,antenna,placement -j 4``.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - worst slew at slow, func and shift (ns)
     - 0.6063 (bank 0 ``A_DIN[14]``), 1 pin over 0.5952
     - 0.4694 (bank 2 ``A_ADDR[4]``), 0 over
   * - SRAM pins over 80% of the slew limit
     - 6
     - 0
   * - setup, func, slow (ns)
     - +0.6487
     - +0.6508
   * - setup, shift, slow (ns)
     - +15.174
     - +15.173
   * - hold, func and shift, slow (ns)
     - +0.1231
     - +0.1238
   * - hold, func and shift, fast (ns)
     - +0.0043
     - +0.0047
   * - slack items passed
     - 42 of 42
     - 42 of 42
   * - electrical items passed
     - 17 of 19
     - 19 of 19
   * - router violations, antenna, routing, placement
     - 0, pass, pass, pass
     - 0, pass, pass, pass
   * - utilization
     - 53.0%
     - 53.0%

The worst hold is the same input path (``rx_last[0]`` to its register) in
both runs. The frozen check of the ECO run reports 6 cells resized, 2
moved, 0 added (the four diodes are not counted) and 0 removed, and 214
nets rerouted, so the router also touched neighbours of the six nets. Ports, logic, clock tree, pins, pin
order and outline are unchanged. Its placement item failed on the two moved
buffers::

    fail placement: 2 changes: place26053 (was 281.76 2222.64 R0, is 280.32 2222.64 R0),
         place26082 (was 574.56 2222.64 R0, is 574.56 2218.86 MX)

They are now listed under ``except`` with their reason, and ``signoff run
signoff/voltri_group_eco.toml --only frozen -j 4`` then passed 8 of 8 items
("placement: frozen.except allows 2 changes").

Not run
-------

The ECO run left out DRC and LVS, which take hours on this partition, and
the function checks (bench, gate-level simulation, coverage, mutants), as
well as equivalence, the RTL comparison, structure, crossings, macros, grid,
power and IR drop. The ECO database therefore has no verdict yet. It
replaces the base only after a whole run of its configuration.
