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

.PHONY: views-port synth-top floorplan-top place-top timing-top early-top clean-top

# Partition views, one session a corner
views-port: place-port
	mkdir -p $(PORT_VIEWS)
	$(call views,3_place.odb,slow)
	$(call views,3_place.odb,fast)

# Top stages
synth-top:
	$(call flow,wlp_top) synth

floorplan-top: synth-top
	$(call flow,wlp_top) floorplan

place-top: floorplan-top
	$(call flow,wlp_top) place

clean-top:
	rm -rf $(BUILD_DIR)/wlp_top
