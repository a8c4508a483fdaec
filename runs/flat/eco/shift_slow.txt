Flat timing of voltri_lag, mode shift, corner slow, written by scripts/flat_timing.tcl
top netlist: build/signoff/voltri_lag_eco/layout/final.v (md5 cdecc5df0f13)
partition netlist: build/signoff/voltri_group_eco/layout/final.v (md5 8352db3500a3)
top parasitics: build/signoff/voltri_lag_eco/parasitics/slow_1p08V_125C.spef (md5 87522e19447b)
partition parasitics: build/signoff/voltri_group_eco/parasitics/slow_1p08V_125C.spef (md5 ef65ce722d32), for each of u_group0, u_group1, u_group2, u_group3
libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
leaf instances: 359468, none unlinked
annotation: 0 loaded drivers unannotated, 0 partly (4815 drivers without loads left out)
setup: WNS 13.604 ns, TNS 0.000 ns, 0 violating endpoints
setup violating endpoints by unit: top 0, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
setup through a partition pin: worst 13.604 ns, 0 violating endpoints
hold: WNS 0.148 ns, TNS 0.000 ns, 0 violating endpoints
hold violating endpoints by unit: top 0, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
hold through a partition pin: worst 0.369 ns, 0 violating endpoints
run time: 515 s
result: pass
