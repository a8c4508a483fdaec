Mutants of voltri_group and voltri_lag
======================================

The sign-off command's mutants check draws 30 mutants over a level's RTL
and 20 more in its control logic, runs the top-level bench and any extra
bench on each and asks that 85% and 70% of them make a run fail. With the
bench of the RTL freeze the partition stood at 24 of 30 (80%) and 20 of 20.
Six of the 30 survived: 10, 16, 20, 23, 24 and 30. A longer fill of the
``errors`` run catches 24, and a bench of the partition alone catches 16.
The top stood at 29 of 30 and 19 of 20, and two more cases in the ``table``
run now catch its survivor 29 and its mutant 2.

Mutant 24
---------

Mutant 24 clears bit 1 of the cell number that the queue manager writes
into one row of its next-frame memory, the row of cell 117. It shows only
when a frame with head cell 117 waits in a queue and a frame whose head cell
has bit 1 set joins the queue behind it. No run built that layout.

The cell sweep of the ``errors`` run ends with all 128 cells of every
partition held. It now fills 117 of them first, 27 from port 0 and 30 from
each other port, and then port 0 adds a two-cell and a nine-cell frame to
its top-class queue. The free map hands out the lowest free cell, so the two
frames start at cells 117 and 119, and the buffer ends full as before. With
the mutant the link from cell 117 names cell 117 itself, the queue sends its
two-cell frame again, and the run fails::

    CHECK FAILED cycle 22117: member 0 sent frame 1275068670 (group 3 port 0,
    88 bytes, queue 1, bucket 68), which is FS_DELIVERED

The same failure was seen first on a copy of the RTL with that one row's
write changed, built outside the repository. The check is the usual one,
that every frame leaves once and intact. Only the layout rests on the free
map's choice, which Interface of VOLTRI-LAG (section "Buffer") leaves free,
so a change of that choice would need a new fill to keep this mutant caught.
The ``errors`` run grows from 24,637 to 25,681 cycles.

Mutant 16
---------

Mutant 16 drops the reset of ``eg_data`` in the partition's egress lanes
(``u_reader``, rtl/group/vg_buffer_reader.sv line 291). As drawn it takes
the reset from lane 1 only, ``eg_data[63:32]``, which then holds its last
word, or its start value, while the partition is in reset.

The top never stores lane data without ``eg_valid``, so the top-level bench
cannot see this. The value is still fixed at the partition's pins. Interface
of VOLTRI-LAG (section "Partition ports") says that every partition port is
registered at the partition's edge, and its "Reset." paragraph says that the
partition's flip-flops are cleared one ``clk`` edge after ``rst_n`` falls and
released one edge after it rises. So every output is 0 while the partition
is held in reset, whatever its valid. A check of that from the top bench
would have to read the partition's pins inside ``dut``, which the sign-off
command refuses.

We added tb/voltri_group_reset_tb.sv, a short bench whose ``dut`` is
``voltri_group`` itself, as an ``[[extra_bench]]`` of signoff/voltri_group.toml
and signoff/voltri_group_eco.toml, with the runs ``+seed=1`` and ``+seed=2``.
It drives only the partition's ports and checks two resets. In the first,
after power-on, every output but ``scan_out`` must be 0 from the first edge
with ``rst_n`` low. ``scan_out`` is left out because once the chains are
stitched its bit 0 comes from a scan flip-flop without reset. In the second,
one port's E-CID is written over the configuration bus, its queue gets
credit for exactly the frame's cells, and a 400-byte frame is sent. The
bench answers the request with a grant to one lane, gives that lane eight
credits and then one for each word, and checks the words against the
tagged frame. After 24 of the 102 words, with ``eg_valid`` high and
``eg_data`` not 0 on that lane, ``rst_n`` falls for eight edges and every
output must again be 0 from the first one. After the release ``rx_ready``
must be high from the first edge, ``ECID`` and ``FREE_CELLS`` must read 0
and 128, and a 100-byte frame on another port must be requested and leave
whole on another lane. The seed picks the ports and lanes, and seed 1 puts
the busy frame on lane 1. While ``rst_n`` is low every input but the test
pins carries random values. Each run takes 686 cycles.

