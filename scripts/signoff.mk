# SIGNOFF
# `make signoff` builds both levels to GDS, runs the sign-off command on each, then the project's own
# checks and the hand-off, and ends with a summary. Release 1.4's ECO on the routed top follows, with
# the same checks on the ECO'd top, and its hand-off is the one left in build/handoff. Every step runs
# whatever failed before it, and the target fails while any step fails or a level stays SIGNOFF OPEN.
CHECKS_DIR := build/checks
ECO_CHECKS_DIR := $(CHECKS_DIR)/eco
HANDOFF_DIR := build/handoff
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_STEPS := cls_engine-final cls_engine-abstract coati_cls-final cls_engine-scan-shift coati_cls-scan-shift \
  cls_engine-scan-capture cls_engine-gatesim coati_cls-scan-capture signoff-cls_engine signoff-coati_cls signoff-power \
  flat-timing reset-x targets handoff-coati_cls abstract-check \
  coati_cls_eco coati_cls_eco-chains coati_cls_eco-scan-shift coati_cls_eco-scan-capture signoff-coati_cls_eco \
  coati_cls_eco-default-run \
  signoff-power-eco flat-timing-eco reset-x-eco targets-eco handoff-coati_cls_eco abstract-check-eco

.PHONY: signoff signoff-cls_engine signoff-coati_cls signoff-coati_cls_eco signoff-power signoff-power-eco \
  flat-timing flat-timing-eco reset-x reset-x-eco targets targets-eco handoff handoff-coati_cls handoff-coati_cls_eco \
  coati_cls-views coati_cls_eco-views

signoff:
	bash scripts/signoff_steps.sh $(CHECKS_DIR)/logs $(SIGNOFF_STEPS)

# SIGN-OFF COMMAND
# The engine first, since the top's run reads the engine's verdict and power. A full rebuild records its
# figures in runs/signoff.csv, which later runs of the command are held to.
signoff-cls_engine signoff-coati_cls signoff-coati_cls_eco: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record

# The ECO's configuration reads the patched bench.
signoff-coati_cls_eco: coati_cls_eco-sources

# IDLE AND MBIST POWER
# The command's power check again, on the TAP run for idle and on the AXI4-Lite BIST run for MBIST.
# The IR check runs again on the heaviest stretch of March C-, which draws more than the functional
# workload. Each entry is RUN:CHECKS, and an engine's run comes before the top's.
SIGNOFF_POWER_RUNS := cls_engine_idle:power cls_engine_mbist:power cls_engine_mbist_ir:power,ir \
  coati_cls_idle:power coati_cls_mbist:power coati_cls_mbist_ir:power,ir
SIGNOFF_POWER_ECO_RUNS := coati_cls_eco_idle:power coati_cls_eco_mbist:power coati_cls_eco_mbist_ir:power,ir

