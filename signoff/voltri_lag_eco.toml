# voltri_lag after the clock balance and hold ECO on its routed database
include = "signoff/voltri_lag.limits.toml"
design = "designs/voltri_lag.json"

# The flat top holds four partitions' layouts, and the kit's latch-up rules
# alone ran over three hours on one partition, so every time-out is eight
# times longer.
patience = 8

# The kit's extra rules ran 4.4 hours on one partition, and the top holds
# four of them, so the top's runs check the main rules only, as a release
# of over 10,000 cells does.
[decks]
extra_rules = false

[vars]
views = "build/flow-top/group"

[files]
synth = "build/flow-top/results/ihp-sg13g2/voltri_lag/base/1_2_yosys.v"
odb = "build/flow-top/results/ihp-sg13g2/voltri_lag/eco/6_final.odb"
gds = "build/flow-top/results/ihp-sg13g2/voltri_lag/eco/6_final.gds"

# The ECO sizes the delays ahead of the top's clock roots and adds hold
# buffers, so the clock tree and the placement of those cells change, and
# the logic only by buffers.
[frozen]
start = "build/flow-top/results/ihp-sg13g2/voltri_lag/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/voltri_lag.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voltri_lag.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "voltri_group"
# The partition's views as flow/top.mk writes them, one corner a session
lef = "$views/voltri_group.lef"
gds = "build/flow-group/results/ihp-sg13g2/voltri_group/eco/6_final.gds"
lib = { slow = "$views/voltri_group_slow.lib", typical = "$views/voltri_group_typ.lib", fast = "$views/voltri_group_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_axil_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted and released through voltri_reset_sync"

# The slave answers OKAY (0) or SLVERR (2) and never EXOKAY or DECERR, so
# bit 0 of each response is 0 (interface specification, AXI4-Lite).
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, both with bit 0 low"
