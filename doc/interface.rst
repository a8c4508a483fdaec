Interface of VOLTRI-LAG
=======================

VOLTRI-LAG takes frames from 16 GbE access ports in four access groups, inserts
an 802.1BR E-tag, hashes each flow to one of 256 buckets and sends the frames
upstream over four LAG members. Everything below is seen at the top ports of
``voltri_lag`` or at the ports of the partition ``voltri_group``. All times are
in cycles of ``clk`` (8 ns) unless a unit is given.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``rst_axil_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous
   * - ``agN_rx_valid``
     - in
     - 4
     - access group N (0 to 3), one bit per port
   * - ``agN_rx_data``
     - in
     - 32
     - byte of port k in bits ``[8k+7:8k]``
   * - ``agN_rx_last``
     - in
     - 4
     - last byte of a frame
   * - ``agN_rx_error``
     - in
     - 4
     - MAC error, read with ``last``
   * - ``agN_rx_ready``
     - out
     - 4
     - low only around a core reset
   * - ``upM_tx_valid``
     - out
     - 1
     - uplink member M (0 to 3)
   * - ``upM_tx_data``
     - out
     - 32
     - frame byte ``4w+k`` of word w in bits ``[8k+7:8k]``
   * - ``upM_tx_last``
     - out
     - 1
     - last word of a frame
   * - ``upM_tx_bytes``
     - out
     - 2
     - valid bytes of the word minus one (3 on every word but the last)
   * - ``upM_tx_error``
     - out
     - 1
     - with ``last``: the MAC must discard the frame
   * - ``upM_tx_ready``
     - in
     - 1
     - uplink MAC takes the word
   * - ``up_link_up``
     - in
     - 4
     - link state of each member
   * - ``cr_valid``, ``cr_data``, ``cr_ready``
     - in, in, out
     - 1, 32, 1
     - credit return words
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 16
     - AXI4-Lite write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 16
     - AXI4-Lite read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``aclk_phase``
     - out
     - 1
     - high in the core cycle that ends with an ``axil_clk`` edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode (both 0 in normal operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - chains ``4g`` to ``4g+3`` are partition g, 16 to 19 the top

Every input except the two resets is synchronous to ``clk``. The AXI4-Lite
ports are synchronous to ``axil_clk``, which is ``clk`` divided by two. A
master on the core clock uses ``aclk_phase`` as its enable: it samples the
AXI outputs and changes its own outputs only at a ``clk`` edge that ends a
cycle in which ``aclk_phase`` was high.

Access streams
--------------

Each access port delivers one byte per cycle with ``valid``, and ``valid``
stays high from a frame's first byte to its last. ``last`` marks
the final byte of a frame and ``error`` (read only with ``last``) marks a frame
that the MAC found bad. The MAC has removed preamble and FCS and leaves at
least 20 cycles with ``valid`` low between frames. A byte is taken when
``valid`` and ``ready`` are both high. ``ready`` is high at all times except
from the cycle before a core reset asserts until the cycle after it ends. The
MAC does not wait for ``ready``, so bytes offered while it is low are lost.
After every core reset each port ignores bytes until it has seen ``valid``
low, and ``valid`` low in the cycle just before ``ready`` rises counts. A
frame cut by the reset is therefore never taken from its middle, while a
frame that starts in the first cycle with ``ready`` high is taken.

Lengths below count the bytes that the MAC delivers. A frame is dropped, and
counted against its port, for exactly one cause, the first that applies in
this order:

.. list-table::
   :header-rows: 1

   * - bit
     - cause
     - rule
   * - 2
     - MAC error
     - ``error`` with ``last``
   * - 0
     - runt
     - fewer than 60 bytes
   * - 1
     - oversize
     - more than 1518 bytes
   * - 3
     - E-CID 0
     - the port's E-CID register is 0 (port not configured)
   * - 4
     - buffer full
     - no free cell when the frame needed one
   * - 5
     - queue cap
     - the queue's cells plus the frame's cells exceed the queue's cap

The bit is the frame's bit in ``DROP_CAUSE``. The E-CID, default PCP and
PCP map are read once, at the frame's first byte. A write to one of them
applies to every frame whose first byte comes after the write's response
(``cfg_rvalid`` at the partition, the write response at the top). An
earlier frame may get the old or the new value, but the same one for its
tag, its hash and its queue.

Frame processing
----------------

A frame that is kept leaves upstream with an 8-byte E-tag inserted after
the source address. Bytes 0 to 11 (DA, SA) are unchanged, the tag follows,
then the frame's bytes 12 onwards. A frame of L bytes leaves as L + 8 bytes,
``ceil((L+8)/4)`` words and ``ceil((L+8)/64)`` cells.

.. list-table:: E-tag bytes
   :header-rows: 1

   * - byte
     - value
   * - 0, 1
     - TPID 0x89, 0x3F
   * - 2
     - E-PCP in bits 7:5, E-DEI in bit 4, bits 3:0 zero
   * - 3
     - 0 (ingress E-CID base)
   * - 4
     - bits 7:4 zero (reserved, GRP), bits 3:0 E-CID bits 11:8
   * - 5
     - E-CID bits 7:0
   * - 6, 7
     - 0 (ingress E-CID and E-CID extensions)

The frame is tagged (802.1Q) when bytes 12 and 13 are 0x81 and 0x00. Then
E-PCP and E-DEI are the PCP and DEI of its tag. Otherwise E-PCP is the port's
default PCP and E-DEI is 0. The traffic class is the entry of the partition's
PCP map for E-PCP, and a map entry of ``NUM_TC`` or more counts as
``NUM_TC - 1``. The frame joins queue ``q = port * NUM_TC + class`` of its
partition. ``NUM_TC``, the number of traffic classes of a port, is 2 in this
design, so each partition has eight queues and PCP 0 to 3 map to class 0 and
PCP 4 to 7 to class 1 after reset.

The bucket is the low byte of a CRC-16 with polynomial 0x1021 and initial
value 0xFFFF, processed most significant bit first with no reflection and no
final inversion (the CRC of the ASCII string ``123456789`` is 0x29B1). The
bytes enter in this order:

1. the port's E-CID as two bytes, ``{4'b0, ecid[11:8]}`` then ``ecid[7:0]``;
2. DA and SA, frame bytes 0 to 11;
3. for a tagged frame, its VLAN ID as two bytes, ``{4'b0, vid[11:8]}`` then
   ``vid[7:0]``; the EtherType is then at bytes 16 and 17 and the network
   header starts at byte 18, otherwise at bytes 12 and 13 and byte 14;
4. IPv4 (EtherType 0x0800, version 4, IHL of 5 or more): protocol (header
   byte 9), source and destination address (bytes 12 to 19); then, when the
   protocol is 6 (TCP) or 17 (UDP) and the header's MF flag and fragment
   offset are both 0, the first four bytes of the L4 header (source and
   destination port) at header byte ``4*IHL``;
5. IPv6 (EtherType 0x86DD, version 6): next header (header byte 6), source
   and destination address (bytes 8 to 39); then, when next header is 6 or
   17, the four port bytes at header byte 40.

Fields are taken in the order in which they appear in the frame. Bytes that
lie beyond the frame's end are not hashed. Only one VLAN tag is read.

Uplinks
-------

Each member sends whole frames in the order in which they were granted to it.
A word moves when ``upM_tx_valid`` and ``upM_tx_ready`` are both high, and a
presented word is held until it moves. A member moves one word per cycle for
as long as its MAC is ready and frames are waiting, across frame boundaries
and changes of partition. The first frame byte is in bits 7:0 of the first
word. In the last word the unused upper bytes are 0.

A member is failed from the cycle after ``up_link_up`` falls until the link
is up again and every frame granted to it before the failure has been
discarded. While it is failed, the member egress discards its frames, one
word per cycle as the words reach it. A frame that was partly sent is closed
with one extra word with ``last`` and ``error`` high, data 0 and ``bytes`` 3,
and counts as discarded (``MEMBER_DISCARDS``, ``done_discard``). The MAC
must keep taking words while its link is down.

After every core reset each member sends one word with ``last`` and
``error`` high, data 0 and ``bytes`` 3, before its first frame, so that the
MAC closes a frame that the reset cut.

Per-flow order holds. Frames of one queue and one bucket leave in the order
in which they arrived, over any member failure, return or software move.

Member table and failover
-------------------------

The table has an entry for each bucket.

.. list-table:: Table entry (``TABLE[b]``)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - current member
   * - 2
     - pending move valid
   * - 4:3
     - pending move target
   * - 15:5
     - frames in flight

A frame is in flight from its grant until its last word has moved to the
MAC or has been discarded. A member is up when it is not failed, in the
sense of the section on uplinks, so a member whose link has returned stays
down for the table until its old frames are gone. After a core reset a
member is failed exactly when its link is down. A lookup of bucket b by
partition g resolves in this order:

1. During the sweep after a core reset the lookup is refused.
2. If no member is up, it is refused.
3. If a move to a member that is up is pending: with no frame in flight the
   move completes (the current member becomes the target and the move is
   cleared) and the lookup goes on at step 5; otherwise it is refused.
4. If the current member is failed, the entry moves at once to the next
   member that is up, counting upwards from the failed one. A pending move
   that was already recorded keeps its target; otherwise the failed member
   becomes the pending target.
5. If partition g already has three frames in flight on the current member,
   the lookup is refused (a change made at step 3 or 4 stays). Three frames
   cover the loop from a completion through the partition's next request to
   its first word at the member, about 23 cycles, so one partition alone can
   keep a member busy with 60-byte frames.
6. Otherwise the frame is granted to the current member and its in-flight
   count grows by one.

A completion (frame sent or discarded) lowers the count of its bucket by one.
It never completes a pending move, even when the count reaches zero. The
move waits for the next lookup of the bucket, which completes it at step 3,
so a bucket that nobody asks for keeps its move pending.
A software write of a member to an entry records a pending move to it, or
clears the pending move when it names the current member. After every core
reset the table is swept in 256 cycles, and entry b becomes member ``b mod 4``
with no pending move and no frame in flight. The sweep also clears what scan
shift left in the table.

The table takes one operation per cycle. Every operation, a read by
software included, writes its entry back, changed or not. Requests that
meet are served in this order, and each sees the result of every operation
before it, so a ``TABLE`` read issued after a lookup or a completion of the
same bucket returns the entry with that operation applied:

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - completion and lookup, same cycle
     - completion first; the lookup waits, it is not refused for this
   * - completions from several members, same cycle
     - member 0 first, then 1, 2, 3
   * - lookups from several partitions, same cycle
     - round robin over the partitions
   * - lookup and software access
     - lookup first
   * - member failure and a grant to it, same cycle
     - the grant stands and the frame is discarded

A refused lookup changes nothing but what step 3 or 4 allows. A partition
retries a refused queue after its next completion or after 64 cycles, and
serves its other queues meanwhile. A completion in the cycle of the refusal
does not count.

Credit return
-------------

.. list-table:: Credit word (``cr_data``)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - credit in cells
   * - 23:12
     - E-CID
   * - 26:24
     - traffic class
   * - 31:27
     - reserved, must be 0

A word moves when ``cr_valid`` and ``cr_ready`` are high. ``cr_ready`` is
low only around a core reset, as ``agN_rx_ready``. A word with a class of
``NUM_TC`` or more, or a reserved bit set, is dropped and counted in
``CR_BAD``. Every other word adds its credit to queue ``(port, class)`` of
every port, in any partition, whose E-CID register equals the word's E-CID
and is not 0. A word that matches no port is counted in ``CR_NO_MATCH``,
and one that matches more than one port in ``CR_MULTI_MATCH`` (its credit is
added to each of them).

Each queue has a 12-bit credit counter in cells, reset to 0, which saturates
at 4095. A queue may request its head frame when the frame's cells do not
exceed its credit. A grant subtracts the frame's cells, and a frame that is
discarded at a failed member gives its cells back. Additions, the
subtraction of a grant and a give-back that meet in one cycle are all
applied, and the sum is then limited to 4095.

Scheduling
----------

Each partition serves its queues by weighted round robin. A queue is
eligible when it holds a frame, its head frame's cells fit its credit, and
it is not waiting after a refusal. The pointer stays on a queue for up to
``QUEUE_WEIGHT`` grants, then moves on to the next eligible queue. A
partition has one lookup outstanding at a time. Frames of one queue are
requested in arrival order, and a refused head frame is never overtaken by
its queue's later frames.

AXI4-Lite
---------

The slave handles one transaction at a time. Addresses are byte addresses
of 32-bit registers. A write is taken once both its address and its data
have arrived. A read and a write that arrive on the same edge are served
write first. The response is OKAY (0) or SLVERR (2). An access ends with
SLVERR and has no other effect when its address is not word aligned or not
mapped, a write has ``wstrb`` other than 0xF, a write names a read-only
register other than a counter or ``DROP_CAUSE``, the core domain is in
reset, a core reset asserted while it was outstanding, or it names the table
during the sweep.
A read that ends with SLVERR returns 0.

Counters are 32 bits wide and stop at 0xFFFFFFFF. Writing any value to a
counter clears it. Unused register bits read 0.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x564C0100
     - design identifier
   * - 0x0004
     - ``STATUS``
     - RO
     -
     - bit 0 sweep running, bits 7:4 member up as the table sees it (bits
       15:12 inverted, one cycle later), bits 11:8 ``up_link_up``, bits
       15:12 member failed
   * - 0x0010
     - ``CR_WORDS``
     - counter
     - 0
     - credit words taken, bad ones included
   * - 0x0014
     - ``CR_BAD``
     - counter
     - 0
     - credit words dropped for class or reserved bits
   * - 0x0018
     - ``CR_NO_MATCH``
     - counter
     - 0
     - credit words that matched no port
   * - 0x001C
     - ``CR_MULTI_MATCH``
     - counter
     - 0
     - credit words that matched more than one port
   * - 0x0020 + 4m
     - ``MEMBER_FRAMES[m]``
     - counter
     - 0
     - frames sent by member m
   * - 0x0030 + 4m
     - ``MEMBER_DISCARDS[m]``
     - counter
     - 0
     - frames discarded at member m
   * - 0x0040
     - ``REFUSALS``
     - counter
     - 0
     - lookups refused
   * - 0x0044
     - ``MOVES``
     - counter
     - 0
     - entries whose member changed (failover and completed moves)
   * - 0x0400 + 4b
     - ``TABLE[b]``
     - RW
     - swept
     - entry of bucket b; a write records a move to ``wdata[1:0]``
   * - 0x1000 + 0x400g + 4a
     - partition g
     - see below
     -
     - register a of partition g

.. list-table:: Partition registers (word index a)
   :header-rows: 1

   * - a
     - name
     - access
     - reset
     - meaning
   * - 0x00 + p
     - ``ECID[p]``
     - RW
     - 0
     - bits 11:0, E-CID of port p; 0 means the port is not configured
   * - 0x04 + p
     - ``PORT_PCP[p]``
     - RW
     - 0
     - bits 2:0, PCP of untagged frames
   * - 0x08
     - ``PCP_MAP``
     - RW
     - see text
     - bits ``3i+2:3i``, traffic class of PCP i
   * - 0x10 + p
     - ``RX_FRAMES[p]``
     - counter
     - 0
     - frames of port p that joined a queue
   * - 0x14 + p
     - ``DROP_FRAMES[p]``
     - counter
     - 0
     - frames of port p that were dropped
   * - 0x18 + p
     - ``DROP_CAUSE[p]``
     - RO, write clears
     - 0
     - bits 5:0, causes seen since last cleared (table above). Any write
       clears every bit and ends without error.
   * - 0x20
     - ``FREE_CELLS``
     - RO
     - 128
     - free cells of the buffer; the cells of a dropped frame count as
       free from the cycle in which the drop is decided
   * - 0x40 + q
     - ``QUEUE_CAP[q]``
     - RW
     - 64
     - bits 7:0, most cells that queue q may hold
   * - 0x60 + q
     - ``QUEUE_WEIGHT[q]``
     - RW
     - 1
     - bits 3:0, grants per round; 0 acts as 1
   * - 0x80 + q
     - ``CREDIT[q]``
     - RO
     - 0
     - bits 11:0, credit of queue q in cells
   * - 0xA0 + q
     - ``QUEUE_CELLS[q]``
     - RO
     - 0
     - bits 7:0, cells of the frames waiting in queue q

Queue registers exist for ``q < 4 * NUM_TC``, and the rest of their ranges
are unmapped. The reset value of ``PCP_MAP`` maps PCP i to class
``(i * NUM_TC) / 8``. Cells of a frame count against its queue from the
frame's last byte until it is granted.

Resets
------

Each reset is held low for at least three ``clk`` cycles. Both resets are
asserted and released in step with ``clk`` inside the design. The signals
that a domain drives out are parked (valid and ready low) one cycle before
its flip-flops are cleared.

A core reset alone resets the partitions, the table pipeline, the member
egress stages, the credit decoder, the registers and counters, and starts
the sweep. Frames in the buffers are lost. ``agN_rx_ready`` and ``cr_ready``
are low meanwhile, and each uplink closes with one error word afterwards.
The AXI4-Lite slave goes on answering, with SLVERR for every access, and
so does an access that was outstanding when the reset asserted.

An AXI reset alone resets the AXI4-Lite slave and the ``axil_clk`` divider.
``aclk_phase`` stays low and ``axil_clk`` stops while it lasts. The
configuration, the table and the traffic are unchanged. A write that had
reached the core domain completes there, and its response is not given.
The AXI domain leaves reset only once the configuration bus is idle, so no
stale response follows. Its ready outputs stay low until then.

Scan and test
-------------

In normal operation ``test_mode`` and ``scan_en`` are 0. With ``test_mode``
high every clock gate is open and the reset synchronizers pass the reset
ports through. With ``scan_en`` high the chains shift one bit per cycle
from ``scan_in[i]`` to ``scan_out[i]``. While ``test_mode`` is low every
``scan_out`` bit of the top is held low.

Buffer
------

Each partition holds 128 cells of 64 bytes. Word w of a frame's cell c is
kept in bank ``w mod 4`` at address ``4c + w/4``, so one address in the four
banks holds four consecutive words. A cell is taken from the free map when a
frame's first byte of it arrives, and returned when the cell has been read
for the uplink or its frame was dropped. An oversize frame holds at most 24
cells until it is dropped, because storing stops after 24 cells. A dropped
frame's cells return to the free map one per cycle, so for up to 24 cycles
after a drop a new frame can be dropped for a full buffer while
``FREE_CELLS`` already counts them. Which free cell is taken, and the
order between a release and an allocation in the same cycle, are free. The
four ports share the write port by round robin, in an order that is free.

Throughput and latency
----------------------

Each partition takes one word per cycle into its buffer, which covers four
ports at line rate with the inserted tags. A frame's first word takes at
most six cycles from its buffer read to the uplink port when nothing else
contends. Each partition can feed all four members at once, one lane each,
so a slow member throttles only its own lane.

The workload run of the bench prints two figures. ``ingress_accept_pct``
is the number of frames delivered upstream as a percentage of the frames
offered, with all 16 ports at line rate with 60-byte frames (20 idle cycles
between frames), port j of every group mapped to member j and the uplink
MACs always ready. ``uplink_words_per_cycle_pct`` is measured after every
MAC's ready has been held low long enough to build a backlog of frames of
mixed sizes from all partitions and then released. For each member it is
100 times the words moved divided by the cycles from the member's first to
its last backlogged word, and the figure is the worst member's. Both must
be 100.

Partition ports
---------------

Every partition port is registered at the partition's edge, and every top
signal to a partition passes one register in ``vl_group_port``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and reset (from a top register)
   * - ``rx_valid``, ``rx_data``, ``rx_last``, ``rx_error``, ``rx_ready``
     - in, in, in, in, out
     - 4, 32, 4, 4, 4
     - access streams, as at the top
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - configuration request (word index a)
   * - ``cfg_ready``
     - out
     - 1
     - request taken, a one-cycle pulse
   * - ``cfg_rvalid``, ``cfg_rdata``, ``cfg_error``
     - out
     - 1, 32, 1
     - response to reads and writes
   * - ``crd_valid``, ``crd_ecid``, ``crd_tc``, ``crd_count``
     - in
     - 1, 12, 3, 12
     - credit broadcast
   * - ``crd_match``
     - out
     - 2
     - ports that matched: 0, 1, or 2 for more than one
   * - ``req_valid``, ``req_bucket``, ``req_cells``, ``req_words``
     - out
     - 1, 8, 5, 9
     - frame request
   * - ``rsp_valid``, ``rsp_grant``, ``rsp_member``
     - in
     - 1, 1, 2
     - grant or refusal
   * - ``eg_valid``, ``eg_data``, ``eg_last``, ``eg_bytes``
     - out
     - 4, 128, 4, 8
     - egress lane m in bits ``m``, ``[32m+31:32m]``, ``m``, ``[2m+1:2m]``
   * - ``eg_credit``
     - in
     - 4
     - one word credit for lane m
   * - ``done_valid``, ``done_discard``
     - in
     - 4, 4
     - completion of the partition's oldest frame on member m
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Reset. The partition's flip-flops are cleared one ``clk`` edge after
``rst_n`` falls and released one edge after it rises, because each unit has
a reset register of its own. The valid and ready outputs follow ``rst_n`` at
once, so they are parked one cycle before the clear. ``rx_ready`` is first
high in the cycle after the first ``clk`` edge at which ``rst_n`` is high,
because that edge raises it, and a byte in that cycle is taken. A request
at the pins in that cycle is taken too, and ``cfg_ready`` pulses for it two
cycles later, in the cycle after the third edge at which ``rst_n`` is high.
With ``test_mode`` high ``rst_n`` reaches every flip-flop directly.

Configuration bus. The top holds ``cfg_valid`` until ``cfg_ready``. Every
request taken gets one ``cfg_rvalid`` pulse within four cycles, with
``cfg_error`` for an unmapped address or a write to a read-only register
other than a counter or ``DROP_CAUSE``, and the top sends the next request
only after it.

Credit broadcast. ``crd_valid`` is a one-cycle pulse. Exactly two cycles
after it reaches the partition's pins, ``crd_match`` gives the number of the
partition's ports that matched, and 0 in every other cycle.

Frame request. ``req_valid`` is a one-cycle pulse with the head frame's
bucket, cells and words. The partition raises no other request until
``rsp_valid`` arrives, at most 32 cycles later. A grant names the member,
and the frame then belongs to egress lane ``rsp_member``. The top never
grants a fourth frame on one member to a partition before one of the first
three has completed.

Egress lanes. Lane m carries the partition's frames for member m in grant
order and sends a word only with a credit in hand. A lane that holds a
credit and a granted frame sends one word per cycle up to the frame's end.
After a core reset the top sends eight credits to each lane, one per
cycle, starting at the fifth ``clk`` edge after the reset ends inside the
top, so that they reach a partition that is already running, and then one
for each word that leaves its slot of the member FIFO. The
member FIFO keeps eight words for each partition and reads the four in the
member's grant order.

Completion. ``done_valid[m]`` pulses once for each of the partition's
frames on member m, in grant order, when its last word has moved or been
discarded. ``done_discard[m]`` marks a discarded frame, whose cells the
partition gives back to its queue's credit.
