# Sign-off of every level

# The partition's run goes beside the top's layout, so it takes fewer threads than the top's run,
# which has the machine to itself
SIGNOFF_THREADS ?= 14
PORT_SIGNOFF_THREADS ?= 4
SIGNOFF_LOG := build/signoff/verdicts.txt

# Run one step, keep going on a failure and note its verdict: name, command
define verdict
	@mkdir -p build/signoff
	@echo "signoff: $(1)"
	@if $(2); then echo "PASS $(1)" >> $(SIGNOFF_LOG); else echo "FAIL $(1)" >> $(SIGNOFF_LOG); fi
endef

.PHONY: signoff signoff-port signoff-top signoff-checks

# Rebuild both levels to GDS, run the sign-off command on each, write the hand-off views, then the
# project's own checks
signoff:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_LOG)
	@echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" > $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory -j1 final-port
	$(MAKE) --no-print-directory -j2 signoff-port final-top
	$(MAKE) --no-print-directory -j1 signoff-top
	$(MAKE) --no-print-directory -j1 views
	$(MAKE) --no-print-directory -j1 signoff-checks
	@echo "signoff: verdicts"
	@cat $(SIGNOFF_LOG)
	@! grep -q '^FAIL' $(SIGNOFF_LOG)

# The partition's whole run goes beside the top's layout, which needs only the partition's views.
# The top's run comes after it, since its levels check reads the partition's verdict.
signoff-port: | $(PORT_RESULTS)/6_final.odb
	$(call verdict,signoff wlp_port,signoff run signoff/wlp_port.toml -j $(PORT_SIGNOFF_THREADS) --out build/signoff/wlp_port)

signoff-top: | $(TOP_RESULTS)/6_final.odb
	$(call verdict,signoff wlp_top,signoff run signoff/wlp_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/wlp_top)

# The project's own checks on the final layouts, then on their bad inputs
OWN_CHECKS := flat-timing checks-port checks-top channels-top checks-cases flat-timing-case views-check views-check-case

# One rule a check, run in order, so that each gets a verdict line of its own. Each check's own
# parts all run (make -k), so that one miss does not hide the figures of the rest.
signoff-checks:
	$(MAKE) --no-print-directory -j1 $(addprefix verdict-,$(OWN_CHECKS))

verdict-%:
	$(call verdict,$*,$(MAKE) --no-print-directory -k $*)
