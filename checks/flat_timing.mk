# Flat timing across the hierarchy

# Sign-off folders of the two levels, each with layout/final.v and parasitics/SS.spef and FF.spef
FLAT_PORT_DIR ?= $(CURDIR)/build/signoff/wlp_port
FLAT_TOP_DIR ?= $(CURDIR)/build/signoff/wlp_top
FLAT_THREADS ?= 3
FLAT_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Time one mode at one corner: mode, corner, settings.
# The cell libraries are read back from the partition's flow configuration, so that the Vt mix and
# the corners match the flow, and the SRAM's typical view serves both corners.
flat_run = libs="$$(MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/wlp_port/config.mk \
	  WORK_HOME=$(CHECKS_DIR)/flat_timing/flow print-$$(echo $(2) | tr a-z A-Z)_LIB_FILES | sed 's/^[^:]*: //')"; \
	FLAT_LIBS="$$libs $(FLAT_SRAM_LIB)" FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_PORT_DIR=$(FLAT_PORT_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_WORK_DIR=$(CHECKS_DIR)/flat_timing/work $(3) \
	CHECK_SCRIPT=$(CURDIR)/checks/flat_timing.tcl sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/checks/run_check.tcl

# Time both modes at both corners, one log each: log name prefix, settings
flat_modes = mkdir -p $(CHECKS_DIR)/flat_timing; status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(CHECKS_DIR)/flat_timing/$(1)$${mode}_$${corner}.log; \
	  echo "flat_timing: $$mode mode, $$corner corner, log in $$log"; \
	  ( $(call flat_run,$$mode,$$corner,$(2)) ) > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) " $$log || { echo "FAIL flat_timing $$mode $$corner: no verdict in $$log"; status=1; }; \
	done; done; exit $$status

.PHONY: flat-timing flat-timing-self-test flat-timing-case

flat-timing:
	@$(call flat_modes)

# The partition alone under its own constraints, which tests the script and is no flat result
flat-timing-self-test:
	@$(call flat_modes,self_test_,FLAT_SELF_TEST=1)

# Bad inputs: a partition folder without parasitics, the top's SPEF read into every partition copy,
# a setup uncertainty that no core_clk path meets, and batch inputs counted from the mean se_clk
# arrival instead of the pin. The uncertainty case runs on the partition alone, which passes without
# it, so that its failure comes from the case.
FLAT_CASE_DIR = $(CHECKS_DIR)/cases/flat_timing

flat-timing-case:
	@rm -rf $(FLAT_CASE_DIR) && mkdir -p $(FLAT_CASE_DIR)/no_spef/layout $(FLAT_CASE_DIR)/top_spef/layout \
	  $(FLAT_CASE_DIR)/top_spef/parasitics
	@ln -s $(FLAT_PORT_DIR)/layout/final.v $(FLAT_CASE_DIR)/no_spef/layout/final.v
	@ln -s $(FLAT_PORT_DIR)/layout/final.v $(FLAT_CASE_DIR)/top_spef/layout/final.v
	@ln -s $(FLAT_TOP_DIR)/parasitics/SS.spef $(FLAT_CASE_DIR)/top_spef/parasitics/SS.spef
	$(call expect_failure,flat_timing_no_spef,$(call flat_run,func,slow,\
	  FLAT_PORT_DIR=$(FLAT_CASE_DIR)/no_spef FLAT_WORK_DIR=$(FLAT_CASE_DIR)/work),no file .*no_spef/parasitics/SS.spef)
	$(call expect_failure,flat_timing_top_spef,$(call flat_run,func,slow,\
	  FLAT_PORT_DIR=$(FLAT_CASE_DIR)/top_spef FLAT_WORK_DIR=$(FLAT_CASE_DIR)/work),top_spef/parasitics/SS.spef is extracted from wlp_top)
	$(call expect_failure,flat_timing_uncertainty,$(call flat_run,func,slow,FLAT_SELF_TEST=1 \
	  FLAT_CASE=$(CHECK_CASES)/flat_timing_uncertainty.tcl FLAT_WORK_DIR=$(FLAT_CASE_DIR)/work),setup WNS -)
	$(call expect_failure,flat_timing_batch_mean,$(call flat_run,func,slow,\
	  FLAT_CASE=$(CHECK_CASES)/flat_timing_batch_mean.tcl FLAT_WORK_DIR=$(FLAT_CASE_DIR)/work),not timed from their se_clk pin)
