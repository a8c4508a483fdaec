Mutants of voltri_group
=======================

The sign-off command's mutants check draws 30 mutants over the partition's
RTL and 20 more in its control logic, runs the top-level bench on each and
asks that 85% and 70% of them make a run fail. With the bench of the RTL
freeze the partition stood at 24 of 30 (80%) and 20 of 20. Six of the 30
survived: 10, 16, 20, 23, 24 and 30.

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

Results
-------

::

    signoff run signoff/voltri_group.toml --only bench,mutants -j 3
    signoff run signoff/voltri_lag.toml --only bench,mutants -j 3
    signoff run signoff/voltri_group.toml --only coverage -j 3
    signoff run signoff/voltri_lag.toml --only coverage -j 3

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all, before
     - mutants, all, after
     - control, before
     - control, after
   * - ``voltri_group``
     - 24 of 30 (80%)
     - 25 of 30 (83.3%)
     - 20 of 20
     - 20 of 20
   * - ``voltri_lag``
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)

All eleven bench runs pass at both levels. Coverage stays
at 100% of lines and branches on both levels (1,042 lines and 361 branches
in the partition, 1,775 and 636 in the top). The gate-level bench
(``signoff run signoff/voltri_group.toml --only gatesim -j 3``) passes on
the synthesized and the final partition netlist, 22 of 22. It was not run
at the top, which has no final netlist yet. The partition's mutant figure
is still below the bar, and its row in signoff/pending stays.

Survivors left
--------------

The other five change no value at a port of ``voltri_lag``, so no run can
catch them. 16 changes a port of the partition, but only while its valid is
low, and the top never reads it then.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 10
     - the clock gate of the info rows of cells 16 to 31 opens on the
       falling edge
     - The rows are written half a cycle early with the same data. A row is
       read only for a frame that joined its queue in an earlier cycle,
       never in the cycle it is written.
   * - 16
     - ``eg_data`` of the egress lanes is not reset
     - ``eg_data`` is loaded on the same edge as ``eg_valid``, and the
       member FIFO stores lane data only with ``eg_valid``. Each partition
       has a slot of its own (Plan of VOLTRI-LAG, section "Member FIFOs"),
       so lanes are never merged. The specification gives no value for lane
       data while valid is low.
   * - 20
     - ``frame_runt`` of port 0 is not reset
     - The parser writes it at every frame's last byte, and the writer reads
       it only with that frame's last word, two or more cycles later.
   * - 23
     - bit 2 of every next ``block_timer`` value is inverted
     - The timer loads 59 instead of 63 and steps from x to (x - 1) xor 4.
       It first reaches 0 after 63 steps, in the same cycle as the plain
       count, and blocking ends only there or at a completion.
   * - 30
     - bit 0 of ``read_count`` is cleared while it holds
     - ``read_count`` is read only in the cycle after a pick, when it has
       just been loaded.
