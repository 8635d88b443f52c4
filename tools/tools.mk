# =============================================================================
# tools.mk
# Command lines of the synthesis, layout, simulation and equivalence tools
# =============================================================================

GATESYN            := gatesyn
LAYPNR             := $(shell command -v laypnr)
POPPY              := poppy
EQCHECK            := eqcheck

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# tools/synth.tcl reads its settings from these words.
SYNTH_COMMAND       = SYNTH_LIBS="$(SYNTH_LIBS)" $(GATESYN) tools/synth.tcl \
                        top=$(TOP) \
                        netlist=$(SYNTH_NETLIST) \
                        sdc=$(FUNC_SDC) \
                        stages=$(SYNTH_DIR)/stages \
                        threads=$(THREADS)

define synthesize
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
endef

# A patched copy of the RTL goes through the same script, run in the copy's
# folder so that the script reads the copy's rtl/: $(1) folder, $(2) netlist.
ECO_SYNTH_COMMAND   = SYNTH_LIBS="$(SYNTH_LIBS)" $(GATESYN) $(CURDIR)/tools/synth.tcl \
                        top=$(TOP) \
                        netlist=$(CURDIR)/$(2) \
                        sdc=$(CURDIR)/$(FUNC_SDC) \
                        stages=$(CURDIR)/$(dir $(2))stages \
                        threads=$(THREADS)

# Release 1.5 holds the cells of its clock root muxes in a copy of the script.
CLOCKROOT_SYNTH_COMMAND = SYNTH_LIBS="$(SYNTH_LIBS)" $(GATESYN) $(CURDIR)/tools/clockroot_synth.tcl \
                        top=$(TOP) \
                        netlist=$(CURDIR)/$(2) \
                        sdc=$(CURDIR)/$(FUNC_SDC) \
                        stages=$(CURDIR)/$(dir $(2))stages \
                        threads=$(THREADS)

define synthesize_clockroot
	mkdir -p $(dir $(2))
	cd $(1) && $(CLOCKROOT_SYNTH_COMMAND) > $(CURDIR)/$(dir $(2))synth.log 2>&1 || (tail -40 $(CURDIR)/$(dir $(2))synth.log; false)
	grep -E "FLOW-04[0-2]|PROOF-001|clock root muxes" $(dir $(2))synth.log || true
endef

define synthesize_copy
	mkdir -p $(dir $(2))
	cd $(1) && $(ECO_SYNTH_COMMAND) > $(CURDIR)/$(dir $(2))synth.log 2>&1 || (tail -40 $(CURDIR)/$(dir $(2))synth.log; false)
	grep -E "FLOW-04[0-2]|PROOF-001" $(dir $(2))synth.log || true
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The synthesized netlist and its constraints are handed to the flow by hand,
# and make is told to take them as old, so no flow step synthesizes again.
FLOW_MAKE           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                        WORK_HOME=$(FLOW_WORK) \
                        SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
                        SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
                        OPENROAD_EXE=$(LAYPNR) \
                        -o $(FLOW_RESULTS)/1_2_yosys.v \
                        -o $(FLOW_RESULTS)/1_2_yosys.sdc

flow_step           = $(FLOW_MAKE) $(1)

# The flow of a variant with settings, work folder and netlist of its own:
# $(1) settings, $(2) work folder, $(3) variant, $(4) netlist.
variant_flow_make   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$(CURDIR)/$(1) \
                        WORK_HOME=$(2) \
                        FLOW_VARIANT=$(3) \
                        SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
                        SYNTH_NETLIST_FILES=$(CURDIR)/$(4) \
                        OPENROAD_EXE=$(LAYPNR) \
                        -o $(2)/results/asap7/$(TOP)/$(3)/1_2_yosys.v \
                        -o $(2)/results/asap7/$(TOP)/$(3)/1_2_yosys.sdc

# The same with constraints of the variant's own: $(5) functional SDC.
variant_flow_make_sdc = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$(CURDIR)/$(1) \
                        WORK_HOME=$(2) \
                        FLOW_VARIANT=$(3) \
                        SDC_FILE=$(CURDIR)/$(5) \
                        SYNTH_NETLIST_FILES=$(CURDIR)/$(4) \
                        OPENROAD_EXE=$(LAYPNR) \
                        -o $(2)/results/asap7/$(TOP)/$(3)/1_2_yosys.v \
                        -o $(2)/results/asap7/$(TOP)/$(3)/1_2_yosys.sdc

