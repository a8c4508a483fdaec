# Flat timing of voltri_lag across both levels, included by the root Makefile
FLAT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLAT_ROOT := $(abspath $(dir $(FLAT_MAKEFILE))/..)

# Inputs
# Each level's netlist and SPEF as 'signoff run' writes them from its final
# database (OUT/layout/final.v, OUT/parasitics/CORNER.spef): slow with
# maximum RC, fast with minimum RC. The flow's 6_final.v does not serve,
# since it lacks the antenna diodes that the SPEF names.
# Each level stands as its ECO left it.
FLAT_TOP_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/voltri_lag_eco
FLAT_GROUP_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/voltri_group_eco
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_GROUP_NETLIST ?= $(FLAT_GROUP_SIGNOFF)/layout/final.v
FLAT_SDC = $(FLAT_ROOT)/constraints/voltri_lag.sdc
flat_spef_slow = slow_1p08V_125C.spef
flat_spef_fast = fast_1p32V_m40C.spef

# Outputs: full reports and logs in the work folder, short summaries to commit
FLAT_WORK ?= $(FLAT_ROOT)/build/flat
FLAT_REPORTS ?= $(FLAT_WORK)/reports
FLAT_SUMMARIES ?= $(FLAT_ROOT)/runs/flat/eco

# The worst paths of each session in full go to the hand-off folder, and
# an excerpt of them beside the summary (MODE_CORNER_paths.txt)
FLAT_HANDOFF ?= $(FLAT_ROOT)/build/handoff/flat

# FLAT_NO_SPEF=1 times without parasitics, for development before routing.
# Such a run is no sign-off figure.
FLAT_NO_SPEF ?= 0

# The four sessions run side by side on one thread each. One corner a
# session, because with several corners loaded the generated clock's
# latency mixes them.
FLAT_JOBS := 4
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# Session named MODE_CORNER, with its reports folder, its summary and more
# of the environment
FLAT_STA = env FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$(flat_spef_$(call flat_corner,$(1))) \
	FLAT_GROUP_SPEF=$(FLAT_GROUP_SIGNOFF)/parasitics/$(flat_spef_$(call flat_corner,$(1))) \
	FLAT_SDC=$(FLAT_SDC) FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_REPORTS=$(2) FLAT_SUMMARY=$(3) $(4) \
	sta -threads 1 -no_splash -exit $(FLAT_ROOT)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-clock-fault

# Setup and hold in both modes at both corners, and the clock checks in
# func at the slow corner. Every session runs to its end before the
# summaries are judged.
flat-timing:
	mkdir -p $(FLAT_REPORTS) $(FLAT_SUMMARIES)
	-$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -k -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
		summary=$(FLAT_SUMMARIES)/$$session.txt; \
		if ! test -f $$summary; then \
			echo "$$session: FAIL, no summary (log $(FLAT_REPORTS)/$$session.log)"; failed=1; continue; \
		fi; \
		grep -E '^(setup|hold): |^(pass|FAIL): |^annotation: ' $$summary | sed "s/^/$$session: /"; \
		grep -q '^result: pass$$' $$summary || { grep '^result: ' $$summary | sed "s/^/$$session: /"; failed=1; }; \
		test -s $(FLAT_SUMMARIES)/$${session}_paths.txt || { echo "$$session: FAIL, no path excerpt"; failed=1; }; \
	done; \
	exit $$failed

flat-session-%:
	mkdir -p $(FLAT_REPORTS)/$*
	$(call FLAT_STA,$*,$(FLAT_REPORTS)/$*,$(FLAT_SUMMARIES)/$*.txt,FLAT_CLOCK_CHECK=$(if $(filter func_slow,$*),1,0) \
		FLAT_PATHS=$(FLAT_HANDOFF)/$* FLAT_EXCERPT=$(FLAT_SUMMARIES)/$*_paths.txt) > $(FLAT_REPORTS)/$*.log 2>&1

# Fault cases of the clock checks, in func at the slow corner. Each must
# fail: every check against limits below any real tree, and the tap check
# with one partition's clock buffer in the top made a delay cell.
FLAT_FAULT = $(FLAT_WORK)/fault
FLAT_TIGHT = FLAT_TAP_SPREAD_NS=0.001 FLAT_INSERTION_NS=0.5 FLAT_SKEW_NS=0.01 FLAT_TOP_OFFSET_NS=0.0005

