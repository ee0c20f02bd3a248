# Project checks

CHECKS_DIR := $(CURDIR)/build/checks
CHECK_CASES := $(CURDIR)/tests/cases/checks
TOP_RESULTS := $(BUILD_DIR)/wlp_top/results/asap7/wlp_top/base
export FLOW_HOME

# Targets from the requirements and the plan
UTILIZATION := UTILIZATION_TARGET=52 UTILIZATION_TOLERANCE=2 PARTITIONS=wlp_port
CHANNELS := CHANNEL_LIMIT=12 PARTITIONS=wlp_port
SLVT := SLVT_LIMIT=32
HOLD := HOLD_LIMIT=8 HOLD_PATTERN='^hold[0-9]+$$'
CLOCK_TREE := SKEW_LIMIT=100 INSERTION_CLOCK=core_clk INSERTION_LIMIT=595 PARTITIONS=wlp_port
IR_LIMIT := 3

# Run one Tcl check in openroad
tcl_check = CHECK_SCRIPT=$(CURDIR)/checks/$(1) openroad -no_init -no_splash -exit -threads 3 $(CURDIR)/checks/run_check.tcl

# Latest database of a level: final, routed, clock tree or placed
latest_odb = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
port_odb = $(call latest_odb,$(PORT_RESULTS))
top_odb = $(call latest_odb,$(TOP_RESULTS))

# Partitions are placed at the floorplan, so channels can be measured from there on
top_floorplan_odb = $(firstword $(top_odb) $(wildcard $(TOP_RESULTS)/2_floorplan.odb))

# Run a bad input through a check and require its failure message: name, command, message
define expect_failure
	@mkdir -p $(CHECKS_DIR)/cases
	@echo "$(1): running on a bad input, which must fail"
	@( $(2) ) > $(CHECKS_DIR)/cases/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/cases/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; exit 1; fi; \
	if ! grep -q "^FAIL .*$(3)" $(CHECKS_DIR)/cases/$(1).log; then echo "$(1): the failure does not say '$(3)'"; exit 1; fi; \
	echo "$(1): failed on the bad input as it must"
endef

# Run a clock check of one level and mode at both corners: level, script, mode, settings.
# The flow's own library lists are read back from its configuration, so that the corners match it.
clock_run = mkdir -p $(CHECKS_DIR)/$(1); status=0; for corner in slow fast; do \
	  libs="$$(MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(CHECKS_DIR)/$(1)/flow print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[^:]*: //')"; \
	  odb="$(call latest_odb,$(BUILD_DIR)/$(1)/results/asap7/$(1)/base)"; \
	  CHECK_LIBS="$$libs" CHECK_CORNER=$$corner CHECK_MODE=$(3) CHECK_SDC=$(CURDIR)/flow/$(1)/$(3).sdc \
	  CHECK_ODB="$$odb" CHECK_SPEF="$${odb%.odb}.spef" $(4) $(call tcl_check,$(2)) || status=1; \
	done; exit $$status

SCAN_PORT := python3 checks/scan_sim.py --level wlp_port --chains 4 \
	--clock scan_clk --clock core_clk --high test_mode --high scan_en

.PHONY: scan-sim-port scan-sim-port-case scan-sim-top xprop xprop-case
.PHONY: utilization-port utilization-top utilization-case channels-top channels-case
.PHONY: slvt-port slvt-top slvt-case hold-buffers-port hold-buffers-top hold-buffers-case
.PHONY: clock-slew-port clock-slew-top clock-slew-case clock-tree-port clock-tree-top clock-tree-case
.PHONY: clock-tree-port-placed ir-drop ir-drop-case sram-power sram-power-case launch-bound-case
.PHONY: checks-port checks-top checks-cases

# Scan shift through every chain
scan-sim-port:
	$(SCAN_PORT) --odb "$(port_odb)" --work $(CHECKS_DIR)/wlp_port/scan_sim

scan-sim-port-case:
	$(call expect_failure,scan_chain_cut,$(SCAN_PORT) --odb "$(port_odb)" --work $(CHECKS_DIR)/cases/scan_chain_cut \
	  --case $(CHECK_CASES)/scan_chain_cut.tcl,SI of .* is unconnected)
	$(call expect_failure,scan_enable_cut,$(SCAN_PORT) --odb "$(port_odb)" --work $(CHECKS_DIR)/cases/scan_enable_cut \
	  --case $(CHECK_CASES)/scan_enable_cut.tcl,chain 2: .* bits wrong)