# A script of flow/ in its own session: $(1) script, $(2) log, with the
# settings that it reads passed in the environment before the call.
define layout_script
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef

# Netlist of a saved stage, without tap cells: $(1) database, $(2) netlist.
define write_layout_netlist
	printf '%s\n' "read_db $(1)" "write_verilog -remove_cells {TAPCELL*} $(2)" > $(2).tcl
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(2).tcl > $(2).log 2>&1 || (tail -5 $(2).log; false)
endef

# Parasitics of a saved stage from the extractor that sign-off uses: $(1)
# database, $(2) SPEF, with TECH_LEF, SC_LEF, ADDITIONAL_LEFS, SET_RC_TCL and
# RCX_RULES in the environment. laypnr's extractor and OpenROAD's, which
# sign-off uses, differ by several percent in a net's capacitance, in
# either direction, and OpenROAD can't read laypnr's database, so the stage
# goes over as DEF and flow/handoff_extract.tcl extracts it in OpenROAD.
# One shell line, for the loops of the repair steps.
layout_extract      = printf '%s\n' "read_db $(1)" "write_def $(2).def" > $(2).def.tcl && \
                        $(LAYPNR) -exit -no_init -threads $(THREADS) $(2).def.tcl > $(2).def.log 2>&1 && \
                        HANDOFF_DEF=$(2).def HANDOFF_SPEF=$(2) \
                        openroad -no_splash -no_init -exit -threads $(THREADS) $(CURDIR)/flow/handoff_extract.tcl \
                        > $(2).log 2>&1 || (tail -20 $(2).def.log $(2).log; false)

# DEF of a saved stage, for checks that read DEF: $(1) database, $(2) DEF.
define write_layout_def
	printf '%s\n' "read_db $(1)" "write_def $(2)" > $(2).tcl
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(2).tcl > $(2).log 2>&1 || (tail -5 $(2).log; false)
endef

# Constraints, macros and supplies of a placed stage: $(1) database, $(2)
# constraints, $(3) log.
placed_check_command = CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_LIBS="$(SYNTH_LIBS)" \
                        CHECK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef" \
                        $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/check_placed.tcl

define placed_check
	mkdir -p $(dir $(3))
	$(call placed_check_command,$(1),$(2)) > $(3) 2>&1 || (grep -E "^(PASS|FAIL)|^      " $(3); false)
	grep -E "^(PASS|FAIL)" $(3)
endef

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIM_COMMAND         = $(POPPY) sim --top $(SIM_TOP) --seed $(SIM_SEED) \
                        $(foreach model,$(SIM_CELL_MODELS),-v $(model)) $(SIM_SOURCES)

# One run of the testbench: $(1) is the run's name, passed as +test. A run
# passes only with the bench's own pass line, not by its exit code alone.
define simulate
	mkdir -p $(SIM_DIR)
	$(SIM_COMMAND) +test=$(1) > $(SIM_DIR)/$(1).log 2>&1 || (tail -20 $(SIM_DIR)/$(1).log; false)
	grep -E "^FIGURE" $(SIM_DIR)/$(1).log || true
	grep -q "BENCH PASS" $(SIM_DIR)/$(1).log || (tail -20 $(SIM_DIR)/$(1).log; false)
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level below.
EQ_REAL             = $(realpath $(BUILD))/equivalence

comma              := ,
quoted_list         = $(subst ' ','$(comma) ',$(foreach word,$(1),'$(word)'))

define equivalence
	rm -rf $(EQ_REAL) && mkdir -p $(EQ_REAL)/in
	$(GATESYN) ref --top $(TOP) --threads $(THREADS) \
	    $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --findings $(EQ_REAL)/in/findings.txt -o $(EQ_REAL)/in/ref.v $(RTL_FILES)
	cp $(EQ_NETLIST) $(EQ_REAL)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(call quoted_list,$(EQ_LIBS))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(call quoted_list,$(EQ_CLOCKS))]" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 1800" \
	    "threads: $(THREADS)" \
	    "report_json: 'report.json'" \
	    > $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; exit $$status
endef
