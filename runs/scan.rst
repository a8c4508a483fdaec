Scan shift simulation
=====================

The design has full scan in 20 chains. Every flip-flop is an
``sg13g2_sdfrbpq`` with its scan data on SCD and its scan enable on SCE.
Each ``voltri_group`` stitches its flip-flops into four chains on its own
``scan_in[3:0]`` and ``scan_out[3:0]``, and the top carries the chains of
``u_group0`` to ``u_group3`` on its bits 0 to 15 (bits ``4g`` to ``4g+3``
for ``u_groupg``). Bits 16 to 19 are the top's own four chains. In shift,
``test_mode`` opens every clock gate and passes the raw resets around the
reset synchronizers, so with ``scan_en`` high and both resets held inactive
every chain must behave as a plain shift register.

How the check runs
------------------

``make scan-sim`` checks the partition alone and the flat top, and
``make -j2 scan-sim`` runs the two side by side. For each netlist
``tests/scan/scan_chains.py`` follows SCD from every ``scan_in`` bit through
buffers and delay cells to ``scan_out``. In the top it enters a partition at
its ``scan_in`` pin, adds that partition chain's length and continues from
the matching ``scan_out`` pin. The trace fails on a fork, a chain that ends
anywhere but its own ``scan_out`` bit, a flip-flop on two chains or on none,
and a top bit that does not reach the partition chain the RTL gives it.

The bench ``tests/scan/scan_bench.sv`` then runs the netlist in Icarus
Verilog 13 with the kit's cell and SRAM models. It shifts a 32-bit LFSR
pattern into each chain for twice the longest chain plus 64 cycles, so every
chain is checked on more pattern bits than it holds flip-flops. A bit applied
in cycle *n* must leave a chain of *L* flip-flops in cycle *n + L*, and
``scan_out`` must never be unknown while it is checked. The functional
inputs are left undriven, so any dependence of the shift on them shows up as
an unknown.

The kit's models have no delays. Once a clock tree exists, a flip-flop a few
buffers further down the tree would take its neighbour's new value in the
same edge. The make target therefore gives every flip-flop and latch output
100 ps in a run-time copy of the cell models under the build folder.
Verilator was not used because it is two-state, so an open scan input would
read as a constant rather than as an unknown.

Results
-------

The partition's final netlist passes on its own. Its chains hold 2,517,
2,518, 2,517 and 2,518 flip-flops, all 10,070 of its flip-flops, as the
stitching record of its flow gives them. The run took 5,100 cycles and
16 min with compilation, on one thread. The top's final netlist did not
exist yet, so the flat design was run on netlists written with OpenROAD
(``read_db``, then ``write_verilog`` without the cells that have no signal
pins) from a placed partition database of an earlier RTL commit and from the
placed top database, in both of which the chains are already stitched.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - flip-flops each
     - result
   * - partition, final
     - 0 to 3
     - 2,517, 2,518, 2,517, 2,518
     - pass, 10,070 of 10,070 on a chain
   * - partition, placed
     - 0 to 3
     - 2,515, 2,516, 2,516, 2,516
     - pass, 10,063 of 10,063 on a chain
   * - flat top, placed
     - 0 to 15 (``u_group0`` to ``u_group3``)
     - as the placed partition
     - pass
   * - flat top, placed
     - 16 to 19 (own)
     - 1,979
     - pass, 7,916 of 7,916 own flip-flops on a chain

The flat run checks 2,580 bits on every chain of its 48,168 flip-flops:

::

    SCAN chain 16   1979 flops  top:1979  pass, 2580 bits checked
    SCAN PASS: 20 chains, 5096 cycles

It took 49 min of simulation and 40 s of compilation, the placed partition
alone 9 min. The time grows with activity, since every flip-flop toggles
with the pattern and drives its logic cone.

The final partition netlist also shows why the output delay is needed. With
the kit's models unchanged, every chain fails from its first checked bit:

::

    SCAN chain  1   2518 flops  voltri_group/1  FAIL, 1284 wrong and 0 unknown of 2582 bits, first in cycle 2519
    SCAN FAIL: 4 of 4 chains

On the placed netlist, which has no clock tree, the unchanged models still
pass.

Broken chain
------------

``make scan-sim-fault`` copies the partition netlist into the build folder,
breaks the SCD of the middle flip-flop of chain 1
(``u_reader.g_lane[2].entries[4][1]``, position 1,258 of 2,516), and runs
the bench on the copy with the lengths of the intact netlist. It passes only
if exactly chain 1 fails and the simulator exits with an error. The trace of
the copy must fail too. Both faults were run on the placed partition netlist.

.. list-table::
   :header-rows: 1

   * - fault (``SCAN_FAULT``)
     - trace of the copy
     - bench on chain 1
   * - ``skip``: SCD takes the previous flip-flop's scan input
     - forks to 2 scan inputs after 1,257 flops
     - 1,323 of 2,580 bits wrong, from cycle 2,516
   * - ``open``: SCD unconnected
     - reaches no scan output after 1,258 flops
     - 2,580 of 2,580 bits unknown

The other three chains pass in both runs.

Final netlists
--------------

``make scan-sim-top`` on the ECO netlists of both levels
(``build/flow-top/results/ihp-sg13g2/voltri_lag/eco/6_final.v`` and the
partition's ``eco/6_final.v``) passes. The trace finds 7,916 of 7,916 top
flip-flops and 48,176 of 48,176 in the flat design on a chain, every
partition chain holding 2,516 or 2,517 and every top chain 1,979::

    SCAN chain 15   2517 flops  u_group3/3  pass, 2581 bits checked
    SCAN chain 16   1979 flops  top:1979  pass, 2581 bits checked
    SCAN PASS: 20 chains, 5098 cycles

It took 59 min with compilation, on one thread, while other runs shared the
machine. On the fourth top's ECO netlists, over the partition rebuilt on its
taller outline, ``make scan-sim-group`` and ``make scan-sim-top`` pass again
with the same chain lengths (5 and 32 minutes on the final netlists). The chain trace passes the scan output gates that the top adds
behind each chain end.

Sixth build
-----------

On the sixth build's ECO netlists (partition with its SRAM clock chains,
top with its output buffers and ``axil_clk`` driver copies), ``make
scan-sim-group`` and ``make scan-sim-top`` pass again::

    SCAN PASS: 4 chains, 5098 cycles
    SCAN PASS: 20 chains, 5098 cycles

What is not covered
-------------------

The simulation has no delays, so hold on the scan paths is left to static
timing in the shift mode. Capture with ``scan_en`` low is not simulated. The
broken chain was planted in the placed partition only; the fault runs were
not repeated on the final netlists.
