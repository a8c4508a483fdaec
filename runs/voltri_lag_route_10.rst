Tenth top
=========

The tenth top stands on the tenth partition after its ECO (run record
"Ninth and tenth partition"), on a die of 3,320.16 x 5,575.50 um that the
floorplan takes from the partition's abstract. The partitions' origins are
(30.00, 2,807.70) and (1,850.16, 2,807.70) in the north and (30.00, 31.08)
and (1,850.16, 31.08) in the south.

Flow
----

Two changes from the eighth top went in, both from its misses:

- Clock slew. On the eighth top, 4 receive registers of
  ``gen_group[3].u_port`` in the east outer channel read 169.75 ps of clock
  slew at the typical corner. Their leaf net ``clknet_3_5_0_clk_edge3``
  ran from a buffer in the middle channel to the registers 1.3 mm south
  and to one more register, ``top_req_bucket[7]``, that the placer had put
  in the middle channel just east of the arm (x 1,862 um, the arm ends at
  1,850). ``htree.tcl`` took every port register outside the arm for an
  edge sink, so the edge tree had to reach that one as well. Only registers
  outside the partitions' outer edges are now edge sinks, and each edge
  root has 44 or 45 registers.
- Antennas. The eighth base left 5 nets over the antenna ratio after two
  rounds of repair (369, 37, 5). Four rounds are now allowed.

``make top-place`` took 12 minutes, ``make top-cts`` 4, ``make top-grt`` 8
and ``make top-final`` 45. Detailed routing ended with no violation, and
two rounds of antenna repair ended with none::

   [INFO GRT-0012] Found 376 antenna violations.
   [INFO ANT-0002] Found 39 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

A trial top on the ninth partition (696 rows, die 5,394.06 um) ran the same
flow first. Its clock check passed, with no pin over 150 ps, and four
rounds of antenna repair left one net (ratio 266).

Base sign-off
-------------

The base's whole run (``-j 3``) passed antennas, clocks, electrical (19 of
19), routing, DRC, LVS, IR drop and the gate-level benches. It missed hold
at every corner on scan paths into ``u_clock_reset`` and setup on one
member egress path, which the ECO repairs on this extraction::

   FAIL  slack        32 of 39 items passed, 1267 s
           fail hold/func/slow_1p08V_125C: -0.14839 ns (at least 0), u_axil/axil_rdata[0]$_DFFE_PN0P_/Q to u_clock_reset/core_down$_DFFE_PN1P_/SCD; 10 of 16341 endpoints miss, by 0.5403 ns in all
           fail setup/func/slow_1p08V_125C: -0.27937 ns (at least 0), gen_member[1].u_egress/order_read_ptr[1]$_DFFE_PN0P_/Q to gen_member[1].u_egress/tx_data[25]$_DFFE_PN0P_/D; 1 of 16353 endpoints miss, by 0.2794 ns in all
   PASS  clocks       13 of 13 items passed, 1974 s
   PASS  drc          3 of 3 items passed, 2335 s

ECO
---

``make top-eco`` took 51 minutes. Its whole run (``signoff run
signoff/voltri_lag_eco.toml -j 8 --record``) met setup and hold in every
mode and corner, with clocks, electrical, antennas, routing, frozen,
equivalence and the gate-level benches passing::

   PASS  electrical   19 of 19 items passed, 263 s
   PASS  slack        39 of 39 items passed, 268 s
   PASS  frozen       5 of 5 items passed, 418 s
   PASS  clocks       13 of 13 items passed, 420 s
   PASS  lvs          11 of 11 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS voltri_lag_eco: 31 passed; not applicable: rebuilt, faults, record

The scan shift simulation of the top's 20 chains passed on the ECO
database (``make scan-sim-top``)::

   SCAN PASS: 20 chains, 5666 cycles

Flat timing
-----------

``make flat-timing`` on both levels after their ECOs (runs/flat/eco):

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
   * - func, slow
     - -0.399 ns on 3 endpoints, scan inputs into a partition's first chain flip-flop
     - +0.148 ns
   * - func, fast
     - +2.071 ns
     - +0.042 ns
   * - shift, slow
     - +13.599 ns
     - +0.148 ns
   * - shift, fast
     - +17.498 ns
     - +0.042 ns

::

   pass: tap spread 0.001 ns, limit 0.120 ns (taps 1.718, 1.718, 1.719, 1.718 ns)
   FAIL: insertion 5.121 ns at gen_group[0].u_port/top_crd_match[1]$_DFF_PN0_/CLK, limit 5.100 ns
   FAIL: flat skew as arrival spread 0.850 ns over 52708 flip-flops, limit 0.800 ns (0.850 ns with the SRAM clock pins)
   pass: top mean arrival 4.466 ns against the partitions' 4.484 ns: -0.018 ns, limit 0.100 ns

