# PHYSICAL FLOW
# Targets per level: LEVEL-synth, LEVEL-floorplan, LEVEL-pdn, LEVEL-place,
# LEVEL-repair, LEVEL-scan (stitching and the chain description), LEVEL-cts,
# LEVEL-route, LEVEL-eco, LEVEL-final, and cls_engine-abstract for the views
# that the top reads.
# Every stamp recipe runs on each call, and a stage runs again only when the
# hash of its inputs changes; each stage hashes the stamp of the stage before
# it, so a changed stage reruns everything after it.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD := $(CURDIR)/build
FLOW_SCRIPTS := $(CURDIR)/flow

# Synthesis must not map to DFFHQx4, which has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# CONSTRAINTS
# Until a level has its own functional SDC, a clock-only one is written to build/.
# A run can name another file in LEVEL_SDC (cls_engine_SDC=...).
flow_sdc = $(or $($(1)_SDC),$(if $(wildcard $(CURDIR)/constraints/$(1)/func.sdc),$(CURDIR)/constraints/$(1)/func.sdc,$(FLOW_BUILD)/$(1)/clock.sdc))
flow_sdc_inputs = $(wildcard $(CURDIR)/constraints/$(1)/*.sdc $(CURDIR)/constraints/common/*) $(call flow_sdc,$(1))

$(FLOW_BUILD)/%/clock.sdc:
	@mkdir -p $(@D)
	@printf '%s\n' 'create_clock -name clk -period 1111 [get_ports clk]' \
	  'set_clock_uncertainty -setup 30 [get_clocks clk]' \
	  'set_clock_uncertainty -hold 8 [get_clocks clk]' \
	  'set_timing_derate -early 0.95' 'set_timing_derate -late 1.05' > $@

# SOURCES
ENGINE_RTL = $(sort $(wildcard $(CURDIR)/rtl/engine/*.sv)) $(sort $(wildcard $(CURDIR)/rtl/common/*.sv))
TOP_RTL = $(sort $(wildcard $(CURDIR)/rtl/top/*.sv)) $(sort $(wildcard $(CURDIR)/rtl/common/*.sv))

# STREAM
# $(call flow_stream,LEVEL,MACRO LEFS,BLOCK GDS): the DEF of 8_final with the
# kit's cells and the blocks' GDS, through the platform's layer map. The
# SRAMs have no layout in the kit and stay black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(FLOW_BUILD)/cls_engine/abstract/cls_engine.lef
flow_stream = klayout -b -r $(FLOW_SCRIPTS)/common/stream.py -rd top=$(1) \
  -rd def_file=$(FLOW_BUILD)/$(1)/8_final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs="$(KIT_LEFS) $(2)" -rd cell_gds="$(KIT_GDS)" -rd block_gds="$(3)" \
  -rd allow_empty='fakeram.*' -rd out_file=$(FLOW_BUILD)/$(1)/8_final.gds

# STAGE RUNNER
# $(call flow_run,INPUT FILES,OUTPUT FILE,COMMAND): the log goes to logs/ beside the stamp.
flow_run = @mkdir -p $(@D)/logs; \
  hash=$$(cat $(1) | sha256sum | cut -c1-64); \
  if [ -f $@ ] && [ -f $(2) ] && [ "$$hash" = "$$(cat $@)" ]; then \
    echo "$(notdir $(@D)) $(basename $(@F)): inputs unchanged"; \
  else \
    rm -f $@; start=$$(date +%s); \
    echo "$(notdir $(@D)) $(basename $(@F)): running, log in $(@D)/logs/$(basename $(@F)).log"; \
    if ( $(3) ) > $(@D)/logs/$(basename $(@F)).log 2>&1; then \
      echo $$hash > $@; \
      echo "$(notdir $(@D)) $(basename $(@F)): done in $$(( $$(date +%s) - start )) s"; \
    else \
      tail -40 $(@D)/logs/$(basename $(@F)).log; exit 1; \
    fi; \
  fi

flow_env = FLOW_DESIGN=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) PROJECT_DIR=$(CURDIR) \
  FLOW_COMMON=$(FLOW_SCRIPTS)/common FLOW_SDC=$(call flow_sdc,$(1)) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) FLOW_CTS_INPUT=$(word 2,$(CTS_FROM)) \
  FLOW_ABSTRACT_INPUT=$(word 2,$(ABSTRACT_FROM))
flow_openroad = env $(call flow_env,$(1)) openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(2)
# $(call flow_hold,LEVEL,INPUT,OUTPUT): hold repair, one session a mode and
# corner: functional, then the test modes in which BIST and scan paths are
# live, at the fast corner. The top also repairs functional hold at the slow
# corner, where its scan inputs missed by 39 ps, and TAP hold.
flow_hold_modes = func:fast mbist:fast shift:fast $(if $(filter coati_cls,$(1)),func:slow tap:fast)
flow_hold = in=$(2); for step in $(call flow_hold_modes,$(1)); do \
    mode=$$(echo $$step | cut -d: -f1); corner=$$(echo $$step | cut -d: -f2); \
    out=$$( [ $$step = $(lastword $(call flow_hold_modes,$(1))) ] && echo $(3) || echo $(basename $(3))_$$mode.odb ); \
    [ $$corner = fast ] || out=$$( [ $$step = $(lastword $(call flow_hold_modes,$(1))) ] && echo $(3) || echo $(basename $(3))_$${mode}_$$corner.odb ); \
    env FLOW_HOLD_INPUT=$$in FLOW_HOLD_OUTPUT=$$out FLOW_HOLD_CORNER=$$corner FLOW_HOLD_SDC=$(CURDIR)/constraints/$(1)/$$mode.sdc \
      $(call flow_openroad,$(1),$(FLOW_SCRIPTS)/common/hold.tcl) || exit 1; \
    in=$$out; \
  done

# $(call flow_eco,LEVEL): the ECO on the routed database, one session a mode
# and corner, each timed on an extraction of its input. A step that repairs
# nothing writes no database, and the next one keeps its input and SPEF.
flow_eco_steps = func:slow $(if $(filter coati_cls,$(1)),shift:slow) func:fast capture:fast mbist:fast shift:fast $(if $(filter coati_cls,$(1)),tap:fast)
flow_eco = in=7_route.odb; spef=; for step in $(call flow_eco_steps,$(1)); do \
    mode=$$(echo $$step | cut -d: -f1); corner=$$(echo $$step | cut -d: -f2); out=7_3_eco_$${mode}_$$corner.odb; \
    if [ "$$spef" != "$$in" ]; then \
      env FLOW_EXTRACT_INPUT=$$in FLOW_EXTRACT_OUTPUT=$$(basename $$in .odb).spef \
        $(call flow_openroad,$(1),$(FLOW_SCRIPTS)/common/extract.tcl) || exit 1; \
      spef=$$in; \
    fi; \
    rm -f $(FLOW_BUILD)/$(1)/7_3_eco_$${mode}_$$corner.changed; \
    env FLOW_ECO_INPUT=$$in FLOW_ECO_SPEF=$$(basename $$in .odb).spef FLOW_ECO_OUTPUT=$$out \
      FLOW_ECO_MODE=$$mode FLOW_ECO_CORNER=$$corner $(call flow_openroad,$(1),$(FLOW_SCRIPTS)/common/eco.tcl) || exit 1; \
    changed=$$(cat $(FLOW_BUILD)/$(1)/7_3_eco_$${mode}_$$corner.changed) || exit 1; \
    [ "$$changed" = 0 ] || in=$$out; \
  done; \
  cp $(FLOW_BUILD)/$(1)/$$in $(FLOW_BUILD)/$(1)/7_3_eco.odb

# $(call flow_chains,LEVEL,NETLISTS): the scan-stage netlist of LEVEL and
# the description of its chains, traced in NETLISTS.
FLOW_CHAINS_SCRIPTS := $(CURDIR)/scripts/scan_shift/write_netlist.tcl $(CURDIR)/scripts/scan_shift/describe.py \
  $(CURDIR)/scripts/scan_shift/trace.py
flow_chains = env SCAN_ODB=$(FLOW_BUILD)/$(1)/5_1_scan.odb SCAN_NETLIST=$(FLOW_BUILD)/$(1)/5_1_scan.v \
    openroad -exit -no_init -no_splash -threads 1 $(CURDIR)/scripts/scan_shift/write_netlist.tcl && \
  python3 $(CURDIR)/scripts/scan_shift/describe.py $(1) $(2) --platform $(PLATFORM_DIR) \
    --out $(FLOW_BUILD)/$(1)/scan_chains.chains

# The ORFS make must not see this make's command line. Synthesis takes its
# clock period from the configuration, so the constraints do not enter its hash.
flow_orfs = rm -rf $(FLOW_BUILD)/$(1)/orfs && \
  env MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_SCRIPTS)/$(1)/config.mk PROJECT_DIR=$(CURDIR) \
    WORK_HOME=$(FLOW_BUILD)/$(1)/orfs NUM_CORES=$(NUM_CORES) \
    SDC_FILE=$(call flow_sdc,$(1)) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
    YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) synth && \
  cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb $(FLOW_BUILD)/$(1)/1_synth.odb && \
  cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/1_synth.v && \
  mkdir -p $(FLOW_BUILD)/$(1)/reports && \
  cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/1_synth_stat.txt && \
  grep -E '^ +[0-9]+ .* cells$$' $(FLOW_BUILD)/$(1)/reports/1_synth_stat.txt

.PHONY: flow-force
flow-force:

# ENGINE
$(FLOW_BUILD)/cls_engine/synth.stamp: $(call flow_sdc,cls_engine) flow-force
	$(call flow_run,$(ENGINE_RTL) $(FLOW_SCRIPTS)/cls_engine/config.mk,$(FLOW_BUILD)/cls_engine/1_synth.odb,$(call flow_orfs,cls_engine))

$(FLOW_BUILD)/cls_engine/floorplan.stamp: $(FLOW_BUILD)/cls_engine/synth.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/cls_engine/floorplan.tcl,$(FLOW_BUILD)/cls_engine/2_floorplan.odb,$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/cls_engine/floorplan.tcl))

$(FLOW_BUILD)/cls_engine/pdn.stamp: $(FLOW_BUILD)/cls_engine/floorplan.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/cls_engine/pdn.tcl,$(FLOW_BUILD)/cls_engine/3_pdn.odb,$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/cls_engine/pdn.tcl))

$(FLOW_BUILD)/cls_engine/place.stamp: $(FLOW_BUILD)/cls_engine/pdn.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/place.tcl $(FLOW_SCRIPTS)/common/spares.tcl $(call flow_sdc_inputs,cls_engine),$(FLOW_BUILD)/cls_engine/4_place.odb,$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/common/place.tcl))

$(FLOW_BUILD)/cls_engine/repair.stamp: $(FLOW_BUILD)/cls_engine/place.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/repair.tcl $(call flow_sdc_inputs,cls_engine),$(FLOW_BUILD)/cls_engine/5_repair.odb,$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/common/repair.tcl))

# The clock tree starts from the database of the stage named here, as the
# stamp and the database it writes. A stage added between repair and the
# tree (scan stitching, say scan 5_1_scan.odb) is entered here alone.
CTS_FROM := scan 5_1_scan.odb

$(FLOW_BUILD)/cls_engine/scan.stamp: $(FLOW_BUILD)/cls_engine/repair.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/scan.tcl $(call flow_sdc_inputs,cls_engine),$(FLOW_BUILD)/cls_engine/5_1_scan.odb,$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/common/scan.tcl))

# The chains that the scan stage stitched, traced in a netlist of its database.
# The scan checks hold the final netlist to this description.
$(FLOW_BUILD)/cls_engine/chains.stamp: $(FLOW_BUILD)/cls_engine/scan.stamp flow-force
	$(call flow_run,$< $(FLOW_CHAINS_SCRIPTS),$(FLOW_BUILD)/cls_engine/scan_chains.chains,$(call flow_chains,cls_engine,$(FLOW_BUILD)/cls_engine/5_1_scan.v))

$(FLOW_BUILD)/cls_engine/cts.stamp: $(FLOW_BUILD)/cls_engine/$(word 1,$(CTS_FROM)).stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/cts.tcl $(FLOW_SCRIPTS)/common/hold.tcl $(call flow_sdc_inputs,cls_engine),$(FLOW_BUILD)/cls_engine/6_cts.odb,$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/common/cts.tcl) && $(call flow_hold,cls_engine,6_1_cts.odb,6_cts.odb))

$(FLOW_BUILD)/cls_engine/route.stamp: $(FLOW_BUILD)/cls_engine/cts.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/route.tcl $(FLOW_SCRIPTS)/common/hold.tcl $(FLOW_SCRIPTS)/common/droute.tcl $(call flow_sdc_inputs,cls_engine),$(FLOW_BUILD)/cls_engine/7_route.odb,$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/common/route.tcl) && $(call flow_hold,cls_engine,7_1_groute.odb,7_2_hold.odb) && $(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/common/droute.tcl))

$(FLOW_BUILD)/cls_engine/eco.stamp: $(FLOW_BUILD)/cls_engine/route.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/extract.tcl $(FLOW_SCRIPTS)/common/eco.tcl $(call flow_sdc_inputs,cls_engine),$(FLOW_BUILD)/cls_engine/7_3_eco.odb,$(call flow_eco,cls_engine))

$(FLOW_BUILD)/cls_engine/final.stamp: $(FLOW_BUILD)/cls_engine/eco.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/final.tcl $(FLOW_SCRIPTS)/common/stream.py $(call flow_sdc_inputs,cls_engine),$(FLOW_BUILD)/cls_engine/8_final.gds,$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/common/final.tcl) && $(call flow_stream,cls_engine,$(ENGINE_MACRO_LEFS),))

# Block views come from the routed engine, one corner and one mode a session,
# so that the fast view keeps the fast clock-to-output. Sign-off also wants a typical view.
# CI takes them from the repaired engine (ABSTRACT_FROM="repair 5_repair.odb"),
# which is enough for the early checks of the top.
ABSTRACT_FROM ?= final 8_final.odb
# The routed engine's views hold the arcs of every mode; the early ones serve the top's functional checks.
ENGINE_VIEW_MODES = $(if $(filter final,$(word 1,$(ABSTRACT_FROM))),func shift capture mbist,func)

$(FLOW_BUILD)/cls_engine/abstract.stamp: $(FLOW_BUILD)/cls_engine/$(word 1,$(ABSTRACT_FROM)).stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/abstract.tcl $(CURDIR)/scripts/sta_common.tcl $(FLOW_SCRIPTS)/common/views.sh $(FLOW_SCRIPTS)/common/liberty_view.py $(call flow_sdc_inputs,cls_engine),$(FLOW_BUILD)/cls_engine/abstract/cls_engine_fast.lib,env $(call flow_env,cls_engine) bash $(FLOW_SCRIPTS)/common/views.sh "$(ENGINE_VIEW_MODES)")

# TOP
# The top reads the engine's views, so a new engine abstract reruns it all.
$(FLOW_BUILD)/coati_cls/synth.stamp: $(call flow_sdc,coati_cls) $(FLOW_BUILD)/cls_engine/abstract.stamp flow-force
	$(call flow_run,$(TOP_RTL) $(FLOW_BUILD)/cls_engine/abstract.stamp $(FLOW_SCRIPTS)/coati_cls/config.mk,$(FLOW_BUILD)/coati_cls/1_synth.odb,$(call flow_orfs,coati_cls))

$(FLOW_BUILD)/coati_cls/floorplan.stamp: $(FLOW_BUILD)/coati_cls/synth.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/coati_cls/floorplan.tcl,$(FLOW_BUILD)/coati_cls/2_floorplan.odb,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/coati_cls/floorplan.tcl))

$(FLOW_BUILD)/coati_cls/pdn.stamp: $(FLOW_BUILD)/coati_cls/floorplan.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/coati_cls/pdn.tcl,$(FLOW_BUILD)/coati_cls/3_pdn.odb,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/coati_cls/pdn.tcl))

$(FLOW_BUILD)/coati_cls/place.stamp: $(FLOW_BUILD)/coati_cls/pdn.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/place.tcl $(FLOW_SCRIPTS)/common/spares.tcl $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/4_place.odb,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/place.tcl))

$(FLOW_BUILD)/coati_cls/repair.stamp: $(FLOW_BUILD)/coati_cls/place.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/repair.tcl $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/5_repair.odb,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/repair.tcl))

$(FLOW_BUILD)/coati_cls/scan.stamp: $(FLOW_BUILD)/coati_cls/repair.stamp $(FLOW_BUILD)/cls_engine/scan.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/scan.tcl $(FLOW_BUILD)/cls_engine/scan_chains.txt $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/5_1_scan.odb,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/scan.tcl))

# The engines' part of the top's chains is traced in the engine's scan-stage
# netlist, the one that the engine's own description comes from.
$(FLOW_BUILD)/coati_cls/chains.stamp: $(FLOW_BUILD)/coati_cls/scan.stamp $(FLOW_BUILD)/cls_engine/chains.stamp flow-force
	$(call flow_run,$< $(FLOW_BUILD)/cls_engine/chains.stamp $(FLOW_CHAINS_SCRIPTS),$(FLOW_BUILD)/coati_cls/scan_chains.chains,$(call flow_chains,coati_cls,$(FLOW_BUILD)/cls_engine/5_1_scan.v $(FLOW_BUILD)/coati_cls/5_1_scan.v))

$(FLOW_BUILD)/coati_cls/cts.stamp: $(FLOW_BUILD)/coati_cls/$(word 1,$(CTS_FROM)).stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/cts.tcl $(FLOW_SCRIPTS)/coati_cls/clock_tree.tcl $(FLOW_SCRIPTS)/common/hold.tcl $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/6_cts.odb,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/cts.tcl) && $(call flow_hold,coati_cls,6_1_cts.odb,6_cts.odb))

$(FLOW_BUILD)/coati_cls/route.stamp: $(FLOW_BUILD)/coati_cls/cts.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/route.tcl $(FLOW_SCRIPTS)/common/hold.tcl $(FLOW_SCRIPTS)/common/droute.tcl $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/7_route.odb,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/route.tcl) && $(call flow_hold,coati_cls,7_1_groute.odb,7_2_hold.odb) && $(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/droute.tcl))

# The engines' instances take the routed engine's GDS.
$(FLOW_BUILD)/coati_cls/eco.stamp: $(FLOW_BUILD)/coati_cls/route.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/extract.tcl $(FLOW_SCRIPTS)/common/eco.tcl $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/7_3_eco.odb,$(call flow_eco,coati_cls))

$(FLOW_BUILD)/coati_cls/final.stamp: $(FLOW_BUILD)/coati_cls/eco.stamp flow-force
	$(call flow_run,$< $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/final.tcl $(FLOW_SCRIPTS)/common/stream.py $(FLOW_BUILD)/cls_engine/8_final.gds $(call flow_sdc_inputs,coati_cls),$(FLOW_BUILD)/coati_cls/8_final.gds,$(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/final.tcl) && $(call flow_stream,coati_cls,$(TOP_MACRO_LEFS),$(FLOW_BUILD)/cls_engine/8_final.gds))

# PHONY STAGES
FLOW_LEVELS := cls_engine coati_cls
FLOW_STAGES := synth floorplan pdn place repair scan cts route eco final
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval .PHONY: $(level)-$(stage))))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(level)-$(stage): $(FLOW_BUILD)/$(level)/$(stage).stamp)))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)-scan: $(FLOW_BUILD)/$(level)/chains.stamp))
.PHONY: cls_engine-abstract
cls_engine-abstract: $(FLOW_BUILD)/cls_engine/abstract.stamp

# PICTURES AND CHECKS
# The picture renders without a display.
.PHONY: cls_engine-image coati_cls-image cls_engine-check coati_cls-check
cls_engine-image coati_cls-image: %-image: %-repair
	env QT_QPA_PLATFORM=offscreen $(call flow_openroad,$*,$(FLOW_SCRIPTS)/common/image.tcl)

cls_engine-check coati_cls-check: %-check: %-place
	$(call flow_openroad,$*,$(CURDIR)/scripts/check_floorplan.tcl)

# CI gate: the engine through placement, then the checks on the placed design.
.PHONY: flow-ci
flow-ci: cls_engine-place
	$(call flow_openroad,cls_engine,$(FLOW_SCRIPTS)/common/ci_checks.tcl)
	$(call flow_openroad,cls_engine,$(CURDIR)/scripts/check_floorplan.tcl)

# BUMPS
# The top's power sources for sign-off, written from its grid. The file is
# committed and regenerated whenever the grid or the outline changes.
.PHONY: coati_cls-bumps
coati_cls-bumps: coati_cls-pdn
	env BUMPS_ODB=$(FLOW_BUILD)/coati_cls/3_pdn.odb BUMPS_OUT=$(CURDIR)/signoff/coati_cls_power.toml \
	  openroad -exit -no_init -no_splash $(CURDIR)/scripts/bumps.tcl

# SCAN SHIFT
# A pattern through every chain of the final netlists, the top's with the
# engine's linked under it, and the chains traced in them against the scan
# stage's description.
.PHONY: cls_engine-scan-shift coati_cls-scan-shift
cls_engine-scan-shift: cls_engine-final cls_engine-scan
	$(CURDIR)/scripts/scan_shift/run.sh cls_engine
coati_cls-scan-shift: cls_engine-final coati_cls-final coati_cls-scan
	$(CURDIR)/scripts/scan_shift/run.sh coati_cls

# SCAN CAPTURE
# Random patterns loaded through the chains and captured with two pulses,
# against the same state forced into the flops of the same netlists.
.PHONY: cls_engine-scan-capture coati_cls-scan-capture
cls_engine-scan-capture: cls_engine-final cls_engine-scan
	$(CURDIR)/scripts/scan_capture/run.sh cls_engine
coati_cls-scan-capture: cls_engine-final coati_cls-final coati_cls-scan
	$(CURDIR)/scripts/scan_capture/run.sh coati_cls

# ENGINE GATE SIMULATION
# Every run of the engine bench on the synthesized and final netlists, from
# three random starts and from all ones.
GATESIM_JOBS ?= $(NUM_CORES)
.PHONY: cls_engine-gatesim
cls_engine-gatesim: cls_engine-synth cls_engine-final
	env GATESIM_JOBS=$(GATESIM_JOBS) $(CURDIR)/scripts/engine_gatesim/run.sh
