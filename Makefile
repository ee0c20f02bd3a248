# Donousa-WLP build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD_DIR := $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS in its own settings, so the whole list goes on the command line.
# DFFHQx4 has no scan twin. The scan flops stay free, so that repair can size the SDFH that the
# flow puts in, and synthesis maps no flop to them since they are not plain flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# The platform's flow runs one step at a time: its floorplan constraints have no rule of their
# own, so a parallel make that reaches them first stops
flow = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

check = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(3)

# A script's content as a prerequisite: its stamp is rewritten, and so dated, only when the
# script's content changes, so that a checkout's file dates alone start no stage again
STAMP_DIR := $(BUILD_DIR)/stamps
content = $(STAMP_DIR)/$(1).sha256

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $* | cut -d' ' -f1) && test -n "$$sum" || exit 1; \
	test -f $@ && test "$$(cat $@)" = "$$sum" || echo $$sum > $@

.PHONY: FORCE
FORCE:
step = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(3)

PORT_RESULTS := $(BUILD_DIR)/wlp_port/results/asap7/wlp_port/base

.PHONY: synth-port floorplan-port gp-port place-port cts-port grt-port route-port eco-port final-port
.PHONY: check-port-constraints check-port-floorplan check-port-floorplan-case timing-port early-port
.PHONY: report-port views-port-final ci-flow clean-port

# Port partition stages
synth-port:
	$(call flow,wlp_port) synth

floorplan-port:
	$(call flow,wlp_port) floorplan

gp-port:
	$(call flow,wlp_port) 3_3_place_gp

place-port:
	$(call flow,wlp_port) place

# Each later stage starts again from the saved database of the stage before
$(PORT_RESULTS)/3_place.odb:
	$(call flow,wlp_port) place

$(PORT_RESULTS)/4_cts.odb: | $(PORT_RESULTS)/3_place.odb
	$(call flow,wlp_port) do-cts

$(PORT_RESULTS)/5_3_fillcell.odb: | $(PORT_RESULTS)/4_cts.odb
	$(call flow,wlp_port) do-route

# The routed ECO reads the router's own result, 5_3_fillcell.odb, and never writes it, so that it
# runs again from the same layout whenever the route or the script changes. The finish stage reads
# 5_route.odb, which takes a copy of the ECO's database.
$(PORT_RESULTS)/5_4_eco.odb: $(PORT_RESULTS)/5_3_fillcell.odb $(call content,flow/common/eco.tcl)
	$(call step,wlp_port,common/eco.tcl,5_4_eco)

define port_finish
cp $(PORT_RESULTS)/5_4_eco.odb $(PORT_RESULTS)/5_route.odb
$(call flow,wlp_port) do-finish
$(call flow,wlp_port) do-gds
endef

$(PORT_RESULTS)/6_final.odb: | $(PORT_RESULTS)/5_4_eco.odb
	$(port_finish)

cts-port: | $(PORT_RESULTS)/3_place.odb
	$(call flow,wlp_port) do-cts

grt-port: | $(PORT_RESULTS)/4_cts.odb
	$(call flow,wlp_port) do-grt

route-port: | $(PORT_RESULTS)/4_cts.odb
	$(call flow,wlp_port) do-route

eco-port: $(PORT_RESULTS)/5_4_eco.odb

final-port: eco-port
	$(port_finish)

# Report a saved stage at each corner, for example make report-port STAGE=5_1_grt
STAGE ?= 6_final
report = $(call step,wlp_port,common/report_stage.tcl,report_$(STAGE)_$(1)) \
	REPORT_ODB=$(STAGE).odb REPORT_CORNER=$(1)

report-port:
	$(call report,slow)
	$(call report,fast)
	$(call report,typical)

# Partition views of the routed layout, one session a corner
PORT_VIEW_DIR := $(BUILD_DIR)/wlp_port/views
port_view = $(call step,wlp_port,wlp_port/write_views.tcl,views_$(1)) \
	VIEW_CORNER=$(1) VIEW_DIR=$(PORT_VIEW_DIR) VIEW_SDC_FILE=$(CURDIR)/flow/views/wlp_port.sdc

views-port-final: | $(PORT_RESULTS)/6_final.odb
	$(call port_view,slow)
	$(call port_view,fast)
	$(call port_view,typical)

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

# Top level, own checks and continuous integration
include flow/wlp_top/top.mk
include checks/checks.mk
include signoff.mk
include ci.mk
include flow/views/views.mk