The partition's registers arrive 2.309 to 3.084 ns after its tap at slow
(mean 2.766 ns), against 1.756 to 2.163 ns (mean 1.987 ns) in the sixth
build, because the 64 entry clock gates of the lane buffers each drive a
tree of their own. The partition alone spans 4.027 to 4.802 ns in the flat
design, 0.775 ns, which is still inside the skew limit. Both clock misses
came from the top, as the next section shows.

Flat timing repair
------------------

The late register is a top one. Only two top registers arrived after
4.74 ns, ``gen_group[0].u_port/top_crd_match[0]`` and ``[1]``, which the
placer had put beside the credit decoder at y 1,844 um, 2.2 mm south of
their partition pins. Their leaf buffer hangs on a buffer of the
``clk_port0`` tree 1.85 mm away::

   4.573 ^ clkbuf_3_2_1_clk_port0/X (sg13g2_buf_16)       5 loads, 0.479 pF
   4.815 ^ clkbuf_leaf_39_clk_port0/A    slew 0.478 ns
   5.106 ^ clkbuf_leaf_39_clk_port0/X
   5.121 ^ gen_group[0].u_port/top_crd_match[1]$_DFF_PN0_/CLK

So the wire and the slow edge it gives the leaf cost 0.39 ns, and these
two registers set both the insertion and the flat skew (4.877 ns at the
midpoint against the partitions' earliest register at 4.027 ns). A
repeater on that wire gains less than 0.1 ns, because a buffer here
takes 0.12 ns, so the whole root is moved instead. The new last step of
the top ECO (``flow/voltri_lag/eco_flat.tcl``) takes delay cells off a
port or edge root, next to its tree, while its latest register arrives
more than 0.32 ns after its target, the margin by which the partition's
own latest register follows its mean. On the flow's extraction
``clk_port0`` lost its last delay cell, an ``sg13g2_buf_2``::

   eco_flat: clk_port0 loses clk_port0_delay4 (sg13g2_buf_2)
   eco_flat: clk_port0 latest register from 4.734 to 4.624 ns, mean 4.283 ns, target 4.388 ns, 1 cells removed

The three setup misses are scan inputs that the top times in func against
the partition's view. The view's setup at an input is one number, taken
at a sharp edge, but three of the failing nets reached the partition with
0.9 to 1.3 ns of slew, and ten of the scan input ports on the south edge
had lost their port buffers to a wire repeater up to 1.8 mm north, so the
SDC's external ``sg13g2_buf_2`` drove that wire::

   0.703    9.389 ^ scan_in[2] (in)                      0.282 pF, slew 0.898 ns
   0.527   10.320 ^ place24685/X (sg13g2_buf_4)          0.582 pF
   0.512   10.832 ^ u_group0/scan_in[2] (voltri_group)   slew 1.276 ns
   0.984   11.837 ^ u_group0/hold32861/X (sg13g2_dlygate4sd3_1)

The same step gives each input port on the north or south edge whose
nearest cell is over 100 um away a buffer in the row at its pin (12
ports: ten scan inputs and ``up_link_up[2]``, ``up_link_up[3]``), and puts
a repeater halfway along each partition input whose slew is over 0.8 ns
with under 1 ns of setup slack in the top's view (``u_group0/scan_in[2]``
and ``[3]``). Its routing of 15 nets ended with no violation and no
antenna. The step ran by hand on the ECO's database, as ``make
top-eco-flat`` runs it, in 6 minutes, and the report and GDS steps in 5.

.. list-table::
   :header-rows: 1

   * - flat timing, func at slow
     - before
     - after
   * - setup WNS
     - -0.399 ns (3 endpoints)
     - +0.048 ns (up1_tx_ready to a member egress register)
   * - worst setup through a partition pin
     - -0.399 ns
     - +0.312 ns (scan_in[11])
   * - insertion
     - 5.121 ns (top register)
     - 5.043 ns (partition register)
   * - flat skew as arrival spread
     - 0.850 ns
     - 0.776 ns
   * - top registers, mean and latest
     - 4.466 and 4.877 ns
     - 4.463 and 4.776 ns
   * - hold WNS, func at fast
     - +0.042 ns
     - +0.042 ns

Shift and fast pass as before (runs/flat/eco). The skew now rests on the
partition's own spread, 24 ps inside the limit, so a later partition
layout must keep its tree as it is or make it narrower.

