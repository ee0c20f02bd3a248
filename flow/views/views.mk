# Hand-off views of both levels

# Read the routed layouts under BUILD and write the views under VIEWS_OUT, for example
# make views BUILD=/path/to/build VIEWS_OUT=/path/to/views
BUILD ?= build
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 3
VIEWS_BUILD = $(abspath $(BUILD))
VIEWS_DIR = $(abspath $(VIEWS_OUT))
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

view_results = $(VIEWS_BUILD)/flow/$(1)/results/asap7/$(1)/base
view_signoff_spef = $(VIEWS_BUILD)/signoff/$(1)/parasitics/$(2).spef

# The top's models take the partition's own models, those that the top was signed off with
view_block_libs = $(if $(filter wlp_top,$(1)),$(VIEWS_BUILD)/flow/wlp_port/views/wlp_port_$(2).lib)

# Run one openroad session in the level's flow settings: level, script, log name, settings
view_session = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(VIEWS_DIR)/$(1)/work \
	NUM_CORES=$(VIEWS_THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	PORT_VIEWS=$(VIEWS_BUILD)/flow/wlp_port/views \
	run RUN_SCRIPT=$(CURDIR)/flow/views/$(2) RUN_LOG_NAME_STEM=$(3) \
	VIEW_ODB=$(call view_results,$(1))/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) $(4)

# Note how a view was made, in the level's record of its views: level, line
view_note = echo "$(2)" >> $(VIEWS_DIR)/$(1)/views.txt

# Views of one level: level
define level_views
$(1)_VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v _physical.v _pins.csv \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

$(VIEWS_DIR)/$(1)/views.txt:
	mkdir -p $(VIEWS_DIR)/$(1)
	echo "$(1) views from $(call view_results,$(1))" > $$@

# Copy the final GDS
$(VIEWS_DIR)/$(1)/$(1).gds: $(call view_results,$(1))/6_final.gds | $(VIEWS_DIR)/$(1)/views.txt
	cp $$< $$@
	$(call view_note,$(1),$(1).gds: copy of $$<)

