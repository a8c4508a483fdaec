Plan of VOLTRI-LAG
==================

VOLTRI-LAG carries 16 GbE access ports upstream to the controlling bridge of
an 802.1BR port extender, over a LAG of four 2.5 Gb/s members. It is built
as four copies of one hardened partition, ``voltri_group``, under the top
``voltri_lag``, in IHP SG13G2 at 125 MHz. Each partition serves four ports:
it tags and hashes their frames, keeps them in its cell buffer, and offers
them to the top one at a time. The top decides the member of each frame from
a 256-bucket member table, merges the partitions' frames onto the members in
grant order, and carries the credit return and the AXI4-Lite registers. What
is seen at the ports is specified in the interface document (Interface of
VOLTRI-LAG); this plan says how it is built.

Data flow
---------

A frame enters as one byte per cycle on its access port. The parser of that
port inserts the E-tag after the source address, computes the CRC-16 flow
hash and picks the traffic class. The packer makes 32-bit words, and the
buffer writer serves the four packers by round robin, one word per cycle, into
cells of 64 bytes. At the frame's last byte the queue manager either links
the frame to its queue (port and class) or returns its cells.

The scheduler of each partition picks one eligible queue by weighted round
robin and sends a request with the head frame's bucket, cells and words to
the top. The frame arbiter looks the bucket up in the member table and grants
a member or refuses, within a bounded time. It refuses a partition that
already has three frames in flight on the bucket's member. Three frames
cover the loop of about 23 cycles from a completion through the partition's
next request to that frame's first word at the member, so one partition
alone keeps a member busy with 60-byte frames. A granted frame goes to the
partition's egress lane for that member. The lane reads it from the cell
buffer and sends it to its slot in the member FIFO, one word per cycle while
it has word credit. The member egress reads the four slots in the member's
grant order and sends the frames to the uplink MAC.

.. list-table:: Partition units
   :header-rows: 1

   * - unit
     - function
   * - ``vg_rx_parser`` (x4)
     - E-tag insertion, header fields, CRC-16 hash, class, frame checks
   * - ``vg_rx_packer`` (x4)
     - bytes to words, small FIFO that absorbs the inserted tag
   * - ``vg_buffer_writer``
     - one word per cycle into the cell buffer, cell allocation and links
   * - ``vg_free_list``
     - 128-bit free map, one allocation and two releases per cycle
   * - ``vg_cell_buffer``
     - four two-port 512x32 SRAMs, striped by word
   * - ``vg_queue_manager``
     - cell and frame links in flip-flops, heads and tails of the queues
   * - ``vg_credits``
     - one 12-bit credit counter per queue, in cells
   * - ``vg_scheduler``
     - credit-gated weighted round robin, one request outstanding
   * - ``vg_buffer_reader``
     - four egress lanes, row reads, 16-word lane buffers
   * - ``vg_regs``
     - partition registers and counters on the configuration bus

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - place
     - function
   * - ``vl_group_port`` (x4)
     - at each partition's pin cluster
     - one register on every partition signal, both ways
   * - ``vl_frame_arbiter``
     - center
     - requests into the table, frames in flight per partition and member,
       grant order of each member
   * - ``vl_member_table``
     - center
     - read-modify-write pipeline on the 256x16 SRAM, failover, sweep
   * - ``vl_member_fifo`` (x4)
     - along the arm, each slot near its partition's port stage
     - an 8-word slot per partition, word credit to each partition
   * - ``vl_member_egress`` (x4)
     - north half of the arm
     - output register to the MAC, failure latch, discards, completions
   * - ``vl_credit_decoder``
     - north end
     - checks credit words and broadcasts them to the partitions
   * - ``vl_axil_slave``, ``vl_regs``
     - south end
     - AXI4-Lite slave, top registers, configuration bus master
   * - ``vl_clock_reset``
     - south end
     - reset synchronizers, the ``axil_clk`` divider, ``aclk_phase``

Cell buffer and egress lanes
----------------------------

