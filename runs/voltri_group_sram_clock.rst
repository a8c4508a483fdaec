SRAM clocks of voltri_group
===========================

Each of the partition's four cell-buffer SRAMs is written by the buffer
writer's registers and read into 32 capture flip-flops at its DOUT pins.
The capture flip-flops sit behind the capture clock gate, and the SRAM runs
on the free clock, so the SRAM gets a leaf buffer of its own. Until now
that buffer hung on the gate's own input net. The SRAM was then clocked
about 0.9 ns before the flip-flops around it, an early clock that the read
path (6.63 ns from clock to DOUT at slow) could use. At the top it gave the
worst flat skew on timed paths, -1.095 ns from ``u_writer.mem_wr_data[17]``
to the SRAM's ``A_CLK`` against the 0.8 ns limit (runs/flat/eco, the
``make signoff`` run at b11e69b).

Attempts
--------

A first fix tapped each SRAM's leaf buffer from the ungated register net
whose arrival lay nearest 0.15 ns ahead of the capture flip-flops' mean.
Two of the four banks found no such net within reach, and the partition's
report on that build (``flow/common/report_sram_clock.tcl`` run this time
on the kept database and its extraction, slow corner) shows what was left::

    u_cell_buffer.g_bank\[2\].u_sram.u_sram: clock 1.379, launch flops 52 at 2.007 2.130 2.168,
        capture flops 32 at 1.921 1.928 1.935
      skew into the SRAM -0.751, out of it 0.549; ... read path setup slack 0.961

Its flat figure had been -0.788 ns against the 0.8 ns limit, with an earlier
top, which leaves no margin, so that fix was dropped.

The fix now in ``clock_post.tcl`` keeps the leaf buffer on the gate's
input net and puts a chain of ``sg13g2_buf_1`` stages ahead of it, sized
after the tree is built: one stage is timed, the count that closes the gap
goes in at once, and single stages follow while the SRAM's clock is more
than half a stage ahead of the mean of its capture flip-flops at slow.
A chain of plain cells tracks the gate and its small tree across corners.
The SRAM's input hold time is long (about 0.9 ns at slow), so the later
clock costs hold buffers on the write and read-address inputs. The flow's
repair at the tree adds them on estimates, and the ECO
(``eco_slew.tcl``) repairs what the sign-off extraction shows beyond them.

Results
-------

The tree stage of ``make group-final`` reported::

    clock_post: u_cell_buffer.g_bank\[0\].u_sram.u_sram clock 2.413 ns after 10 delay stages (was 1.526), capture flops at 2.412 ns
    clock_post: u_cell_buffer.g_bank\[1\].u_sram.u_sram clock 2.390 ns after 11 delay stages (was 1.406), capture flops at 2.398 ns
    clock_post: u_cell_buffer.g_bank\[2\].u_sram.u_sram clock 2.368 ns after 10 delay stages (was 1.474), capture flops at 2.355 ns
    clock_post: u_cell_buffer.g_bank\[3\].u_sram.u_sram clock 2.369 ns after 11 delay stages (was 1.378), capture flops at 2.349 ns

Its hold repair inserted 391 buffers (340 in the previous build) and global
routing's repair 121 more. The routed base (``make group-final``), timed on
its sign-off extraction (``signoff run signoff/voltri_group.toml --only
parasitics``) by ``report_sram_clock.tcl``, func mode:

.. list-table::
   :header-rows: 1

   * - bank
     - corner
     - SRAM clock (ns)
     - launch mean, max (ns)
     - capture mean (ns)
     - skew in, out (ns)
     - write setup, hold (ns)
     - read setup (ns)
   * - 0
     - slow
     - 2.098
     - 2.115, 2.162
     - 1.994
     - -0.017, -0.104
     - +4.642, +0.315
     - +0.275
   * - 1
     - slow
     - 2.150
     - 2.115, 2.162
     - 2.008
     - +0.035, -0.142
     - +4.727, +0.289
     - +0.230
   * - 2
     - slow
     - 2.145
     - 2.115, 2.162
     - 2.008
     - +0.030, -0.137
     - +5.302, +0.105
     - +0.246
   * - 3
     - slow
     - 2.161
     - 2.114, 2.162
     - 1.999
     - +0.047, -0.162
     - +5.167, +0.201
     - +0.225
   * - 0 to 3
     - fast
     - 0.917 to 0.936
     - 0.939, 0.959
     - 0.898 to 0.903
     - -0.022 to -0.003, -0.038 to -0.019
     - +6.574 or more, +0.008 to +0.115
     - +5.014 or more

"Skew in" is the SRAM's clock less its launch registers' mean, and "skew
out" the capture flip-flops' mean less the SRAM's clock. Before, the same
figures were -0.41 to -0.75 ns in and +0.16 to +0.55 ns out on the tapped
build, and about -1 ns in on the build before it. Routing put each SRAM
about 0.1 to 0.16 ns after its capture flip-flops at slow, where the chain
was sized on placement estimates to within a few picoseconds. The read path
keeps +0.225 ns at slow.

The base's sign-off timing (``signoff run signoff/voltri_group.toml -j 3
--out build/signoff/voltri_group_whole``, a whole run still going when this
was written) passed slack (42 of 42), electrical (19 of 19), LVS, antennas
and placement, at setup +0.225 ns (func, slow) and hold +0.008 ns (fast).
``make group-eco`` then resized two SRAM input drivers and added 53 hold
buffers on that extraction, and its routing left no violation or antenna.
On the ECO database (``signoff run signoff/voltri_group_eco.toml --only
parasitics,slack,electrical,frozen``)::

    PASS  frozen       7 of 7 items passed, 271 s
    PASS  electrical   19 of 19 items passed, 650 s
    PASS  parasitics   3 of 3 items passed, 650 s
    PASS  slack        42 of 42 items passed, 652 s
    figures: period_ns=8 setup_slack_ns=0.22534 hold_slack_ns=0.044648

``make group-sram-clock`` on the ECO database gives the same picture as the
base: skew into the SRAMs -0.024 to +0.040 ns and out of them -0.104 to
-0.162 ns at slow, read path +0.225 ns, and SRAM input hold +0.059 ns or
more at fast. ``make group-abstract GROUP_ABSTRACT_STAGE=6_final`` wrote
the views from this database. The ECO's whole sign-off run was started and
had not ended when this was written. Flat timing with a top built on these
views has not run yet, so the flat skew figure stays open in
signoff/pending.

The partition's results up to placement were copied from the earlier build,
whose scripts up to placement are the same, and the stage stamps were
written for this build folder with ``make adopt-stamps`` after the stamps
came in.