``rst_n`` starts high for four cycles and then falls, as in the top bench.
The configuration registers sit behind a clock gate and are cleared only by
the falling edge of their unit reset, so a reset held low from time zero
leaves ``QUEUE_CAP`` at 0 in a simulation that starts from zeros, and the
first frame is dropped against its queue cap.

With the mutant the reset bench fails. The mutant runs start from all ones,
so lane 1 already shows ones at the first edge of the power-on reset, as in
build/so-rb-group-mut/mutants/runs/16.log of the mutants run (run
``seed=2``)::

    CHECK FAILED cycle 5: outputs not 0 at edge 1 with rst_n low:
    eg_data 0000000000000000ffffffff00000000

The same mutant with ``+seed=1``, run with the command of runs/16.log.cmd
on the bench that run built (build/so-rb-group-mut/mutants/bench1/seed=1.sh),
also fails in mid-traffic, where lane 1 holds a word of the frame::

    CHECK FAILED cycle 482: outputs not 0 at edge 1 with rst_n low:
    eg_data 00000000000000004c99808400000000

Results with the reset bench
----------------------------

The figures before and after the change for mutant 24 came from these runs::

    signoff run signoff/voltri_group.toml --only bench,mutants -j 3
    signoff run signoff/voltri_lag.toml --only bench,mutants -j 3
    signoff run signoff/voltri_group.toml --only coverage -j 3
    signoff run signoff/voltri_lag.toml --only coverage -j 3

The partition's figures with the reset bench came from these::

    signoff run signoff/voltri_group.toml --only design,bench --out build/so-rb-group-bench -j 3
    signoff run signoff/voltri_group.toml --only mutants --out build/so-rb-group-mut -j 4
    signoff run signoff/voltri_group.toml --only gatesim --out build/so-rb-group-gates -j 4
    signoff run signoff/voltri_group.toml --only coverage --out build/so-rb-group-cov -j 3
    signoff run signoff/voltri_group_eco.toml --only mutants --out build/so-rb-eco-mut -j 4

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all, freeze bench
     - with the ``errors`` fill (24)
     - with the reset bench (16)
     - control
   * - ``voltri_group``
     - 24 of 30 (80%)
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
     - 20 of 20
   * - ``voltri_lag``
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - not run
     - 19 of 20 (95%)

The reset bench is a bench of the partition, so the top's configuration
does not run it and its figures stand as before. The ECO configuration has
the same RTL and benches. It caught 25 of 30 in its whole sign-off run
(runs/signoff/voltri_group_eco.txt) and now catches 26 of 30 and 20 of 20,
in the last run above. In both partition runs mutant 15 was proved
equivalent and replaced, and the other survivors are 10, 20, 23 and 30. The
mutants check passes, and the rows of both partition configurations are
removed from signoff/pending, since nothing fails under them.

The sign-off command counts an ``[[extra_bench]]`` for the mutants and
coverage checks, but not at a release. There the design's own bench binds,
and alone it still catches 25 of 30 (83.3%), below the bar of 85%, as both
mutants runs note. A release of the partition therefore still needs the
design's own bench to catch one more mutant.

The ``bench`` check runs the design's own bench only, and all eleven runs
pass in the partition's run (28 s), as they did at both levels in the
earlier runs. Coverage stays at 100% of lines and branches, 1,042 lines and
361 branches in the partition's coverage run above, which notes that the
design's bench alone reaches the same, and 1,775 and 636 in the top's
earlier run. The gate-level bench passes on the synthesized and the final
partition netlist, 22 of 22 in 235 s. That check also runs the design's
bench only. We built the reset bench by hand on the two flattened netlists
that the gatesim run wrote (gatesim/synth/flat.sv and
gatesim/final/flat.sv), with the check's Verilator options, and both seeds
passed from three random starts and from all ones. The mutants run took
160 s and the coverage run 40 s. Gate-level simulation was not run at the
top, which has no final netlist yet.

Mutant 29 of the top
--------------------

Mutant 29 of the top's draw clears bit 0 of the failover target where the
modify stage of ``vl_member_table`` picks the in-flight flag for step 5
(rtl/top/vl_member_table.sv line 332). A lookup that fails over to member 1
then tests the partition's frames on member 0, and one to member 3 those on
member 2. It shows when a failover lands on an odd member on which the
partition already has three frames in flight and has fewer on the member
below it. No run built that case.

