Clock gates' root in the top ECO
================================

Flat timing of the sixth build's ECO databases failed the 0.8 ns skew
limit on the ``axil_clk`` registers alone (runs/flat/eco at commit
1446d47)::

    FAIL: flat skew as arrival spread 1.131 ns over 48176 flip-flops, limit 0.800 ns
    FAIL: flat skew on timed paths -0.916 ns over 221441 paths, limit 0.800 ns
          (u_axil/cmd_valid$_DFF_PN0_/CLK -> u_regs/req_wdata[25]$_DFFE_PP_/CLK)

The tree stage puts delay cells between the clock gates' root
(``clk_gates``, fed from the H-tree's center) and the AXI clock gate, and
sizes them on placement estimates with Metal5 wire values. There the 163
registers behind the gates came to 3.532 ns against a target of 3.576 ns.
Routed, the first of the four cells alone takes 1.15 ns at slow, and the
registers arrived at 4.499 ns. Every later balance (the global-route
stage's, the clock ECO's, the ECO's last) leaves this root out, because
OpenSTA crashed when the source path of the generated ``axil_clk`` changed
under it with the func constraints loaded.

Fix
---

In shift, ``test_mode`` holds the gate open and the constraints create no
``axil_clk``, so the gate's registers run on ``clk`` itself. A new ECO
step, ``flow/voltri_lag/eco_gates.tcl``, reads the clock ECO's database and
its extraction at slow alone with the shift constraints, and sizes the
``clk_gates`` root with the same procedure as the other roots
(``balance.tcl``). The changed nets are then routed, and the flow's report
step extracts the result before the hold sessions at fast, so that the
hold repair sees the earlier ``axil_clk``. A first try on the sixth ECO's
own database, in a variant of its own, showed that no crash occurs and
gave 4.361 to 3.489 ns with one cell left.

In ``make top-eco`` (64 minutes, 8 threads)::

    balance: clk_gates with 163 registers from 4.214 to 3.529 ns, 2 delay cells, target 3.526 ns
    eco_gates: 1 new cells
    eco_hold: 1 new or resized cells        (func, fast)
    eco_hold: 0 new or resized cells        (shift, fast)

Moving ``axil_clk`` 0.7 ns earlier cost no hold repair. Before the change,
the paths from ``clk`` into ``axil_clk`` had 2.8 ns of setup slack at slow
(``axil_clk`` runs at half the rate) and those the other way 1.04 ns of
hold slack, read on the sixth ECO's own extraction in a scratch session.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sixth ECO (1446d47)
     - this ECO
   * - flat skew, arrival spread
     - 1.131 ns (FAIL)
     - 0.642 ns
   * - flat skew on timed paths
     - -0.916 ns (FAIL)
     - 0.434 ns
   * - insertion, largest
     - 4.735 ns (``u_axil``)
     - 4.221 ns (a partition port register)
   * - top registers' mean against the partitions'
     - +0.018 ns
     - +0.004 ns
   * - flat setup, func, slow
     - +0.113 ns
     - +0.113 ns
   * - flat hold, fast
     - +0.023 ns
     - +0.023 ns
   * - tap spread
     - 3 ps
     - 3 ps

The flat figures come from ``make flat-timing`` (runs/flat/eco). On the
sign-off extraction the gates' registers arrive at 3.831 ns at slow
(``make htree-report``, runs/htree.txt), 0.3 ns later than the flow's own
extraction gave in the ECO step, and 0.23 ns after the core's 3.604 ns. The
step reads the flow's extraction because the sign-off run of the ECO comes
after it, so that gap stays within the skew limit and is left as it is.

Sign-off of the ECO (``signoff run signoff/voltri_lag_eco.toml -j 8
--record``, runs/signoff/voltri_lag_eco.txt)::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 4171 s
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS voltri_lag_eco: 31 passed; not applicable: rebuilt, faults, record

Setup is +0.114 ns and hold +0.029 ns, as before. The scan shift
simulation of the flat netlist passes its 20 chains (``make
scan-sim-top``, 5,098 cycles), the table SRAM's clock is unchanged (skew
0.010 ns into it and 0.068 ns out of it at slow, read path +1.992 ns), the
H-tree keeps 16,001 um on Metal5 and TopMetal1 with 32.7 um below in 65
pin stubs (``make top-clock-layers``), and ``make checks`` gives the same
utilization, channels, hold-buffer area (2.01%) and current density (0.51
of the limit) as the sixth ECO.