# $(call power_runs,RUNS,FOLDER,LEVELS)
power_runs = @failed=0; \
	for entry in $(1); do \
	  run=$${entry%%:*}; checks=$${entry\#*:}; \
	  signoff run scripts/power/$$run.toml --only $$checks -j $(SIGNOFF_JOBS) --out $(2)/$$run; \
	  for check in $$(echo $$checks | tr , ' '); do \
	    status=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"][sys.argv[2]]["status"])' \
	      $(2)/$$run/report.json $$check 2> /dev/null); \
	    echo "POWER $$run $$check: $${status:-no report}"; \
	    [ "$$status" = pass ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	if [ $$failed -gt 0 ]; then echo "POWER FAIL: $$failed of the idle and MBIST checks failed"; exit 1; fi; \
	echo "POWER PASS: idle power, MBIST power and IR of $(3)"

signoff-power:
	$(call power_runs,$(SIGNOFF_POWER_RUNS),$(CHECKS_DIR)/power,both levels)

# The ECO leaves the engine as it is, so only the top runs again, and targets-eco reads the engine's
# runs of release 1.3's steps.
signoff-power-eco: coati_cls_eco-sources
	$(call power_runs,$(SIGNOFF_POWER_ECO_RUNS),$(ECO_CHECKS_DIR)/power,coati_cls_eco)

# OWN CHECKS
flat-timing:
	env FLAT_REPORTS=$(CHECKS_DIR)/flat FLOW_HOME=$(FLOW_HOME) bash scripts/flat_timing.sh

reset-x:
	env RESET_X_WORK=$(CHECKS_DIR)/reset_x bash scripts/reset_x.sh

targets:
	env FLAT_REPORTS=$(CHECKS_DIR)/flat POWER_DIR=$(CHECKS_DIR)/power python3 scripts/targets.py

# OWN CHECKS OF THE ECO
# Flat timing reads the ECO's sign-off export and extraction, and the reset check the patched RTL.
flat-timing-eco:
	env FLAT_REPORTS=$(ECO_CHECKS_DIR)/flat TOP_SIGNOFF=build/signoff/coati_cls_eco FLOW_HOME=$(FLOW_HOME) \
	  bash scripts/flat_timing.sh

# CLOCK ARRIVALS BEFORE AND AFTER THE ECO
# An analysis, not a step of make signoff: flat timing of release 1.3's top and of the ECO'd top in func
# at SS, each with its clock-network arrivals listed, and the change pin by pin.
SKEW_DIR := $(ECO_CHECKS_DIR)/skew
.PHONY: skew-compare-eco
skew-compare-eco:
	mkdir -p $(SKEW_DIR); for top in coati_cls coati_cls_eco; do \
	  env FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(SKEW_DIR)/$$top TOP_SIGNOFF=build/signoff/$$top FLOW_HOME=$(FLOW_HOME) \
	    sta -no_splash -exit scripts/skew_sinks.tcl > $(SKEW_DIR)/$$top.log 2>&1 & \
	done; wait
	grep -q '^SKEW SINKS' $(SKEW_DIR)/coati_cls.log && grep -q '^SKEW SINKS' $(SKEW_DIR)/coati_cls_eco.log
	python3 scripts/skew_compare.py $(SKEW_DIR)/coati_cls/func_SS.tree.tsv $(SKEW_DIR)/coati_cls_eco/func_SS.tree.tsv

reset-x-eco: $(ECO_DIR)/rtl.stamp
	env RESET_X_WORK=$(ECO_CHECKS_DIR)/reset_x RESET_X_DESIGN=designs/coati_cls_eco.json RESET_X_NAME=coati_cls_eco \
	  bash scripts/reset_x.sh

targets-eco:
	env FLAT_REPORTS=$(ECO_CHECKS_DIR)/flat POWER_DIR=$(CHECKS_DIR)/power TOP_POWER_DIR=$(ECO_CHECKS_DIR)/power \
	  TARGETS_TOP=coati_cls_eco python3 scripts/targets.py

# SCAN SHIFT AND CAPTURE OF THE ECO
# The ECO has no scan stage, so the chain list of the shift check comes from the description of the
# ECO's chains.
.PHONY: coati_cls_eco-scan-shift coati_cls_eco-scan-capture
coati_cls_eco-scan-shift: cls_engine-final coati_cls_eco-chains
	python3 $(CURDIR)/scripts/scan_shift/chains.py list $(ECO_DIR)/scan_chains.chains $(ECO_DIR)/scan_chains.txt
	env SCAN_NAME=coati_cls_eco $(CURDIR)/scripts/scan_shift/run.sh coati_cls

coati_cls_eco-scan-capture: cls_engine-final coati_cls_eco-chains
	env SCAN_NAME=coati_cls_eco $(CURDIR)/scripts/scan_capture/run.sh coati_cls

# HAND-OFF
# The top's views come from the same script as the engine's, one corner a session, and the ECO'd top's
# from its own database into build/coati_cls_eco/abstract.
$(FLOW_BUILD)/coati_cls/views.stamp: $(FLOW_BUILD)/coati_cls/final.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/abstract.tcl $(CURDIR)/scripts/sta_common.tcl $(FLOW_SCRIPTS)/common/views.sh $(FLOW_SCRIPTS)/common/liberty_view.py $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/abstract/coati_cls_fast.lib,env $(call flow_env,coati_cls) bash $(FLOW_SCRIPTS)/common/views.sh "func shift capture mbist tap")

