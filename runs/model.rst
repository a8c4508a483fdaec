Models of the member table
==========================

We check the member table in two Murphi models before its RTL is written.
``failover.m`` models the failover protocol as messages between the
partitions, the table and the member egress stages. ``pipeline.m`` models
the four-stage table pipeline cycle by cycle against a sequential reference
table. Both are checked with Rumur v2025.02.02 through ``make model``, which
generates the verifier, compiles it with ``cc -O2 -mcx16`` and runs it on
four threads with a limit of 300 s for each configuration. The build files
and the full logs are in ``build/model``. The whole run, with the faulty
variants below, takes about 7 min 20 s. Run again on the frozen RTL's rules
at the sixth build, every configuration reached the same number of states
with the same verdicts, each faulty variant failing on its expected
property. Its times were 1.2 to 1.8 times those below, with the machine
busy with layout runs.

Protocol model
--------------

Two partitions send frames of one or two buckets over two or three members.
A partition asks for any bucket whenever it has no lookup outstanding, so
every order in which the queues and the weighted round robin could present
buckets is covered, and a refused frame keeps its sequence number until it
is granted. The table serves one message at a time and follows the lookup
steps of the interface specification (section "Member table and failover").
A grant enters the grant-order record of its member at once, and the frame
can leave only after the partition has taken the grant. Each member sends or
discards its oldest frame and returns a completion. The environment can
drop a link twice, raise any link that is down, write one entry once and
assert one core reset.

The checks are these:

* ownership: a member that is not failed holds frames of the buckets whose
  current member it is, and a frame is sent only by that member;
* order: the frames of one partition and bucket that are sent leave in
  sequence order;
* data: each in-flight count equals the bucket's frames granted and not
  completed, the count of each partition on each member equals its frames
  there, and no count wraps;
* the entry keeps the member that software or the sweep chose, as its
  current member or as its pending target;
* a member whose link is down is failed;
* every message that arrives is one that its receiver expects;
* no state other than the idle one has no move, and from every state all
  frames can complete and every failure whose link is up can clear
  (Rumur ``liveness``). With no frame in flight every pending move
  completes at the next lookup of its bucket.

Cover points make each configuration fail unless it reaches the cases that
matter, for example a frame sent while an older frame of its flow still
waits at a failed member.

.. list-table:: Protocol configurations
   :header-rows: 1

   * - configuration
     - members
     - buckets
     - frames per partition
     - frames per partition and member
     - states
     - time
     - result
   * - ``failover_three_members``
     - 3
     - 1
     - 3
     - 1
     - 4,327,114
     - 111 s
     - no error
   * - ``failover_two_buckets``
     - 2
     - 2
     - 2
     - 1
     - 2,766,302
     - 52 s
     - no error
   * - ``failover_frame_limit``
     - 2
     - 1
     - 3
     - 2
     - 2,348,743
     - 52 s
     - no error

The design allowed two frames of a partition on a member when these models
were run. It now allows three (design review case C7); the models were not
run again with three, because the refusal at the limit is the same rule with
a larger number and the state space at three frames would not finish in the
five minutes a configuration may take. Only the last
configuration uses that limit, because with three frames per partition the
two others do not finish in time. With two members the cover point for a
failover that keeps a pending target cannot be reached, and with three
members and two link falls a lookup always finds a member up, so these two
points are not checked there.

Pipeline model
--------------

The SRAM is read at the end of stage 1, its data is captured at the end of
stage 2, stage 3 computes the new entry and stage 4 writes it at the end of
its cycle. An operation therefore misses the writes of the three operations
ahead of it, and the write of the third one lands on the same clock edge as
its read, which then returns undefined data. Stage 3 forwards from the entry
in stage 4, then from the write of the previous cycle, then from the write
of the cycle before, and only then takes the SRAM data. Every operation
writes its entry back, changed or not, and the history shifts every cycle.
The sweep writes go through the same stages, and lookups and software
accesses are refused at stage 1 while the sweep issues its writes.

Requests wait at stage 1 and are taken in the order completion, lookup,
software access. New requests and one member change can arrive in any
cycle. At stage 3 each operation compares the entry that it sees with the
reference table, which takes the operations one at a time in pipeline
order. We also check that no undefined read value is used, that the SRAM
with the write in progress equals the reference, that no count wraps and
that the frame counts of the partition agree with the frames granted.