Interface of VOLTRI-LAG, section "Member table and failover", gives the
outcome in steps 4 and 5. The entry moves to the next member that is up,
with the failed member as its pending target, and the lookup is refused when
the partition has three frames in flight there, the move staying. The
``table`` run now builds that case after its section on pending moves.
Member 0's link falls with nothing in flight, member 1's MAC is held not
ready, and partition 1 sends three 200-byte frames of bucket 13 (member 1)
and then a 100-byte frame of bucket 28 (member 0), all from one queue. After
150 cycles ``TABLE[13]`` must show three frames in flight, ``TABLE[28]``
member 1 with a move pending to member 0 and no frame in flight, and the
last frame must still wait. Once the MAC is ready again the four frames
leave on member 1, ``TABLE[28]`` keeps its pending move, and after member 0
returns the next frame of bucket 28 completes the move and leaves on member
0. The section adds 1,178 cycles.

With the mutant the lookup reads partition 1's count on member 0, which is
0, and grants a fourth frame. The partition's lane has room for three, so a
waiting entry is overwritten and one frame leaves twice. From
build/so-mut-top-after/mutants/runs/29.log::

    CHECK FAILED cycle 4955: failover refused: TABLE[28] (00000470) reads
    00000025, expected 00000005
    CHECK FAILED cycle 5113: member 1 sent frame 1275068461 (group 1 port 3,
    100 bytes, queue 6, bucket 28), which is FS_DELIVERED

The same failure was seen first on a copy of the RTL with line 332
changed, built outside the repository without assertions, as the mutants
check builds it. With assertions the arbiter's own check of three frames in
flight stops the run at the fourth grant.

Mutant 2 of the top
-------------------

The run above catches 29 but leaves mutant 2, which the freeze bench had
caught. Mutant 2 inverts bit 2 at the output of the head-bucket register of
queue 3 in ``u_group3`` (rtl/group/vg_queue_manager.sv line 261). The
register holds its value through that output, so the bit toggles in every
cycle while the head frame waits, and the request carries the frame's
bucket or its neighbour four away depending on how long the frame waited.
The freeze bench caught it only by chance, when a random flow of bucket 31
in the ``table`` run's refusal rounds asked for bucket 27, one that the run
had moved. The new section draws more random numbers ahead of those rounds,
so their flows changed.

The ``table`` run's first section already asks every queue of every
partition for the bucket of its own head frame, with buckets that no bucket
one bit away shares a member with. Its lookups meet, so how long each frame
waits depends on the others. A second round now sends one more frame on
each of those flows, with the credit in place first and the eight frames of
a partition ending 80 cycles apart, so each request leaves an idle
scheduler three edges after its frame joins. With the mutant, from
build/so-mut-top-final/mutants/runs/2.log::

    CHECK FAILED cycle 1919: frame 1275068476 (group 3 port 1, 60 bytes,
    queue 3, bucket 165) left on member 1, expected member 2

The round adds 624 cycles, and the ``table`` run now takes 12,987 cycles
against 11,185 before both changes.

Results
-------

We ran the function checks of both levels before the changes, after the
first, and after both, and then coverage of both levels and the mutants of
both ECO configurations::

    signoff run signoff/voltri_group.toml --only design,bench,mutants -j 3 --out build/so-mut-group
    signoff run signoff/voltri_lag.toml --only design,bench,mutants -j 3 --out build/so-mut-top
    signoff run signoff/voltri_lag.toml --only design,bench,mutants -j 3 --out build/so-mut-top-after
    signoff run signoff/voltri_group.toml --only design,bench,mutants -j 3 --out build/so-mut-group-after
    signoff run signoff/voltri_lag.toml --only design,bench,mutants -j 3 --out build/so-mut-top-final
    signoff run signoff/voltri_group.toml --only design,bench,mutants -j 3 --out build/so-mut-group-final
    signoff run signoff/voltri_group.toml --only coverage -j 3 --out build/so-cov-group-final
    signoff run signoff/voltri_lag.toml --only coverage -j 3 --out build/so-cov-top-final
    signoff run signoff/voltri_group_eco.toml --only mutants -j 3 --out build/so-mut-group-eco
    signoff run signoff/voltri_lag_eco.toml --only mutants -j 3 --out build/so-mut-top-eco

