# RELEASE 1.4 ECO
# The default action on a miss, as an ECO on release 1.3's routed top. The
# patches apply to copies of rtl/ and tb/ under build/coati_cls_eco/src; the
# frozen sources and release 1.3's build stay as they are.
# Targets: coati_cls_eco-sources, coati_cls_eco-synth, coati_cls_eco (the ECO
# to GDS), coati_cls_eco-chains.

ECO := default_action
ECO_DIR := $(FLOW_BUILD)/coati_cls_eco
ECO_SRC := $(ECO_DIR)/src

.PHONY: coati_cls_eco-sources coati_cls_eco-synth coati_cls_eco coati_cls_eco-chains

# SOURCES
# $(call eco_copy,FOLDER,PATCH): a patched copy of rtl/ or tb/
eco_copy = rm -rf $(ECO_SRC)/$(1) && mkdir -p $(ECO_SRC) && cp -r $(CURDIR)/$(1) $(ECO_SRC)/ && \
  patch -p1 -s -d $(ECO_SRC) < $(CURDIR)/eco/$(ECO)/$(2)

$(ECO_DIR)/rtl.stamp: flow-force
	$(call flow_run,$(sort $(wildcard $(CURDIR)/rtl/*/*.sv)) $(CURDIR)/eco/$(ECO)/rtl.patch,$(ECO_SRC)/rtl/top/coati_cls.sv,$(call eco_copy,rtl,rtl.patch))

$(ECO_DIR)/tb.stamp: flow-force
	$(call flow_run,$(sort $(wildcard $(CURDIR)/tb/*)) $(CURDIR)/eco/$(ECO)/tb.patch,$(ECO_SRC)/tb/coati_cls_tb.sv,$(call eco_copy,tb,tb.patch))

coati_cls_eco-sources: $(ECO_DIR)/rtl.stamp $(ECO_DIR)/tb.stamp

# SYNTHESIS
# The patched top alone, with release 1.3's settings and engine views. Its
# netlist is the reference for equivalence and names the new registers.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))

$(ECO_DIR)/synth.stamp: $(ECO_DIR)/rtl.stamp $(FLOW_BUILD)/cls_engine/abstract.stamp flow-force
	$(call flow_run,$(ECO_DIR)/rtl.stamp $(FLOW_BUILD)/cls_engine/abstract.stamp $(FLOW_SCRIPTS)/coati_cls/config.mk,$(ECO_DIR)/1_synth.v,rm -rf $(ECO_DIR)/orfs && \
	  env MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_SCRIPTS)/coati_cls/config.mk PROJECT_DIR=$(CURDIR) \
	    WORK_HOME=$(ECO_DIR)/orfs NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(ECO_RTL)" \
	    SDC_FILE=$(call flow_sdc,coati_cls) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	    YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) synth && \
	  cp $(ECO_DIR)/orfs/results/asap7/coati_cls/base/1_2_yosys.v $(ECO_DIR)/1_synth.v && \
	  grep -E '^ +[0-9]+ .* cells$$' $(ECO_DIR)/orfs/reports/asap7/coati_cls/base/synth_stat.txt)

coati_cls_eco-synth: $(ECO_DIR)/synth.stamp

# ECO
# The edit with electrical and setup repair, hold repair one mode and corner a
# session, then the incremental route in up to three passes and fill. Extraction and the GDS follow
# as for a level's final stage. Each step passes its database and the lists
# of its cells and nets to the next.
ECO_SCRIPTS := $(CURDIR)/eco/$(ECO)/common.tcl $(CURDIR)/eco/$(ECO)/eco.tcl $(CURDIR)/eco/$(ECO)/hold.tcl $(CURDIR)/eco/$(ECO)/route.tcl
ECO_HOLD_STEPS := func:fast shift:fast
eco_env = ECO_BUILD=$(ECO_DIR) ECO_SYNTH_NETLIST=$(ECO_DIR)/1_synth.v
eco_hold = in=eco_1_edit.odb; for step in $(ECO_HOLD_STEPS); do \
    mode=$$(echo $$step | cut -d: -f1); corner=$$(echo $$step | cut -d: -f2); out=eco_2_hold_$${mode}_$$corner.odb; \
    env $(eco_env) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_INPUT=$$in ECO_OUTPUT=$$out \
      $(call flow_openroad,coati_cls,$(CURDIR)/eco/$(ECO)/hold.tcl) || exit 1; \
    in=$$out; \
  done; \
  rm -f $(ECO_DIR)/eco_3_route_*.odb; \
  for pass in 1 2 3; do \
    env $(eco_env) ECO_PASS=$$pass ECO_INPUT=$$in $(call flow_openroad,coati_cls,$(CURDIR)/eco/$(ECO)/route.tcl) || exit 1; \
    [ -f $(ECO_DIR)/eco_3_route_$$pass.odb ] || break; \
    [ $$pass -lt 3 ] || { echo "ECO: routing faults left after three passes"; exit 1; }; \
    in=eco_3_route_$$pass.odb; \
  done

$(ECO_DIR)/eco.stamp: $(FLOW_BUILD)/coati_cls/final.stamp $(FLOW_BUILD)/coati_cls/chains.stamp $(ECO_DIR)/synth.stamp flow-force
	$(call flow_run,$(FLOW_BUILD)/coati_cls/final.stamp $(FLOW_BUILD)/coati_cls/chains.stamp $(ECO_DIR)/synth.stamp $(FLOW_SCRIPTS)/common/setup.tcl $(FLOW_SCRIPTS)/common/extract.tcl $(ECO_SCRIPTS) $(FLOW_SCRIPTS)/common/stream.py $(call flow_sdc_inputs,coati_cls),$(ECO_DIR)/8_final.gds,\
	  rm -f $(ECO_DIR)/eco_cells.txt $(ECO_DIR)/eco_nets.txt && \
	  env $(eco_env) $(call flow_openroad,coati_cls,$(CURDIR)/eco/$(ECO)/eco.tcl) && \
	  $(eco_hold) && \
	  env FLOW_EXTRACT_INPUT=../coati_cls_eco/8_final.odb FLOW_EXTRACT_OUTPUT=../coati_cls_eco/8_final.spef \
	    $(call flow_openroad,coati_cls,$(FLOW_SCRIPTS)/common/extract.tcl) && \
	  klayout -b -r $(FLOW_SCRIPTS)/common/stream.py -rd top=coati_cls \
	    -rd def_file=$(ECO_DIR)/8_final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_LEFS) $(TOP_MACRO_LEFS)" -rd cell_gds="$(KIT_GDS)" -rd block_gds="$(FLOW_BUILD)/cls_engine/8_final.gds" \
	    -rd allow_empty='fakeram.*' -rd out_file=$(ECO_DIR)/8_final.gds)

coati_cls_eco: $(ECO_DIR)/eco.stamp

# SCAN CHAINS
# Described again from the ECO's netlist, as the scan stage does for a level.
$(ECO_DIR)/chains.stamp: $(ECO_DIR)/eco.stamp $(FLOW_BUILD)/cls_engine/chains.stamp flow-force
	$(call flow_run,$(ECO_DIR)/eco.stamp $(FLOW_BUILD)/cls_engine/chains.stamp $(FLOW_CHAINS_SCRIPTS),$(ECO_DIR)/scan_chains.chains,\
	  python3 $(CURDIR)/scripts/scan_shift/describe.py coati_cls $(FLOW_BUILD)/cls_engine/5_1_scan.v $(ECO_DIR)/8_final.v \
	    --platform $(PLATFORM_DIR) --out $(ECO_DIR)/scan_chains.chains)

coati_cls_eco-chains: $(ECO_DIR)/chains.stamp
