Integration of VOLTRI-LAG
=========================

VOLTRI-LAG is one hard block, ``voltri_lag``, of 3,320.16 x 5,575.50 um in
IHP SG13G2. It runs on one clock, ``clk`` at 125 MHz, and one supply pair,
VDD at 1.2 V and VSS. Inside it stand four copies of the hardened partition
``voltri_group`` around a cross-shaped spine that holds the top's own logic,
the member table and the H-tree of ``clk``. This note is for the engineer
who places the block in a chip. It says what the block expects at its
boundary and which views describe it. What the ports mean is in the
interface specification (Interface of VOLTRI-LAG), and how the block is
built is in the plan (Plan of VOLTRI-LAG).

``make handoff`` collects the views in ``build/handoff`` from the final
databases and the sign-off runs of both levels. ``make flat-timing`` adds
the path reports of the flat design (``build/handoff/flat``) and ``make
htree-report`` the H-tree report (``build/handoff/htree.txt``, short form in
``runs/htree.txt``).

Every figure below is of the tenth build, the current RTL on its own
outlines, and names the run it comes from. Timing, clock, scan and power
figures are those of the ECO databases of both levels, which are the ones
handed off. The misses of the two base databases, which the ECOs repair,
are given under Open items. The pins and the partitions' origins are read
from the tenth top's ECO DEF, and the strap pitch from
``flow/voltri_lag/pdn.tcl`` on the tenth die.

Pins
----

Signal pins lie on the die edge at the height or the place of the logic
they feed, so the chip's wiring should arrive from the side given here.
The rows on the north and south edges are centred on the vertical arm of the
spine (x about 1,660 um), with a pitch that ``flow/voltri_lag/pins.tcl``
takes from the arm's width.

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - pins
     - layer
     - place
   * - west
     - ``ag0_rx_*`` (48) and ``ag1_rx_*`` (48)
     - Metal3
     - each level with the receive pin of ``u_group0`` or ``u_group1`` that it feeds
   * - east
     - ``ag2_rx_*`` (48) and ``ag3_rx_*`` (48)
     - Metal3
     - each level with the receive pin of ``u_group2`` or ``u_group3``
   * - north
     - ``up0_tx_*``, ``up1_tx_*``, ``up_link_up``, ``cr_*``, ``up2_tx_*``,
       ``up3_tx_*``, west to east (190)
     - Metal2
     - one row over the arm, 1.44 um apart, above the member egress stages
   * - south
     - ``scan_in``/``scan_out`` 0 to 7, ``axil_*``, ``aclk_phase``,
       ``scan_en``, ``test_mode``, scan 16 to 19, scan 8 to 15, west to
       east (157)
     - Metal2
     - one row under the arm, 1.92 um apart, below the AXI4-Lite slave
   * - south, at the southwest corner
     - ``clk``, ``rst_n``, ``rst_axil_n`` at x = 12.0, 16.8 and 21.6 um
     - Metal2
     - beside the chip's clock buffer
   * - top face
     - VDD and VSS
     - TopMetal2
     - straps across the die, see Power

Each scan pair is ``scan_in[i]`` followed by ``scan_out[i]``. The access
pins follow the partition's receive pins, so their order along the edge
turns with the partition (port 0 is lowest in ``u_group0`` and
``u_group2``, highest in ``u_group1`` and ``u_group3``).

Partitions
----------

The partition is drawn as the northwest copy (R0). Its receive pins are on
its west edge, and every other pin and the clock tap are in one cluster at
the middle of its east edge. Its abstract declares ``SYMMETRY X Y``, and
each copy is turned so that its receive pins face the die edge and its
cluster faces the arm. The Liberty views and the SPEF of the partition hold
for every copy, whatever its orientation.

.. list-table:: Partition instances
   :header-rows: 1

   * - instance
     - place
     - orientation
     - origin (um)
     - access group
     - scan chains
     - registers (AXI4-Lite)
   * - ``u_group0``
     - northwest
     - R0
     - 30.00, 2,807.70
     - ``ag0``
     - 0 to 3
     - 0x1000 to 0x13FF
   * - ``u_group1``
     - southwest
     - MX
     - 30.00, 31.08
     - ``ag1``
     - 4 to 7
     - 0x1400 to 0x17FF
   * - ``u_group2``
     - northeast
     - MY
     - 1,850.16, 2,807.70
     - ``ag2``
     - 8 to 11
     - 0x1800 to 0x1BFF
   * - ``u_group3``
     - southeast
     - R180
     - 1,850.16, 31.08
     - ``ag3``
     - 12 to 15
     - 0x1C00 to 0x1FFF

