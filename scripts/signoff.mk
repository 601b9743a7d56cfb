# SIGNOFF
# `make signoff` builds both levels to GDS, runs the sign-off command on each, then the project's own
# checks and the hand-off, and ends with a summary. Every step runs whatever failed before it, and the
# target fails while any step fails or a level stays SIGNOFF OPEN.
CHECKS_DIR := build/checks
HANDOFF_DIR := build/handoff
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_STEPS := cls_engine-final cls_engine-abstract coati_cls-final cls_engine-scan-shift coati_cls-scan-shift \
  signoff-cls_engine signoff-coati_cls signoff-power flat-timing reset-x targets handoff

.PHONY: signoff signoff-cls_engine signoff-coati_cls signoff-power flat-timing reset-x targets handoff coati_cls-views

signoff:
	bash scripts/signoff_steps.sh $(CHECKS_DIR)/logs $(SIGNOFF_STEPS)

# SIGN-OFF COMMAND
# The engine first, since the top's run reads the engine's verdict and power.
signoff-cls_engine signoff-coati_cls: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

# IDLE AND MBIST POWER
# The command's power check again, on the TAP run for idle and on the AXI4-Lite BIST run for MBIST.
SIGNOFF_POWER_RUNS := cls_engine_idle cls_engine_mbist coati_cls_idle coati_cls_mbist

signoff-power:
	@failed=0; \
	for run in $(SIGNOFF_POWER_RUNS); do \
	  signoff run scripts/power/$$run.toml --only power -j $(SIGNOFF_JOBS) --out $(CHECKS_DIR)/power/$$run; \
	  status=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["status"])' \
	    $(CHECKS_DIR)/power/$$run/report.json 2> /dev/null); \
	  echo "POWER $$run: $${status:-no report}"; \
	  [ "$$status" = pass ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "POWER FAIL: $$failed of the idle and MBIST runs failed"; exit 1; fi; \
	echo "POWER PASS: idle and MBIST runs of both levels"

# OWN CHECKS
flat-timing:
	env FLAT_REPORTS=$(CHECKS_DIR)/flat FLOW_HOME=$(FLOW_HOME) bash scripts/flat_timing.sh

reset-x:
	env RESET_X_WORK=$(CHECKS_DIR)/reset_x bash scripts/reset_x.sh

targets:
	env FLAT_REPORTS=$(CHECKS_DIR)/flat POWER_DIR=$(CHECKS_DIR)/power python3 scripts/targets.py

# HAND-OFF
# The top's views come from the same script as the engine's, one corner a session.
$(FLOW_BUILD)/coati_cls/views.stamp: $(FLOW_BUILD)/coati_cls/final.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/abstract.tcl $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/abstract/coati_cls_fast.lib,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/abstract.tcl) && env FLOW_CORNER=typical $(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/abstract.tcl) && env FLOW_CORNER=fast $(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/abstract.tcl))

coati_cls-views: $(FLOW_BUILD)/coati_cls/views.stamp

handoff: cls_engine-abstract coati_cls-views
	env HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME) bash scripts/handoff.sh
