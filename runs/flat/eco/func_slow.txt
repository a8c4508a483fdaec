Flat timing of voltri_lag, mode func, corner slow, written by scripts/flat_timing.tcl
top netlist: build/signoff/voltri_lag_eco/layout/final.v (md5 cdecc5df0f13)
partition netlist: build/signoff/voltri_group_eco/layout/final.v (md5 8352db3500a3)
top parasitics: build/signoff/voltri_lag_eco/parasitics/slow_1p08V_125C.spef (md5 87522e19447b)
partition parasitics: build/signoff/voltri_group_eco/parasitics/slow_1p08V_125C.spef (md5 ef65ce722d32), for each of u_group0, u_group1, u_group2, u_group3
libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
leaf instances: 359468, none unlinked
annotation: 0 loaded drivers unannotated, 0 partly (4815 drivers without loads left out)
setup: WNS 0.048 ns, TNS 0.000 ns, 0 violating endpoints
setup violating endpoints by unit: top 0, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
setup through a partition pin: worst 0.312 ns, 0 violating endpoints
hold: WNS 0.148 ns, TNS 0.000 ns, 0 violating endpoints
hold violating endpoints by unit: top 0, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
hold through a partition pin: worst 0.369 ns, 0 violating endpoints
pass: tap spread 0.001 ns, limit 0.120 ns (taps 1.718, 1.718, 1.719, 1.718 ns)
pass: insertion 5.043 ns at u_group2/u_reader.g_lane[0].entries[59]$_DFF_P_/CLK, limit 5.100 ns
pass: flat skew as arrival spread 0.776 ns over 52708 flip-flops, limit 0.800 ns (0.776 ns with the SRAM clock pins)
pass: flat skew on timed paths -0.579 ns over 239640 paths, limit 0.800 ns (u_group1/u_reader.g_lane[2].entries[500]$_DFF_P_/CLK -> u_group1/u_queues.g_group[6].info_row[1][119]$_DFFE_PP_/CLK)
pass: top mean arrival 4.463 ns against the partitions' 4.484 ns: -0.021 ns, limit 0.100 ns
run time: 606 s
result: pass