The origins are those that ``flow/voltri_lag/floorplan.tcl`` gives on the
current outlines, as the tenth top's ECO DEF holds them. ``make handoff``
reads them from the top's DEF into ``voltri_group/orientation.txt``.

Inside the partition, every gate that a partition input drives has an
``sg13g2_antennanp`` beside it, and so has every SRAM input that logic
drives, in the first row beyond the SRAM's halo, and every gate that an
SRAM output drives. The partition's abstract has no antenna values, so the
router of the level above sees neither the partition's gates behind an
input pin nor its wire behind an output pin. The chip puts a diode beside
each partition input, on its own net, and beside each of its gates that a
partition output drives, as the top does (``flow/voltri_lag/diodes.tcl``),
and judges antennas on the merged GDS, where the metal and gates inside
the partitions and SRAMs count (``make antenna-gds``).

Clocks and resets
-----------------

``clk`` is driven by the chip's clock buffer at the southwest corner, and
the constraints take an ``sg13g2_buf_8`` as its driver. The H-tree carries it
along the south channel to the arm, up to the center of the die and from
there north and south to the four partition taps. The top's own registers
hang from the branch ends and the center through delays sized so that they
arrive with the partitions' registers. ``axil_clk`` is made inside, where a
clock gate passes every other ``clk`` pulse, and ``aclk_phase`` is high in
each core cycle that ends with an ``axil_clk`` edge. The chip needs no clock of
its own for AXI4-Lite.

.. list-table:: Clock arrivals, func, slow, from the clk pin
   :header-rows: 1

   * - figure
     - measured
     - limit
     - run
   * - tap of ``u_group0`` to ``u_group3``
     - 1.718, 1.718, 1.719, 1.718 ns
     -
     - flat timing of the tenth build after both ECOs (runs/flat/eco, func,
       slow)
   * - spread of the four taps
     - 0.001 ns
     - 0.120 ns
     - the same
   * - partition registers from the tap, mean
     - 2.766 ns (2.765 ns in ``u_group1``)
     -
     - ``make htree-report`` on the tenth build (runs/htree.txt)
   * - insertion, latest register
     - 5.043 ns (late), a lane buffer register of ``u_group2``
     - 5.1 ns
     - flat timing of the tenth build (runs/flat/eco, func, slow)
   * - top registers against the partitions'
     - 4.463 against 4.484 ns
     - 0.1 ns apart
     - the same
   * - arrivals at fast, each partition's first and last flip-flop and SRAM
       clock pins, the H-tree's wire by layer
     - taps at fast 0.741 to 0.742 ns, partition registers 1.040 to
       1.375 ns from the tap at fast, their SRAM clock pins 1.169 to
       1.189 ns, H-tree wire 5,716 um on Metal5 and 11,120 um on
       TopMetal1 (31 um on lower layers)
     -
     - ``make htree-report`` on the tenth build (runs/htree.txt)

The partitions' SRAMs are clocked with their capture flip-flops, and the
delays ahead of the AXI clock gate are sized on the routed top's own
extraction. At slow every flip-flop of the flat design arrives within
0.776 ns of the others, against the 0.8 ns limit, and the worst skew on
a timed path is -0.579 ns, between two registers of ``u_group1``. Nearly
all of that spread lies inside each partition, whose registers arrive
2.309 to 3.084 ns after its tap (0.775 ns apart) because of the clock
gates of its lane buffer entries. The latest of them also sets the
insertion.

Both resets are asynchronous and active low. Inside, each passes a reset
synchronizer on ``clk``, so both are asserted and released in step with
``clk``. The chip may drive each one alone.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - what it clears
     - what the chip sees meanwhile
   * - ``rst_n`` (core)
     - the partitions, the member table pipeline (then swept in 256
       cycles), the member egress stages, the credit decoder, the
       registers and counters, and the frames in the buffers
     - ``agN_rx_ready`` and ``cr_ready`` low, every uplink closes with one
       error word afterwards, AXI4-Lite answers SLVERR
   * - ``rst_axil_n`` (AXI4-Lite)
     - the AXI4-Lite slave and the ``axil_clk`` divider
     - ``aclk_phase`` low, ``axil_clk`` stopped and the AXI ready outputs
       low until the configuration bus is idle, with configuration, table
       and traffic unchanged