# In shift mode the top's own muxes put scan_clk on every root
scan-sim-top:
	python3 checks/scan_sim.py --level wlp_top --chains 37 --clock scan_clk --high test_mode --high scan_en \
	  --odb "$(top_odb)" --block wlp_port="$(port_odb)" --model rtl/macros/fakeregfile_128x64.sv \
	  --work $(CHECKS_DIR)/wlp_top/scan_sim

# Four-state reset simulation of the RTL
xprop:
	python3 checks/xprop.py --work $(CHECKS_DIR)/xprop

xprop-case:
	$(call expect_failure,xprop_launch_valid_reset,python3 checks/xprop.py --work $(CHECKS_DIR)/cases/xprop \
	  --patch $(CHECK_CASES)/xprop_launch_valid_reset.patch,launch_valid is not 0 in reset)

# Utilization and channels
utilization-port:
	CHECK_ODB="$(port_odb)" $(UTILIZATION) $(call tcl_check,utilization.tcl)

utilization-top:
	CHECK_ODB="$(top_odb)" $(UTILIZATION) $(call tcl_check,utilization.tcl)

utilization-case:
	$(call expect_failure,utilization_wide_core,CHECK_ODB="$(port_odb)" CHECK_CASE=$(CHECK_CASES)/utilization_wide_core.tcl \
	  $(UTILIZATION) $(call tcl_check,utilization.tcl),utilization wlp_port: .* .target 52)

channels-top:
	CHECK_ODB="$(top_floorplan_odb)" $(CHANNELS) $(call tcl_check,channels.tcl)

channels-case:
	$(call expect_failure,channels_wide_gap,CHECK_ODB="$(top_floorplan_odb)" CHECK_CASE=$(CHECK_CASES)/channels_wide_gap.tcl \
	  $(CHANNELS) $(call tcl_check,channels.tcl),widest of .* channels)

# Threshold voltage mix
slvt-port:
	CHECK_ODB="$(port_odb)" $(SLVT) $(call tcl_check,slvt.tcl)

slvt-top:
	CHECK_ODB="$(top_odb)" $(SLVT) $(call tcl_check,slvt.tcl)

slvt-case:
	$(call expect_failure,slvt_swap,CHECK_ODB="$(port_odb)" CHECK_CASE=$(CHECK_CASES)/slvt_swap.tcl \
	  $(SLVT) $(call tcl_check,slvt.tcl),% of .* cells .at most 32%)

# Hold buffers
hold-buffers-port:
	CHECK_ODB="$(port_odb)" $(HOLD) $(call tcl_check,hold_buffers.tcl)

hold-buffers-top:
	CHECK_ODB="$(top_odb)" $(HOLD) $(call tcl_check,hold_buffers.tcl)

hold-buffers-case:
	$(call expect_failure,hold_buffers_added,CHECK_ODB="$(port_odb)" CHECK_CASE=$(CHECK_CASES)/hold_buffers_added.tcl \
	  $(HOLD) $(call tcl_check,hold_buffers.tcl),% of .* um2 of cells)

# Clock-path slew in both modes at both corners
clock-slew-port:
	@$(call clock_run,wlp_port,clock_slew.tcl,func)
	@$(call clock_run,wlp_port,clock_slew.tcl,shift)

clock-slew-top:
	@$(call clock_run,wlp_top,clock_slew.tcl,func)
	@$(call clock_run,wlp_top,clock_slew.tcl,shift)

clock-slew-case:
	$(call expect_failure,clock_slew_limit,$(call clock_run,wlp_port,clock_slew.tcl,func,\
	  CHECK_SDC=$(CHECK_CASES)/clock_slew_limit.sdc),clock pins over the limit)

# Skew and insertion delay of the functional clocks; the partition's latency file feeds the top
clock-tree-port:
	@$(call clock_run,wlp_port,clock_tree.tcl,func,$(CLOCK_TREE) \
	  LATENCY_OUT=$(CHECKS_DIR)/wlp_port/clock_latency_$$corner.txt)

clock-tree-top:
	@$(call clock_run,wlp_top,clock_tree.tcl,func,$(CLOCK_TREE) \
	  PARTITION_LATENCY=$(CHECKS_DIR)/wlp_port/clock_latency_$$corner.txt)

clock-tree-case:
	$(call expect_failure,clock_tree_bypass,$(call clock_run,wlp_port,clock_tree.tcl,func,$(CLOCK_TREE) \
	  CHECK_CASE=$(CHECK_CASES)/clock_tree_bypass.tcl),core_clk skew .* over 100)

