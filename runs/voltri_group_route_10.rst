Ninth and tenth partition
=========================

With 16-word lane buffers the partition synthesized to 55,196 cells,
above the size check's 51,000, and its final database stood at 52.01% of
its outline. The lane buffers now clock each entry through a clock gate of
its own (``voltri_clock_gate`` in ``vg_buffer_reader``), opened in the
cycle that a row writes the entry, in place of an enable multiplexer on
each of the 2,240 flip-flops. Synthesis gives 50,684 cells and 1,348,591
um2 of logic, against 55,196 cells and 1,431,772 um2 before. The benches,
mutants and coverage of both levels pass on this RTL (``signoff run
--only lock,design,bench,mutants,coverage`` at commit c21f62e).

Ninth partition: the outline from synthesis
-------------------------------------------

The first outline was sized from synthesis with the routed-to-synthesized
ratio of the eighth partition (0.989), which gave 696 rows and an estimate
of 51.5%. ``make group-final`` routed it in 76 minutes with no router or
antenna violation left, but the routed database held 1,410,812 um2 of
cells, 1.046 times the synthesized logic, and stood at 53.5%::

   cells:  75888, 1410812 um2
   macros: 4, 602601 um2
   core:   1430.40 x 2630.88 um, 3763211 um2
   FAIL: utilization 53.5%, limit 52%, 1.50 points above

Most of the synthesized saving was in multiplexers that scan flip-flops
absorb in the layout anyway. The combinational cells came out 22,000 um2
and the inverters 12,000 um2 smaller than in the eighth partition, while
the 64 entry gates brought 342 more clock buffers (187,212 um2 against
170,730) and the repair 12,400 um2 more buffers. The outline was derived
again from this layout (Plan of VOLTRI-LAG, "Outlines"): 720 rows, 1,440 x
2,736.72 um.

The ninth partition's ECO and its whole sign-off run (``-j 3``) were
finished for what they could show. Sizing only in place, ``eco_slew.tcl``
resized three SRAM drivers and moved no cell, so ``frozen`` passed. Three
misses came out that the flow's estimates had not shown:

::

   FAIL  electrical   17 of 19 items passed, 1209 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_reader.g_lane[3].g_entry[11].u_gate.u_gate/GATE 2.639 ns (at most 2.507), _129942_/Y 2.637 ns (at most 2.507)
   FAIL  slack        41 of 42 items passed, 1214 s
           fail setup/func/slow_1p08V_125C: -0.5467 ns (at least 0), u_reader.buffer_read[8]$_DFFE_PN0P_/Q to u_reader.eg_data[83]$_DFFE_PN0P_/D; 3 of 22712 endpoints miss, by 1.077 ns in all
   FAIL  clocks       8 of 10 items passed, 1751 s
           fail slew/func/typ_1p20V_25C: 156.17 ps (at most 150), u_queues.g_group[7].info_row[1][23]$_DFFE_PP_/CLK; 1 of 11201 pins over

The failing setup path runs from the lane's read pointer through the read
multiplexer of the lane buffers, whose entries the placer spreads over
about 600 um around their gates. On it, single ``sg13g2_a21oi_1`` gates
drove 152 fF (1.54 ns) and 66 fF (1.15 ns) of wire. The flow's wire values
are the kit's, which put long nets below their extraction (the top's run
record "Placement of voltri_lag" found 25% on the arm's Metal4), so
neither the repair at global route nor the one after detailed routing saw
these stages. The slew miss is the same case on one entry gate's enable.

Tenth partition
---------------

The tenth partition is the same RTL on the 720-row outline.
``make group-final`` took 84 minutes, with no router or antenna violation
left, and the base stands at 51.7%::

   cells:  75913, 1411266 um2
   core:   1430.40 x 2721.60 um, 3892977 um2
   PASS: utilization 51.7%, limit 52%, 0.27 points below