coati_cls-views: $(FLOW_BUILD)/coati_cls/views.stamp

$(ECO_DIR)/views.stamp: $(ECO_DIR)/eco.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/abstract.tcl $(CURDIR)/scripts/sta_common.tcl $(FLOW_SCRIPTS)/common/views.sh $(FLOW_SCRIPTS)/common/liberty_view.py $(call flow_sdc_inputs,coati_cls),$(ECO_DIR)/abstract/coati_cls_fast.lib,env $(call flow_env,coati_cls) FLOW_BUILD=$(ECO_DIR) bash $(FLOW_SCRIPTS)/common/views.sh "func shift capture mbist tap")

coati_cls_eco-views: $(ECO_DIR)/views.stamp

# `make handoff` delivers release 1.4, the ECO'd top beside the engine of release 1.3, whose views must
# keep the checksums of the hand-off that they replace. HANDOFF_TOP=coati_cls hands off release 1.3.
HANDOFF_TOP ?= coati_cls_eco

handoff: handoff-$(HANDOFF_TOP)

handoff-coati_cls: cls_engine-abstract coati_cls-views
	env HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME) bash scripts/handoff.sh

handoff-coati_cls_eco: cls_engine-abstract coati_cls_eco-views
	env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_BUILD=coati_cls_eco HANDOFF_UNCHANGED=cls_engine FLOW_HOME=$(FLOW_HOME) \
	  bash scripts/handoff.sh

# ABSTRACT FITNESS
# The handed-off views and SDC against flat timing of the handed-off netlists and parasitics: at the
# engines' pins in the top, and at each level's own ports, setup and hold at SS and FF. build/handoff
# holds one release at a time, so each check first reads from the top's manifest which top it holds.
# $(call handoff_of,FOLDER), FOLDER being the top's under build/
handoff_of = @awk -F '\t' '$$1 == "coati_cls.gds" && $$3 ~ /(^|\/)$(1)\/8_final\.gds$$/ {found = 1} END {exit !found}' \
	  $(HANDOFF_DIR)/coati_cls/manifest.tsv 2> /dev/null || \
	  { echo "ABSTRACT FAIL: $(HANDOFF_DIR) holds no hand-off of the top in build/$(1); run make handoff-$(1)"; exit 1; }

.PHONY: abstract-check abstract-check-eco
abstract-check:
	$(call handoff_of,coati_cls)
	env ABSTRACT_REPORTS=$(CHECKS_DIR)/abstract HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME) bash scripts/abstract_check.sh

abstract-check-eco:
	$(call handoff_of,coati_cls_eco)
	env ABSTRACT_REPORTS=$(ECO_CHECKS_DIR)/abstract HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME) bash scripts/abstract_check.sh

# DEFAULT WORD RUN
# The default word's run on the patched RTL, and on the ECO's final netlist with the engines' final
# netlist from three random starts and all ones. The sign-off command runs it as an extra bench, which
# counts for coverage and mutants only, so its pass or fail is judged here.
DEFAULT_RUN_JOBS ?= $(NUM_CORES)
DEFAULT_RUN_DIR ?= $(ECO_CHECKS_DIR)/default_run

.PHONY: coati_cls_eco-default-run
coati_cls_eco-default-run: coati_cls_eco-sources
	env DEFAULT_RUN_WORK=$(DEFAULT_RUN_DIR) DEFAULT_RUN_JOBS=$(DEFAULT_RUN_JOBS) FLOW_HOME=$(FLOW_HOME) \
	  bash scripts/default_run/run.sh