.. list-table::
   :header-rows: 1

   * - level and draw
     - before (so-mut-group, so-mut-top)
     - failover case (so-mut-group-after, so-mut-top-after)
     - both cases (so-mut-group-final, so-mut-top-final)
   * - ``voltri_group``, all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - ``voltri_group``, all, own bench alone
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
   * - ``voltri_group``, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - ``voltri_lag``, all
     - 29 of 30 (96.7%), survivor 29
     - 29 of 30 (96.7%), survivor 2
     - 30 of 30
   * - ``voltri_lag``, control
     - 19 of 20 (95%), survivor 97
     - 19 of 20 (95%), survivor 97
     - 19 of 20 (95%), survivor 97

The partition's survivors are 10, 20, 23 and 30 in all three runs. Its draw
has no mutant in the top's RTL, and the new cases did not move any of its
verdicts. Every run of the design's bench passed in all six runs, and the
mutants check passed in each. The ECO configurations differ from the base
ones only in their databases, decks and frozen checks, and their mutants
runs give the same verdicts: 26 of 30 and 20 of 20 for the partition, with
the same four survivors and 25 of 30 by its own bench, and 30 of 30 and 19
of 20 for the top.

Coverage stays at 100% of lines and branches on both levels, 1,042 lines
and 361 branches in the partition (the design's bench alone reaching the
same, as the run notes) and 1,775 lines and 636 branches in the top.
Gate-level simulation was not run on the changed bench. The ``table`` run
is the only one that changed, and the other ten runs are as before.

Release
-------

``signoff help function`` says that an ``[[extra_bench]]`` counts for the
coverage and mutants checks but not at a release, and every partition
mutants run above notes that 83.3% "by the design's own bench alone" is
"what binds at a release". That is still so with signoff 1.6d. At a release
the partition's mutants check is therefore judged on the top-level bench
alone, which catches 25 of 30 (83.3%) against the bar of 26 (85%), so a
release of the partition fails that check. Its control draw, 20 of 20, and
its coverage pass on the design's bench alone.

No case in the top-level bench can close the gap. It sees the partition
only through the top's ports, and of the five mutants it misses, 16 shows
only at the partition's own pins (the top stores ``eg_data`` only with
``eg_valid``) and the other four show at no port at all (below). The
figure rises only if the partition's own bench becomes one whose ``dut`` is
``voltri_group``, in the design file of the partition, and that bench
catches 26 of the 30 by itself. It would have to carry the traffic,
configuration, credit and completion checks that the top-level bench makes
now, as well as the reset checks of the reset bench. A proof of any of the
four survivors within the check's time would also do it, since a proved
mutant is replaced. The top has no extra bench, so its figures bind at a
release as they stand.

Bench of the partition
----------------------

The partition now has a bench of its own, tb/voltri_group_tb.sv with its
tests in tb/voltri_group_tests.svh, and it is the bench of
designs/voltri_group.json. Its ``dut`` is ``voltri_group`` itself, and the
bench plays the top's side of every partition port as Interface of
VOLTRI-LAG describes it (sections "Partition ports", "Partition registers",
"Credit return", "Scheduling" and "Buffer"). It answers each request with a
grant or a refusal, never lets a partition have more than three frames in
flight on one member, keeps an eight-word slot for each egress lane with one
word credit returned for each word that leaves it, and sends the
completions, some of them as discards. Every word on a lane is compared with
the tagged frame in grant order. A request must match the head frame of a
queue and fit its credit, a refused queue must not be asked for again within
64 cycles unless a completion came in between, ``crd_match`` must follow
each credit word by exactly two cycles, and every output must be 0 from the
first edge with ``rst_n`` low. At the end of each run the counters, free
cells, queue cells and credits are read over the configuration bus and
compared with the bench's model. A request does not name its queue, so the
bench keeps the bucket and word count of waiting frames distinct between
queues, and lengthens a frame by a word when they would clash.

