# wlp_top build

TOP_RESULTS := $(BUILD_DIR)/wlp_top/results/asap7/wlp_top/base

# Two sets of partition views. The early views come from the placed partition and let the top's
# synthesis and early checks start before the partition is routed; the final views come from the
# routed partition and are the ones that the top is laid out and signed off with.
PORT_EARLY_VIEWS := $(BUILD_DIR)/wlp_port_views
PORT_FINAL_VIEWS := $(BUILD_DIR)/wlp_port/views

# Write the placed partition's views in the partition's flow settings, with their own work folder
views = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/wlp_port/config.mk \
	WORK_HOME=$(PORT_EARLY_VIEWS)/work \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	run RUN_SCRIPT=$(CURDIR)/flow/views/write_views.tcl \
	VIEW_SOURCE=$(PORT_RESULTS)/$(1) VIEW_DIR=$(PORT_EARLY_VIEWS) VIEW_CORNER=$(2) RUN_LOG_NAME_STEM=views_$(2)

# The top's flow, with the views of the routed partition
top_flow = $(call flow,wlp_top) PORT_VIEWS=$(PORT_FINAL_VIEWS)

# The detailed route, the routed ECO and the finish of the top run on more threads than the stages
# before them, which keep the flow's count (NUM_CORES): the detailed route took 1 hour 11 minutes
# on 14 threads (run top-band-7). Each stage repeats its result only at the same count.
ROUTE_CORES ?= 14
top_route_flow = $(top_flow) NUM_CORES=$(ROUTE_CORES)

.PHONY: views-port netlist-top synth-top place-top-final cts-top grt-top route-top eco-top final-top
.PHONY: timing-top early-top clean-top

# Partition views of the placed partition, one session a corner
PORT_VIEW_FILES := $(PORT_EARLY_VIEWS)/wlp_port.lef $(addprefix $(PORT_EARLY_VIEWS)/wlp_port_,slow.lib fast.lib typical.lib)

views-port: $(PORT_VIEW_FILES)

$(PORT_VIEW_FILES) &: $(PORT_RESULTS)/3_place.odb $(call content,flow/views/write_views.tcl) \
	  $(call content,flow/views/derate_checks.tcl) $(call content,flow/views/wlp_port.sdc)
	mkdir -p $(PORT_EARLY_VIEWS)
	$(call views,3_place.odb,slow)
	$(call views,3_place.odb,fast)
	$(call views,3_place.odb,typical)

# Partition views of the routed partition, one session a corner
PORT_FINAL_VIEW_FILES := $(PORT_FINAL_VIEWS)/wlp_port.lef $(addprefix $(PORT_FINAL_VIEWS)/wlp_port_,slow.lib fast.lib typical.lib)

$(PORT_FINAL_VIEW_FILES) &: $(call content,flow/wlp_port/write_views.tcl) $(call content,flow/views/derate_checks.tcl) \
	  $(call content,flow/views/wlp_port.sdc) | $(PORT_RESULTS)/6_final.odb
	$(call port_view,slow)
	$(call port_view,fast)
	$(call port_view,typical)

# Top netlist alone, which needs no partition views
netlist-top:
	$(call flow,wlp_top) $(TOP_RESULTS)/1_2_yosys.v

# Top synthesis on the early views, for the early checks
synth-top: $(PORT_VIEW_FILES)
	$(call flow,wlp_top) PORT_VIEWS=$(PORT_EARLY_VIEWS) synth

# Top stages on the final views. Each stage starts from the saved database of the stage before.
$(TOP_RESULTS)/3_place.odb: | $(PORT_FINAL_VIEW_FILES)
	$(top_flow) place

$(TOP_RESULTS)/4_cts.odb: | $(TOP_RESULTS)/3_place.odb
	$(top_flow) do-cts
	$(call step,wlp_top,wlp_top/shift_balance.tcl,4_2_shift_balance) PORT_VIEWS=$(PORT_FINAL_VIEWS)

$(TOP_RESULTS)/5_1_grt.odb: | $(TOP_RESULTS)/4_cts.odb
	$(top_flow) do-grt

# The routed ECO reads the constraints as 5_route.sdc, which the flow copies from the global route's
$(TOP_RESULTS)/5_3_fillcell.odb: | $(TOP_RESULTS)/5_1_grt.odb
	$(top_route_flow) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The routed ECO, as for the partition: it reads the router's result and never writes it, and the
# finish stage reads 5_route.odb, a copy of the ECO's database
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(call content,flow/common/eco.tcl)
	$(call step,wlp_top,common/eco.tcl,5_4_eco) PORT_VIEWS=$(PORT_FINAL_VIEWS) NUM_CORES=$(ROUTE_CORES)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_4_eco.odb
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	$(top_route_flow) do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: | $(TOP_RESULTS)/5_route.odb
	$(top_route_flow) do-finish
	$(top_route_flow) do-gds

place-top-final: | $(TOP_RESULTS)/3_place.odb
cts-top: | $(TOP_RESULTS)/4_cts.odb
grt-top: | $(TOP_RESULTS)/5_1_grt.odb
route-top: | $(TOP_RESULTS)/5_3_fillcell.odb
eco-top: $(TOP_RESULTS)/5_4_eco.odb
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	$(top_route_flow) do-5_route.sdc
final-top: | $(TOP_RESULTS)/6_final.odb

# Placed timing at the slow corner, SRAM pin access and macro supply pins
timing-top: place-top-final
	$(call step,wlp_top,wlp_top/check_place.tcl,check_place) CHECK_ODB=3_place.odb PORT_VIEWS=$(PORT_FINAL_VIEWS)

early-top: place-top-final
	signoff run signoff/wlp_top.toml --early $(TOP_RESULTS)/3_place.odb

clean-top:
	rm -rf $(BUILD_DIR)/wlp_top