The constraints give the path from each reset pin to its synchronizer (in
``shift``, to the flip-flops' reset pins) at most half a period, 4 ns in
``func`` and 20 ns in ``shift``, counted from the ``clk`` edge without clock
latency, and check no hold on it.

Port budgets
------------

The budgets count from the mean clock arrival of the level's registers,
not from the clock pin. Each input and output delay is set against the
register whose ``clk`` arrival is nearest that mean (``-reference_pin``).
The chip should therefore budget its side of a path from the same point,
about 4.46 ns after the ``clk`` pin at slow in the tenth build. Every minimum
is 0. Outputs drive 15 fF. In ``shift`` every port of the top has 50% of
the 40 ns shift period against ``clk``.

.. list-table:: Top port groups
   :header-rows: 1

   * - group
     - direction
     - delay, func
     - delay, shift
     - reference
     - driver or load
     - worst slack
   * - ``agN_rx_valid``, ``_data``, ``_last``, ``_error``
     - in
     - 3.6 ns (45%)
     - 20 ns
     - ``clk`` registers' mean
     - ``sg13g2_buf_2``
     - setup +1.820 ns, hold +0.321 ns
   * - ``agN_rx_ready``
     - out
     - 3.6 ns
     - 20 ns
     - ``clk`` registers' mean
     - 15 fF
     - setup +2.396 ns, hold +0.257 ns
   * - ``upM_tx_*``
     - out
     - 4.0 ns (50%)
     - 20 ns
     - ``clk`` registers' mean
     - 15 fF
     - setup +1.486 ns, hold +0.167 ns
   * - ``upM_tx_ready``, ``up_link_up``
     - in
     - 4.0 ns
     - 20 ns
     - ``clk`` registers' mean
     - ``sg13g2_buf_2``
     - setup +0.048 ns, hold +0.130 ns
   * - ``cr_valid``, ``cr_data``
     - in
     - 4.0 ns
     - 20 ns
     - ``clk`` registers' mean
     - ``sg13g2_buf_2``
     - setup +1.560 ns, hold +0.123 ns
   * - ``cr_ready``
     - out
     - 4.0 ns
     - 20 ns
     - ``clk`` registers' mean
     - 15 fF
     - setup +2.484 ns, hold +0.328 ns
   * - ``axil_*`` inputs
     - in
     - 8.8 ns (55% of 16 ns)
     - 20 ns
     - ``axil_clk`` registers' mean (``clk`` in shift)
     - ``sg13g2_buf_2``
     - setup +3.518 ns, hold +0.418 ns
   * - ``axil_*`` outputs
     - out
     - 8.8 ns
     - 20 ns
     - ``axil_clk`` registers' mean (``clk`` in shift)
     - 15 fF
     - setup +6.261 ns, hold +0.145 ns
   * - ``aclk_phase``, ``scan_out``
     - out
     - 4.0 ns
     - 20 ns
     - ``clk`` registers' mean
     - 15 fF
     - setup +2.930 ns, hold +0.201 ns
   * - ``scan_in``
     - in
     - 4.0 ns
     - 20 ns
     - ``clk`` registers' mean
     - ``sg13g2_buf_2``
     - setup +0.312 ns, hold +0.088 ns
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - held at 1
     - none
     - ``sg13g2_buf_2``
     - not timed
   * - ``rst_n``, ``rst_axil_n``
     - in
     - 0, then at most 4 ns inside
     - 0, then at most 20 ns inside
     - the ``clk`` edge itself
     - ``sg13g2_buf_2``
     - setup +0.863 ns, hold not timed
   * - ``clk``
     - in
     -
     -
     -
     - ``sg13g2_buf_8``
     -

The partition's budgets are its own SDC. Every partition port is
registered at the partition's edge, and every top signal to a partition
passes one register in ``vl_group_port``, so each side owns one
register-to-pin half of an 8 ns path. The partition gives 55% of the
period to the outside in both directions. These budgets matter to the chip
only through the top, whose flat timing checks both halves at once.

.. list-table:: Partition port groups (each of the four copies)
   :header-rows: 1

   * - group
     - direction
     - delay, func
     - delay, shift
     - worst slack
   * - ``rx_valid``, ``rx_data``, ``rx_last``, ``rx_error``
     - in
     - 4.4 ns (55%)
     - 22 ns (55%)
     - setup +4.855 ns, hold +0.203 ns
   * - ``rx_ready``
     - out
     - 4.4 ns
     - 22 ns
     - setup not timed, hold not timed
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 4.4 ns
     - 22 ns
     - setup +4.253 ns, hold +0.179 ns
   * - ``cfg_ready``, ``cfg_rvalid``, ``cfg_rdata``, ``cfg_error``
     - out
     - 4.4 ns
     - 22 ns
     - setup +5.009 ns, hold +0.182 ns
   * - ``crd_valid``, ``crd_ecid``, ``crd_tc``, ``crd_count``
     - in
     - 4.4 ns
     - 22 ns
     - setup +5.071 ns, hold +0.184 ns
   * - ``crd_match``, ``req_*``
     - out
     - 4.4 ns
     - 22 ns
     - setup +4.727 ns, hold +0.136 ns
   * - ``rsp_*``, ``eg_credit``, ``done_valid``, ``done_discard``
     - in
     - 4.4 ns
     - 22 ns
     - setup +3.003 ns, hold +0.325 ns
   * - ``eg_valid``, ``eg_data``, ``eg_last``, ``eg_bytes``
     - out
     - 4.4 ns
     - 22 ns
     - setup +4.900 ns, hold +0.118 ns
   * - ``rst_n``, ``scan_in``
     - in
     - 4.4 ns
     - 22 ns
     - setup +0.312 ns, hold +0.303 ns
   * - ``scan_out``
     - out
     - 4.4 ns
     - 22 ns
     - setup not timed, hold not timed

Every input of the partition is driven by an ``sg13g2_buf_2`` in its SDC,
its ``clk`` by an ``sg13g2_buf_8``, and every output drives 15 fF. The
reference is the partition register nearest the mean ``clk`` arrival of its
own registers. ``scan_en`` and ``test_mode`` are held by case analysis in
both modes.

The worst slack columns come from flat timing of the tenth build's ECO
databases (``make flat-timing``, runs/flat/eco/func_slow_paths.txt for
setup at slow and func_fast_paths.txt for hold at fast, both in ``func``).
There the worst path through any partition pin has +0.312 ns of setup and
+0.369 ns of hold at slow. The least setup margin of the block is at
``upM_tx_ready``, whose path into the member egress stage is the worst
setup path of the flat design, so the chip should keep that input inside
its 4.0 ns budget. No path of the flat design runs through the
partition's ``rx_ready``, which the top checks only in simulation. Each
session writes the worst slack of every port group of both levels, so a
new build refills these columns.

Scan
----

The block has full scan in 20 chains, each on its own pair of pins. Chains
``4g`` to ``4g+3`` run through partition ``u_groupg``, and chains 16 to 19
through the top's own flip-flops.

.. list-table:: Scan chains (tenth build's ECO netlists, ``make scan-sim-top``)
   :header-rows: 1

   * - chains
     - flip-flops each
     - pins
   * - 0 to 15, four per partition
     - 2,800 or 2,801 (11,201 a partition)
     - ``scan_in[i]``, ``scan_out[i]``
   * - 16 to 19, the top
     - 1,976 (7,904 in all)
     - ``scan_in[i]``, ``scan_out[i]``

On these netlists the shift simulation passes all 20 chains in 5,666
cycles, and the chain trace finds every one of the 52,708 flip-flops of
the flat design on a chain. The partition alone passes its four chains as
well (``make scan-sim-group``).

To shift, the chip holds both resets inactive, raises ``test_mode`` and then
``scan_en``, and clocks ``clk`` at the shift period of 40 ns, one bit per
cycle from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` opens every clock
gate, stops the ``axil_clk`` division so that the AXI4-Lite registers shift
on ``clk``, and passes the reset pins around the synchronizers. While
``test_mode`` is low each ``scan_out`` pin is held low by an AND gate, and
in normal operation both ``test_mode`` and ``scan_en`` must be 0.

Power
-----

The block has one supply pair and no internal switches. Its supply pins
are the TopMetal2 straps, VDD and VSS pairs 10 um apart (6 um wide) that
run across the whole die from the west edge to the east edge, one pair about
every 74.9 um of height. The chip must feed every strap at both ends, on
the west and on the east die edge. Under them the top's TopMetal1 straps
run north to south in the channels and the spine, and inside each partition
its own TopMetal1 straps are its supply pins, joined to the top's
TopMetal2 straps by vias.

The static drop budget of 3% is shared as 1.5% for each level, because the
drops of the two levels add. The drop inside the chip's own grid comes on
top of these.

.. list-table:: Static IR drop, ideal supplies at the pins
   :header-rows: 1

   * - level
     - budget
     - measured
     - run
   * - top, to the partitions' pins
     - 1.5%
     - 0.20% (2.39 mV)
     - sign-off run of the tenth top's ECO
   * - partition, from its TopMetal1 straps
     - 1.5%
     - 0.09% (1.12 mV)
     - sign-off run of the tenth partition's ECO
   * - bases of the tenth build
     - 1.5% each
     - top base 0.20% (2.37 mV), partition base 0.09% (1.12 mV)
     - whole sign-off runs of both bases

The ECO runs estimate 327.2 mW for the block at 125 MHz and the typical
corner, of which 59.68 mW for each partition, from activity of a
simulation without cell delays. The supply grid carries at most 0.43 of
the LEF's DC current density limit in the top and 0.24 in the partition
(``make checks`` on the tenth build's ECO databases).

Views
-----

``make handoff`` writes the views below and fails, naming every view that
is missing or empty. Its ``README.txt`` lists each file with its source and
MD5 sum. The standard cells and SRAMs are the kit's own and are not
copied.

.. list-table:: Hand-off views in build/handoff
   :header-rows: 1

   * - file
     - view
     - corner or mode
   * - ``voltri_lag/voltri_lag.gds``
     - layout of the whole block, the four partitions and the member
       table SRAM merged in, for DRC and LVS
     - all
   * - ``voltri_group/voltri_group.gds``
     - layout of the partition
     - all
   * - ``voltri_group/voltri_group.lef``
     - abstract of the partition, with ``orientation.txt``
     - all
   * - ``voltri_group/voltri_group_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the partition
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
   * - ``voltri_lag/voltri_lag.v``, ``voltri_group/voltri_group.v``
     - final netlist of each level, as the sign-off runs wrote them
     - all
   * - ``voltri_lag/voltri_lag_flat.v``
     - both levels in one file, as flat timing reads them
     - all
   * - ``LEVEL/LEVEL_CORNER.spef``
     - extracted parasitics of each level, the partition's for every copy
       (``read_spef -path u_groupN``)
     - slow with maximum RC, typical, fast with minimum RC
   * - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - constraints as each level's sign-off run resolved them
     - ``func`` and ``shift`` at each corner
   * - ``flat/MODE_CORNER/``
     - worst paths of the flat design in full (``make flat-timing``)
     - ``func`` and ``shift``, slow and fast
   * - ``htree.txt``
     - H-tree report (``make htree-report``)
     - ``func``, slow and fast

Each SDC names its reference registers by pin, so one copy holds only for
the netlist that it came with. The reference register differs between
corners, which is why every corner has its own copy. The top's GDS is
checked against the partition's GDS when it is copied: it must have
``voltri_lag`` as its only top cell, place four copies of
``voltri_group``, and hold every cell of the partition with the same shapes
on every layer (``scripts/check_gds_merge.py``).

The sign-off run of the top checks DRC and LVS with the partitions and the
member table SRAM as black boxes, each judged by a sign-off run of its
own. The merged GDS
has not yet been run through DRC and LVS as one chip.

Open items
----------

The following stand open, with the figures of the runs that found them:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - setup and hold of the top's base
     - hold -0.148 ns at slow, -0.078 ns at typical and -0.089 ns at fast
       on up to 10 scan endpoints, and setup -0.279 ns on one endpoint of
       a member egress stage
     - sign-off run of the tenth top's base, whose ECO repairs both
   * - setup, hold and electrical of the partition's base
     - setup -0.428 ns on 11 endpoints, hold -0.029 ns at fast on 29
       endpoints, and a slew of 0.631 ns against 0.595 ns at one SRAM data
       input
     - sign-off run of the tenth partition's base, whose ECO repairs all
       three
   * - margin of the flat skew and insertion
     - 24 ps of skew and 57 ps of insertion left, both set inside the
       partition's clock tree (see Clocks and resets)
     - ``make flat-timing`` and ``make htree-report`` on the tenth build

The base databases of both levels are not handed off. The views come from
the ECO databases, whose sign-off runs pass.
