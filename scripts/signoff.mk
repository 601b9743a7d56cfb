# SIGNOFF
# `make signoff` builds both levels to GDS, runs the sign-off command on each, then the project's own
# checks and the hand-off, and ends with a summary. Every step runs whatever failed before it, and the
# target fails while any step fails or a level stays SIGNOFF OPEN.
CHECKS_DIR := build/checks
HANDOFF_DIR := build/handoff
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_STEPS := cls_engine-final cls_engine-abstract coati_cls-final cls_engine-scan-shift coati_cls-scan-shift \
  cls_engine-scan-capture cls_engine-gatesim coati_cls-scan-capture signoff-cls_engine signoff-coati_cls signoff-power \
  flat-timing reset-x targets cls_engine-spares coati_cls-spares cls_engine-clock-coupling coati_cls-clock-coupling \
  handoff-coati_cls abstract-check

.PHONY: signoff signoff-cls_engine signoff-coati_cls signoff-power flat-timing reset-x targets handoff \
  handoff-coati_cls coati_cls-views

signoff:
	bash scripts/signoff_steps.sh $(CHECKS_DIR)/logs $(SIGNOFF_STEPS)

# SIGN-OFF COMMAND
# The engine first, since the top's run reads the engine's verdict and power. A full rebuild records its
# figures in runs/signoff.csv, which later runs of the command are held to.
signoff-cls_engine signoff-coati_cls: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record

# IDLE AND MBIST POWER
# The command's power check again, on the TAP run for idle and on the AXI4-Lite BIST run for MBIST.
# The IR check runs again on the heaviest stretch of March C-, which draws more than the functional
# workload. Each entry is RUN:CHECKS, and an engine's run comes before the top's.
SIGNOFF_POWER_RUNS := cls_engine_idle:power cls_engine_mbist:power cls_engine_mbist_ir:power,ir \
  coati_cls_idle:power coati_cls_mbist:power coati_cls_mbist_ir:power,ir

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
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/abstract.tcl $(CURDIR)/scripts/sta_common.tcl $(FLOW_SCRIPTS)/common/views.sh $(FLOW_SCRIPTS)/common/liberty_view.py $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/abstract/coati_cls_fast.lib,env $(call flow_env,coati_cls) bash $(FLOW_SCRIPTS)/common/views.sh "func shift capture mbist tap")

coati_cls-views: $(FLOW_BUILD)/coati_cls/views.stamp

handoff: handoff-coati_cls

handoff-coati_cls: cls_engine-abstract coati_cls-views
	env HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME) bash scripts/handoff.sh

# ABSTRACT FITNESS
# The handed-off views and SDC against flat timing of the handed-off netlists and parasitics: at the
# engines' pins in the top, and at each level's own ports, setup and hold at SS and FF. A hand-off left
# in build/handoff by an older checkout may hold another top, so the check first reads from the top's
# manifest which build it came from.
# $(call handoff_of,FOLDER), FOLDER being the top's under build/
handoff_of = @awk -F '\t' '$$1 == "coati_cls.gds" && $$3 ~ /(^|\/)$(1)\/8_final\.gds$$/ {found = 1} END {exit !found}' \
	  $(HANDOFF_DIR)/coati_cls/manifest.tsv 2> /dev/null || \
	  { echo "ABSTRACT FAIL: $(HANDOFF_DIR) holds no hand-off of the top in build/$(1); run make handoff-$(1)"; exit 1; }

.PHONY: abstract-check
abstract-check:
	$(call handoff_of,coati_cls)
	env ABSTRACT_REPORTS=$(CHECKS_DIR)/abstract HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME) bash scripts/abstract_check.sh

# SPARE CELLS
# Each level's spare report and map from its final database. The hand-off runs the same report itself.
SPARES_DIR := $(CHECKS_DIR)/spares
.PHONY: cls_engine-spares coati_cls-spares cls_engine-spares-image coati_cls-spares-image
cls_engine-spares coati_cls-spares: %-spares: %-final
	@mkdir -p $(SPARES_DIR)
	env SPARES_ODB=$(FLOW_BUILD)/$*/8_final.odb SPARES_LEVEL=$* SPARES_OUT=$(SPARES_DIR)/$*.txt \
	  SPARES_MAP=$(SPARES_DIR)/$*.spares SPARES_CHAINS=$(FLOW_BUILD)/$*/scan_chains.chains \
	  openroad -exit -no_init -no_splash scripts/spares.tcl

# The picture of a level with its spares highlighted, for the run records. Highlights need the GUI,
# which renders offscreen.
cls_engine-spares-image coati_cls-spares-image: %-spares-image: %-final
	@mkdir -p $(SPARES_DIR)
	env QT_QPA_PLATFORM=offscreen SPARES_IMAGE_ODB=$(FLOW_BUILD)/$*/8_final.odb SPARES_IMAGE_WIDTH=$(if $(filter coati_cls,$*),1000,500) \
	  SPARES_IMAGE_PNG=$(SPARES_DIR)/$*_spares.png openroad -no_init -no_splash -gui scripts/spares_image.tcl

# CLOCK NET COUPLING
# The coupling capacitance of the nets that take the clock spacing rule, from the final extraction.
CLOCK_DIR := $(CHECKS_DIR)/clock
.PHONY: cls_engine-clock-coupling coati_cls-clock-coupling
cls_engine-clock-coupling coati_cls-clock-coupling: %-clock-coupling: %-final
	@mkdir -p $(CLOCK_DIR)
	env $(call flow_env,$*) CLOCK_NETS_ODB=$(FLOW_BUILD)/$*/8_final.odb CLOCK_NETS_OUT=$(CLOCK_DIR)/$*_nets.txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/clock_nets.tcl
	python3 scripts/clock_coupling.py $(FLOW_BUILD)/$*/8_final.spef $(CLOCK_DIR)/$*_nets.txt > $(CLOCK_DIR)/$*.tsv
	tail -1 $(CLOCK_DIR)/$*.tsv