flat-clock-fault:
	mkdir -p $(FLAT_FAULT)
	rm -f $(FLAT_FAULT)/*.txt
	$(call FLAT_STA,func_slow,$(FLAT_FAULT)/tight,$(FLAT_FAULT)/tight.txt,FLAT_CLOCK_CHECK=1 FLAT_CLOCK_ONLY=1 $(FLAT_TIGHT)) \
		> $(FLAT_FAULT)/tight.log 2>&1 & \
	$(call FLAT_STA,func_slow,$(FLAT_FAULT)/slow_tap,$(FLAT_FAULT)/slow_tap.txt,FLAT_CLOCK_CHECK=1 FLAT_CLOCK_ONLY=1 FLAT_SLOW_TAP=u_group0) \
		> $(FLAT_FAULT)/slow_tap.log 2>&1 & \
	wait
	@failed=0; \
	for check in "tap spread" "insertion" "flat skew as arrival spread" "flat skew on timed paths" "top mean arrival"; do \
		if grep -q "^FAIL: $$check" $(FLAT_FAULT)/tight.txt 2>/dev/null; then \
			echo "tight limits: $$check fails, as it must"; \
		else \
			echo "tight limits: $$check did not fail (see $(FLAT_FAULT)/tight.log)"; failed=1; \
		fi; \
	done; \
	if grep -q '^FAIL: tap spread' $(FLAT_FAULT)/slow_tap.txt 2>/dev/null; then \
		echo "delay cell at the u_group0 tap: tap spread fails, as it must"; \
	else \
		echo "delay cell at the u_group0 tap: tap spread did not fail (see $(FLAT_FAULT)/slow_tap.log)"; failed=1; \
	fi; \
	grep -h '^FAIL: ' $(FLAT_FAULT)/tight.txt $(FLAT_FAULT)/slow_tap.txt 2>/dev/null; \
	exit $$failed

# H-tree report
# The flat sessions in func at slow and at fast give the arrivals, with the
# clock measurements, whose verdicts belong to make flat-timing, so their
# exit codes are not read here. A session on the top's final database gives
# the wires and buffers. The report fails when any of the three left no
# facts.
HTREE_DB ?= $(FLAT_ROOT)/build/flow-top/results/ihp-sg13g2/voltri_lag/eco/6_final.odb
HTREE_WORK ?= $(FLAT_WORK)/htree
HTREE_FULL ?= $(FLAT_ROOT)/build/handoff/htree.txt
HTREE_SHORT ?= $(FLAT_ROOT)/runs/htree.txt
HTREE_FACTS = FLAT_CLOCK_ONLY=1 FLAT_CLOCK_CHECK=1 FLAT_HTREE=$(HTREE_WORK)

.PHONY: htree-report
htree-report:
	mkdir -p $(HTREE_WORK) $(dir $(HTREE_FULL)) $(dir $(HTREE_SHORT))
	rm -f $(HTREE_WORK)/*.tsv
	$(call FLAT_STA,func_slow,$(HTREE_WORK)/func_slow,$(HTREE_WORK)/func_slow.txt,$(HTREE_FACTS)/slow.tsv) \
		> $(HTREE_WORK)/func_slow.log 2>&1 & \
	$(call FLAT_STA,func_fast,$(HTREE_WORK)/func_fast,$(HTREE_WORK)/func_fast.txt,$(HTREE_FACTS)/fast.tsv) \
		> $(HTREE_WORK)/func_fast.log 2>&1 & \
	HTREE_DB=$(HTREE_DB) HTREE_LAYOUT=$(HTREE_WORK)/layout.tsv openroad -exit -no_init -no_splash -threads 1 \
		$(FLAT_ROOT)/scripts/htree_layout.tcl > $(HTREE_WORK)/layout.log 2>&1 & \
	wait
	python3 $(FLAT_ROOT)/scripts/htree_report.py --slow $(HTREE_WORK)/slow.tsv --fast $(HTREE_WORK)/fast.tsv \
		--layout $(HTREE_WORK)/layout.tsv --full $(HTREE_FULL) --short $(HTREE_SHORT) \
		|| { echo "htree-report: see the logs in $(HTREE_WORK)"; exit 1; }
	cat $(HTREE_SHORT)
