# Continuous integration

SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function-port ci-function-top ci-early-port ci-early-top ci-checks

# Run the function checks of both levels beside the partition flow
ci:
	$(MAKE) --no-print-directory -j4 ci-function-port ci-function-top ci-early-port ci-early-top ci-checks NUM_CORES=6
	@echo "CI: every step passed"

# Lock, design, bench and mutants at each level
ci-function-port:
	signoff run signoff/wlp_port.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_port

ci-function-top:
	signoff run signoff/wlp_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_top

# Partition through global placement, with its constraint, supply and floorplan checks
ci-early-port: ci-flow
	signoff run signoff/wlp_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb

# Top constraints on its synthesized netlist
ci-early-top:
	$(call flow,wlp_top) synth
	signoff run signoff/wlp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# Own checks that need no layout, and their bad inputs
ci-checks:
	$(MAKE) --no-print-directory xprop xprop-case