# Take sign-off's parasitics where its run is newer than the layout, else extract them. The kit
# has one extraction corner, so the three files hold the same parasitics.
$(VIEWS_DIR)/$(1)/$(1)_slow.spef: $(call view_results,$(1))/6_final.odb | $(VIEWS_DIR)/$(1)/views.txt
	@if [ $(call view_signoff_spef,$(1),SS) -nt $$< ]; then \
	  for pair in slow:SS typical:TT fast:FF; do \
	    source=$(VIEWS_BUILD)/signoff/$(1)/parasitics/$$$${pair#*:}.spef; \
	    target=$(VIEWS_DIR)/$(1)/$(1)_$$$${pair%:*}.spef; \
	    echo "views: $$$$(basename $$$$target) copied from $$$$source"; \
	    cp $$$$source $$$$target || exit 1; \
	    $(call view_note,$(1),$$$$(basename $$$$target): copy of sign-off's $$$$source); \
	  done; \
	else \
	  echo "views: no sign-off parasitics newer than the layout, extracting"; \
	  $$(call view_session,$(1),extract_parasitics.tcl,views_extract,VIEW_SPEF=$$@) || exit 1; \
	  cp $$@ $(VIEWS_DIR)/$(1)/$(1)_typical.spef && cp $$@ $(VIEWS_DIR)/$(1)/$(1)_fast.spef || exit 1; \
	  $(call view_note,$(1),$(1)_slow.spef $(1)_typical.spef $(1)_fast.spef: extracted with the platform's rules); \
	fi

$(VIEWS_DIR)/$(1)/$(1)_typical.spef $(VIEWS_DIR)/$(1)/$(1)_fast.spef: $(VIEWS_DIR)/$(1)/$(1)_slow.spef
	test -f $$@

# Write each corner's model in a session of its own
$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(VIEWS_DIR)/$(1)/$(1)_%.spef $(call content,flow/views/$(1).sdc) \
	  $(call content,flow/views/write_model.tcl) $(call content,flow/views/derate_checks.tcl)
	$$(call view_session,$(1),write_model.tcl,views_model_$$*,VIEW_CORNER=$$* VIEW_SPEF=$$< \
	  VIEW_SDC_FILE=$(CURDIR)/flow/views/$(1).sdc VIEW_BLOCK_LIBS='$$(call view_block_libs,$(1),$$*)')
	$(call view_note,$(1),$$(notdir $$@): write_timing_model at the $$* corner with flow/views/$(1).sdc and $$(notdir $$<); setup and hold timed again with its derates)

# Write the abstract, both netlists and the pin table in one session
$(addprefix $(VIEWS_DIR)/$(1)/$(1),.lef .v _physical.v _pins.csv) &: $(call view_results,$(1))/6_final.odb \
	  $(call content,flow/views/write_abstract.tcl) | $(VIEWS_DIR)/$(1)/views.txt
	$$(call view_session,$(1),write_abstract.tcl,views_abstract)
	$(call view_note,$(1),$(1).lef: write_abstract_lef -bloat_occupied_layers)
	$(call view_note,$(1),$(1)_physical.v: write_verilog -include_pwr_gnd with every physical cell)
	$(call view_note,$(1),$(1).v: write_verilog without the physical-only cells)

# Write each mode's constraints as read on the routed layout at the slow corner
$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(call content,flow/$(1)/%.sdc) $(VIEWS_DIR)/$(1)/$(1)_slow.spef \
	  $(call content,flow/views/write_constraints.tcl)
	$$(call view_session,$(1),write_constraints.tcl,views_sdc_$$*,VIEW_MODE=$$* \
	  VIEW_MODE_SDC=$(CURDIR)/flow/$(1)/$$*.sdc \
	  VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_slow.spef VIEW_BLOCK_LIBS='$$(call view_block_libs,$(1),slow)')
	$(call view_note,$(1),$$(notdir $$@): write_sdc of flow/$(1)/$$*.sdc as read at the slow corner)

.PHONY: views-$(1)
views-$(1): $$($(1)_VIEW_FILES)
	@echo "views: $(1) in $(VIEWS_DIR)/$(1)"
endef

$(foreach level,wlp_port wlp_top,$(eval $(call level_views,$(level))))

.PHONY: views views-check views-check-case

# Run one session at a time, even under make -j, so that at most VIEWS_THREADS threads are busy
.NOTPARALLEL: views views-wlp_port views-wlp_top
views: views-wlp_port views-wlp_top

# Check the top's views against its routed layout, its own parasitics and the interface
# specification. The cell libraries come from the top's flow settings, as for its layout.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
views_check = libs="$$(MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/wlp_top/config.mk \
	  WORK_HOME=$(VIEWS_DIR)/wlp_top/work PORT_VIEWS=$(VIEWS_BUILD)/flow/wlp_port/views print-SLOW_LIB_FILES \
	  | sed 's/^[^:]*: //')"; \
	FLOW_HOME=$(FLOW_HOME) python3 checks/views.py --level wlp_top --views $(VIEWS_DIR)/wlp_top \
	  --interface doc/interface.rst --limits signoff/wlp_top.limits.toml \
	  --odb $(call view_results,wlp_top)/6_final.odb --spef $(call view_results,wlp_top)/6_final.spef \
	  --sdc flow/wlp_top/func.sdc --libs "$$libs" --threads $(VIEWS_THREADS) --work $(1) $(2)

views-check: $(wlp_top_VIEW_FILES)
	$(call views_check,$(VIEWS_CHECK_DIR))

# Feed the check an abstract that lacks axi_rvalid and gives launch_ready as an output, which
# it must reject with both faults named
VIEWS_CASE_DIR = $(VIEWS_DIR)/cases
VIEWS_CASE_LEF = $(VIEWS_CASE_DIR)/wlp_top_bad_pins.lef

views-check-case: $(wlp_top_VIEW_FILES)
	mkdir -p $(VIEWS_CASE_DIR)
	awk '/^  PIN axi_rvalid$$/ { skip = 1 } !skip { print } /^  END axi_rvalid$$/ { skip = 0 }' $(VIEWS_DIR)/wlp_top/wlp_top.lef \
	  | sed '/^  PIN launch_ready$$/,/^  END launch_ready$$/ s/DIRECTION INPUT/DIRECTION OUTPUT/' > $(VIEWS_CASE_LEF)
	! grep -q '^  PIN axi_rvalid$$' $(VIEWS_CASE_LEF)
	grep -A1 '^  PIN launch_ready$$' $(VIEWS_CASE_LEF) | grep -q 'DIRECTION OUTPUT'
	@echo "views-check-case: running the check on $(VIEWS_CASE_LEF), which must fail"
	@( $(call views_check,$(VIEWS_CASE_DIR)/work,--lef $(VIEWS_CASE_LEF)) ) > $(VIEWS_CASE_DIR)/views_check.log 2>&1; \
	status=$$?; cat $(VIEWS_CASE_DIR)/views_check.log; \
	if [ $$status -eq 0 ]; then echo "views-check-case: the bad abstract passed"; exit 1; fi; \
	grep -q '^FAIL LEF pins against the netlist: 1 missing (axi_rvalid); 1 with another direction (launch_ready output for input)' \
	  $(VIEWS_CASE_DIR)/views_check.log || { echo "views-check-case: the failure does not name both faults"; exit 1; }; \
	echo "views-check-case: the check rejected the bad abstract, as it must"
