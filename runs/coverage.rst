Code coverage of the bench
==========================

The sign-off command's coverage check builds the top-level bench with
Verilator line and branch coverage, runs all eleven runs and merges them. It
asks for 90% of the RTL's lines and of its branches on each level. The
partition level counts the modules of ``voltri_group`` over all four
instances, the top level every module of ``voltri_lag``. The figures below
come from these runs::

    signoff run signoff/voltri_group.toml --only coverage -j 1
    signoff run signoff/voltri_lag.toml --only coverage -j 1

Both levels passed the bars before any change. The points left were the
``test_mode`` arms of the reset multiplexers, which no run raised, and the
saturation of the byte index in ``vg_rx_parser`` (11 bits) and of the word
index in ``vg_buffer_writer`` (9 bits), which no frame longer than 2,048
bytes reaches. We added bench cases for both rather than exclusions, because
both are outcomes at the ports that the specification gives.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - branches before
     - lines after
     - branches after
   * - ``voltri_group``
     - 99.71% (1,041 of 1,044)
     - 98.34% (355 of 361)
     - 100% (1,042 of 1,042)
     - 100% (361 of 361)
   * - ``voltri_lag``
     - 100% (1,747 of 1,747)
     - 98.56% (617 of 626)
     - 100% (1,775 of 1,775)
     - 100% (636 of 636)

The RTL is that of the working tree over commit a21ddaf. Its uncommitted
changes in ``rtl/group`` and ``rtl/top`` moved between the runs, which is why
the totals differ. The figures after are from the last pair of runs, with
``--only lock,design,bench,coverage``, in which every bench run passed as
well.

Bench cases
-----------

``errors`` sends two more oversize frames on port 1 of partition 0, of 2,088
and 4,196 bytes, followed by a 64-byte frame. Both must be dropped for
oversize alone (``DROP_CAUSE`` bit 1), and the short frame must leave intact.
A byte count that wrapped at 2,048 would call the first a runt and keep the
second.

``core_reset`` ends with both resets asserted in the same cycle with
``test_mode`` high, in mid-traffic and with ``aclk_phase`` high. Interface of
VOLTRI-LAG, section "Scan and test", has the reset synchronizers pass the
reset ports through in test mode, so the bench reads the outputs between the
pins' change and the next rising edge: every ``agN_rx_ready``, ``cr_ready``,
every ``upM_tx_valid``, ``aclk_phase`` and the three AXI4-Lite ready outputs
must be low. Test mode then ends while the resets are held, and they are
released as usual. The sweep, the closing words, the reset values and a
round of frames on every member are checked afterwards.

Each check was seen to fail on a copy of the RTL with one or two edits, built
outside the repository:

.. list-table::
   :header-rows: 1

   * - edit
     - run
     - first failure
   * - ``core_quiesce_n`` without its ``test_mode`` path, parser index without saturation
     - core_reset, errors
     - ``group 0 rx_ready 1111 in the cycle the core reset asserts``; ``member 3 sent an unknown frame of 2044 bytes``
   * - ``axil_rst_n`` and ``axil_quiesce_n`` without their ``test_mode`` path, writer index without saturation
     - core_reset, errors
     - ``AXI ready 111 in the cycle the AXI reset asserts``; frames of partition 0 still queued after 4,000 cycles
   * - as above, and ``voltri_reset_sync`` without its ``test_mode`` path
     - core_reset
     - ``aclk_phase 1 in the cycle the AXI reset asserts``

Exclusion
---------

One exclusion stands, at the partition level only. ``voltri_sync`` is in the
partition's file list, but the partition has no instance of it. Its only
instance is inside ``voltri_reset_sync`` in the top, with ``rst_n`` tied to
1, so no input reaches its reset arm (2 points). The top level already
leaves these points out as code that a constant switches off.

Bench of the partition
----------------------

The partition's design file now names its own bench, tb/voltri_group_tb.sv,
whose ``dut`` is ``voltri_group`` (run record "Mutants of voltri_group and
voltri_lag", section "Bench of the partition"). Alone it reaches every line
and branch of the partition, 1,037 lines and 359 branches. Two branches came
last. The ``else`` of the give-back register in ``vg_buffer_reader``, where a
give-back waits for a cycle without a grant, is reached by timing some
grants of the ``refusals`` run two cycles after a discarded frame's
completion. The ``test_mode`` arms of the partition's reset multiplexers are
reached by the reset in test mode of the ``reset`` runs.

The check itself fails on one item. The exclusion of ``voltri_sync`` in
signoff/voltri_group.toml now matches no point, because the partition's
bench builds no top and so has no instance of ``voltri_sync``, and an
exclusion must match something. The exclusion stands in
signoff/voltri_group.toml and signoff/voltri_group_eco.toml until it is
removed there. The figures come from this run::

    signoff run signoff/voltri_group.toml --only coverage --out build/so-cov-4 -j 3

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - lines
     - 100% (1,037 of 1,037)
   * - branches
     - 100% (359 of 359)
   * - exclusion ``voltri_sync``
     - fails, matches 0 points

The run took 27 s, most of it the coverage build.

Run times
---------

The coverage build dominates. The eleven runs simulate for about 12 s in
all (``core_reset`` 10,428 cycles and ``errors`` 24,637, up from 6,747 and
19,959).

.. list-table::
   :header-rows: 1

   * - run
     - ``voltri_group``
     - ``voltri_lag``
   * - coverage, ``-j 1``, both levels side by side, before
     - 132 s
     - 145 s
   * - coverage, ``-j 1``, both levels side by side, after
     - 122 s
     - 119 s
   * - coverage, ``-j 2``, alone, after
     - 64 s
     - 80 s
   * - lock, design and bench, ``-j 1``, after
     - 98 s, 11 of 11 pass
     - 107 s, 11 of 11 pass
   * - lock, design, bench and coverage, ``-j 1``, side by side, after
     - 184 s
     - 188 s

Mutants and gate-level simulation were not run on the changed bench.
