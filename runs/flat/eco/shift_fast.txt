Flat timing of voltri_lag, mode shift, corner fast, written by scripts/flat_timing.tcl
top netlist: build/signoff/voltri_lag_eco/layout/final.v (md5 cdecc5df0f13)
partition netlist: build/signoff/voltri_group_eco/layout/final.v (md5 8352db3500a3)
top parasitics: build/signoff/voltri_lag_eco/parasitics/fast_1p32V_m40C.spef (md5 20695a397edd)
partition parasitics: build/signoff/voltri_group_eco/parasitics/fast_1p32V_m40C.spef (md5 bd0a2ad40639), for each of u_group0, u_group1, u_group2, u_group3
libraries: sg13g2_stdcell_fast_1p32V_m40C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib, RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib
leaf instances: 359468, none unlinked
annotation: 0 loaded drivers unannotated, 0 partly (4815 drivers without loads left out)
setup: WNS 17.499 ns, TNS 0.000 ns, 0 violating endpoints
setup violating endpoints by unit: top 0, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
setup through a partition pin: worst 17.499 ns, 0 violating endpoints
hold: WNS 0.042 ns, TNS 0.000 ns, 0 violating endpoints
hold violating endpoints by unit: top 0, port 0, u_group0 0, u_group1 0, u_group2 0, u_group3 0
hold through a partition pin: worst 0.118 ns, 0 violating endpoints
run time: 540 s
result: pass
