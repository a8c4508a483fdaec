Flat timing of voltri_lag, mode func, corner slow, written by scripts/flat_timing.tcl
top netlist: build/signoff/voltri_lag_eco/layout/final.v (md5 ba732b9a46ec)
partition netlist: build/signoff/voltri_group_eco/layout/final.v (md5 ce20b62954c1)
top parasitics: build/signoff/voltri_lag_eco/parasitics/slow_1p08V_125C.spef (md5 381a8b5a45f0)
partition parasitics: build/signoff/voltri_group_eco/parasitics/slow_1p08V_125C.spef (md5 e0018eb29262), for each of u_group0, u_group1, u_group2, u_group3
libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
leaf instances: 338698, none unlinked
annotation: 0 loaded drivers unannotated, 0 partly (5020 drivers without loads left out)
setup: WNS -0.110 ns, TNS -0.110 ns, 1 violating endpoints
setup violating endpoints by unit: top 0, port 0, u_group0 1, u_group1 0, u_group2 0, u_group3 0
setup through a partition pin: worst -0.110 ns, 1 violating endpoints
hold: WNS 0.115 ns, TNS 0.000 ns, 0 violating endpoints
hold violating endpoints by unit: top 0, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
hold through a partition pin: worst 0.331 ns, 0 violating endpoints
pass: tap spread 0.107 ns, limit 0.120 ns (taps 1.818, 1.710, 1.813, 1.711 ns)
pass: insertion 4.554 ns at gen_group[0].u_port/top_crd_match[0]$_DFF_PN0_/CLK, limit 5.100 ns
FAIL: flat skew as arrival spread 0.818 ns over 48176 flip-flops, limit 0.800 ns (2.512 ns with the SRAM clock pins)
FAIL: flat skew on timed paths -2.364 ns over 221488 paths, limit 0.800 ns (u_table/done_pending[0]$_DFFE_PN0P_/CLK -> u_table/u_sram/u_sram/B_CLK)
FAIL: top mean arrival 4.085 ns against the partitions' 3.879 ns: +0.206 ns, limit 0.100 ns
run time: 473 s
result: FAIL (1 setup violations, 3 clock checks)
