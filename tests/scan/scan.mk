# Scan shift simulation of the final netlists in Icarus Verilog

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SCAN_DIR = $(SCAN_ROOT)/tests/scan
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan
# The partition stands as its slew ECO left it.
SCAN_GROUP_NETLIST ?= $(SCAN_ROOT)/build/flow-group/results/ihp-sg13g2/voltri_group/eco/6_final.v
SCAN_TOP_NETLIST ?= $(SCAN_ROOT)/build/flow-top/results/ihp-sg13g2/voltri_lag/eco/6_final.v
SCAN_FAULT ?= skip
SCAN_FAULT_CHAIN ?= 1
SCAN_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELLS = $(SCAN_BUILD)/models/sg13g2_stdcell.v
SCAN_MODELS = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_CELLS) \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-sim scan-sim-group scan-sim-top scan-sim-fault scan-models

scan-sim: scan-sim-group scan-sim-top

# The kit's cell models have no delays, so a flip-flop behind more clock
# buffers would take its neighbour's new Q in the same edge. A run-time copy
# gives every flip-flop and latch output 100 ps.
scan-models:
	mkdir -p $(SCAN_BUILD)/models
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' \
		$(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(SCAN_CELLS)
	count=$$(grep -c 'buf #(0.1) (Q' $(SCAN_CELLS)); \
	test "$$count" -ge 20 || { echo "scan-models: $$count outputs delayed"; exit 1; }

# scan_run: work folder, bench defines, netlists, chain list.
# The last SCAN line of the log is the verdict.
define scan_run
	iverilog -g2012 $(2) -o $(1)/bench.vvp -s scan_bench $(SCAN_DIR)/scan_bench.sv \
		$(SCAN_MODELS) $(3) > $(1)/compile.log 2>&1 || { tail -n 20 $(1)/compile.log; exit 1; }
	vvp -n $(1)/bench.vvp +chains=$(4) > $(1)/run.log 2>&1; echo "vvp exit $$?" >> $(1)/run.log
	grep '^SCAN \(chain\|PASS\|FAIL\)' $(1)/run.log || true
	tail -n 1 $(1)/run.log
endef

define scan_netlist_exists
	@test -f $(1) || { echo "scan-sim: no netlist $(1)"; exit 1; }
endef

scan-sim-group: scan-models
	$(call scan_netlist_exists,$(SCAN_GROUP_NETLIST))
	mkdir -p $(SCAN_BUILD)/group
	$(SCAN_PYTHON) $(SCAN_DIR)/scan_chains.py --group $(SCAN_GROUP_NETLIST) \
		--out $(SCAN_BUILD)/group/chains.txt | tee $(SCAN_BUILD)/group/chains.log
	$(call scan_run,$(SCAN_BUILD)/group,,$(SCAN_GROUP_NETLIST),$(SCAN_BUILD)/group/chains.txt)
	test "$$(grep '^SCAN \(PASS\|FAIL\)' $(SCAN_BUILD)/group/run.log | tail -n 1 | cut -d: -f1)" = "SCAN PASS"
	grep -qx 'vvp exit 0' $(SCAN_BUILD)/group/run.log

scan-sim-top: scan-models
	$(call scan_netlist_exists,$(SCAN_GROUP_NETLIST))
	$(call scan_netlist_exists,$(SCAN_TOP_NETLIST))
	mkdir -p $(SCAN_BUILD)/top
	$(SCAN_PYTHON) $(SCAN_DIR)/scan_chains.py --group $(SCAN_GROUP_NETLIST) --top $(SCAN_TOP_NETLIST) \
		--out $(SCAN_BUILD)/top/chains.txt | tee $(SCAN_BUILD)/top/chains.log
	$(call scan_run,$(SCAN_BUILD)/top,-DSCAN_TOP,$(SCAN_GROUP_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_BUILD)/top/chains.txt)
	test "$$(grep '^SCAN \(PASS\|FAIL\)' $(SCAN_BUILD)/top/run.log | tail -n 1 | cut -d: -f1)" = "SCAN PASS"
	grep -qx 'vvp exit 0' $(SCAN_BUILD)/top/run.log

# One SCD of the partition is broken in a copy, and the bench runs on it
# with the chain lengths of the intact netlist. Only that chain may fail.
# The chain trace must reject the copy too.
scan-sim-fault: scan-models
	$(call scan_netlist_exists,$(SCAN_GROUP_NETLIST))
	rm -rf $(SCAN_BUILD)/fault && mkdir -p $(SCAN_BUILD)/fault
	$(SCAN_PYTHON) $(SCAN_DIR)/scan_chains.py --group $(SCAN_GROUP_NETLIST) \
		--out $(SCAN_BUILD)/fault/chains.txt > $(SCAN_BUILD)/fault/chains.log
	$(SCAN_PYTHON) $(SCAN_DIR)/break_chain.py $(SCAN_GROUP_NETLIST) $(SCAN_BUILD)/fault/voltri_group.v \
		--mode $(SCAN_FAULT) --chain $(SCAN_FAULT_CHAIN)
	if $(SCAN_PYTHON) $(SCAN_DIR)/scan_chains.py --group $(SCAN_BUILD)/fault/voltri_group.v \
		--out $(SCAN_BUILD)/fault/broken_chains.txt; then \
		echo "scan-sim-fault: the trace accepts the broken copy"; exit 1; \
	fi
	$(call scan_run,$(SCAN_BUILD)/fault,,$(SCAN_BUILD)/fault/voltri_group.v,$(SCAN_BUILD)/fault/chains.txt)
	grep -q '^SCAN chain *$(SCAN_FAULT_CHAIN) .* FAIL, ' $(SCAN_BUILD)/fault/run.log
	grep -qx 'SCAN FAIL: 1 of 4 chains' $(SCAN_BUILD)/fault/run.log
	grep -qx 'vvp exit 1' $(SCAN_BUILD)/fault/run.log
	@echo "scan-sim-fault: chain $(SCAN_FAULT_CHAIN) with its SCD $(SCAN_FAULT) fails, as it must"
