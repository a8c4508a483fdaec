Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Every fault below was shown with
a failing case. The plan was then fixed, and the last column names the test
or run that must show the fix. R1 to R14 come from the first review of the
plan, C1 to C6 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One egress stream per partition and a blocking request: a member whose
       MAC holds ready low stalls every partition that picks it, and the
       other members idle while frames wait. A 2.5 Gb/s member paces all four
       ports of a partition.
     - serious
     - The top grants or refuses at once and a refused queue is skipped.
       Cells are striped over four banks, and each partition has one egress
       lane per member.
     - bench ``workload`` figures; bench ``stall`` (one member not ready for
       100 us, the others measured at one word per cycle)
   * - R2
     - A lookup held in the table pipeline for a pending move blocks the
       completion that would clear its count, and the pipeline stops.
     - serious
     - No request is held in the pipeline. It is refused and retried.
     - Murphi models; bench ``failover`` and ``table``
   * - R3
     - Forwarding from the write stage alone: lookups of one bucket one, two
       or three cycles apart read stale or undefined data, and the in-flight
       count drifts or wraps.
     - serious
     - Forward from the write stage and two retired writes.
     - Murphi pipeline model with those spacings; bench ``table``
   * - R4
     - A count that covers the current and the next frames holds a move for
       up to two frame times while the partition sends nothing.
     - moderate
     - Refuse that bucket only. The move waits for the old member's frames
       in flight.
     - bench ``failover`` reports the cycles from member return to move
   * - R5
     - The table SRAM is not reset. A core reset with frames in flight leaves
       counts that never drain, and power-up or scan shift leaves X members.
     - serious
     - A 256-cycle sweep after every core reset, with lookups refused and
       table accesses ending in SLVERR meanwhile.
     - bench ``core_reset``; four-state simulation
   * - R6
     - A core reset in mid-frame: the parser takes the rest of the frame as a
       new one, and the member egress leaves the MAC's frame open.
     - serious
     - Each parser waits for ``valid`` low after reset. Each member egress
       sends one word with last and error before its first frame.
     - bench ``core_reset``
   * - R7
     - Credit for a frame discarded at a failed member never returns, so its
       queue starves and fills the buffer.
     - serious
     - Discards are reported with the completion and refunded. Each queue
       has a cell cap.
     - bench ``failover`` (credit read back), bench ``errors`` (cap)
   * - R8
     - A core reset with a configuration access outstanding hangs the AXI
       bus. An AXI reset during one lets a stale response answer the next
       read.
     - moderate
     - SLVERR for the outstanding access. The AXI domain leaves reset only
       with the configuration bus idle.
     - bench ``core_reset`` and ``axi_reset``
   * - R9
     - A credit word with a class of ``NUM_TC`` or more aliases to a lower
       class. After reset every group's port k has the same E-CID, so one
       word credits four queues.
     - moderate
     - Such words are dropped and counted. E-CID 0 means unconfigured.
       Words that match several ports are counted.
     - bench ``credits``
   * - R10
     - At 1,440 x 1,500 um the storage alone puts the partition near 55%.
     - serious
     - The outline is set from the first synthesis.
     - floorplan check on the placed partition
   * - R11
     - Port stages and top logic on shallow trees arrive 0.6 to 0.9 ns before
       the partitions' registers, which breaks skew and hold at the
       partition inputs.
     - serious
     - Every top tree is delayed to within 0.1 ns of the partitions' mean
       register arrival.
     - flat timing at fast and slow in both modes; skew and insertion checks
   * - R12
     - ``axil_phase`` launched on ``clk`` but budgeted at 55% of
       ``axil_clk`` cannot meet timing.
     - moderate
     - Renamed ``aclk_phase``, on ``clk`` at 50%.
     - ``signoff run --early`` on the top
   * - R13
     - The member table at R90 has its Metal4 supply pins parallel to the
       Metal5 straps, so no via reaches them.
     - moderate
     - A macro grid of its own from TopMetal1.
     - sign-off macros and grid checks at the top
   * - R14
     - The 512x32 read path has about 0.5 ns left at slow, so a central
       capture bank or a late SRAM clock fails.
     - moderate
     - Capture each DOUT bit at its pin. The bank multiplexer follows the
       capture registers.
     - placed and routed timing of the DOUT paths at slow
   * - C1
     - With word credit by frame cells, a member FIFO keeps crediting a
       partition until it sees ``last``. The unused credits let that
       partition start its next frame while another partition is credited,
       and both drive the OR-merged lane.
     - serious
     - No OR merge. Each member FIFO keeps an 8-word slot per partition,
       credits each partition for its own slot only, and reads the slots in
       grant order. The request also carries the frame's words.
     - bench ``workload``, ``random`` (every upstream byte checked)
   * - C2
     - The next partition gets credit only after the current frame has
       entered the FIFO, and its first word arrives seven cycles later. The
       FIFO cannot refill, and a member falls to 71% on 17-word frames.
     - serious
     - The next partition's slot fills while the current frame drains, so
       a partition change costs no cycle.
     - bench ``workload`` (``uplink_words_per_cycle_pct``)
   * - C3
     - A short link failure: the link returns while an earlier frame of a
       flow is still queued at the member, and it leaves after a newer frame
       that was moved to another member.
     - serious
     - A member stays failed until its link is up and every frame granted
       to it before the failure has been discarded.
     - Murphi message model; bench ``failover`` (short outage)
   * - C4
     - An asynchronous reset of one domain clears its flip-flops at any time
       against the domain that runs on, so the core can capture a half
       cleared configuration write, and the uplink MACs see changing
       signals.
     - serious
     - Both resets are asserted and released in step with ``clk``, and each
       domain parks its outgoing valid and ready one cycle before its
       flip-flops are cleared.
     - bench ``core_reset`` and ``axi_reset``; reset paths timed in
       sign-off
   * - C5
     - Every frame starts in bank 0, so a lane on a rotating bank schedule
       waits up to three cycles at each frame boundary, and one partition
       reaches 17 words in 20 cycles.
     - serious
     - A lane reads a whole row of four words in one cycle into a
       16-word lane buffer, so it reads faster than it sends.
     - bench ``workload`` and ``stall``
   * - C6
     - A second member failure records the failed member as the pending
       target and overwrites the first one, so buckets never go back to
       their original member.
     - moderate
     - When a pending move is already recorded, failover changes only the
       current member.
     - Murphi message model; bench ``failover`` (second failure)
   * - C7
     - One partition sends back-to-back 60-byte frames (17 words) to one
       member. With two frames of a partition in flight on a member, the
       loop from a completion through the next request and grant to the
       next first word at the member takes about 23 cycles, while the one
       frame left covers 17, so the member reaches 82% (544 words in 663
       cycles in the bench's workload run).
     - serious
     - Three frames of a partition in flight on a member. Each lane keeps
       three frames awaiting completion, and each member's grant order holds
       twelve.
     - bench ``workload`` (back-to-back frames of one partition, 544 words in
       544 cycles)