.. list-table:: Pipeline configurations
   :header-rows: 1

   * - configuration
     - buckets
     - members
     - frames on a member
     - member changes
     - states
     - time
     - result
   * - ``pipeline_one_bucket``
     - 1
     - 2
     - 2
     - yes
     - 1,329,132
     - 39 s
     - no error
   * - ``pipeline_two_buckets``
     - 2
     - 2
     - 1
     - no
     - 4,254,819
     - 117 s
     - no error

In the one-bucket run, the three forwarding sources were each used
(23,876,568, 6,009,528 and 747,840 times), and a read that met a write was
replaced by forwarded data 15,599,808 times.

Faulty variants
---------------

Each check was seen to fail on a known fault. ``make model`` runs these
variants on one thread and passes only when each reports its error. The
traces below are the shortest ones and each is a testbench case.

.. list-table::
   :header-rows: 1

   * - variant
     - fault
     - error reported
   * - ``failover_no_latch``
     - a member stops being failed when its link rises
     - ownership invariant
   * - ``failover_no_latch_order``
     - the same, with the ownership check off
     - frames sent out of order
   * - ``failover_latch_on_words``
     - the failure clears when no words of a granted frame are at the member
     - ownership invariant
   * - ``failover_overwrite_target``
     - a failover always records the failed member as the pending target
     - the entry loses the member software chose
   * - ``failover_overwrite_target_no_move``
     - the same, with no software write
     - the entry loses the member the sweep chose
   * - ``failover_uncounted_discard``
     - a discard does not lower the in-flight count
     - data invariant
   * - ``failover_stalled_discard``
     - a failed member holds its frames instead of discarding them
     - deadlock
   * - ``failover_stalled_progress``
     - the same, with deadlock detection off
     - liveness
   * - ``pipeline_short_history``
     - stage 3 keeps one retired write
     - undefined table data used
   * - ``pipeline_no_stage4_forward``
     - stage 3 does not forward from stage 4
     - stale entry seen

The short outage (``failover_no_latch_order``) goes as follows. Partition 1
is granted frame 0 of bucket 0 on member 0 and the frame waits there. It
asks for frame 1 of the same bucket, and the link of member 0 falls. The
lookup moves bucket 0 to member 1 with member 0 as the pending target and
grants frame 1 there. Member 1 sends frame 1. The link of member 0 rises
before frame 0 was discarded, and member 0 sends frame 0 after frame 1.
With the latch, member 0 stays failed until frame 0 is discarded.

The latch must count frames from their grant. In ``failover_latch_on_words``
partition 1 is granted frame 0 on member 0, but the grant has not yet reached
the partition, so no word of the frame is at the member. The link of member
0 falls, partition 0 gets bucket 0 moved to member 1, the link rises, and
the failure clears with frame 0 still to come. Member 0 would then send a
frame of a bucket that now belongs to member 1.

The double failure (``failover_overwrite_target_no_move``) goes as
follows. Member 0 fails, and a lookup of bucket 0
moves it to member 1 with target 0. Member 1 fails, and the next lookup moves
the bucket to member 2. The faulty rule sets target 1, so the bucket never
returns to member 0. In ``failover_overwrite_target`` the shortest trace
takes a software move to member 1 while members 0 and 1 are both down,
which the faulty rule then replaces by target 0.

In ``pipeline_short_history`` the sweep write of bucket 0 is issued in
cycle 0, and a software write of bucket 0 is issued in cycle 3. Its read
lands on the edge of the sweep write and returns undefined data, and with
one retired write that data reaches stage 3. In
``pipeline_no_stage4_forward``, which starts with the sweep done, software
writes of bucket 0 in cycles 0 and 1 (to member 1, then to member 0) make
the second see the entry without the first one's pending move.

What the models leave out
-------------------------

The protocol model has no credits, no words or partial frames, no cell
buffer, no MAC ready and no timing. It does not model the weighted round
robin or the 64-cycle retry, since a partition may ask for any bucket at any
time. Per-flow order is checked per partition and bucket, so two queues
with the same bucket count as one flow, which is stricter. At most three
frames per partition, two link falls, one software write and one core reset
are explored. While a reset is still possible every state can drain through
it, so the liveness check is strong only in the states after the reset.

The pipeline model has one partition, one completion port and at most two
buckets. Member failures are free inputs without the latch, and the
two-bucket run keeps every member up to fit the run time. AXI4-Lite timing,
the counters and the arbitration between partitions and between members are
not modelled.
