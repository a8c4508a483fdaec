RTL repairs after layout
========================

Three defects were found in the RTL after both levels had been laid out
and signed off. Each was repaired at its cause in commit af9a245, and each
has a test in the project's own benches that fails on the RTL before the
repair (commit 6a6684e) and passes after it. The repairs change the RTL of
both levels, so both were laid out again from synthesis (run records of
the eighth build).

Signed two-bit indices
----------------------

The buffer writer's port round robin, the reader's lane and refund round
robins and the reader's row rotation indexed their vectors with
``2'(int'(pointer) + step)``. A size cast keeps the signedness of its
operand (IEEE 1800-2017, 6.24.1), so the index was a signed two-bit value,
and 2 and 3 read as -2 and -1, outside ``[3:0]``. Verilator selects the
in-range entry, so the benches passed, and synthesis replaced the unknown
multiplexer input by the other one, so the netlists worked. In Icarus the
frames of access ports 2 and 3 were never stored and the uplink data went
unknown. The indices are now ``logic [1:0]`` sums of the pointer and a
two-bit step.

The four-state check used to hold every ``rx_valid`` at 0. It now
configures every port, sends two frames on each of the 16 access ports and
requires each to leave on the uplinks with defined data, ``last`` and
``bytes``.

::

   before: XCHECK group G port P: 0 of its 2 frames left on the uplinks (all 16 ports)
           XCHECK FAIL: 983 unknown or wrong values
   after:  XCHECK PASS after 1440 cycles

Egress lanes that ran dry
-------------------------

A lane asked for a row only with at most 4 of its 8 buffer words stored or
in flight. A row arrives three cycles after its pick and one round robin
serves the four lanes, so a lane that was not picked within one cycle of
asking ran out of words inside a frame. With three or four lanes streaming
this happened a few times in a thousand cycles, and the top's
``uplink_words_per_cycle_pct`` came out at 99.92 on 2 of 12 backlog sets.
The lane buffer now holds 16 words and a lane asks at 12 or fewer, which
covers the read latency and the longest wait for the round robin (Plan of
VOLTRI-LAG, "Cell buffer and egress lanes"). The member FIFO's slot stays at 8 words.

The partition bench's workload run now ends with two backlogs of 60 to
400-byte frames drained over all four lanes with each credit returned in
the next cycle, and fails on any cycle without a word inside a frame. The
top bench's workload run ends with 3,000 cycles of all 16 ports at line
rate to their own members and fails on a member that pauses inside a frame
while its MAC is ready.

::

   partition before: CHECK FAILED cycle 8772: lane 2 eg_valid low after word 31 of frame ...
                     (11 failures), BENCH FAIL
   partition after:  49 frames in 3896 cycles, 726 of them with three or four lanes
                     inside a frame, 0 pauses, BENCH PASS
   top before:       CHECK FAILED cycle 6545: member 2 valid low after 192 bytes of a frame
                     while its MAC is ready (and at 7511 and 8199), BENCH FAIL
   top after:        205 frames, 0 pauses inside a frame in the workload run, BENCH PASS

The top-level check fails on the old RTL with the bench's fixed seed 1; with
seeds 3 and 6 the member FIFOs hid every lane pause over 8,000 cycles, so
the partition's check is the one that finds this defect reliably.

Access ready after a core reset
-------------------------------

In the partition ``rx_ready`` rose at the first edge that saw ``rst_n``
high, while ``rx_valid_q`` was held by the unit reset and the parser armed
only on a cycle with its registered ready high and valid low. It never saw
the valid-low cycle before the first ready cycle, so a frame that started
in that cycle was ignored. At the top, ``vl_group_port`` registered the
partition's ready once more while ``rx_valid`` passes one register, so
``agN_rx_ready`` rose one cycle after the first cycle whose byte the
partition took. Now ``rx_valid_q`` runs through the reset, the parser arms
on valid low alone, and ``agN_rx_ready`` rises one edge after the core
reset, so at both levels ready rises in the first cycle whose byte is
taken. An assertion in ``vl_group_port`` holds the partition's ``rx_ready``
one edge behind the top's.

::

   partition before: CHECK FAILED cycle 230: frame from the first cycle of rx_ready:
                     DROP_FRAMES[1] (register 00000015) reads 00000000, expected 00000001
   top before:       CHECK FAILED cycle 6567: group 1 port 1, first byte in the last cycle
                     before rx_ready rose: DROP_FRAMES (00001454) reads 00000001, expected 00000000
   after, both:      BENCH PASS

The partition bench's reset runs used to drop ``valid`` for the cycle in
which ``rst_n`` rose, in the middle of a frame cut by the reset, which a
port now rightly reads as the start of a new frame. A cut frame now keeps
``valid`` high up to the first edge, as a MAC that goes on sending would.

Bench length
------------

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - partition ``workload``
     - 6,817
     - 10,829
   * - top ``workload``
     - 6,135
     - 9,919
   * - top ``core_reset``
     - 10,428
     - 11,216
   * - four-state check
     - 558
     - 1,440

The partition's benches grew by about 4% and the top's by about 3% in all.
