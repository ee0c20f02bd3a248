# Donousa-WLP build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD_DIR := $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS in its own settings, so the whole list goes on the command line.
# DFFHQx4 has no scan twin. The scan flops stay free, so that repair can size the SDFH that the
# flow puts in, and synthesis maps no flop to them since they are not plain flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

check = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(3)

PORT_RESULTS := $(BUILD_DIR)/wlp_port/results/asap7/wlp_port/base

.PHONY: synth-port floorplan-port gp-port place-port
.PHONY: check-port-constraints check-port-floorplan check-port-floorplan-case timing-port early-port
.PHONY: ci-flow clean-port

# Port partition stages
synth-port:
	$(call flow,wlp_port) synth

floorplan-port:
	$(call flow,wlp_port) floorplan

gp-port:
	$(call flow,wlp_port) 3_3_place_gp

place-port:
	$(call flow,wlp_port) place

# Port partition checks
check-port-constraints: gp-port
	$(call check,wlp_port,check_constraints.tcl,check_func) CHECK_ODB=3_3_place_gp.odb CHECK_MODE=func
	$(call check,wlp_port,check_constraints.tcl,check_shift) CHECK_ODB=3_3_place_gp.odb CHECK_MODE=shift

check-port-floorplan: gp-port
	$(call check,wlp_port,check_floorplan.tcl,check_floorplan) CHECK_ODB=3_3_place_gp.odb

# Run the floorplan check on a copy with a batch pin on the wrong edge, which it must reject
check-port-floorplan-case: gp-port
	@if $(call check,wlp_port,check_floorplan.tcl,check_floorplan_case) CHECK_ODB=3_3_place_gp.odb \
	    CHECK_CASE=$(CURDIR)/tests/cases/wlp_port_pin_side.tcl > /dev/null 2>&1; then \
	  echo "check_floorplan passed a batch pin on the inner edge"; exit 1; \
	fi
	grep "FAIL: pin batch_valid is on the bottom edge" $(BUILD_DIR)/wlp_port/logs/asap7/wlp_port/base/check_floorplan_case.log
	@echo "check_floorplan rejected the moved batch pin, as it must"

timing-port: place-port
	$(call check,wlp_port,report_timing.tcl,timing_place) CHECK_ODB=3_place.odb

early-port: place-port
	signoff run signoff/wlp_port.toml --early $(PORT_RESULTS)/3_place.odb

ci-flow: check-port-constraints check-port-floorplan check-port-floorplan-case

clean-port:
	rm -rf $(BUILD_DIR)/wlp_port
