# wlp_top build

TOP_RESULTS := $(BUILD_DIR)/wlp_top/results/asap7/wlp_top/base
PORT_VIEWS := $(BUILD_DIR)/wlp_port_views

# Write the partition's views in the partition's flow settings, with their own work folder
views = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/wlp_port/config.mk \
	WORK_HOME=$(PORT_VIEWS)/work \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	run RUN_SCRIPT=$(CURDIR)/flow/views/write_views.tcl \
	VIEW_SOURCE=$(PORT_RESULTS)/$(1) VIEW_DIR=$(PORT_VIEWS) VIEW_CORNER=$(2) RUN_LOG_NAME_STEM=views_$(2)

.PHONY: views-port netlist-top synth-top floorplan-top place-top timing-top early-top clean-top

# Partition views of the placed partition, one session a corner
PORT_VIEW_FILES := $(PORT_VIEWS)/wlp_port.lef $(addprefix $(PORT_VIEWS)/wlp_port_,slow.lib fast.lib typical.lib)

views-port: $(PORT_VIEW_FILES)

$(PORT_VIEW_FILES) &: $(PORT_RESULTS)/3_place.odb flow/views/write_views.tcl flow/views/wlp_port.sdc
	mkdir -p $(PORT_VIEWS)
	$(call views,3_place.odb,slow)
	$(call views,3_place.odb,fast)
	$(call views,3_place.odb,typical)

# Top netlist alone, which needs no partition views
netlist-top:
	$(call flow,wlp_top) $(TOP_RESULTS)/1_2_yosys.v

# Top stages
synth-top: $(PORT_VIEW_FILES)
	$(call flow,wlp_top) synth

floorplan-top: synth-top
	$(call flow,wlp_top) floorplan

place-top: floorplan-top
	$(call flow,wlp_top) place

# Placed timing at the slow corner, SRAM pin access and macro supply pins
timing-top: place-top
	$(call step,wlp_top,wlp_top/check_place.tcl,check_place) CHECK_ODB=3_place.odb

early-top: place-top
	signoff run signoff/wlp_top.toml --early $(TOP_RESULTS)/3_place.odb

clean-top:
	rm -rf $(BUILD_DIR)/wlp_top
