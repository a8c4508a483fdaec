# voltri_group after the slew ECO on its routed database
include = "signoff/voltri_group.limits.toml"
design = "designs/voltri_group.json"

# The kit's latch-up rules run flat on one thread and had not ended after
# three hours on the routed partition, so every time-out is four times longer.
patience = 4

# The base database passed the kit's extra rules (latch-up among them) in its
# whole run, which took 4.4 hours. The ECO changes a few drivers' masters,
# adds hold buffers in free sites and touches no tap or well, so its runs
# check the main rules only, as a release of over 10,000 cells does.
[decks]
extra_rules = false

[files]
synth = "build/flow-group/results/ihp-sg13g2/voltri_group/base/1_2_yosys.v"
odb = "build/flow-group/results/ihp-sg13g2/voltri_group/eco/6_final.odb"
gds = "build/flow-group/results/ihp-sg13g2/voltri_group/eco/6_final.gds"

# The ECO sizes drivers and adds hold buffers, so everything but those cells
# and the wires of their nets must match the base database.
[frozen]
start = "build/flow-group/results/ihp-sg13g2/voltri_group/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/voltri_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voltri_group.sdc"]

# Partition budgets: every port is registered on both sides of the boundary,
# so each level owns its half of the 8 ns path and 55% goes to the outside.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The configuration bus carries the top's 32-bit write data. Every writable
# field of a partition register lies in bits 23 to 0 (PCP_MAP is the widest),
# and a write to a counter clears it whatever its data (interface
# specification, partition registers).
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register field is wider than bits 23 to 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
