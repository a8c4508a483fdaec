Flat timing of voltri_lag, mode func, corner slow, written by scripts/flat_timing.tcl
top netlist: build/signoff/voltri_lag_eco/layout/final.v (md5 44b00e974342)
partition netlist: build/signoff/voltri_group_eco/layout/final.v (md5 ce20b62954c1)
top parasitics: build/signoff/voltri_lag_eco/parasitics/slow_1p08V_125C.spef (md5 f93c6244dae9)
partition parasitics: build/signoff/voltri_group_eco/parasitics/slow_1p08V_125C.spef (md5 8b02d0130f80), for each of u_group0, u_group1, u_group2, u_group3
libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
leaf instances: 338713, none unlinked
annotation: 0 loaded drivers unannotated, 0 partly (5020 drivers without loads left out)
setup: WNS -0.524 ns, TNS -4.280 ns, 15 violating endpoints
setup violating endpoints by unit: top 15, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
setup through a partition pin: worst 0.348 ns, 0 violating endpoints
hold: WNS 0.052 ns, TNS 0.000 ns, 0 violating endpoints
hold violating endpoints by unit: top 0, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
hold through a partition pin: worst 0.457 ns, 0 violating endpoints
pass: tap spread 0.083 ns, limit 0.120 ns (taps 2.038, 1.965, 2.040, 1.956 ns)
pass: insertion 4.648 ns at gen_group[0].u_port/top_rx_ready[2]$_DFF_PN0_/CLK, limit 5.100 ns
pass: flat skew as arrival spread 0.714 ns over 48176 flip-flops, limit 0.800 ns (2.620 ns with the SRAM clock pins)
FAIL: flat skew on timed paths -2.385 ns over 221463 paths, limit 0.800 ns (u_table/done_pending[0]$_DFFE_PN0P_/CLK -> u_table/u_sram/u_sram/B_CLK)
pass: top mean arrival 4.086 ns against the partitions' 4.057 ns: +0.029 ns, limit 0.100 ns
run time: 254 s
result: FAIL (15 setup violations, 1 clock checks)