Word w of cell c is kept in bank ``w mod 4`` at address ``4c + w/4``, so one
address holds four consecutive words across the banks. A lane reads a whole
row in one cycle into its 16-word buffer, and one lane reads per cycle.
Frames start in bank 0, so a lane that read one word per cycle on a fixed
bank schedule would wait up to three cycles at every frame boundary; with
row reads a lane fetches four words in the time it sends one, and the
boundary costs nothing at the uplink. A lane asks for a row when at most 12
words are stored in its buffer or in flight to it. A row arrives three
cycles after its pick, and one round robin serves the four lanes, which
bounds a lane's wait for its pick to three cycles. Twelve words cover that
wait and the read latency with room to spare, and the 16 words leave room
for the four-word row. Each buffer entry has a clock gate of its own,
opened in the cycle that a row writes it, so the 2,240 buffer flip-flops
per partition need no hold multiplexers. Port A of each bank writes and port B
reads, so the writer never waits for the reader.

The 512x32 SRAM's clock-to-output is 6.63 ns at the slow corner, about
6.96 ns with the 5% derate. With 0.24 ns of uncertainty and about 0.3 ns of
setup, that leaves about 0.5 ns of wire and skew, so every DOUT bit is
captured by a flip-flop at its own pin, and the word multiplexer follows
the capture registers.

The capture flip-flops sit behind the capture clock gate, while the SRAM
runs on the free clock, so the SRAM gets a leaf buffer of its own. It is
fed from the gate's own clock net through a chain of ``sg13g2_buf_1``
stages, about 0.09 ns each, that is sized after the tree is built until the
SRAM's clock arrives with the mean of its capture flip-flops at the slow
corner. The read path then sees no clock skew, and the registers that write
the SRAM are clocked a few tenths of a nanosecond after it. A chain of the
same cells tracks the gate and its small tree across corners. The SRAM's
input hold time is long (about 0.9 ns at slow), so the writes need hold
buffers, which the flow's and the ECO's hold repair add.

Member FIFOs
------------

Each member FIFO keeps one slot of eight words for each partition. A
partition's lane sends words only with credit for its own slot, so lanes of
different partitions never meet on one wire and no credit is left over at
the end of a frame. The member egress reads the slots in the member's grant
order, which the arbiter records as it grants. While one frame drains, the
next frame's slot is already filling, so a change of partition costs no
cycle. The credit loop (slot, credit register, port stage, partition input
register, lane output register, port stage, slot) is six cycles, so eight
words keep one partition at one word per cycle.

A frame's first word takes five edges from its SRAM read to the uplink
port, against a limit of six: the read (edge 0), the capture register
(edge 1), the lane's output register (edge 2), the ``vl_group_port``
register (edge 3), the slot (edge 4) and the member output register
(edge 5).

Member table
------------