The two runs of the reset bench are now the runs ``reset`` with seeds 1 and
2, and they catch mutant 16 on their own. The ``[[extra_bench]]`` entries of
signoff/voltri_group.toml and signoff/voltri_group_eco.toml and
tb/voltri_group_reset_tb.sv are removed, so the figures below are also
those that bind at a release.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - cycles
   * - ``smoke``
     - register map, the 86 reference cases, IP headers on every port,
       frames that end on a hashed byte, counters cleared by a write
     - 7,941
   * - ``workload``
     - all four ports at line rate with mixed frames of both classes, all
       four lanes busy
     - 6,817
   * - ``stall``
     - traffic while lane 2, then lanes 0 and 3, take no words
     - 7,108
   * - ``credits``
     - weighted round robin at weights 3 and 1, 0 and 2, 15 and 1, head of
       line, credit matches and saturation
     - 6,725
   * - ``errors``
     - every drop cause, queue caps, a full buffer, the cell sweep of
       mutant 24
     - 26,633
   * - ``refusals``
     - every request refused for 600 cycles, a completion ending a wait,
       discards with their give-back
     - 5,061
   * - ``reset``, seeds 1 and 2
     - outputs in reset at power-on and with a lane busy, a reset in test
       mode with traffic running
     - 3,252 and 2,550
   * - ``random``, seeds 1 and 2
     - random configuration, frames, refusals, discards and lane stalls
     - 13,204 and 12,961

The ten runs take 92,252 cycles and 1.6 s of simulation in all, the longest
(``errors``) 0.3 to 0.5 s, and every run prints its length as ``FIGURE
cycles``, the ``workload`` run's being the figure. The first mutants run
of the new bench caught 25 of 30 and 19 of 20. Its survivor 14 leaves the last byte out of port 1's bucket
when that byte is hashed, and ``smoke`` now sends on every port IPv4 and
tagged IPv6 frames of 60 to 64 bytes, most of them ending on a port
number. Control survivor 107 stops one queue's refusal timer, so that only a completion
unblocks the queue, and ``refusals`` now refuses all eight queues and asks
that each is retried at least seven times in 600 cycles. The figures come
from these runs::

    signoff run signoff/voltri_group.toml --only design,bench --out build/so-bench-3 -j 3
    signoff run signoff/voltri_group.toml --only mutants --out build/so-mut-4 -j 3
    signoff run signoff/voltri_group.toml --only coverage --out build/so-cov-4 -j 3
    signoff run signoff/voltri_group_eco.toml --only gatesim --out build/so-gates -j 3

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 10 of 10 runs pass
   * - mutants, all
     - 26 of 30 (86.7%), survivors 10, 20, 23 and 30
   * - mutants, control
     - 20 of 20
   * - coverage
     - 1,037 of 1,037 lines, 359 of 359 branches
   * - gatesim (ECO netlists)
     - 20 of 20 pass

Mutants 15 and 96 were proved equivalent and replaced, as before. The four
survivors are those of the table below, whose reasons hold at the
partition's ports as well, so no partition bench can catch them.

The gate-level check runs the same bench on the ECO's synthesized and final
netlists, from three random starts and from all ones, and all ten runs pass
on both. It took 236 s.

The coverage run above failed on one item alone: the exclusion of
``voltri_sync``'s reset arm matched no point, since the partition's bench
builds no top and so no instance of that module. The exclusion and the
entry of the top's table SRAM, which only the top-level bench needed, are
removed from both partition configurations. With them gone, the function
checks of the partition pass together (``signoff run
signoff/voltri_group.toml -j 3 --only lock,design,bench,mutants,coverage
--out build/so-s7-gfunc``): lock, design, coverage (3 of 3 items), bench
(13 of 13) and mutants (26 of 30, 20 of 20), with bench_cycles 6,817.

Survivors left
--------------

