Base flow of voltri_lag, misses fixed at their causes
=====================================================

The fourth routed top passed sign-off only after its ECO. Its base left
hold misses between ``clk`` and ``axil_clk``, shorts of a feedthrough net
against a partition, an antenna, slew, capacitance and fanout misses at the
member table SRAM, and the egress setup miss (run record "Routing of
voltri_lag, fourth run", signoff/pending). This run changes the base flow
at each cause and takes the top through placement, the tree and global
routing, with the drawn H-tree (run record "Drawn H-tree of voltri_lag").

The partition's views in this run are those of a partition build with the
earlier SRAM clock taps (run record "SRAM clocks of voltri_group"), so the
top's figures here are estimates for the flow's changes, not for the
released design. The partition's final views come from its rebuild, and
the top is built on them by the next ``make signoff``.

Changes
-------

* Hold between ``clk`` and ``axil_clk``. With both corners loaded, OpenSTA
  gives the generated ``axil_clk`` the slow corner's latency up to its gate
  at the fast corner as well, so the tree stage's hold repair leaves these
  crossings out, and the fourth base missed hold by -0.157 ns at 76
  endpoints (``u_axil`` to ``u_regs`` scan inputs). ``make top-cts`` now
  follows the tree with four sessions of ``eco_hold.tcl``, one for each
  corner and mode, each with one corner loaded and the sign-off SDC, as
  sign-off times them. Both the script and the session list are settings of
  the tree stage, so a change of either builds the tree again.
* Table SRAM read data. A capture flip-flop 160 um from its pin loaded
  ``B_DOUT[13]`` with 76 fF against the pin's 64 fF. The 16 capture
  flip-flops are now fixed in the rows at their DOUT pins from the tapcell
  step until global placement ends (``capture.tcl``). Fixed before the rows
  are cut, they kept two rows whole under the table and the partitions, so
  they are placed after the cut.
* Table SRAM clock. Each clock pin had a leaf buffer of its own, and the two
  took the net above to a fanout of 9 against 8. Both pins now share one
  leaf, on the net above a register leaf that has room.
* Slew and capacitance. Repair now aims 20% inside the limits, as in the
  partition, against the fourth base's 0.665 ns at the table's ``A_ADDR[7]``
  (limit 0.595 ns) and 330 fF at an input buffer (limit 300 fF).
* Feedthroughs. ``feed_5_far_net``, a scan net to a receive register north
  of partition 2's receive pins, went through the middle channel and up the
  east channel past those pins' wires, and the router left 8 shorts against
  the partition. Each feedthrough now goes through the channel nearest its
  far pins (the south, middle or north channel).

Results
-------

Placement (``make top-place``) passed every floorplan and scan check, with
the capture flip-flops at their pins::

    capture: 16 flops placed at the pins of u_table/u_sram/u_sram
    guides: released 16 capture flops

The tree stage put the table SRAM's clock 0.11 ns ahead of its capture
flip-flops, on one leaf buffer::

    clock_post: 2 clock pins of u_table/u_sram/u_sram on a leaf buffer of their own, fed from clknet_3_6_1_clk_port1
    clock_post: table SRAM clock at 3.754 ns, its 16 capture flops at 3.868 ns (slow)

The four hold sessions on placement estimates:

.. list-table::
   :header-rows: 1

   * - session
     - hold WNS before (ns)
     - after (ns)
     - cells added or resized
   * - fast, func
     - -0.261
     - +0.050
     - 335
   * - fast, shift
     - -0.139
     - +0.050
     - 84
   * - slow, func
     - +0.025
     - +0.071
     - 5
   * - slow, shift
     - +0.071
     - +0.071
     - 0

Global routing led 23 nets around the partitions, 11 of them through the
south or north channel, and ended with 2,324 overflowing tiles (4,067 on the
fourth top, 1,487 of them now on TopMetal1). Its timing estimate: setup
WNS -0.26 ns (TNS -2.67 ns), hold WNS +0.04 ns.

Egress setup
------------

The worst path class is unchanged: at placement, ideal clocks,
``gen_member[3].u_egress/order_read_ptr[2]`` to ``tx_data[1]`` at
-0.599 ns (-0.596 ns on the fourth top). Each member's FIFO holds one slot
for each partition, and the placer pulls each slot toward its partition's
port stage, so a member's slots spread over 2 mm of the arm. The egress
stage picks a slot by its order FIFO, and the word that leaves the slot
ends the frame and moves the order FIFO on, so this loop crosses that
spread. One attempt gave each member's FIFO and egress stage a band across
the arm, two above the center and two below, each at the guide density of
0.55. At global placement the egress paths left the worst list, but the
credit decoder and the port stages, pushed out of the bands, fell to
-20.6 ns (``u_credit/match_q[7]`` to ``multi_match_event``) and -5.3 ns.
That floorplan also had the two uncut rows above, so the attempt is not
conclusive, and it was dropped. The miss stays open in signoff/pending.

Detailed routing
----------------

Detailed routing of this top was last read at its 26th iteration, with 243
violations, 231 of them shorts (145 on TopMetal1, 39 on Metal5, 29 on
Metal4), nearly all between access group 1's receive nets
(``ag1_rx_data[14]``, ``ag1_rx_last[3]``, ``ag1_rx_data[18]``,
``ag1_rx_ready[2]``) and partition 1's obstruction, at x 58 to 67 um and y
about 1,231 um, 28 to 37 um inside that partition::

    bbox = (58.4150, 1231.7600) - (67.0300, 1231.9600) on Layer Metal5

The run went on after that reading, to the router's last iteration, until
the session ended. Its log (``5_2_route.tmp.log``) shows 20,737 violations
after the first iteration, 218 after the fifth and 6 after the 64th, in
4,686 s. The 6 are shorts and spacing misses of one net,
``ag2_rx_data[17]``, against partition 2's obstruction on Metal4 and
Metal5, again up to 29 um inside the partition::

    Took 4686 seconds: detailed_route ... -droute_end_iter 64
    [INFO GRT-0012] Found 371 antenna violations.
    [INFO GRT-0015] Inserted 531 diodes.

The second routing pass after the diodes was cut off by the end of the
session, so this top has no routed database. No H-tree net was among the
violations.

The cause is the placement of the access groups' port stages. Every
receive net passes a port buffer, one or two hold delays and the port stage
flip-flop in the 30 um channel between the die edge and the partition's
receive pins, and the rows there ended 10 um short of the partition (the
macro halo), so 20 um of row carried them. One group's 44 flip-flops
(16.8 um each), 44 port buffers and about 60 delay cells
(``sg13g2_dlygate4sd3_1``, 4.32 um) spread over 340 um of the channel for
pins that span 80 um, and the router ran the nets up and down the channel
and then through the partition's edge. The hold delays are real: the ports'
minimum input delay counts from the core registers' mean clock arrival, and
the port stage's clock comes through the edge leg, 0.31 ns later at fast
with the derates, so each receive input needs about 0.2 ns more. The next
top (``top 6``) takes the port buffers off the receive ports and runs the
rows of the outer channels to 2 um from the partitions.

Not run
-------

The top was not routed to the end, and its sign-off, ECO and flat timing
were not run. The
antenna on ``cfg_ready[1]`` (ratio 806 on Metal4 in the fourth base) was
not examined: the flow places a diode beside every gate that a partition
output drives, and why that diode did not protect this scan input is not
known. The core tree's registers arrive 0.28 ns after the partitions'
(3.847 ns against 3.566 ns at slow, tree stage). The drawn tree's own wire
values put the taps at 1.59 ns there (2.28 ns on the earlier one-layer
estimate, 1.75 to 1.79 ns on the fourth top's extraction), and the core
root has no delay cell left to remove.
