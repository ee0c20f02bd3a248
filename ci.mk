# Continuous integration

SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function-port ci-function-top ci-layout ci-checks

# Run the function checks of both levels beside the layout steps
ci:
	$(MAKE) --no-print-directory -j3 ci-function-port ci-function-top ci-layout NUM_CORES=8
	@echo "CI: every step passed"

# Lock, design, bench, coverage and mutants at each level
ci-function-port:
	signoff run signoff/wlp_port.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_port

ci-function-top:
	signoff run signoff/wlp_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

# Flow steps share build folders, so they run one after another: the partition through global
# placement with its constraint, supply and floorplan checks and its early sign-off, then the
# top's synthesis on the placed partition's views and the top's early sign-off
ci-layout:
	$(MAKE) --no-print-directory -j1 ci-flow
	signoff run signoff/wlp_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -j1 synth-top
	signoff run signoff/wlp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D port_views=build/flow/wlp_port_views
	$(MAKE) --no-print-directory -j1 ci-checks

# Own checks that need no finished layout, and their bad inputs
ci-checks:
	$(MAKE) --no-print-directory xprop xprop-case