No sequence at any port can show the five survivors below, so no bench can
catch them. The first four are the partition's (build/so-mut-group-final),
the last is in the top's control draw (build/so-mut-top-final).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 10
     - the clock gate of the info rows of cells 16 to 31 takes the inverted
       clock
     - The kit's gate latches its enable while its clock pin is low, so it
       now latches during the high half of ``clk`` and its output rises at
       the falling edge. The enable, row select and data all come from
       flip-flops, so the row is written half a cycle early with the value
       that the rising edge would write. A row is read only for the frame
       that ``next_frame`` names at a head reload, and that link is written
       at the same edge as the frame's info row. A reload reads the link
       one edge later at the earliest and the info row one edge after
       that, so both designs hold the same row whenever it is read.
   * - 20
     - ``frame_runt`` of port 0 is not reset
     - The parser writes it at every byte with ``valid`` and ``last``, at
       the edge where the packer stores that frame's last word. The writer
       reads it only at the edge after it takes a word with ``last``, two or
       more edges later. The parser, the packer and the writer are cleared
       by reset registers that copy ``rst_n`` on the same edge (or all take
       ``rst_n`` in test mode), so after a reset no last word is left in the
       packer or the writer, and every last word read follows a write.
   * - 23
     - bit 2 of every next ``block_timer`` value is inverted, held values
       included
     - A refusal sets ``blocked`` and loads 59 instead of 63. The timer then
       steps from x to (x - 1) xor 4 and first reaches 0 after 63 steps, at
       the same edge as the true count. ``blocked`` is cleared only there or
       at a completion, so it is the same in every cycle. While the queue is
       not blocked the timer runs through 4, 7, 2, 5 and 0, which only that
       clear reads.
   * - 30
     - bit 0 of ``read_count`` is cleared while no row is picked
     - ``read_count`` is loaded at every pick and copied to ``data_count``
       and ``row_count`` on the next two edges. These are used only with
       ``data_valid`` or ``row_valid`` (the lane clock gates, the write
       position, the stored count and the row's last word), which follow
       the pick by the same two and three edges, so they always see the
       count loaded at that pick. In test mode every gate is open and the
       held count picks which lane entries take the idle row, but there the
       lane and link rows of the unmodified design take other units' writes
       too, so no frame is carried in test mode.
   * - 97 (control)
     - ``sw_member`` loads in every state but ``DECODE`` instead of in
       ``DECODE``
     - ``req_wdata`` is loaded as an access enters ``DECODE`` and holds
       until the access ends. The mutant copies it one edge later, at the
       end of the first ``TABLE`` cycle. The table samples ``sw_member``
       only when its stage 1 takes the access, which needs ``sw_pending``,
       set at that same edge from the registered ``sw_start``, so both
       designs hand the table the same member.

Survivors 21 and 24
-------------------

The draw of the tenth partition build catches 28 of 30 and 20 of 20, with
mutant 16 (``u_reader.refund`` never reset) proved equivalent and replaced.
Its two survivors are mutants 20 and 23 of the table above under new
numbers::

    note: survivor 21 (all): rtl/group/vg_rx_parser.sv:268: g_port[0].u_parser.frame_runt is never reset
    note: survivor 24 (all): rtl/group/vg_scheduler.sv:72: bit 2 of the value after 'if (refused && (active_queue == QUEUE_BITS'(q))) begin' inverted, in the logic of u_scheduler.block_timer (Yosys's $mux, pin Y, bit 2 of 6)

Neither changes an output after the first reset, so we added no test and
the bench is unchanged.

Mutant 21 ties off the reset of ``frame_runt`` in port 0's parser, so the
flag keeps its last value, or its start value, through a reset. While the
port is in reset ``armed`` is 0 and holds ``byte_valid`` low, so the flag
is not written there either. Its only reader is the writer, which copies it
into ``desc_runt`` at an edge n where ``take_valid`` and ``take_last`` are
high for port 0. Working back from such a read:

1. ``take_valid`` and ``take_last`` were loaded at edge n-1 from a pick of
   port 0, whose packer head entry was valid and had ``last`` set.
2. A packer entry becomes valid only at an edge that writes it. The tag
   words are written with ``last`` low, and a frame word carries ``last``
   only when it is written at the frame's last byte, with ``byte_valid`` and
   ``in_last`` high. The parser writes ``frame_runt`` at that same edge. The
   entry can be picked in the next cycle at the earliest, so the write is at
   edge n-2 or before.
3. The parser, the packer and the writer take their resets from unit reset
   registers that copy ``rst_n`` at every edge, and in test mode all of
   them are ``rst_n`` itself. A reset therefore clears ``entry_valid``,
   ``take_valid`` and ``take_last`` together with the flag of the real
   design.