# The placed partition has no tree yet, which the check must report
clock-tree-port-placed:
	$(call expect_failure,clock_tree_placed,$(call clock_run,wlp_port,clock_tree.tcl,func,$(CLOCK_TREE) \
	  CHECK_ODB=$(PORT_RESULTS)/3_place.odb),no clock tree yet)

# IR drop of both levels added rail by rail
ir-drop:
	python3 checks/ir_drop.py --limit $(IR_LIMIT) \
	  --report build/signoff/wlp_port/report.json --report build/signoff/wlp_top/report.json

ir-drop-case:
	$(call expect_failure,ir_drop_sum,python3 checks/ir_drop.py --limit $(IR_LIMIT) \
	  --report $(CHECK_CASES)/ir_drop/wlp_port/report.json --report $(CHECK_CASES)/ir_drop/wlp_top/report.json,3.050% on VDD)

# Launch-buffer SRAM power at full rate, from the workload run's activity and the flow's own SRAM Liberty
sram_lib = $$(MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/wlp_top/config.mk \
	WORK_HOME=$(CHECKS_DIR)/wlp_top/flow print-SRAM_LIB | sed 's/^[^:]*: //')

sram-power:
	python3 checks/sram_power.py --liberty "$(sram_lib)" --work $(CHECKS_DIR)/sram_power

sram-power-case:
	$(call expect_failure,sram_power_double_pulses,python3 checks/sram_power.py --liberty "$(sram_lib)" \
	  --work $(CHECKS_DIR)/cases/sram_power --activity $(CHECK_CASES)/sram_power_double_pulses.txt,limit. bank [0-7] 3\.[0-9]* mW)
	$(call expect_failure,sram_power_no_liberty,python3 checks/sram_power.py --liberty $(CHECK_CASES)/missing.lib \
	  --work $(CHECKS_DIR)/cases/sram_power --activity $(CHECK_CASES)/sram_power_double_pulses.txt,no Liberty file)

# Launch latency bound at four cycles in a copy of the checker, which the workload and back-pressure runs break
LAUNCH_CASE := $(CHECKS_DIR)/cases/launch_bound
LAUNCH_SOURCES = python3 -c 'import json; design = json.load(open("designs/wlp_top.json")); print(" ".join(design["files"] + design["bench"]["files"]))'
LAUNCH_RUN = rm -rf $(LAUNCH_CASE) && mkdir -p $(LAUNCH_CASE) \
	&& sed 's/parameter int BOUND = 6/parameter int BOUND = 4/' rtl/wlp_launch_check.sv > $(LAUNCH_CASE)/wlp_launch_check.sv \
	&& grep -q 'parameter int BOUND = 4' $(LAUNCH_CASE)/wlp_launch_check.sv \
	&& files="rtl/macros/fakeregfile_128x64.sv $$($(LAUNCH_SOURCES) | sed 's|rtl/wlp_launch_check.sv|$(LAUNCH_CASE)/wlp_launch_check.sv|')" \
	&& echo "launch bound: building the testbench with the bound at 4 cycles in $(LAUNCH_CASE)" \
	&& verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(LAUNCH_CASE)/obj \
	  --top-module wlp_tb -o bench $$files > $(LAUNCH_CASE)/build.log 2>&1 \
	&& status=0 && for test in workload backpressure; do \
	  echo "launch bound: running +test=$$test"; \
	  $(LAUNCH_CASE)/obj/bench +test=$$test +period_ns=0.94 > $(LAUNCH_CASE)/$$test.log 2>&1; \
	  first="$$(grep -m 1 'Assertion failed' $(LAUNCH_CASE)/$$test.log)"; \
	  if [ -n "$$first" ]; then echo "FAIL launch bound $$test: $$(echo "$$first" | sed 's/.*Assertion failed in //')"; status=1; \
	  else echo "PASS launch bound $$test: $$(tail -n 1 $(LAUNCH_CASE)/$$test.log)"; fi; \
	done && exit $$status

launch-bound-case:
	$(call expect_failure,launch_bound_4,$(LAUNCH_RUN),launch latency: wave in slot .* due within 4 .completed at cycle)

include checks/flat_timing.mk

# Groups
checks-port: scan-sim-port utilization-port slvt-port hold-buffers-port clock-slew-port clock-tree-port

checks-top: xprop scan-sim-top utilization-top channels-top slvt-top hold-buffers-top clock-slew-top clock-tree-top \
	ir-drop sram-power

checks-cases: scan-sim-port-case xprop-case utilization-case channels-case slvt-case hold-buffers-case \
	clock-slew-case clock-tree-case clock-tree-port-placed ir-drop-case sram-power-case launch-bound-case