The table is a two-port 256x16 SRAM behind a four-stage pipeline:
arbitration with the read address, the SRAM access with its data captured,
modify, and the write. The SRAM's clock-to-output is 5.1 ns at the slow
corner, so nothing but the capture register follows it. A read cannot see
the writes of the three operations ahead of it, and a read in the same cycle
as a write to the same address is undefined in this SRAM, so the modify stage
forwards from the write stage and from two retired writes. No operation is
held inside the pipeline. The failover rules and this pipeline were checked
in two Murphi models before their RTL was written (run record "Model
checking of the member table").

Floorplan
---------

The die holds the four partitions 2x2 around a cross-shaped spine. The
vertical arm carries the top's logic and the member table, the horizontal arm
is a plain channel of 40 um, and a channel of 30 um runs round the die. The
partition is drawn as the northwest instance (R0), with its receive pins on
the west edge and every other pin and the clock tap in one cluster at the
middle of the east edge. The northeast copy stands at MY, the southwest at MX
and the southeast at R180, so every receive edge faces the die edge and every
cluster faces the arm.

The partition's outline follows from its synthesis (run records "Sizing of
NUM_TC" and "Placement of voltri_group"). We keep the planned width of
1,440 um and set the height for 52% utilization of the final database,
cells and SRAMs over the core, as derived in "Outlines" below. The four
SRAMs stand at the core's corners, the lower two mirrored, with their
pins facing a band of logic between them. In the band the parsers and
packers settle at the west end, the queue manager in the middle and the
scheduler and reader at the east end, next to the pin cluster.

The die follows from the partitions: 2 x 30 um of outer channel, two
partitions and an arm of 380 um give its width, and 2 x 30 um, two
partitions and the 40 um middle channel its height, both rounded up to
whole sites and rows (run record "Placement of voltri_lag"). The arm is
wider than the 300 um first planned, because the top's logic is about
three times its estimate, most of it in the member FIFOs' slots. At
380 um its rows are 47.6% full after placement, which leaves room for the
tree and repair.

Each DOUT bit of a 512x32 SRAM is captured by a flip-flop in the first row
under its pin.

Antenna diodes guard the pins of hardened blocks, whose abstracts hide the
metal and gates behind them from the router: at each level an
``sg13g2_antennanp`` stands beside each block input that logic drives and
beside each gate that a block output drives, and in the partition beside
each gate that a partition input drives. A tied SRAM input has a tie cell
of its own beyond the halo, whose output diffusion guards it. The diodes
are placed before global routing and again for the cells that later
repairs add (``flow/common/antenna_diodes.tcl``).

Outlines
~~~~~~~~

The outlines are derived from a layout of the RTL with the lane buffers on
entry clock gates, and are ``die_area_um2`` goals in the signoff limits
of both levels (at most 3,940,877 um2 and 18,511,553 um2). Synthesis
gives 1,348,591 um2 of logic, 83,000 um2 less than with an enable
multiplexer per buffer flip-flop, but most of that is
the multiplexers that scan flip-flops absorb anyway. A first layout on 696
rows, sized from synthesis, held 1,410,812 um2 of cells after routing,
1.046 times the synthesized logic, because the 64 entry gates brought 342
more clock buffers (187,212 um2 in all) and more repair buffers. It stood
at 53.5%. With the SRAMs' 602,601 um2 and about 2,000 um2 of ECO hold
buffers, 52% asks for a core of 3.876 mm2, which at the core width of
1,430.40 um is 717 rows of 3.78 um. We take 720 rows, which leaves about
0.3 points for the differences between runs.

.. list-table::
   :header-rows: 1

   * - item
     - outline
   * - partition (die)
     - 1,440.00 x 2,736.72 um
   * - partition core, 3.78 um rows
     - 1,430.40 x 2,721.60 um, 720 rows
   * - partition utilization, estimate from the first layout
     - 51.7%
   * - top die
     - 3,320.16 x 5,575.50 um

Clocks and resets
-----------------

``clk`` enters at the southwest corner of the die. An H-tree on Metal5 and
TopMetal1 carries it along the south channel to the vertical arm of the
spine, up the arm to the center, and from there north and south to the
height of the partition taps, with short stubs to the four taps. The tap is
a Metal5 pin in the middle of the partition's spine-facing edge, so every
orientation of the partition sees the same branch. The top's registers hang
from the branch ends and the center through delays sized so that they
arrive within 0.1 ns of the partitions' mean register arrival. A shallow
local tree would clock the top 0.6 to 0.9 ns early, which breaks the 0.8 ns
skew limit and hold at the partition inputs. The core's tree is the
exception, because it reaches both ends of the arm, 2.5 mm each way. Its
root takes the trunk's end, ahead of the center buffer, and its tree has a
buffer every 200 um, so that its registers come early enough for a delay
to balance them.

The clock gates, the AXI clock gate among them, get a root of their own at
the center. Its delays are sized at the tree stage and again on the routed
top's extraction in the ECO. That last sizing reads the shift
constraints, where the AXI clock gate is held open and ``axil_clk`` is not
a generated clock, because OpenSTA stops when the source path of a
generated clock changes under it.

Each tap is driven by a buffer of its own about 16 um outside the
partition edge. The global router treats a clock net that reaches a
register as a leaf and keeps it off the clock layers, and a partition's
clock pin counts as one, so the stubs would otherwise fall to Metal2 and
Metal3. The vertical legs stand on TopMetal1 tracks that leave room for a
wire beside the supply straps. The two straps of a TopMetal1 pair are
4.8 um apart, which holds no wire with its spacing on both sides, and the
global router's tiles (7.2 um) that hold no legal track get no TopMetal1
capacity.

The routers moved parts of the tree to Metal4 whatever their settings, so
the flow draws its wires before the tree builder runs, as fixed wires that
neither router changes: Metal5 across and TopMetal1 up, on tracks clear of
the supply straps and their via stacks, and via stacks down to the tree
buffers, the taps and the clk port only. The buffers and the roots of the
top's trees are placed where the wires meet them and stay there, and the
roots' delays stand behind the roots, so no drawn net changes its pins.
Wire estimates take the drawn nets from their own wires.

The partitions' mean register arrival, which the top's delays aim at,
comes from the routed partition's sign-off extraction at the slow corner.
Its placement estimate takes clock wires at the platform's clock
resistance and read about 0.1 ns late.

The tree builder gives macro clock pins a tree of their own, two buffers
deep, which reached the member table's SRAM 1.5 ns before the registers
around it. The SRAM's two clock pins are therefore moved together onto the
registers' tree after it is built, to the nearest register leaf with room
for them or to one leaf buffer of their own fed from the net above such a
leaf, so that they arrive with the registers around the table. Its 16
capture flip-flops are fixed in the rows at their DOUT pins until global
placement is done.

``axil_clk`` is ``clk`` through a ``voltri_clock_gate`` whose enable toggles
every cycle. The divider flip-flop is reset by the AXI reset, and both reset
synchronizers run on ``clk``. Both resets are asserted and released in step
with ``clk``, and each domain parks its outgoing signals one cycle before
its flip-flops are cleared. In ``shift`` mode, ``test_mode`` opens every
clock gate and bypasses the reset synchronizers.

Port budgets
------------

The top's budgets are the specification's: 45% of the period on the access
streams, 50% on credit return, uplinks and the other ports, 55% of
``axil_clk`` on AXI4-Lite, and 50% of the 40 ns shift clock in ``shift``.
Every partition port is registered at the partition edge, and every top
signal to a partition passes one register in ``vl_group_port``. Each side
then owns one register-to-pin half of an 8 ns path, and we give the
partition 55% (4.4 ns) for input and output delay, minimum 0. That leaves
the partition 3.6 ns from its pin to its first register, and the top 4.4 ns
from its register to the partition pin including the wire. The partition
fixes its own input hold. Flat timing across both levels, with extracted
parasitics in both modes at slow and fast, is the final check of these
budgets.

The uplink and AXI4-Lite inputs enter on the north and south edges, up to
1.7 mm from the logic that they feed. Each of those inputs has its buffer in
the first row at its pin, so the external ``sg13g2_buf_2`` of the budget
drives a short wire and the buffer drives the long one.

Wire estimates
--------------

The top's flow estimates wires with per-layer resistance and capacitance
fitted to the routed top's own extraction (``make top-correlate`` writes
``flow/voltri_lag/setRC.tcl`` from the base's sign-off extraction at slow).
The kit's values, fitted on small blocks, put the arm's long Metal4 nets at
0.166 fF/um where they extract at 0.208 fF/um, and give TopMetal1 no value,
so the third top's routed setup read 0.57 ns better at global routing than
at sign-off. The partition keeps the kit's values, since its routed timing
closes with margin.

Power
-----

Partition: Metal1 rails, Metal5 straps across the whole partition (crossing
the SRAMs' Metal4 supply pins) and TopMetal1 straps, which are its supply
pins. Top: the same in the spine, with TopMetal2 straps across the die that
join every TopMetal1 strap, fed at both ends on the west and east die edges.
The 3% static drop is shared as 1.5% at the top and 1.5% in the partition,
because the drops of the two levels add.

Scan and test
-------------

Full scan with ``sg13g2_sdfrbpq`` flip-flops, inserted before the power grid.
Each partition has four chains and the top four, 20 in all, each brought to
its own pair of scan ports. At the top each scan output passes an AND gate
with ``test_mode``, so in normal operation the outputs are low, as the RTL
ties them. Without the gate, a north partition's chain end would make a
functional path of about 3.8 mm to the south edge against the port's 4 ns
budget. Clock gates are ``sg13g2_slgcp_1`` behind
``voltri_clock_gate``. The SRAMs' BIST inputs are tied off and their DLY pins
tied to 1.