Every read after a reset thus follows a write made after that reset, from
the same index in both designs. Before the first reset the two designs do
not differ, since only the reset is missing.

Mutant 24 inverts bit 2 of the next value of ``block_timer[3]`` (queue 3,
port 1 class 1). The multiplexer named in the note is the outer one of the
if chain, so every next value is inverted, held values included, and not
only the reload. A refusal sets ``blocked[3]`` in both designs and loads 63,
or 59 in the mutant. At each later edge without a completion the real count
steps down by one and the mutant's goes from x to (x - 1) xor 4. The upper
three bits of the two counts stay equal, and the mutant's lower three bits
run 3, 6, 1, 4, 7, 2, 5, 0 where the real ones run 7 down to 0, with the
borrow into bit 3 at the same step. Both counts therefore first reach 0
after the 63rd edge and ``blocked[3]`` falls at the 64th in both, the wait
of 64 cycles that Interface of VOLTRI-LAG gives in section "Member table
and failover". A completion clears ``blocked[3]`` at the same edge in both
designs. While the queue is not blocked the mutant's count runs round 4, 7,
2, 5 and 0, but the count is read only by its own next value and by the
clear of ``blocked[3]``, which is already low, and the next refusal reloads
it in both. We also enumerated every joint state of the real and the mutated
logic of one queue that a reset can reach, under every sequence of
refusals and completions. There are 1,092, and ``blocked`` is equal in all
of them.

We checked both arguments in simulation on a copy of the RTL outside the
repository. With each mutation applied by hand, all ten runs pass, from a
start of zeros and from all ones (the start of the mutants check). A second
build placed a renamed copy of the mutated partition next to ``dut`` on the
same input pins and compared every output at every falling edge, starting
three edges after ``rst_n`` first falls.

.. list-table::
   :header-rows: 1

   * - mutant
     - start
     - cycles compared
     - outputs different
     - mutated register different
     - refusals of queue 3
   * - 21
     - zeros
     - 95,515
     - 0
     - 0
     - 38
   * - 21
     - all ones
     - 95,459
     - 0
     - 11,610
     - 145
   * - 24
     - zeros
     - 95,515
     - 0
     - 76,010
     - 38
   * - 24
     - all ones
     - 95,459
     - 0
     - 74,286
     - 145

``blocked[3]`` never differed under mutant 24. From a start of zeros the
runs never reset port 0 while its flag was set, so mutant 21 was exercised
only from all ones, where the flag stays at 1 after the power-on reset
until the port's first frame ends. As a check of the comparison we built
the variant that the note's wording suggests, which changes only the reload
to 59 and so shortens the wait to 60 cycles. It gave different outputs in
the ``refusals`` and ``random`` runs::

    MISMATCH cycle 653: ... req_valid=0/1 req_bucket=ee/aa req_cells=02/02 req_words=011/011 ...

The bench itself passes on that variant from both starts. In the
``refusals`` run the real partition puts a refused queue's next request
on the pins 68 to 82 cycles after the refusal, so a wait 4 cycles shorter
still meets the bound of 64 that the bench checks. The interface gives no
latency from the end of the wait to the next request, so the bench cannot
hold that variant to an exact figure from the specification. It is not in
the draw.

The figures come from these runs, made once before and once after this
record was written, with the same results::

    signoff run signoff/voltri_group.toml --only lock,design,bench -j 2 --out /tmp/mut-signoff-1
    signoff run signoff/voltri_group.toml --only bench,mutants -j 2 --out /tmp/mut-signoff-2
    signoff run signoff/voltri_group.toml --only lock,design,bench -j 2 --out /tmp/mut-signoff-3
    signoff run signoff/voltri_group.toml --only bench,mutants -j 2 --out /tmp/mut-signoff-4

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - 2 of 2 and 14 of 14 items
   * - bench
     - 10 of 10 runs pass, 95,527 cycles, ``workload`` 10,829
   * - mutants, all
     - 28 of 30 (93.3%), survivors 21 and 24
   * - mutants, control
     - 20 of 20

No run of the bench changed, so the cycle counts are the same before and
after. Coverage and the gate-level bench were not run again, since neither
the RTL nor the bench changed.