Its whole sign-off run (``make signoff SIGNOFF_RECORD=1``) showed the
same kind of setup miss and one SRAM input slew, which the ECO repairs,
and hold at fast on scan paths::

   FAIL  electrical   17 of 19 items passed, 2959 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_cell_buffer.g_bank[0].u_sram.u_sram/A_DIN[8] 0.6307 ns (at most 0.5952)
   FAIL  slack        39 of 42 items passed, 2964 s
           fail setup/func/slow_1p08V_125C: -0.4275 ns (at least 0), u_reader.buffer_read[8]$_DFFE_PN0P_/Q to u_reader.eg_data[65]$_DFFE_PN0P_/D; 11 of 22712 endpoints miss, by 2.425 ns in all
           fail hold/func/fast_1p32V_m40C: -0.028763 ns (at least 0), u_queues.g_group[2].info_row[0][83]$_DFFE_PP_/Q to u_regs.request_data[4]$_DFFE_PP_/SCD; 29 of 22712 endpoints miss, by 0.3344 ns in all

ECO
---

``eco_slew.tcl`` now does two more things on the base's extraction:

- It sizes an SRAM input driver only where the stronger cell fits at the
  driver's place, so that legalization moves no cell of the base.
- It buffers weak drivers of long wires. Every cell output with more than
  0.5 ns of stage delay on a path with under 0.1 ns of setup slack, and
  every driver of a slew violation, gets an ``sg13g2_buf_4`` beside it
  that takes over its loads. Only new cells are added.

The resizer's own setup repair was tried first and could not serve on a
routed database: its rebuffering read global routes that the routed nets
no longer have (RSZ-0074, and a crash in the global router), and its pin
swaps crashed in the same place. ``insert_buffer`` stopped on EST-0104
until the estimator was set up after the SRAM sizing and the extraction
read again over it, and the first ECO run with the buffers added before
the incremental global route stopped with unrouted nets. They are now
added after it starts, and every net of a changed cell then had guides.

On the tenth partition the ECO resized 5 SRAM drivers in place, left two
whose stronger size does not fit at 0.982 and 0.922 of their slew limit
(their wires stay as they are), buffered 31 weak drivers, which took the
estimate from -0.428 to -0.394 ns (the rest are paths to the entry gates'
test enable, which test_mode holds in both sign-off modes) and added 464
cells in hold repair.

Its whole run (``signoff run signoff/voltri_group_eco.toml -j 3 --record``)
read SIGNOFF PASS, with 29 checks passed (runs/signoff/voltri_group_eco.txt)::

   PASS  frozen       7 of 7 items passed, 373 s
   PASS  electrical   19 of 19 items passed, 546 s
   PASS  slack        42 of 42 items passed, 554 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  clocks       10 of 10 items passed, 1603 s
   PASS  lvs          10 of 10 items passed, 2013 s
   SIGNOFF PASS voltri_group_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - ninth ECO (696 rows)
     - tenth base
     - tenth ECO
   * - setup, func, slow
     - -0.547 ns, 3 endpoints
     - -0.428 ns, 11 endpoints
     - +0.207 ns
   * - hold, fast
     - +0.038 ns
     - -0.029 ns, 29 endpoints
     - +0.042 ns
   * - slew
     - 2 pins over
     - 1 pin over
     - pass
   * - clock slew, typical
     - 156.17 ps at 1 pin
     - not read
     - pass
   * - frozen placement
     - pass
     - not judged
     - pass
   * - utilization
     - 53.5% (base)
     - 51.7%
     - 51.9%
   * - power, workload
     - 59.90 mW
     - not read
     - 59.68 mW
   * - IR drop
     - not read
     - not read
     - 0.09%

Mutants: 28 of 30 and 20 of 20 caught. The survivors are 21 (a parser
flag that is never reset) and 24 (a bit of the scheduler's block timer).
Both are equivalent mutants, so no test can catch them (runs/mutants.rst,
"Survivors 21 and 24"). The scan shift simulation of
the four chains passed on the ECO database (``make scan-sim-group``).

The clock slew miss of the ninth partition did not come back on the tenth
layout, where no ECO changed the tree, so it rests on placement. The
partition's flow still uses the kit's wire values, and a fit to its own
extraction, as the top has, is the next step for its base.

The base's whole run, with the kit's extra DRC rules, took 3.3 hours and
passed DRC (runs/signoff/voltri_group.txt)::

   FAIL  electrical   17 of 19 items passed, 2959 s
   FAIL  slack        39 of 42 items passed, 2964 s
   PASS  drc          3 of 3 items passed, 11833 s

Its slack and electrical items are the misses that signoff/pending lists
for the base and that the ECO repairs. The run began before those rows
were written, so it printed FAIL where a run now reads them as open.
