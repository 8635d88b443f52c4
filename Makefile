# =============================================================================
# Makefile
# Build targets of the mxu block
# =============================================================================

TOP                := mxu
BUILD              := build
THREADS            := 8

RTL_FILES          := $(sort $(wildcard rtl/*.v))
FUNC_SDC           ?= constraints/mxu_func.sdc

SYNTH_DIR          := $(BUILD)/synth
SYNTH_NETLIST      := $(SYNTH_DIR)/$(TOP).v

# Slow corner, three thresholds, macros last. The first file sets the units.
LIB_DIR            := $(FLOW_HOME)/platforms/asap7/lib/NLDM
THRESHOLDS         := LVT RVT SLVT
MACROS             := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
SYNTH_LIBS         := $(foreach vt,$(THRESHOLDS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                      $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

FLOW_WORK          := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS       := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_CONFIG        := flow/config.mk

SIM_DIR            := $(BUILD)/sim
SIM_TOP            := mxu_tb
SIM_SOURCES        := $(sort $(wildcard models/*.v)) $(RTL_FILES) tb/mxu_tb_pkg.sv tb/mxu_tb.sv
SIM_CELL_MODELS    := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SIM_SEED           ?= 1
SIM_RUNS           ?= workload three_pass special alternate backpressure equal_operands \
                      reset_core reset_ctrl registers ring shift configuration

PLACED_NETLIST     := $(FLOW_RESULTS)/3_place.v
EQ_NETLIST         ?= $(PLACED_NETLIST)
EQ_CLOCKS          := core_clk ctrl_clk test_clk
EQ_LIBS             = $(SYNTH_LIBS)

.PHONY: all synth floorplan ir-floorplan ir-floorplan-shifted place cts clock-report grt route final gds sources picture offsets signoff \
        ci model-test signoff-function check-placed equivalence-placed signoff-early sim equivalence clean

all: place

include tools/tools.mk

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	$(synthesize)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Each stage saves its database, and make restarts from the first stage whose
# inputs or hook scripts changed.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call flow_step,do-1_synth)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_insert.tcl flow/pins.tcl
	$(call flow_step,do-2_1_floorplan)

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb
	$(call flow_step,do-2_2_floorplan_macro)

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/clock_root.tcl
	$(call flow_step,do-2_3_floorplan_tapcell)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(call flow_step,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# Static IR drop of the floorplan at the bumps, with the logic spread over the
# free rows. It fails above 2.0% on either rail.
IR_FLOORPLAN_DIR   := $(BUILD)/backend/ir_floorplan

ir-floorplan: $(FLOW_RESULTS)/2_floorplan.odb flow/ir_floorplan.tcl flow/bumps.tcl
	mkdir -p $(IR_FLOORPLAN_DIR)
	MXU_FLOW=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	IR_DATABASE=$< IR_OUTPUT=$(IR_FLOORPLAN_DIR) \
	    $(call layout_script,flow/ir_floorplan.tcl,$(IR_FLOORPLAN_DIR)/ir.log)
	grep -E "^IR" $(IR_FLOORPLAN_DIR)/ir.log

# The same with the bump array moved by 25 um in both axes, as a sensitivity
# of the drop to the placement of the block on the chip. It is not judged.
ir-floorplan-shifted: $(FLOW_RESULTS)/2_floorplan.odb flow/ir_floorplan.tcl flow/bumps.tcl
	mkdir -p $(IR_FLOORPLAN_DIR)_shifted
	MXU_FLOW=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BUMP_SHIFT="25.0 25.0" \
	IR_DATABASE=$< IR_OUTPUT=$(IR_FLOORPLAN_DIR)_shifted \
	    $(call layout_script,flow/ir_floorplan.tcl,$(IR_FLOORPLAN_DIR)_shifted/ir.log)
	grep -E "^IR" $(IR_FLOORPLAN_DIR)_shifted/ir.log

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(call flow_step,do-3_1_place_gp_skip_io)

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	$(call flow_step,do-3_2_place_iop)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb flow/scan_stitch.tcl
	$(call flow_step,do-3_3_place_gp)

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow_step,do-3_4_place_resized)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb flow/detail_place.tcl
	$(call flow_step,do-3_5_place_dp do-3_place do-3_place.sdc)

$(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb
	$(call write_layout_netlist,$<,$@)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts.tcl flow/cts_post.tcl
	$(call flow_step,do-4_1_cts)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	$(call flow_step,do-4_cts)

# Insertion delay and skew of each tree at the three corners, from the tree's
# database or, with CLOCK_STAGE=6_final, from the extracted final layout. It
# fails where the trees are not even, a tree's skew is too wide, or a macro
# is not clocked ahead of its group. Every corner runs even after a failure.
CLOCK_STAGE        ?= 4_cts
CLOCK_CORNERS      := SS TT FF
CLOCK_REPORT_DIR   ?= $(BUILD)/backend/clock_$(CLOCK_STAGE)
CLOCK_DATABASE     ?= $(FLOW_RESULTS)/$(CLOCK_STAGE).odb
CLOCK_SPEF         ?= $(if $(filter 6_final,$(CLOCK_STAGE)),$(FLOW_RESULTS)/6_final.spef)

clock-report: $(CLOCK_DATABASE) flow/clock_report.tcl
	mkdir -p $(CLOCK_REPORT_DIR)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_CORNER=$$corner \
	  CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SDC=$(FUNC_SDC) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	      $(call layout_script,flow/clock_report.tcl,$(CLOCK_REPORT_DIR)/$$corner.log) || status=1; \
	  sed -n '/^Clock trees at/,/^$$/p' $(CLOCK_REPORT_DIR)/$$corner.log; \
	  grep -E '^(PASS|FAIL) |^CLOCK TREES' $(CLOCK_REPORT_DIR)/$$corner.log; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route.tcl
	$(call flow_step,do-5_1_grt)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(call flow_step,do-5_2_route)

# The routed and filled database goes through the timing repair of each
# mode at each corner, each followed by routing, on its way to 5_route.odb,
# which the final stages read. The functional steps take the hold from the
# input ports, which the flow leaves to them.
ECO_DIR            := $(BUILD)/backend/eco
ECO_STEPS          := func:SLOW func:FAST shift:SLOW shift:FAST capture:SLOW capture:FAST
ECO_SETTINGS       := SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS RCX_RULES DONT_USE_CELLS
ECO_ENV             = . $(ECO_DIR)/settings.sh && \
                      ECO_FILL_CELLS="$$FILL_CELLS" ECO_DONT_USE="$$DONT_USE_CELLS" \
                      ECO_REPORTS=$(ECO_DIR) ECO_HOLD_MARGIN=-0.01 \
                      MXU_FLOW=$(CURDIR)/flow MXU_CONSTRAINTS=$(CURDIR)/constraints \
                      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb flow/eco.tcl flow/eco_route.tcl $(wildcard constraints/*.sdc)
	$(call flow_step,do-5_3_fillcell do-5_route.sdc)
	mkdir -p $(ECO_DIR)
	$(FLOW_MAKE) $(addprefix print-,$(ECO_SETTINGS)) \
	    | sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" > $(ECO_DIR)/settings.sh
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_DIR)/eco.odb
	for step in $(ECO_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=$${mode}_$$corner; \
	  $(ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_INPUT=$(ECO_DIR)/eco.odb ECO_OUTPUT=$(ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/eco.tcl,$(ECO_DIR)/$$name.log) || exit 1; \
	  $(ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(ECO_DIR)/$${name}_route.log) || exit 1; \
	  echo "$$name: $$(grep -E 'RSZ-0032|wires of' $(ECO_DIR)/$$name.log | tr '\n' ' ')"; \
	  grep -E "DRT-0199" $(ECO_DIR)/$${name}_route.log | tail -1; \
	done
	cp $(ECO_DIR)/eco.odb $@

# -----------------------------------------------------------------------------
# Final database and layout
# -----------------------------------------------------------------------------

final: $(FLOW_RESULTS)/6_final.def

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb flow/final.tcl
	$(call flow_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(call flow_step,do-gds)

# Bump feed points of the final die for the sign-off drop check.
sources: signoff/mxu.sources.toml

signoff/mxu.sources.toml: $(FLOW_RESULTS)/6_final.odb flow/bump_sources.tcl flow/bumps.tcl
	mkdir -p $(BUILD)/backend
	MXU_FLOW=$(CURDIR)/flow SOURCES_DATABASE=$< SOURCES_FILE=$@ \
	    $(call layout_script,flow/bump_sources.tcl,$(BUILD)/backend/sources.log)
	grep -E "^Sources" $(BUILD)/backend/sources.log

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.def

# Picture of the routed layout, without the M8 and M9 straps.
PICTURE            := $(BUILD)/backend/layout.png

picture: $(PICTURE)

$(PICTURE): $(FLOW_RESULTS)/6_final.def flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/backend/picture.log 2>&1 \
	    || (tail -5 $(BUILD)/backend/picture.log; false)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Chain heads and tails follow the stitch, so the list of registers clocked
# apart is written anew from the chain description of each placement.
SCAN_CHAIN_FILE    := $(FLOW_RESULTS)/mxu_scan_chains.txt
SIGNOFF_JOBS       ?= 12

offsets: signoff/mxu.offsets.toml

signoff/mxu.offsets.toml: $(FLOW_RESULTS)/3_place.odb scripts/scan_offsets.py
	python3 -B scripts/scan_offsets.py $(SCAN_CHAIN_FILE) $@

# One whole run at a time, the functional workload first, then the shift
# workload's power and drop (all else in that variant equals the first run),
# then the project's own checks. Every part runs even after a failure.
# SIGNOFF_RECORD=1 writes the figures of the first run to runs/signoff.csv,
# SIGNOFF_RECORD_RECOVERY=1 those of release 1.2 alone and
# SIGNOFF_RECORD_GRADE=1 those of the 900 MHz grade alone, so that the other
# releases are held to their recorded figures. Releases 1.4, 1.4.1, 1.5 and
# 1.5.1 record theirs unless SIGNOFF_RECORD_SPARES, SIGNOFF_RECORD_IRQ,
# SIGNOFF_RECORD_CLOCKROOT or SIGNOFF_RECORD_REPAIR is set empty.
SIGNOFF_RECORD     ?=
SIGNOFF_RECORD_RECOVERY ?=

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-recovery || status=1; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	$(MAKE) --no-print-directory signoff-spares || status=1; \
	$(MAKE) --no-print-directory signoff-irq || status=1; \
	$(MAKE) --no-print-directory signoff-clockroot || status=1; \
	$(MAKE) --no-print-directory signoff-repair || status=1; \
	exit $$status

signoff-base: $(FLOW_RESULTS)/6_final.gds signoff/mxu.sources.toml signoff/mxu.offsets.toml
	status=0; \
	signoff run signoff/mxu.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out $(BUILD)/signoff/mxu || status=1; \
	signoff run signoff/mxu-shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mxu-shift || status=1; \
	$(MAKE) checks LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The flow runs through placement, and the placed design is held to its
# constraints, macros and supplies after global placement.
GLOBAL_PLACED      := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_DEF         := $(BUILD)/ci/3_place.def

ci:
	scripts/ci.sh

model-test:
	python3 -B -m unittest discover -s model -t model

signoff-function:
	signoff run signoff/mxu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-function

check-placed: $(FLOW_RESULTS)/3_place.odb
	$(call placed_check,$(GLOBAL_PLACED),$(FUNC_SDC),$(BUILD)/ci/check_placed.log)

equivalence-placed: $(FLOW_RESULTS)/3_place.odb
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST)

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	$(call write_layout_def,$<,$@)

signoff-early: $(PLACED_DEF) signoff/mxu.offsets.toml
	signoff run signoff/mxu.toml --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

sim: $(addprefix sim-,$(SIM_RUNS))

sim-%:
	$(call simulate,$*)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The placed netlist is checked by default, and EQ_NETLIST=$(SYNTH_NETLIST)
# checks the synthesized one. Functional mode is held (scan_en and test_mode
# at 0), so the inserted scan logic must leave every output as the RTL has it,
# scan_out at 0 included.
equivalence: $(EQ_NETLIST)
	$(equivalence)

# -----------------------------------------------------------------------------
# Clean
# -----------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/flow $(SIM_DIR) $(BUILD)/equivalence

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# The floorplan and scan check, the tap delays, the scan shift simulation
# and the four-state reset check run on the latest layout unless a database
# or netlist is named. Outputs stay in build/checks.
CHECK_DIR           := $(BUILD)/checks
CHECK_SETTINGS_FILE := $(CHECK_DIR)/flow_settings.sh
CHECK_SETTINGS      := MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME \
                       TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS SET_RC_TCL \
                       WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES

LAYOUT_DB           ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
LAYOUT_SPEF         ?= $(if $(filter %6_final.odb,$(LAYOUT_DB)),$(wildcard $(FLOW_RESULTS)/6_final.spef))
SCAN_CHAINS         ?= $(FLOW_RESULTS)/mxu_scan_chains.txt
SIM_NETLIST         ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.v) $(CHECK_DIR)/3_place.v)
SCAN_CORNERS        ?= TT SS FF
DELAY_TABLE         := $(CHECK_DIR)/delay_line.txt
MACRO_MODELS        := $(sort $(wildcard models/*.v))
RESET_X_RTL         ?= $(RTL_FILES)
CASE_DIR            := $(CHECK_DIR)/cases

include tools/checks.mk

.PHONY: checks check-floorplan measure-delay-line scan-shift-sim reset-x-check check-clock-trees check-cases FORCE

checks: check-floorplan measure-delay-line scan-shift-sim reset-x-check check-clock-trees

$(CHECK_SETTINGS_FILE): $(FLOW_CONFIG)
	mkdir -p $(CHECK_DIR)
	$(FLOW_MAKE) $(addprefix print-,$(CHECK_SETTINGS)) > $@.raw
	sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" $@.raw > $@

# The placed netlist is written anew on each run, so it always matches the
# database that the chain description came from.
$(CHECK_DIR)/3_place.v: FORCE
	$(call check_netlist,$(FLOW_RESULTS)/3_place.odb,$@)

check-floorplan: $(CHECK_SETTINGS_FILE)
	$(call check_layout,scripts/check_floorplan.tcl,$(LAYOUT_DB),CHECK_CHAINS=$(SCAN_CHAINS),$(CHECK_DIR)/floorplan.log)

measure-delay-line: $(CHECK_SETTINGS_FILE)
	$(call check_layout,scripts/measure_delay_line.tcl,$(LAYOUT_DB),DELAY_TABLE=$(DELAY_TABLE) CHECK_SPEF=$(LAYOUT_SPEF),$(CHECK_DIR)/delay_line.log)

scan-shift-sim: $(addprefix scan-shift-sim-,$(SCAN_CORNERS))

scan-shift-sim-%: $(SIM_NETLIST)
	python3 -B scripts/scan_shift_sim.py --chains $(SCAN_CHAINS) --netlist $(SIM_NETLIST) \
	    --corner $* --measured $(DELAY_TABLE) --out $(CHECK_DIR)/scan_shift_$*
	$(call bench_run,$(call scan_shift_command,$(CHECK_DIR)/scan_shift_$*),$(CHECK_DIR)/scan_shift_$*/sim.log,SCAN SHIFT)

# The clock trees of the layout under check, with its parasitics where it
# has them.
check-clock-trees:
	$(MAKE) clock-report CLOCK_DATABASE=$(LAYOUT_DB) CLOCK_SPEF=$(LAYOUT_SPEF) CLOCK_REPORT_DIR=$(CHECK_DIR)/clock_trees

reset-x-check: $(SIM_NETLIST)
	python3 -B scripts/sim_netlist.py $(SIM_NETLIST) $(CHECK_DIR)/reset_x/netlist.v
	$(call bench_run,$(call reset_x_command,$(RESET_X_RTL)),$(CHECK_DIR)/reset_x/rtl.log,RESET X)
	$(call bench_run,$(call reset_x_command,$(CHECK_DIR)/reset_x/netlist.v),$(CHECK_DIR)/reset_x/netlist.log,RESET X)

# -----------------------------------------------------------------------------
# Own checks on bad inputs
# -----------------------------------------------------------------------------

# Each case in tests/cases must make its check fail with the named line. A
# floorplan case edits a copy of the database, a chains case a copy of the
# chain description, and the others a copy of the netlist or the stimulus.
# $(1) command, $(2) log, $(3) line that the failure must show.
expect_failure       = if $(1) > $(2) 2>&1; then echo "$(2): passed, a failure was expected"; exit 1; fi; \
                       grep -q -E '$(3)' $(2) || { echo "$(2): failed without '$(3)'"; tail -5 $(2); exit 1; }; \
                       echo "$(notdir $(basename $(2))): $$(grep -m 1 -E '$(3)' $(2))"

FLOORPLAN_CASES      := $(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl)))
CHAINS_CASES         := $(basename $(notdir $(wildcard tests/cases/chains_*.sed)))

# The clock tree case needs a layout with its trees, so on a placed design,
# as in continuous integration, it is not run, and neither is the clock check.
CLOCK_CASES          := $(if $(filter %4_cts.odb %5_route.odb %6_final.odb,$(LAYOUT_DB)),clock_tree_delay)

check-cases: $(addprefix case-,$(FLOORPLAN_CASES) $(CHAINS_CASES) delay_line_stage scan_shift_head_latch scan_shift_tap3_cut \
             reset_x_skip_ctrl \
             constraint_unmatched $(CLOCK_CASES))
	$(if $(CLOCK_CASES),,@echo "clock_tree_delay: not run, $(notdir $(LAYOUT_DB)) has no clock tree")

case-floorplan_%: $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(LAYOUT_DB),tests/cases/floorplan_$*.tcl,$(CASE_DIR)/floorplan_$*.odb)
	$(call expect_failure,$(call check_command,scripts/check_floorplan.tcl,$(CASE_DIR)/floorplan_$*.odb,CHECK_CHAINS=$(SCAN_CHAINS)),$(CASE_DIR)/floorplan_$*.log,^FAIL +$*)

case-chains_%: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CASE_DIR)
	sed -f tests/cases/chains_$*.sed $(SCAN_CHAINS) > $(CASE_DIR)/chains_$*.txt
	$(call expect_failure,$(call check_command,scripts/check_floorplan.tcl,$(LAYOUT_DB),CHECK_CHAINS=$(CASE_DIR)/chains_$*.txt),$(CASE_DIR)/chains_$*.log,^FAIL +$*)

case-delay_line_stage: $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(LAYOUT_DB),tests/cases/delay_line_stage.tcl,$(CASE_DIR)/delay_line_stage.odb)
	$(call expect_failure,$(call check_command,scripts/measure_delay_line.tcl,$(CASE_DIR)/delay_line_stage.odb),$(CASE_DIR)/delay_line_stage.log,^FAIL +tap 2)

case-clock_tree_delay: $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(LAYOUT_DB),tests/cases/clock_tree_delay.tcl,$(CASE_DIR)/clock_tree_delay.odb)
	$(call expect_failure,$(MAKE) --no-print-directory clock-report CLOCK_DATABASE=$(CASE_DIR)/clock_tree_delay.odb \
	    CLOCK_SPEF=$(LAYOUT_SPEF) CLOCK_REPORT_DIR=$(CASE_DIR)/clock_tree_delay,$(CASE_DIR)/clock_tree_delay.log,^FAIL +insertion)

case-scan_shift_head_latch: $(SIM_NETLIST)
	python3 -B scripts/scan_shift_sim.py --chains $(SCAN_CHAINS) --netlist $(SIM_NETLIST) \
	    --corner TT --out $(CASE_DIR)/scan_shift_head_latch
	sed -i -f tests/cases/scan_shift_head_latch.sed $(CASE_DIR)/scan_shift_head_latch/netlist.v
	$(call expect_failure,$(call scan_shift_command,$(CASE_DIR)/scan_shift_head_latch),$(CASE_DIR)/scan_shift_head_latch.log,SCAN SHIFT FAIL)

# The group 3 shift clock cut at its test mux, which no RTL run can show,
# since the chains exist only in the layout netlist.
case-scan_shift_tap3_cut: $(SIM_NETLIST)
	python3 -B scripts/scan_shift_sim.py --chains $(SCAN_CHAINS) --netlist $(SIM_NETLIST) \
	    --corner TT --out $(CASE_DIR)/scan_shift_tap3_cut
	sed -i -f tests/cases/scan_shift_tap3_cut.sed $(CASE_DIR)/scan_shift_tap3_cut/netlist.v
	$(call expect_failure,$(call scan_shift_command,$(CASE_DIR)/scan_shift_tap3_cut),$(CASE_DIR)/scan_shift_tap3_cut.log,SCAN SHIFT FAIL)

case-reset_x_skip_ctrl:
	mkdir -p $(CASE_DIR)
	$(call expect_failure,$(call reset_x_command,$(RTL_FILES),-f tests/cases/reset_x_skip_ctrl.f),$(CASE_DIR)/reset_x_skip_ctrl.log,RESET X FAIL)

FORCE:

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Views of the routed layout for chip integration, written to build/handoff,
# held to flat timing and read back at the end. The views are taken from the
# layout as it stands and never rebuild it, since only the signed-off layout
# is handed off. Another layout, folder or sign-off run is named on the
# command line (HANDOFF_RESULTS or FLOW_RESULTS, HANDOFF_DIR, IR_DIR_func,
# IR_DIR_shift). make -j 4 handoff runs four sessions side by side.
HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_RESULTS    ?= $(FLOW_RESULTS)
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_SETTINGS   := $(HANDOFF_DIR)/flow_settings.sh
HANDOFF_DATABASE   := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF        := $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS        := $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_NETLIST    := $(HANDOFF_RESULTS)/6_final.v
HANDOFF_CHAINS     := $(HANDOFF_RESULTS)/mxu_scan_chains.txt
HANDOFF_STAMP      := $(HANDOFF_DIR)/layout.sha256
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift capture
HANDOFF_VIEW_SDC   := $(HANDOFF_DIR)/view_sdc

HANDOFF_LIBS_SS    := "$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"
HANDOFF_LIBS_TT    := "$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"
HANDOFF_LIBS_FF    := "$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"

HANDOFF_RUNS       := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SPEFS      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mxu_$(corner).spef)
HANDOFF_MODELS     := $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_DIR)/mxu_$(run).lib)
HANDOFF_SDCS       := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/mxu_$(mode).sdc)
HANDOFF_FILES      := $(addprefix $(HANDOFF_DIR)/,mxu.gds mxu.lef mxu.v mxu_pins.csv mxu_scan_chains.txt) \
                      $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_MODELS)

.PHONY: handoff model-check ir-maps handoff-cases case-model_missing_arc case-handoff_pin_layer \
        case-handoff_chain_length case-handoff_spef_net case-handoff_drop_layout

include tools/handoff.mk
include tools/clockroot_checks.mk

handoff: $(HANDOFF_DIR)/read_back.log

# The stamp holds the hashes of the layout files and is rewritten only when
# they change, so the views follow the layout without the flow's own rules.
$(HANDOFF_STAMP): FORCE
	mkdir -p $(dir $@)
	sha256sum $(HANDOFF_DATABASE) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_CHAINS) > $@.new \
	    || { echo "the routed layout in $(HANDOFF_RESULTS) is incomplete"; false; }
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(HANDOFF_SETTINGS): $(FLOW_CONFIG)
	$(call handoff_settings,$@)

# Hand-off views

$(HANDOFF_DIR)/mxu.gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/mxu.v: $(HANDOFF_STAMP)
	cp $(HANDOFF_NETLIST) $@

# The chain description is checked against the database as it is written,
# so a fault leaves none of the three files behind.
$(HANDOFF_DIR)/mxu.lef $(HANDOFF_DIR)/mxu_pins.csv $(HANDOFF_DIR)/mxu_scan_chains.txt &: $(HANDOFF_STAMP) \
        flow/handoff_abstract.tcl flow/handoff_scan.tcl $(HANDOFF_SETTINGS)
	$(call handoff_layout,flow/handoff_abstract.tcl,$(HANDOFF_DIR)/abstract.log,HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	    HANDOFF_LEF=$(HANDOFF_DIR)/mxu.lef HANDOFF_PINS=$(HANDOFF_DIR)/mxu_pins.csv \
	    HANDOFF_CHAINS_IN=$(HANDOFF_CHAINS) HANDOFF_CHAINS=$(HANDOFF_DIR)/mxu_scan_chains.txt) \
	    || { rm -f $(HANDOFF_DIR)/mxu.lef $(HANDOFF_DIR)/mxu_pins.csv $(HANDOFF_DIR)/mxu_scan_chains.txt; false; }
	grep -E "^(Pins|Chains|Retiming)" $(HANDOFF_DIR)/abstract.log

$(HANDOFF_DIR)/mxu_TT.spef: $(HANDOFF_STAMP) flow/handoff_extract.tcl $(HANDOFF_SETTINGS)
	$(call handoff_openroad,flow/handoff_extract.tcl,$(HANDOFF_DIR)/extract.log,HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$@)

# The extraction rules of the kit hold one model, so every corner takes the
# same parasitics.
$(HANDOFF_DIR)/mxu_SS.spef $(HANDOFF_DIR)/mxu_FF.spef: $(HANDOFF_DIR)/mxu_TT.spef
	cp $< $@

# The models are written from copies of the constraints without the input
# drivers, which would otherwise be counted into every arc. The parent gives
# its own drivers.
$(HANDOFF_VIEW_SDC)/%.sdc: $(HANDOFF_CONSTRAINTS)/%.sdc
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

handoff_corner      = $(lastword $(subst _, ,$(1)))

# Each model is written in a session of its own at one corner. Ports that the
# mode leaves untimed lose their arcs, and an input bounded by a max delay
# without clock latency keeps a setup without the clock insertion.
$(HANDOFF_DIR)/mxu_%.lib: $(HANDOFF_STAMP) $(HANDOFF_SPEFS) $(patsubst $(HANDOFF_CONSTRAINTS)/%,$(HANDOFF_VIEW_SDC)/%,$(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc)) \
        flow/handoff_timing.tcl $(HANDOFF_SETTINGS)
	$(call handoff_layout,flow/handoff_timing.tcl,$(HANDOFF_DIR)/mxu_$*.lib.log,HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	    HANDOFF_LIBS=$(HANDOFF_LIBS_$(call handoff_corner,$*)) HANDOFF_SPEF=$(HANDOFF_DIR)/mxu_$(call handoff_corner,$*).spef \
	    HANDOFF_SDC=$(HANDOFF_VIEW_SDC)/mxu_$(firstword $(subst _, ,$*)).sdc HANDOFF_LIBERTY=$@)
	grep -E "^Model (exceptions|bound)" $(HANDOFF_DIR)/mxu_$*.lib.log | sed "s/^/mxu_$*: /"

# The constraints are written at the typical corner. The reference pins of the
# port delays are chosen at the corner of the session, so the slow and fast
# sign-off sessions can name others.
$(HANDOFF_DIR)/mxu_%.sdc: $(HANDOFF_CONSTRAINTS)/mxu_%.sdc $(HANDOFF_CONSTRAINTS)/mxu_test.sdc $(HANDOFF_STAMP) $(HANDOFF_DIR)/mxu_TT.spef \
        flow/handoff_timing.tcl $(HANDOFF_SETTINGS)
	$(call handoff_layout,flow/handoff_timing.tcl,$(HANDOFF_DIR)/mxu_$*.sdc.log,HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	    HANDOFF_LIBS=$(HANDOFF_LIBS_TT) HANDOFF_SPEF=$(HANDOFF_DIR)/mxu_TT.spef HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@)

# Drop maps of both workloads. Each comes from the sign-off drop files where
# a sign-off run of this layout has written them, else from an estimate of the
# routed layout, and is then titled as one. The hand-off takes sign-off maps
# only.
IR_DIR_func        ?= $(BUILD)/signoff/mxu/ir
IR_DIR_shift       ?= $(BUILD)/signoff/mxu-shift/ir
IR_SDC_func        := $(HANDOFF_CONSTRAINTS)/mxu_func.sdc
IR_SDC_shift       := $(HANDOFF_CONSTRAINTS)/mxu_shift.sdc
IR_CONFIG_func     := signoff/mxu.toml
IR_CONFIG_shift    := signoff/mxu-shift.toml
IR_TITLE_func      := functional six-pass
IR_TITLE_shift     := scan shift
IR_MAP_DIR         := $(HANDOFF_DIR)/ir
IR_SUPPLY          := 0.70
IR_START_DEF       ?=
IR_WORKLOADS       := func shift
IR_MAPS            := $(foreach workload,$(IR_WORKLOADS),$(foreach net,VDD VSS,$(IR_MAP_DIR)/mxu_$(workload)_$(net).txt))
IR_DROP_FILES      := $(wildcard $(foreach workload,$(IR_WORKLOADS),$(addprefix $(IR_DIR_$(workload))/,VDD.voltage.csv VSS.voltage.csv)))

# Toggles per period of the mode's fastest clock in the estimate. The
# six-pass datapath takes new operands every core_clk cycle, and while
# shifting every scan flop takes a new random bit each test_clk cycle.
IR_ACTIVITY_func   := 0.2
IR_ACTIVITY_shift  := 0.5

ir_source           = $(if $(wildcard $(IR_DIR_$(1))/VDD.voltage.csv),$(IR_DIR_$(1)),$(IR_MAP_DIR)/estimate_$(1))
ir_estimated        = $(filter $(IR_MAP_DIR)/%,$(call ir_source,$(1)))

# One map and its figure: $(1) workload, $(2) net. Sign-off drop files must
# come from a run whose report names this layout's DEF.
ir_map              = python3 -B scripts/ir_map.py --voltages $(call ir_source,$(1))/$(2).voltage.csv --net $(2) \
                        --nominal $(if $(filter VSS,$(2)),0,$(IR_SUPPLY)) --supply $(IR_SUPPLY) \
                        --limits signoff/mxu.limits.toml --netlist $(HANDOFF_NETLIST) --def $(HANDOFF_DEF) \
                        --workload "$(IR_TITLE_$(1))" \
                        $(if $(call ir_estimated,$(1)),--estimate,--signoff-report $(IR_DIR_$(1))/../report.json) \
                        $(if $(IR_START_DEF),--start-def $(IR_START_DEF)) \
                        --output $(IR_MAP_DIR)/mxu_$(1)_$(2).png > $(IR_MAP_DIR)/mxu_$(1)_$(2).txt \
                        && cat $(IR_MAP_DIR)/mxu_$(1)_$(2).txt

ir-maps: $(IR_MAPS)

$(IR_MAP_DIR)/mxu_%_VDD.txt $(IR_MAP_DIR)/mxu_%_VSS.txt: $(HANDOFF_STAMP) $(IR_DROP_FILES) $(HANDOFF_DIR)/mxu_TT.spef \
        flow/handoff_ir.tcl scripts/ir_map.py $(HANDOFF_SETTINGS)
	mkdir -p $(IR_MAP_DIR)
	$(if $(call ir_estimated,$*),$(call handoff_layout,flow/handoff_ir.tcl,$(IR_MAP_DIR)/estimate_$*.log,\
	    MXU_FLOW=$(CURDIR)/flow HANDOFF_LIBS=$(HANDOFF_LIBS_TT) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/mxu_TT.spef IR_SDC=$(IR_SDC_$*) IR_CONFIG=$(IR_CONFIG_$*) \
	    IR_ACTIVITY=$(IR_ACTIVITY_$*) IR_SUPPLY=$(IR_SUPPLY) IR_OUTPUT=$(call ir_source,$*)))
	$(call ir_map,$*,VDD) || { rm -f $(IR_MAP_DIR)/mxu_$*_VDD.txt; false; }
	$(call ir_map,$*,VSS) || { rm -f $(IR_MAP_DIR)/mxu_$*_VSS.txt; false; }

# Each model is timed in a wrapper with the port constraints of its mode and
# compared with the flat timing of the layout at the same corner (netlist,
# parasitics and the mode's constraints). A port whose setup or hold slack
# differs by more than the tolerance fails the check. Every run is finished
# before the verdict, so that all differences are listed.
MODEL_CHECK_DIR        := $(HANDOFF_DIR)/model_check
MODEL_CHECK_TOLERANCE  ?= 5

model-check: $(MODEL_CHECK_DIR)/summary.log

.SECONDARY: $(foreach run,$(HANDOFF_RUNS),$(MODEL_CHECK_DIR)/$(run).flat.csv)

$(MODEL_CHECK_DIR)/%.flat.csv: $(HANDOFF_DIR)/mxu.v $(HANDOFF_SPEFS) $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) \
        scripts/model_check.tcl $(HANDOFF_SETTINGS)
	mkdir -p $(dir $@)
	$(call model_check_command,flat,$*) > $(MODEL_CHECK_DIR)/$*.flat.log 2>&1 \
	    || { tail -20 $(MODEL_CHECK_DIR)/$*.flat.log; rm -f $@; false; }

$(MODEL_CHECK_DIR)/%.log: $(MODEL_CHECK_DIR)/%.flat.csv $(HANDOFF_DIR)/mxu_%.lib scripts/model_check.tcl
	$(call model_check_command,model,$*,$(HANDOFF_DIR)/mxu_$*.lib) > $@ 2>&1 || true

$(MODEL_CHECK_DIR)/summary.log: $(foreach run,$(HANDOFF_RUNS),$(MODEL_CHECK_DIR)/$(run).log)
	grep -h -E "^(DIFF|Model check)" $^ > $@.part || true
	grep -h "^Model check" $@.part
	grep -h "^DIFF" $@.part | head -20
	for log in $^; do \
	  grep -q "^MODEL CHECK PASS" $$log || { echo "$$log: no pass"; tail -3 $$log; mv $$log $${log%.log}.failed; status=1; }; \
	done; exit $${status:-0}
	mv $@.part $@

# The model check must fail on a model with one arc taken out.
HANDOFF_CASE_DIR       := $(HANDOFF_DIR)/cases
MODEL_CASE             := $(HANDOFF_CASE_DIR)/mxu_func_SS.lib

case-model_missing_arc: $(MODEL_CHECK_DIR)/func_SS.flat.csv $(HANDOFF_DIR)/mxu_func_SS.lib
	mkdir -p $(HANDOFF_CASE_DIR)
	awk -f tests/cases/model_missing_arc.awk $(HANDOFF_DIR)/mxu_func_SS.lib > $(MODEL_CASE)
	$(call expect_failure,$(call model_check_command,model,func_SS,$(MODEL_CASE)),$(HANDOFF_CASE_DIR)/model_missing_arc.log,^DIFF s_axis_tvalid )

# Every view is read into a fresh session: the abstract against the pin order,
# the chain description against the database, and the netlist, parasitics and
# constraints of each mode at the typical corner with the models of the mode.
# A read-back log is kept only when its check passes.
$(HANDOFF_DIR)/read_lef.log: $(HANDOFF_DIR)/mxu.lef $(HANDOFF_DIR)/mxu_pins.csv flow/handoff_read_lef.tcl
	$(call handoff_openroad,flow/handoff_read_lef.tcl,$@.part,HANDOFF_LEF=$(HANDOFF_DIR)/mxu.lef HANDOFF_PINS=$(HANDOFF_DIR)/mxu_pins.csv)
	mv $@.part $@

$(HANDOFF_DIR)/read_chains.log: $(HANDOFF_DIR)/mxu_scan_chains.txt flow/handoff_read_chains.tcl flow/handoff_scan.tcl
	$(call handoff_layout,flow/handoff_read_chains.tcl,$@.part,HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	    HANDOFF_CHAINS=$(HANDOFF_DIR)/mxu_scan_chains.txt)
	mv $@.part $@

$(HANDOFF_DIR)/read_views_%.log: $(HANDOFF_DIR)/mxu.v $(HANDOFF_DIR)/mxu_TT.spef $(HANDOFF_DIR)/mxu_%.sdc \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mxu_%_$(corner).lib) flow/handoff_read_views.tcl
	$(call handoff_sta,flow/handoff_read_views.tcl,$@.part,HANDOFF_MODE=$* HANDOFF_LIBS=$(HANDOFF_LIBS_TT) \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/mxu.v HANDOFF_SPEF=$(HANDOFF_DIR)/mxu_TT.spef HANDOFF_SDC=$(HANDOFF_DIR)/mxu_$*.sdc \
	    HANDOFF_MODELS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mxu_$*_$(corner).lib)")
	mv $@.part $@

HANDOFF_READ_LOGS  := $(addprefix $(HANDOFF_DIR)/,read_lef.log read_chains.log $(HANDOFF_MODES:%=read_views_%.log))

# Each read-back must fail on a copy of its view with one fault put in.
case-handoff_pin_layer: $(HANDOFF_DIR)/mxu.lef $(HANDOFF_DIR)/mxu_pins.csv
	mkdir -p $(HANDOFF_CASE_DIR)
	sed -f tests/cases/handoff_pin_layer.sed $(HANDOFF_DIR)/mxu_pins.csv > $(HANDOFF_CASE_DIR)/mxu_pins.csv
	$(call expect_failure,$(call handoff_openroad,flow/handoff_read_lef.tcl,$(HANDOFF_CASE_DIR)/handoff_pin_layer.log,HANDOFF_LEF=$(HANDOFF_DIR)/mxu.lef HANDOFF_PINS=$(HANDOFF_CASE_DIR)/mxu_pins.csv),$(HANDOFF_CASE_DIR)/handoff_pin_layer.out,^FAIL ring_in_data)

case-handoff_chain_length: $(HANDOFF_DIR)/mxu_scan_chains.txt
	mkdir -p $(HANDOFF_CASE_DIR)
	sed -f tests/cases/handoff_chain_length.sed $(HANDOFF_DIR)/mxu_scan_chains.txt > $(HANDOFF_CASE_DIR)/mxu_scan_chains.txt
	$(call expect_failure,$(call handoff_layout,flow/handoff_read_chains.tcl,$(HANDOFF_CASE_DIR)/handoff_chain_length.log,HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_CHAINS=$(HANDOFF_CASE_DIR)/mxu_scan_chains.txt),$(HANDOFF_CASE_DIR)/handoff_chain_length.out,^FAIL chain 5)

case-handoff_spef_net: $(HANDOFF_DIR)/mxu.v $(HANDOFF_DIR)/mxu_TT.spef
	mkdir -p $(HANDOFF_CASE_DIR)
	sed -f tests/cases/handoff_spef_net.sed $(HANDOFF_DIR)/mxu_TT.spef > $(HANDOFF_CASE_DIR)/mxu_TT.spef
	$(call expect_failure,$(call handoff_sta,flow/handoff_read_views.tcl,$(HANDOFF_CASE_DIR)/handoff_spef_net.log,HANDOFF_MODE=func HANDOFF_LIBS=$(HANDOFF_LIBS_TT) HANDOFF_NETLIST=$(HANDOFF_DIR)/mxu.v HANDOFF_SPEF=$(HANDOFF_CASE_DIR)/mxu_TT.spef),$(HANDOFF_CASE_DIR)/handoff_spef_net.out,no parasitics)
	rm -f $(HANDOFF_CASE_DIR)/mxu_TT.spef

case-handoff_drop_layout: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_CASE_DIR)
	sed -f tests/cases/handoff_drop_layout.sed $(IR_DIR_func)/../report.json > $(HANDOFF_CASE_DIR)/report.json
	$(call expect_failure,python3 -B scripts/ir_map.py --voltages $(IR_DIR_func)/VDD.voltage.csv --net VDD \
	    --nominal $(IR_SUPPLY) --supply $(IR_SUPPLY) --limits signoff/mxu.limits.toml --def $(HANDOFF_DEF) \
	    --workload "$(IR_TITLE_func)" --signoff-report $(HANDOFF_CASE_DIR)/report.json \
	    $(if $(IR_START_DEF),--start-def $(IR_START_DEF)) \
	    --output $(HANDOFF_CASE_DIR)/drop_layout.png,$(HANDOFF_CASE_DIR)/handoff_drop_layout.log,another layout)

HANDOFF_CASES      := case-model_missing_arc case-handoff_pin_layer case-handoff_chain_length case-handoff_spef_net \
                      case-handoff_drop_layout

handoff-cases: $(HANDOFF_CASES)

# The record of the hand-off: read-back figures, model check, drop maps and
# files. A drop map that is only an estimate fails it.
$(HANDOFF_DIR)/read_back.log: $(HANDOFF_FILES) $(HANDOFF_READ_LOGS) $(MODEL_CHECK_DIR)/summary.log $(IR_MAPS) \
        handoff-cases
	for file in $(HANDOFF_FILES); do test -s $$file || { echo "$$file is empty"; exit 1; }; done
	grep -h -E "^(LEF|Chains|Parasitics|Timing|Liberty)" $(HANDOFF_READ_LOGS) > $@.part
	grep -h -E "^Model check" $(MODEL_CHECK_DIR)/summary.log >> $@.part
	cat $(IR_MAPS) >> $@.part
	! grep -l "estimate" $(IR_MAPS)
	ls -l $(HANDOFF_FILES) $(IR_MAPS:.txt=.png) >> $@.part
	mv $@.part $@
	cat $@

case-constraint_unmatched: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(CASE_DIR)
	$(call expect_failure,$(call placed_check_command,$(GLOBAL_PLACED),tests/cases/bad_constraint_unmatched.sdc),$(CASE_DIR)/constraint_unmatched.log,^FAIL +constraints matching)

# =============================================================================
# Release 1.1: drain stall event, a functional ECO on the routed 1.0 layout
# =============================================================================

# The release 1.0 sources and scripts above stay as they are. The patches in
# eco/drain_stall apply to a copy of rtl/, tb/ and design.json, whose paths
# then point into the copy.
ECO_NAME           := drain_stall
ECO_PATCH_DIR      := eco/$(ECO_NAME)
ECO_PATCHES        := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_BUILD          := $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCES        := $(ECO_BUILD)/src
ECO_DESIGN         := $(ECO_BUILD)/design.json
ECO_RTL_FILES       = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))
ECO_SYNTH_NETLIST  := $(ECO_BUILD)/synth/mxu.v
ECO_SIM_DIR        := $(ECO_BUILD)/sim
ECO_SIM_RUNS       := $(SIM_RUNS) drain_stall

.PHONY: eco-sources eco-synth eco-sim

# Each copy is patched in a staging folder, and only files whose content
# changed are copied over, so an edit of the testbench alone does not
# synthesize the design again.
ECO_STAGE          := $(ECO_BUILD)/stage

eco-sources: $(ECO_DESIGN)

$(ECO_SOURCES)/rtl.stamp: $(RTL_FILES) $(ECO_PATCH_DIR)/rtl.patch
	rm -rf $(ECO_STAGE)/rtl
	mkdir -p $(ECO_STAGE) $(ECO_SOURCES)/rtl
	cp -r rtl $(ECO_STAGE)/
	patch -d $(ECO_STAGE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH_DIR)/rtl.patch
	rsync -rc --delete $(ECO_STAGE)/rtl/ $(ECO_SOURCES)/rtl/
	touch $@

$(ECO_DESIGN): $(ECO_SOURCES)/rtl.stamp $(wildcard tb/*) design.json $(wildcard $(ECO_PATCH_DIR)/tb.patch)
	rm -rf $(ECO_STAGE)/tb $(ECO_STAGE)/design.json
	cp -r tb design.json $(ECO_STAGE)/
	$(if $(wildcard $(ECO_PATCH_DIR)/tb.patch),patch -d $(ECO_STAGE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH_DIR)/tb.patch)
	mkdir -p $(ECO_SOURCES)/tb
	rsync -rc --delete $(ECO_STAGE)/tb/ $(ECO_SOURCES)/tb/
	sed -e 's#"rtl/#"$(ECO_SOURCES)/rtl/#' -e 's#"tb/#"$(ECO_SOURCES)/tb/#' $(ECO_STAGE)/design.json > $@

eco-synth: $(ECO_SYNTH_NETLIST)

# The patched files keep their dates while their content stays the same.
$(ECO_RTL_FILES): $(ECO_SOURCES)/rtl.stamp ;

$(ECO_SYNTH_NETLIST): $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	$(call synthesize_copy,$(ECO_SOURCES),$@)

eco-sim: $(ECO_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_SIM_DIR) SIM_RUNS="$(ECO_SIM_RUNS)" \
	    SIM_SOURCES="$(sort $(wildcard models/*.v)) $(ECO_RTL_FILES) $(ECO_SOURCES)/tb/mxu_tb_pkg.sv $(ECO_SOURCES)/tb/mxu_tb.sv"

# -----------------------------------------------------------------------------
# Release 1.1 logic change
# -----------------------------------------------------------------------------

# The patched netlist is compared with the frozen one and with the routed
# layout, and the change lists the new cells, the rewired pins and the
# layout nets that they reuse.
ECO_PREFIX         := eco_$(ECO_NAME)
ECO_CHANGE         := $(ECO_BUILD)/logic/change.json

eco-logic: $(ECO_CHANGE)

$(ECO_CHANGE): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.def scripts/eco_logic.py $(CHECK_SETTINGS_FILE)
	mkdir -p $(dir $@)
	. $(CHECK_SETTINGS_FILE) && python3 -B scripts/eco_logic.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --layout $(FLOW_RESULTS)/6_final.v --lef $$SC_LEF $$ADDITIONAL_LEFS --liberty $(SYNTH_LIBS) \
	    --prefix $(ECO_PREFIX) --output $@ > $(dir $@)change.log || { cat $(dir $@)change.log; rm -f $@; false; }
	sed -n '1,/^  /p' $(dir $@)change.log | grep -v "^  "

# -----------------------------------------------------------------------------
# Release 1.1 layout
# -----------------------------------------------------------------------------

# The routed 1.0 database takes the change, is routed where its nets changed,
# is repaired in every mode at both corners with the start cells kept, and
# goes through the flow's final steps as a variant of its own.
ECO_WORK           := $(BUILD)/backend/eco_$(ECO_NAME)
ECO_RESULTS        := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_NAME)
ECO_EDIT           := $(ECO_WORK)/edit.odb
ECO_ROUTED         := $(ECO_WORK)/routed.odb
ECO_CHAINS         := $(ECO_RESULTS)/mxu_scan_chains.txt
ECO_FLOW_MAKE       = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_NAME)
ECO_FUNCTION_ENV    = . $(ECO_WORK)/settings.sh && \
                      ECO_FILL_CELLS="$$FILL_CELLS" ECO_DONT_USE="$$DONT_USE_CELLS" \
                      ECO_REPORTS=$(ECO_WORK) ECO_HOLD_MARGIN=-0.01 \
                      MXU_FLOW=$(CURDIR)/flow MXU_CONSTRAINTS=$(CURDIR)/constraints \
                      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: eco-logic eco-edit eco-grt eco-route eco-final

$(ECO_WORK)/settings.sh: $(FLOW_CONFIG)
	mkdir -p $(dir $@)
	$(FLOW_MAKE) $(addprefix print-,$(ECO_SETTINGS)) \
	    | sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" > $@

eco-edit: $(ECO_EDIT)

$(ECO_EDIT): $(FLOW_RESULTS)/6_final.def $(ECO_CHANGE) flow/eco_function.tcl $(ECO_WORK)/settings.sh
	mkdir -p $(ECO_RESULTS)
	ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_CHANGE=$(ECO_CHANGE:.json=.txt) ECO_REPORT=$(ECO_WORK)/edit.rpt \
	ECO_CHAINS_IN=$(FLOW_RESULTS)/mxu_scan_chains.txt ECO_CHAINS_OUT=$(ECO_CHAINS) ECO_OUTPUT=$@ \
	    $(call layout_script,flow/eco_function.tcl,$(ECO_WORK)/edit.log)
	grep -E "^(Cells|Rewired|New cells|Nets|Start|Scan group)" $(ECO_WORK)/edit.rpt

# Timing at global route, before the wires are drawn.
eco-grt: $(ECO_EDIT) flow/eco_function_grt.tcl
	$(ECO_FUNCTION_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(ECO_EDIT) \
	    $(call layout_script,flow/eco_function_grt.tcl,$(ECO_WORK)/grt.log)
	grep -E "^(ECO|worst|tns)" $(ECO_WORK)/grt.log

eco-route: $(ECO_ROUTED)

$(ECO_ROUTED): $(ECO_EDIT) flow/eco_route.tcl flow/eco.tcl flow/eco_function_release.tcl $(wildcard constraints/*.sdc)
	$(ECO_FUNCTION_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(ECO_EDIT) ECO_OUTPUT=$(ECO_WORK)/eco.odb \
	    $(call layout_script,flow/eco_route.tcl,$(ECO_WORK)/edit_route.log)
	grep -E "DRT-0199" $(ECO_WORK)/edit_route.log | tail -1
	for step in $(ECO_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=$${mode}_$$corner; \
	  $(ECO_FUNCTION_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_INPUT=$(ECO_WORK)/eco.odb ECO_OUTPUT=$(ECO_WORK)/eco_placed.odb \
	      $(call layout_script,flow/eco.tcl,$(ECO_WORK)/$$name.log) || exit 1; \
	  $(ECO_FUNCTION_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(ECO_WORK)/eco_placed.odb ECO_OUTPUT=$(ECO_WORK)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(ECO_WORK)/$${name}_route.log) || exit 1; \
	  echo "$$name: $$(grep -E 'RSZ-0032|wires of' $(ECO_WORK)/$$name.log | tr '\n' ' ')"; \
	  grep -E "DRT-0199" $(ECO_WORK)/$${name}_route.log | tail -1; \
	done
	ECO_INPUT=$(ECO_WORK)/eco.odb ECO_OUTPUT=$@ \
	    $(call layout_script,flow/eco_function_release.tcl,$(ECO_WORK)/release.log)
	grep -E "^ECO" $(ECO_WORK)/release.log

# The flow's final steps run on the repaired database as the variant's
# routed stage.
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.def: $(ECO_ROUTED) flow/final.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_ROUTED) $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.def

# The registers at the scan ports follow the chains of the ECO.
eco-offsets: signoff/mxu-drain-stall.offsets.toml

signoff/mxu-drain-stall.offsets.toml: $(ECO_EDIT) scripts/scan_offsets.py
	python3 -B scripts/scan_offsets.py $(ECO_CHAINS) $@

# -----------------------------------------------------------------------------
# Release 1.1 sign-off, checks and views
# -----------------------------------------------------------------------------

# The ECO layout goes through the sign-off run of each workload and the own
# checks, with its chain description, netlist and patched RTL.
ECO_CHECK_DIR      := $(BUILD)/checks-$(ECO_NAME)
ECO_CONFIG         := signoff/mxu-drain-stall.toml
ECO_SHIFT_CONFIG   := signoff/mxu-drain-stall-shift.toml
ECO_SIGNOFF        := $(BUILD)/signoff/mxu-drain-stall
ECO_LAYOUT_FILES   := $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) signoff/mxu.sources.toml \
                      signoff/mxu-drain-stall.offsets.toml

.PHONY: signoff-base signoff-eco eco-checks eco-handoff eco-signoff-function

eco-checks: $(ECO_LAYOUT_FILES)
	$(MAKE) --no-print-directory checks CHECK_DIR=$(ECO_CHECK_DIR) LAYOUT_DB=$(ECO_RESULTS)/6_final.odb \
	    LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef SCAN_CHAINS=$(ECO_CHAINS) SIM_NETLIST=$(ECO_RESULTS)/6_final.v \
	    RESET_X_RTL="$(ECO_RTL_FILES)"

signoff-eco: $(ECO_LAYOUT_FILES)
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out $(ECO_SIGNOFF) || status=1; \
	signoff run $(ECO_SHIFT_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)-shift || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The function checks of release 1.1 for continuous integration.
eco-signoff-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-function-$(ECO_NAME)

# Views of the ECO layout, whose abstract must equal that of release 1.0 in
# its outline and pins.
ECO_HANDOFF_DIR    := $(BUILD)/handoff-$(ECO_NAME)

eco-handoff: $(ECO_LAYOUT_FILES)
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/mxu.lef
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    IR_DIR_func=$(ECO_SIGNOFF)/ir IR_DIR_shift=$(ECO_SIGNOFF)-shift/ir IR_START_DEF=$(FLOW_RESULTS)/6_final.def
	python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef $(ECO_HANDOFF_DIR)/mxu.lef --macro $(TOP) \
	    | tee $(ECO_HANDOFF_DIR)/lef_compare.log
	$(call expect_failure,sed -f tests/cases/handoff_lef_pin.sed $(ECO_HANDOFF_DIR)/mxu.lef \
	    | python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef /dev/stdin --macro $(TOP),$(ECO_HANDOFF_DIR)/lef_pin_case.log,^FAIL pin core_clk)

# =============================================================================
# Release 1.2: power and area recovery, a layout of the release 1.1 netlist
# =============================================================================

# The release 1.1 netlist goes through the flow as a variant with settings,
# hooks and a build folder of its own. Up to global placement its settings
# are those of release 1.0, except that its pins are fixed where release 1.0
# placed them.
RECOVERY_NAME      := recovery
RECOVERY_CONFIG    := flow/recovery.mk
RECOVERY_NETLIST   := $(ECO_SYNTH_NETLIST)
RECOVERY_WORK      := $(CURDIR)/$(BUILD)/$(RECOVERY_NAME)
RECOVERY_FLOW_WORK := $(RECOVERY_WORK)/flow
RECOVERY_RESULTS   := $(RECOVERY_FLOW_WORK)/results/asap7/$(TOP)/$(RECOVERY_NAME)
RECOVERY_BACKEND   := $(RECOVERY_WORK)/backend

recovery_step       = $(call variant_flow_make,$(RECOVERY_CONFIG),$(RECOVERY_FLOW_WORK),$(RECOVERY_NAME),$(RECOVERY_NETLIST)) $(1)

.PHONY: recovery-floorplan recovery-place recovery-cts recovery-grt recovery-route recovery-final

# -----------------------------------------------------------------------------
# Release 1.2 floorplan and placement
# -----------------------------------------------------------------------------

recovery-floorplan: $(RECOVERY_RESULTS)/2_floorplan.odb

$(RECOVERY_RESULTS)/1_synth.odb: $(RECOVERY_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) $(RECOVERY_CONFIG)
	mkdir -p $(RECOVERY_RESULTS)
	cp $(RECOVERY_NETLIST) $(RECOVERY_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RECOVERY_RESULTS)/1_2_yosys.sdc
	$(call recovery_step,do-1_synth)

$(RECOVERY_RESULTS)/2_1_floorplan.odb: $(RECOVERY_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_insert.tcl flow/pins.tcl
	$(call recovery_step,do-2_1_floorplan)

$(RECOVERY_RESULTS)/2_2_floorplan_macro.odb: $(RECOVERY_RESULTS)/2_1_floorplan.odb
	$(call recovery_step,do-2_2_floorplan_macro)

$(RECOVERY_RESULTS)/2_3_floorplan_tapcell.odb: $(RECOVERY_RESULTS)/2_2_floorplan_macro.odb flow/clock_root.tcl
	$(call recovery_step,do-2_3_floorplan_tapcell)

$(RECOVERY_RESULTS)/2_floorplan.odb: $(RECOVERY_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(call recovery_step,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

recovery-place: $(RECOVERY_RESULTS)/3_place.odb

$(RECOVERY_RESULTS)/3_1_place_gp_skip_io.odb: $(RECOVERY_RESULTS)/2_floorplan.odb
	$(call recovery_step,do-3_1_place_gp_skip_io)

$(RECOVERY_RESULTS)/3_2_place_iop.odb: $(RECOVERY_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb flow/recovery_pins.tcl
	$(call recovery_step,do-3_2_place_iop)

$(RECOVERY_RESULTS)/3_3_place_gp.odb: $(RECOVERY_RESULTS)/3_2_place_iop.odb flow/scan_stitch.tcl
	$(call recovery_step,do-3_3_place_gp)

$(RECOVERY_RESULTS)/3_4_place_resized.odb: $(RECOVERY_RESULTS)/3_3_place_gp.odb
	$(call recovery_step,do-3_4_place_resized)

$(RECOVERY_RESULTS)/3_place.odb: $(RECOVERY_RESULTS)/3_4_place_resized.odb flow/detail_place.tcl
	$(call recovery_step,do-3_5_place_dp do-3_place do-3_place.sdc)

# -----------------------------------------------------------------------------
# Release 1.2 clock tree and routing
# -----------------------------------------------------------------------------

recovery-cts: $(RECOVERY_RESULTS)/4_cts.odb

$(RECOVERY_RESULTS)/4_1_cts.odb: $(RECOVERY_RESULTS)/3_place.odb flow/cts.tcl flow/recovery_cts.tcl
	$(call recovery_step,do-4_1_cts)

$(RECOVERY_RESULTS)/4_cts.odb: $(RECOVERY_RESULTS)/4_1_cts.odb
	$(call recovery_step,do-4_cts)

recovery-grt: $(RECOVERY_RESULTS)/5_1_grt.odb

$(RECOVERY_RESULTS)/5_1_grt.odb: $(RECOVERY_RESULTS)/4_cts.odb flow/global_route.tcl
	$(call recovery_step,do-5_1_grt)

$(RECOVERY_RESULTS)/5_2_route.odb: $(RECOVERY_RESULTS)/5_1_grt.odb
	$(call recovery_step,do-5_2_route)

# The routed database goes through the timing repair of each mode at each
# corner, as in release 1.0, with a hold margin that keeps the hold goal of
# release 1.2.
RECOVERY_ECO_DIR   := $(RECOVERY_BACKEND)/eco
RECOVERY_ECO_ENV    = . $(RECOVERY_ECO_DIR)/settings.sh && \
                      ECO_FILL_CELLS="$$FILL_CELLS" ECO_DONT_USE="$$DONT_USE_CELLS" \
                      ECO_REPORTS=$(RECOVERY_ECO_DIR) ECO_HOLD_MARGIN=5 \
                      MXU_FLOW=$(CURDIR)/flow MXU_CONSTRAINTS=$(CURDIR)/constraints \
                      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# Input port buffers are sized for hold first, the mode and corner that
# miss most first.
RECOVERY_PORT_STEPS := capture:FAST func:FAST capture:SLOW func:SLOW

recovery-route: $(RECOVERY_RESULTS)/5_route.odb

$(RECOVERY_RESULTS)/5_route.odb: $(RECOVERY_RESULTS)/5_2_route.odb flow/recovery_eco.tcl flow/eco_route.tcl flow/recovery_port_hold.tcl \
        $(wildcard constraints/*.sdc)
	$(call recovery_step,do-5_3_fillcell do-5_route.sdc)
	mkdir -p $(RECOVERY_ECO_DIR)
	$(call variant_flow_make,$(RECOVERY_CONFIG),$(RECOVERY_FLOW_WORK),$(RECOVERY_NAME),$(RECOVERY_NETLIST)) $(addprefix print-,$(ECO_SETTINGS)) \
	    | sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" > $(RECOVERY_ECO_DIR)/settings.sh
	cp $(RECOVERY_RESULTS)/5_3_fillcell.odb $(RECOVERY_ECO_DIR)/eco.odb
	for step in $(RECOVERY_PORT_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=ports_$${mode}_$$corner; \
	  $(RECOVERY_ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_INPUT=$(RECOVERY_ECO_DIR)/eco.odb ECO_OUTPUT=$(RECOVERY_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/recovery_port_hold.tcl,$(RECOVERY_ECO_DIR)/$$name.log) || exit 1; \
	  $(RECOVERY_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(RECOVERY_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(RECOVERY_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(RECOVERY_ECO_DIR)/$${name}_route.log) || exit 1; \
	  grep -E "^ECO .*(sized|wires)" $(RECOVERY_ECO_DIR)/$$name.log; \
	  grep -E "DRT-0199" $(RECOVERY_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	for step in $(ECO_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=$${mode}_$$corner; \
	  $(RECOVERY_ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_INPUT=$(RECOVERY_ECO_DIR)/eco.odb ECO_OUTPUT=$(RECOVERY_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/recovery_eco.tcl,$(RECOVERY_ECO_DIR)/$$name.log) || exit 1; \
	  cp $(RECOVERY_ECO_DIR)/eco_placed.odb $(RECOVERY_ECO_DIR)/$${name}_placed.odb; \
	  $(RECOVERY_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(RECOVERY_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(RECOVERY_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(RECOVERY_ECO_DIR)/$${name}_route.log) || exit 1; \
	  echo "$$name: $$(grep -E 'RSZ-0032|wires of' $(RECOVERY_ECO_DIR)/$$name.log | tr '\n' ' ')"; \
	  grep -E "DRT-0199" $(RECOVERY_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	cp $(RECOVERY_ECO_DIR)/eco.odb $@

# -----------------------------------------------------------------------------
# Release 1.2 final database and layout
# -----------------------------------------------------------------------------

recovery-final: $(RECOVERY_RESULTS)/6_final.gds

$(RECOVERY_RESULTS)/6_final.def: $(RECOVERY_RESULTS)/5_route.odb flow/final.tcl
	$(call recovery_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(RECOVERY_RESULTS)/6_final.gds: $(RECOVERY_RESULTS)/6_final.def
	$(call recovery_step,do-gds)

$(RECOVERY_RESULTS)/6_final.odb: $(RECOVERY_RESULTS)/6_final.def

# -----------------------------------------------------------------------------
# Release 1.2 diagnosis of the routed release 1.1 layout
# -----------------------------------------------------------------------------

# Hold cells of release 1.1 by class and by the step that put them in, the
# clock arrivals at the paths that they pad, its power by class on both
# workloads, and the mean clock arrivals at FF with one and two corners
# loaded. The tables of the diagnosis record are taken from these files.
DIAGNOSIS_DIR      := $(BUILD)/diagnosis
DIAGNOSIS_STAGES   := post_cts:$(FLOW_RESULTS)/4_1_cts.odb global_route:$(FLOW_RESULTS)/5_1_grt.odb \
                      eco:$(FLOW_RESULTS)/5_route.odb release_1_1:$(ECO_RESULTS)/6_final.odb
DIAGNOSIS_ARRIVALS := func:SS:SLOW func:FF:FAST capture:SS:SLOW capture:FF:FAST shift:SS:SLOW shift:FF:FAST
DIAGNOSIS_STEPS_func    := post_cts global_route func_SS func_FF
DIAGNOSIS_STEPS_capture := capture_SS capture_FF release_1_1
DIAGNOSIS_STEPS_shift   := shift_SS shift_FF

.PHONY: hold-diagnosis

hold-diagnosis: $(ECO_RESULTS)/6_final.def $(CHECK_SETTINGS_FILE)
	mkdir -p $(DIAGNOSIS_DIR)
	for stage in $(DIAGNOSIS_STAGES); do \
	  NAMES_DATABASE=$${stage#*:} NAMES_FILE=$(DIAGNOSIS_DIR)/names_$${stage%%:*}.txt \
	      $(call layout_script,scripts/instance_names.tcl,$(DIAGNOSIS_DIR)/names_$${stage%%:*}.log) || exit 1; \
	done
	split=$$(for step in $(ECO_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; \
	  count=$$(grep -h "RSZ-0032" $(ECO_DIR)/$${mode}_$$corner.log | grep -o "[0-9][0-9]*" | tail -1); \
	  printf '%s_%s:%s,' $$mode $$(echo $$corner | sed 's/SLOW/SS/; s/FAST/FF/') $${count:-0}; \
	done); \
	. $(CHECK_SETTINGS_FILE) && python3 -B scripts/hold_cells.py --netlist $(ECO_RESULTS)/6_final.v --lef $$SC_LEF $$ADDITIONAL_LEFS \
	    $(foreach stage,$(DIAGNOSIS_STAGES),--stage $(firstword $(subst :, ,$(stage)))=$(DIAGNOSIS_DIR)/names_$(firstword $(subst :, ,$(stage))).txt) \
	    --split eco=$${split%,} --ends $(DIAGNOSIS_DIR)/classes.tsv > $(DIAGNOSIS_DIR)/hold_cells.txt \
	    || { cat $(DIAGNOSIS_DIR)/hold_cells.txt; false; }
	cat $(DIAGNOSIS_DIR)/hold_cells.txt
	. $(ECO_WORK)/settings.sh && for run in $(DIAGNOSIS_ARRIVALS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; label=$${rest%:*}; corner=$${rest#*:}; \
	  case $$mode in func) steps="$(DIAGNOSIS_STEPS_func)";; capture) steps="$(DIAGNOSIS_STEPS_capture)";; *) steps="$(DIAGNOSIS_STEPS_shift)";; esac; \
	  ARRIVAL_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ARRIVAL_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  ARRIVAL_SPEF=$(ECO_RESULTS)/6_final.spef ARRIVAL_SDC=constraints/mxu_$$mode.sdc ARRIVAL_STEPS="$$steps" \
	  ARRIVAL_CLASSES=$(DIAGNOSIS_DIR)/classes.tsv ARRIVAL_MODE=$$mode ARRIVAL_CORNER=$$label \
	      $(call layout_script,scripts/hold_arrivals.tcl,$(DIAGNOSIS_DIR)/arrivals_$${mode}_$$label.log) || exit 1; \
	done
	grep -h "^ARRIVAL" $(DIAGNOSIS_DIR)/arrivals_*.log | tee $(DIAGNOSIS_DIR)/arrivals.txt
	python3 -B scripts/power_classes.py --instances $(ECO_SIGNOFF)/power/instances.tsv --macro-added-mw 6.0 \
	    --figure-mw $$(python3 -c "import json; print(json.load(open('$(ECO_SIGNOFF)/report.json'))['figures']['power_mw'])") \
	    --title "of release 1.1, six-pass window" | tee $(DIAGNOSIS_DIR)/power.txt
	python3 -B scripts/power_classes.py --instances $(ECO_SIGNOFF)-shift/power/instances.tsv \
	    --figure-mw $$(python3 -c "import json; print(json.load(open('$(ECO_SIGNOFF)-shift/report.json'))['figures']['power_mw'])") \
	    --title "of release 1.1, shift window" | tee -a $(DIAGNOSIS_DIR)/power.txt
	. $(ECO_WORK)/settings.sh && for loaded in one two; do \
	  if [ $$loaded = two ]; then export LATENCY_SLOW_LIBS="$$SLOW_LIB_FILES"; else unset LATENCY_SLOW_LIBS; fi; \
	  LATENCY_LIBS="$$FAST_LIB_FILES" LATENCY_DATABASE=$(ECO_RESULTS)/6_final.odb LATENCY_SPEF=$(ECO_RESULTS)/6_final.spef LATENCY_SDC=constraints/mxu_func.sdc \
	      $(call layout_script,scripts/corner_latency.tcl,$(DIAGNOSIS_DIR)/latency_$$loaded.log) || exit 1; \
	done
	grep -h "^LATENCY" $(DIAGNOSIS_DIR)/latency_*.log | tee $(DIAGNOSIS_DIR)/latency.txt

# The registers at the scan ports follow the chains of release 1.2.
recovery-offsets: signoff/mxu-recovery.offsets.toml

signoff/mxu-recovery.offsets.toml: $(RECOVERY_RESULTS)/3_place.odb scripts/scan_offsets.py
	python3 -B scripts/scan_offsets.py $(RECOVERY_RESULTS)/mxu_scan_chains.txt $@

# -----------------------------------------------------------------------------
# Release 1.2 sign-off, checks and views
# -----------------------------------------------------------------------------

# The release 1.2 layout goes through the sign-off run of each workload and
# the own checks. Its clock trees are judged with the ring input stage as a
# tree of its own, and its hold cells are counted by class against the
# release's goals.
RECOVERY_CHECK_DIR := $(BUILD)/checks-recovery
RECOVERY_SIGNOFF   := $(BUILD)/signoff/mxu-recovery
RECOVERY_CHAINS    := $(RECOVERY_RESULTS)/mxu_scan_chains.txt
RECOVERY_LAYOUT_FILES := $(RECOVERY_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) signoff/mxu.sources.toml \
                      signoff/mxu-recovery.offsets.toml
HOLD_CELL_LIMITS   := --max-total 600 --max-class "ring inputs=100"
HOLD_CELL_COUNT     = . $(CHECK_SETTINGS_FILE) && python3 -B scripts/hold_cells.py --lef $$SC_LEF $$ADDITIONAL_LEFS

.PHONY: signoff-recovery recovery-checks recovery-clock-trees recovery-hold-cells recovery-hold-cell-cases \
        recovery-handoff

recovery-checks: $(RECOVERY_LAYOUT_FILES)
	status=0; \
	$(MAKE) --no-print-directory check-floorplan measure-delay-line scan-shift-sim reset-x-check \
	    CHECK_DIR=$(RECOVERY_CHECK_DIR) LAYOUT_DB=$(RECOVERY_RESULTS)/6_final.odb LAYOUT_SPEF=$(RECOVERY_RESULTS)/6_final.spef \
	    SCAN_CHAINS=$(RECOVERY_CHAINS) SIM_NETLIST=$(RECOVERY_RESULTS)/6_final.v RESET_X_RTL="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory recovery-clock-trees || status=1; \
	$(MAKE) --no-print-directory recovery-hold-cells || status=1; \
	$(MAKE) --no-print-directory recovery-hold-cell-cases || status=1; \
	exit $$status

recovery-clock-trees: $(RECOVERY_RESULTS)/6_final.odb flow/recovery_clock_report.tcl
	mkdir -p $(RECOVERY_CHECK_DIR)/clock_trees
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_CORNER=$$corner CLOCK_DATABASE=$(RECOVERY_RESULTS)/6_final.odb \
	  CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(RECOVERY_RESULTS)/6_final.spef \
	      $(call layout_script,flow/recovery_clock_report.tcl,$(RECOVERY_CHECK_DIR)/clock_trees/$$corner.log) || status=1; \
	  sed -n '/^Clock trees at/,/^$$/p' $(RECOVERY_CHECK_DIR)/clock_trees/$$corner.log; \
	  grep -E '^(PASS|FAIL) |^CLOCK TREES' $(RECOVERY_CHECK_DIR)/clock_trees/$$corner.log; \
	done; \
	exit $$status

recovery-hold-cells: $(RECOVERY_RESULTS)/6_final.def $(CHECK_SETTINGS_FILE)
	mkdir -p $(RECOVERY_CHECK_DIR)
	$(HOLD_CELL_COUNT) --netlist $(RECOVERY_RESULTS)/6_final.v $(HOLD_CELL_LIMITS) \
	    > $(RECOVERY_CHECK_DIR)/hold_cells.txt || { cat $(RECOVERY_CHECK_DIR)/hold_cells.txt; false; }
	cat $(RECOVERY_CHECK_DIR)/hold_cells.txt

# The count must fail on the release 1.1 layout, which is over both goals,
# and on a netlist with a hold cell whose input has no driver.
recovery-hold-cell-cases: $(RECOVERY_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(CHECK_SETTINGS_FILE)
	mkdir -p $(RECOVERY_CHECK_DIR)/cases
	$(call expect_failure,$(HOLD_CELL_COUNT) --netlist $(ECO_RESULTS)/6_final.v $(HOLD_CELL_LIMITS),$(RECOVERY_CHECK_DIR)/cases/hold_cells_release_1_1.log,^FAIL total)
	sed -f tests/cases/hold_cells_open_input.sed $(RECOVERY_RESULTS)/6_final.v > $(RECOVERY_CHECK_DIR)/cases/hold_cells_open_input.v
	$(call expect_failure,$(HOLD_CELL_COUNT) --netlist $(RECOVERY_CHECK_DIR)/cases/hold_cells_open_input.v $(HOLD_CELL_LIMITS),$(RECOVERY_CHECK_DIR)/cases/hold_cells_open_input.log,^FAIL unclassified)

signoff-recovery: $(RECOVERY_LAYOUT_FILES)
	status=0; \
	signoff run signoff/mxu-recovery.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD)$(SIGNOFF_RECORD_RECOVERY),--record) \
	    --out $(RECOVERY_SIGNOFF) || status=1; \
	signoff run signoff/mxu-recovery-shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(RECOVERY_SIGNOFF)-shift || status=1; \
	$(MAKE) --no-print-directory recovery-checks || status=1; \
	exit $$status

# Views of release 1.2, whose abstract must equal that of release 1.0 in its
# outline and pins.
RECOVERY_HANDOFF_DIR := $(BUILD)/handoff-$(RECOVERY_NAME)

recovery-handoff: $(RECOVERY_LAYOUT_FILES)
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/mxu.lef
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(RECOVERY_RESULTS) HANDOFF_DIR=$(RECOVERY_HANDOFF_DIR) \
	    IR_DIR_func=$(RECOVERY_SIGNOFF)/ir IR_DIR_shift=$(RECOVERY_SIGNOFF)-shift/ir IR_START_DEF=$(ECO_RESULTS)/6_final.def
	python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef $(RECOVERY_HANDOFF_DIR)/mxu.lef --macro $(TOP) \
	    | tee $(RECOVERY_HANDOFF_DIR)/lef_compare.log
	$(call expect_failure,sed -f tests/cases/handoff_lef_pin.sed $(RECOVERY_HANDOFF_DIR)/mxu.lef \
	    | python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef /dev/stdin --macro $(TOP),$(RECOVERY_HANDOFF_DIR)/lef_pin_case.log,^FAIL pin core_clk)

# -----------------------------------------------------------------------------
# Release 1.2 in continuous integration
# -----------------------------------------------------------------------------

# Release 1.2 fixes its pins before global placement, unlike release 1.0, so
# its variant runs through placement in continuous integration, with the
# constraint, macro and supply check on the globally placed database, as
# for release 1.0, and the early sign-off and the floorplan and scan check
# on the placed one.
RECOVERY_GLOBAL_PLACED := $(RECOVERY_RESULTS)/3_3_place_gp.odb
RECOVERY_PLACED_DEF    := $(BUILD)/ci/recovery_3_place.def

.PHONY: recovery-check-placed recovery-signoff-early recovery-check-floorplan

recovery-check-placed: $(RECOVERY_RESULTS)/3_place.odb
	$(call placed_check,$(RECOVERY_GLOBAL_PLACED),$(FUNC_SDC),$(BUILD)/ci/recovery_check_placed.log)

$(RECOVERY_PLACED_DEF): $(RECOVERY_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	$(call write_layout_def,$<,$@)

recovery-signoff-early: $(RECOVERY_PLACED_DEF) signoff/mxu-recovery.offsets.toml $(ECO_DESIGN)
	signoff run signoff/mxu-recovery.toml --early $(RECOVERY_PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early-recovery

recovery-check-floorplan: $(RECOVERY_RESULTS)/3_place.odb $(CHECK_SETTINGS_FILE)
	$(MAKE) --no-print-directory check-floorplan CHECK_DIR=$(BUILD)/ci/checks-recovery LAYOUT_DB=$(RECOVERY_RESULTS)/3_place.odb \
	    SCAN_CHAINS=$(RECOVERY_CHAINS)

# =============================================================================
# Release 1.3: 900 MHz speed grade of the release 1.1 design
# =============================================================================

# The release 1.1 sources, synthesized and laid out again at 1.111 ns as a
# flow variant with constraints, settings, hooks and a build folder of its
# own. The earlier releases above stay as they are.
GRADE_NAME         := grade900
GRADE_SDC_DIR      := constraints/mxu-900
GRADE_FUNC_SDC     := $(GRADE_SDC_DIR)/mxu_func.sdc
GRADE_BUILD        := $(BUILD)/$(GRADE_NAME)
GRADE_WORK         := $(CURDIR)/$(GRADE_BUILD)
GRADE_SYNTH_NETLIST := $(GRADE_BUILD)/synth/mxu.v

.PHONY: grade-synth grade-design

# The bench and the sign-off workloads run the functional clocks at the
# grade's periods, so the release 1.1 design description is copied with them.
GRADE_DESIGN       := $(GRADE_BUILD)/design.json

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 -B scripts/grade_design.py --design $< --clock core_clk=1.111 --clock ctrl_clk=2.222 --output $@

# -----------------------------------------------------------------------------
# Release 1.3 synthesis
# -----------------------------------------------------------------------------

grade-synth: $(GRADE_SYNTH_NETLIST)

$(GRADE_SYNTH_NETLIST): FUNC_SDC := $(GRADE_FUNC_SDC)
$(GRADE_SYNTH_NETLIST): $(ECO_RTL_FILES) $(GRADE_FUNC_SDC) tools/synth.tcl
	$(call synthesize_copy,$(ECO_SOURCES),$@)

# -----------------------------------------------------------------------------
# Release 1.3 floorplan and placement
# -----------------------------------------------------------------------------

GRADE_CONFIG       := flow/$(GRADE_NAME).mk
GRADE_FLOW_WORK    := $(GRADE_WORK)/flow
GRADE_RESULTS      := $(GRADE_FLOW_WORK)/results/asap7/$(TOP)/$(GRADE_NAME)
GRADE_BACKEND      := $(GRADE_WORK)/backend

# The flow takes the grade's constraints in place of those of release 1.0.
grade_step          = $(call variant_flow_make,$(GRADE_CONFIG),$(GRADE_FLOW_WORK),$(GRADE_NAME),$(GRADE_SYNTH_NETLIST)) \
                        SDC_FILE=$(CURDIR)/$(GRADE_FUNC_SDC) $(1)

.PHONY: grade-floorplan grade-place grade-cts grade-grt grade-route grade-final

grade-floorplan: $(GRADE_RESULTS)/2_floorplan.odb

$(GRADE_RESULTS)/1_synth.odb: $(GRADE_SYNTH_NETLIST) $(GRADE_FUNC_SDC) $(FLOW_CONFIG) $(RECOVERY_CONFIG) $(GRADE_CONFIG)
	mkdir -p $(GRADE_RESULTS)
	cp $(GRADE_SYNTH_NETLIST) $(GRADE_RESULTS)/1_2_yosys.v
	cp $(GRADE_FUNC_SDC) $(GRADE_RESULTS)/1_2_yosys.sdc
	$(call grade_step,do-1_synth)

$(GRADE_RESULTS)/2_1_floorplan.odb: $(GRADE_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_insert.tcl flow/pins.tcl
	$(call grade_step,do-2_1_floorplan)

$(GRADE_RESULTS)/2_2_floorplan_macro.odb: $(GRADE_RESULTS)/2_1_floorplan.odb
	$(call grade_step,do-2_2_floorplan_macro)

$(GRADE_RESULTS)/2_3_floorplan_tapcell.odb: $(GRADE_RESULTS)/2_2_floorplan_macro.odb flow/clock_root.tcl
	$(call grade_step,do-2_3_floorplan_tapcell)

$(GRADE_RESULTS)/2_floorplan.odb: $(GRADE_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(call grade_step,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

grade-place: $(GRADE_RESULTS)/3_place.odb

$(GRADE_RESULTS)/3_1_place_gp_skip_io.odb: $(GRADE_RESULTS)/2_floorplan.odb
	$(call grade_step,do-3_1_place_gp_skip_io)

$(GRADE_RESULTS)/3_2_place_iop.odb: $(GRADE_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb flow/recovery_pins.tcl
	$(call grade_step,do-3_2_place_iop)

$(GRADE_RESULTS)/3_3_place_gp.odb: $(GRADE_RESULTS)/3_2_place_iop.odb flow/scan_stitch.tcl
	$(call grade_step,do-3_3_place_gp)

$(GRADE_RESULTS)/3_4_place_resized.odb: $(GRADE_RESULTS)/3_3_place_gp.odb
	$(call grade_step,do-3_4_place_resized)

$(GRADE_RESULTS)/3_place.odb: $(GRADE_RESULTS)/3_4_place_resized.odb flow/detail_place.tcl
	$(call grade_step,do-3_5_place_dp do-3_place do-3_place.sdc)

# -----------------------------------------------------------------------------
# Release 1.3 clock tree and routing
# -----------------------------------------------------------------------------

grade-cts: $(GRADE_RESULTS)/4_cts.odb

$(GRADE_RESULTS)/4_1_cts.odb: $(GRADE_RESULTS)/3_place.odb flow/cts.tcl flow/grade_cts.tcl
	$(call grade_step,do-4_1_cts)

$(GRADE_RESULTS)/4_cts.odb: $(GRADE_RESULTS)/4_1_cts.odb
	$(call grade_step,do-4_cts)

grade-grt: $(GRADE_RESULTS)/5_1_grt.odb

$(GRADE_RESULTS)/5_1_grt.odb: $(GRADE_RESULTS)/4_cts.odb flow/global_route.tcl
	$(call grade_step,do-5_1_grt)

# The registers at the scan ports follow the chains of the grade.
GRADE_CHAINS       := $(GRADE_RESULTS)/mxu_scan_chains.txt

grade-offsets: signoff/mxu-900.offsets.toml

signoff/mxu-900.offsets.toml: $(GRADE_RESULTS)/3_place.odb scripts/scan_offsets.py
	python3 -B scripts/scan_offsets.py $(GRADE_CHAINS) $@

$(GRADE_RESULTS)/5_2_route.odb: $(GRADE_RESULTS)/5_1_grt.odb
	$(call grade_step,do-5_2_route)

# The routed database goes through the input port buffer sizing and the
# timing repair of each mode at each corner, as in release 1.2, with the
# grade's constraints. The hold margin is 6 ps against the goal of 4 ps: at
# 5 ps, the last routing moved one ring input of the first grade layout to
# 3.9 ps in capture at FF.
GRADE_ECO_DIR      := $(GRADE_BACKEND)/eco
GRADE_ECO_ENV       = . $(GRADE_ECO_DIR)/settings.sh && \
                      ECO_FILL_CELLS="$$FILL_CELLS" ECO_DONT_USE="$$DONT_USE_CELLS" \
                      ECO_REPORTS=$(GRADE_ECO_DIR) ECO_HOLD_MARGIN=6 \
                      MXU_FLOW=$(CURDIR)/flow MXU_CONSTRAINTS=$(CURDIR)/$(GRADE_SDC_DIR) \
                      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# Slew and capacitance are repaired after the port buffers in capture, the
# one mode in which the scan enable nets switch, since sign-off judges them
# as switching in every mode.
GRADE_DESIGN_RULE_MODES := capture

grade-route: $(GRADE_RESULTS)/5_route.odb

$(GRADE_RESULTS)/5_route.odb: $(GRADE_RESULTS)/5_2_route.odb flow/recovery_eco.tcl flow/eco_route.tcl flow/recovery_port_hold.tcl \
        flow/grade_eco_design.tcl \
        $(wildcard $(GRADE_SDC_DIR)/*.sdc)
	$(call grade_step,do-5_3_fillcell do-5_route.sdc)
	mkdir -p $(GRADE_ECO_DIR)
	$(call grade_step,$(addprefix print-,$(ECO_SETTINGS))) \
	    | sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" > $(GRADE_ECO_DIR)/settings.sh
	cp $(GRADE_RESULTS)/5_3_fillcell.odb $(GRADE_ECO_DIR)/eco.odb
	for step in $(RECOVERY_PORT_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=ports_$${mode}_$$corner; \
	  $(GRADE_ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_INPUT=$(GRADE_ECO_DIR)/eco.odb ECO_OUTPUT=$(GRADE_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/recovery_port_hold.tcl,$(GRADE_ECO_DIR)/$$name.log) || exit 1; \
	  $(GRADE_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(GRADE_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(GRADE_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(GRADE_ECO_DIR)/$${name}_route.log) || exit 1; \
	  grep -E "^ECO .*(sized|wires)" $(GRADE_ECO_DIR)/$$name.log; \
	  grep -E "DRT-0199" $(GRADE_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	for mode in $(GRADE_DESIGN_RULE_MODES); do \
	  name=design_rules_$$mode; \
	  $(GRADE_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_MODE=$$mode \
	  ECO_INPUT=$(GRADE_ECO_DIR)/eco.odb ECO_OUTPUT=$(GRADE_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/grade_eco_design.tcl,$(GRADE_ECO_DIR)/$$name.log) || exit 1; \
	  $(GRADE_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(GRADE_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(GRADE_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(GRADE_ECO_DIR)/$${name}_route.log) || exit 1; \
	  grep -E "^ECO design rules .*cells" $(GRADE_ECO_DIR)/$$name.log; \
	  grep -E "DRT-0199" $(GRADE_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	for step in $(ECO_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=$${mode}_$$corner; \
	  $(GRADE_ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_INPUT=$(GRADE_ECO_DIR)/eco.odb ECO_OUTPUT=$(GRADE_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/recovery_eco.tcl,$(GRADE_ECO_DIR)/$$name.log) || exit 1; \
	  cp $(GRADE_ECO_DIR)/eco_placed.odb $(GRADE_ECO_DIR)/$${name}_placed.odb; \
	  $(GRADE_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(GRADE_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(GRADE_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(GRADE_ECO_DIR)/$${name}_route.log) || exit 1; \
	  echo "$$name: $$(grep -E 'RSZ-0032|wires of' $(GRADE_ECO_DIR)/$$name.log | tr '\n' ' ')"; \
	  grep -E "DRT-0199" $(GRADE_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	cp $(GRADE_ECO_DIR)/eco.odb $@

# -----------------------------------------------------------------------------
# Release 1.3 final database and layout
# -----------------------------------------------------------------------------

grade-final: $(GRADE_RESULTS)/6_final.gds

$(GRADE_RESULTS)/6_final.def: $(GRADE_RESULTS)/5_route.odb flow/final.tcl
	$(call grade_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.def
	$(call grade_step,do-gds)

$(GRADE_RESULTS)/6_final.odb: $(GRADE_RESULTS)/6_final.def

# -----------------------------------------------------------------------------
# Release 1.3 plan
# -----------------------------------------------------------------------------

# Setup endpoints of the grade placed (ideal clocks) and at global route,
# and of the routed release 1.2 layout timed with the grade's constraints
# alone, each at 800 and at 900 MHz, listed by unit and stage: every
# endpoint that fails at 900 MHz or has under 139 ps at 800 MHz, and those
# within GRADE_PLAN_NEAR ps of failing. The list fails on an endpoint that it
# can't class, as on the case below.
GRADE_PLAN_DIR     := $(GRADE_BUILD)/plan
GRADE_PLAN_BELOW   := 700
GRADE_PLAN_NEAR    := 700
GRADE_PLAN_RUNS    := placed:placed:$(GRADE_RESULTS)/3_place.odb \
                      global_route:global_route:$(GRADE_RESULTS)/5_1_grt.odb \
                      release_1_2:extracted:$(RECOVERY_RESULTS)/6_final.odb
GRADE_PLAN_SDCS    := 800:$(FUNC_SDC) 900:$(GRADE_FUNC_SDC)
stage_classes       = python3 -B scripts/stage_classes.py --below800 $(GRADE_PLAN_BELOW) --below900 $(GRADE_PLAN_BELOW) \
                        --near $(GRADE_PLAN_NEAR)

.PHONY: grade-plan

grade_stage_lists    = . $(GRADE_PLAN_DIR)/settings.sh && for run in $(1); do \
	  set -- $$(echo $$run | tr ':' ' '); name=$$1; stage=$$2; database=$$3; \
	  for timing in $(GRADE_PLAN_SDCS); do \
	    clock=$$(echo $$timing | cut -d: -f1); sdc=$$(echo $$timing | cut -d: -f2); \
	    env SLACK_LIBS="$$SLOW_LIB_FILES" SLACK_DATABASE=$$database SLACK_STAGE=$$stage SLACK_SDC=$$sdc \
	        SLACK_SPEF=$${database%.odb}.spef SLACK_BELOW=$(GRADE_PLAN_BELOW) \
	        SLACK_OUTPUT=$(GRADE_PLAN_DIR)/$${name}_$$clock.tsv PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	        $(call layout_script,scripts/stage_slack.tcl,$(GRADE_PLAN_DIR)/$${name}_$$clock.log) || exit 1; \
	  done; \
	  $(stage_classes) --at800 $(GRADE_PLAN_DIR)/$${name}_800.tsv --at900 $(GRADE_PLAN_DIR)/$${name}_900.tsv \
	      --title "of $$name" > $(GRADE_PLAN_DIR)/$$name.txt || { cat $(GRADE_PLAN_DIR)/$$name.txt; exit 1; }; \
	  cat $(GRADE_PLAN_DIR)/$$name.txt; \
	done

$(GRADE_PLAN_DIR)/settings.sh: $(GRADE_CONFIG)
	mkdir -p $(GRADE_PLAN_DIR)
	$(call grade_step,print-SLOW_LIB_FILES) | sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" > $@

grade-plan: $(GRADE_RESULTS)/5_1_grt.odb $(RECOVERY_RESULTS)/6_final.def $(GRADE_PLAN_DIR)/settings.sh
	$(call grade_stage_lists,$(GRADE_PLAN_RUNS))
	sed -f tests/cases/stage_classes_unknown_unit.sed $(GRADE_PLAN_DIR)/release_1_2_900.tsv > $(GRADE_PLAN_DIR)/case_unknown_unit.tsv
	$(call expect_failure,$(stage_classes) --at800 $(GRADE_PLAN_DIR)/release_1_2_800.tsv --at900 $(GRADE_PLAN_DIR)/case_unknown_unit.tsv,$(GRADE_PLAN_DIR)/case_unknown_unit.log,^FAIL unclassified)

# -----------------------------------------------------------------------------
# Release 1.3 sign-off, checks and views
# -----------------------------------------------------------------------------

# The grade goes through the sign-off run of each workload and the own
# checks. Its clock trees are judged with the ring input limit taken from its
# period, and its hold cells are counted by class, beside the input port
# buffers sized for hold.
GRADE_CHECK_DIR    := $(BUILD)/checks-$(GRADE_NAME)
GRADE_SIGNOFF      := $(BUILD)/signoff/mxu-900
# The frozen check compares the grade with the routed release 1.1 layout.
GRADE_LAYOUT_FILES := $(GRADE_RESULTS)/6_final.gds $(GRADE_SYNTH_NETLIST) $(GRADE_DESIGN) signoff/mxu.sources.toml \
                      signoff/mxu-900.offsets.toml $(ECO_RESULTS)/6_final.def
SIGNOFF_RECORD_GRADE ?=

.PHONY: grade-offsets grade-signoff signoff-grade grade-checks grade-clock-trees grade-clock-tree-case \
        grade-hold-cells grade-hold-cell-cases grade-handoff

grade-checks: $(GRADE_LAYOUT_FILES)
	status=0; \
	$(MAKE) --no-print-directory check-floorplan measure-delay-line scan-shift-sim reset-x-check \
	    CHECK_DIR=$(GRADE_CHECK_DIR) LAYOUT_DB=$(GRADE_RESULTS)/6_final.odb LAYOUT_SPEF=$(GRADE_RESULTS)/6_final.spef \
	    SCAN_CHAINS=$(GRADE_CHAINS) SIM_NETLIST=$(GRADE_RESULTS)/6_final.v RESET_X_RTL="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory grade-clock-trees || status=1; \
	$(MAKE) --no-print-directory grade-clock-tree-case || status=1; \
	$(MAKE) --no-print-directory grade-hold-cells || status=1; \
	$(MAKE) --no-print-directory grade-hold-cell-cases || status=1; \
	exit $$status

grade_clock_report  = $(call check_command,flow/grade_clock_report.tcl,$(2),PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                        CLOCK_CORNER=$(1) CLOCK_DATABASE=$(2) CLOCK_SDC=$(GRADE_FUNC_SDC) \
                        CLOCK_SPEF=$(GRADE_RESULTS)/6_final.spef)

grade-clock-trees: $(GRADE_RESULTS)/6_final.odb flow/grade_clock_report.tcl $(CHECK_SETTINGS_FILE)
	mkdir -p $(GRADE_CHECK_DIR)/clock_trees
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(call grade_clock_report,$$corner,$(GRADE_RESULTS)/6_final.odb) > $(GRADE_CHECK_DIR)/clock_trees/$$corner.log 2>&1 || status=1; \
	  sed -n '/^Clock trees at/,/^$$/p' $(GRADE_CHECK_DIR)/clock_trees/$$corner.log; \
	  grep -E '^(PASS|FAIL) |^CLOCK TREES|^Ring input limit' $(GRADE_CHECK_DIR)/clock_trees/$$corner.log; \
	done; \
	exit $$status

# The clock check must fail on a ring input register clocked ahead of its
# clock gate and leaf buffer, past the grade's limit.
grade-clock-tree-case: $(GRADE_RESULTS)/6_final.odb flow/grade_clock_report.tcl $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(GRADE_RESULTS)/6_final.odb,tests/cases/ring_register_early.tcl,$(GRADE_CHECK_DIR)/cases/ring_register_early.odb)
	$(call expect_failure,$(call grade_clock_report,SS,$(GRADE_CHECK_DIR)/cases/ring_register_early.odb),$(GRADE_CHECK_DIR)/cases/ring_register_early.log,^FAIL +ring input)

grade-hold-cells: $(GRADE_RESULTS)/6_final.def $(CHECK_SETTINGS_FILE)
	mkdir -p $(GRADE_CHECK_DIR)
	status=0; \
	$(HOLD_CELL_COUNT) --netlist $(GRADE_RESULTS)/6_final.v $(HOLD_CELL_LIMITS) > $(GRADE_CHECK_DIR)/hold_cells.txt || status=1; \
	cat $(GRADE_CHECK_DIR)/hold_cells.txt; \
	. $(CHECK_SETTINGS_FILE) && python3 -B scripts/port_hold_buffers.py --netlist $(GRADE_RESULTS)/6_final.v \
	    --lef $$SC_LEF $$ADDITIONAL_LEFS --hold-table $(GRADE_CHECK_DIR)/hold_cells.txt \
	    > $(GRADE_CHECK_DIR)/port_hold_buffers.txt || status=1; \
	cat $(GRADE_CHECK_DIR)/port_hold_buffers.txt; \
	exit $$status

# The count must fail on a netlist with a hold cell whose input has no
# driver, and the list beside it on a hold table without its verdict.
grade-hold-cell-cases: $(GRADE_RESULTS)/6_final.def $(CHECK_SETTINGS_FILE)
	mkdir -p $(GRADE_CHECK_DIR)/cases
	sed -f tests/cases/hold_cells_open_input.sed $(GRADE_RESULTS)/6_final.v > $(GRADE_CHECK_DIR)/cases/hold_cells_open_input.v
	$(call expect_failure,$(HOLD_CELL_COUNT) --netlist $(GRADE_CHECK_DIR)/cases/hold_cells_open_input.v $(HOLD_CELL_LIMITS),$(GRADE_CHECK_DIR)/cases/hold_cells_open_input.log,^FAIL unclassified)
	$(HOLD_CELL_COUNT) --netlist $(GRADE_RESULTS)/6_final.v | sed '/^HOLD CELLS/d' > $(GRADE_CHECK_DIR)/cases/hold_table_cut.txt
	$(call expect_failure,. $(CHECK_SETTINGS_FILE) && python3 -B scripts/port_hold_buffers.py --netlist $(GRADE_RESULTS)/6_final.v \
	    --lef $$SC_LEF $$ADDITIONAL_LEFS --hold-table $(GRADE_CHECK_DIR)/cases/hold_table_cut.txt,$(GRADE_CHECK_DIR)/cases/hold_table_cut.log,^FAIL .*no verdict)

signoff-grade: $(GRADE_LAYOUT_FILES)
	status=0; \
	signoff run signoff/mxu-900.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD)$(SIGNOFF_RECORD_GRADE),--record) \
	    --out $(GRADE_SIGNOFF) || status=1; \
	signoff run signoff/mxu-900-shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF)-shift || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# The grade alone, for its closure runs from a clean checkout.
grade-signoff: signoff-grade

# Views of the grade, whose abstract must equal that of release 1.0 in its
# outline and pins. Its timing views come from its own constraints.
GRADE_HANDOFF_DIR  := $(BUILD)/handoff-$(GRADE_NAME)

grade-handoff: $(GRADE_LAYOUT_FILES) $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/mxu.lef
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(GRADE_RESULTS) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
	    HANDOFF_CONSTRAINTS=$(GRADE_SDC_DIR) \
	    IR_DIR_func=$(GRADE_SIGNOFF)/ir IR_DIR_shift=$(GRADE_SIGNOFF)-shift/ir IR_START_DEF=$(ECO_RESULTS)/6_final.def
	python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef $(GRADE_HANDOFF_DIR)/mxu.lef --macro $(TOP) \
	    | tee $(GRADE_HANDOFF_DIR)/lef_compare.log
	$(call expect_failure,sed -f tests/cases/handoff_lef_pin.sed $(GRADE_HANDOFF_DIR)/mxu.lef \
	    | python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef /dev/stdin --macro $(TOP),$(GRADE_HANDOFF_DIR)/lef_pin_case.log,^FAIL pin core_clk)

# -----------------------------------------------------------------------------
# Release 1.3 in continuous integration
# -----------------------------------------------------------------------------

# The grade runs through placement with its own constraints: the constraint,
# macro and supply check on the globally placed database, the proof of the
# placed netlist against the release 1.1 sources, the early sign-off and the
# floorplan and scan check on the placed one.
GRADE_GLOBAL_PLACED := $(GRADE_RESULTS)/3_3_place_gp.odb
GRADE_PLACED_NETLIST := $(GRADE_RESULTS)/3_place.v
GRADE_PLACED_DEF   := $(BUILD)/ci/$(GRADE_NAME)_3_place.def

.PHONY: grade-check-placed grade-equivalence-placed grade-equivalence-proof grade-signoff-early grade-check-floorplan

grade-check-placed: $(GRADE_RESULTS)/3_place.odb
	$(call placed_check,$(GRADE_GLOBAL_PLACED),$(GRADE_FUNC_SDC),$(BUILD)/ci/$(GRADE_NAME)_check_placed.log)

$(GRADE_PLACED_NETLIST): $(GRADE_RESULTS)/3_place.odb
	$(call write_layout_netlist,$<,$@)

# The proof runs as a target without prerequisites, so that the release 1.1
# sources and the grade's synthesis folder, which it takes in place of those
# of release 1.0, reach no other rule.
grade-equivalence-placed: $(GRADE_PLACED_NETLIST) $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory grade-equivalence-proof

grade-equivalence-proof: RTL_FILES := $(ECO_RTL_FILES)
grade-equivalence-proof: SYNTH_DIR := $(GRADE_BUILD)/synth
grade-equivalence-proof: EQ_NETLIST := $(GRADE_PLACED_NETLIST)
grade-equivalence-proof: EQ_REAL = $(realpath $(GRADE_BUILD))/equivalence
grade-equivalence-proof:
	$(equivalence)

$(GRADE_PLACED_DEF): $(GRADE_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	$(call write_layout_def,$<,$@)

grade-signoff-early: $(GRADE_PLACED_DEF) signoff/mxu-900.offsets.toml $(GRADE_DESIGN)
	signoff run signoff/mxu-900.toml --early $(GRADE_PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early-$(GRADE_NAME)

grade-check-floorplan: $(GRADE_RESULTS)/3_place.odb $(CHECK_SETTINGS_FILE)
	$(MAKE) --no-print-directory check-floorplan CHECK_DIR=$(BUILD)/ci/checks-$(GRADE_NAME) LAYOUT_DB=$(GRADE_RESULTS)/3_place.odb \
	    SCAN_CHAINS=$(GRADE_CHAINS)

# -----------------------------------------------------------------------------
# Release 1.3 records
# -----------------------------------------------------------------------------

# Setup endpoints of the routed grade by unit and stage, and its threshold
# mix and power by class from its sign-off power runs. The tables of the run
# records and the README are taken from these files.
GRADE_MACRO_ADDED_MW := 6.75

.PHONY: grade-report

grade-report: $(GRADE_RESULTS)/6_final.def $(GRADE_PLAN_DIR)/settings.sh
	$(call grade_stage_lists,routed:extracted:$(GRADE_RESULTS)/6_final.odb)
	python3 -B scripts/threshold_mix.py --instances $(GRADE_SIGNOFF)/power/instances.tsv --title "of the grade" \
	    | tee $(GRADE_PLAN_DIR)/threshold_mix.txt
	$(call expect_failure,python3 -B scripts/threshold_mix.py --instances tests/cases/threshold_mix_unknown.tsv,$(GRADE_PLAN_DIR)/threshold_mix_case.log,^FAIL no threshold)
	python3 -B scripts/power_classes.py --instances $(GRADE_SIGNOFF)/power/instances.tsv --macro-added-mw $(GRADE_MACRO_ADDED_MW) \
	    --figure-mw $$(python3 -c "import json; print(json.load(open('$(GRADE_SIGNOFF)/report.json'))['figures']['power_mw'])") \
	    --title "of the grade, six-pass window" | tee $(GRADE_PLAN_DIR)/power.txt
	python3 -B scripts/power_classes.py --instances $(GRADE_SIGNOFF)-shift/power/instances.tsv \
	    --figure-mw $$(python3 -c "import json; print(json.load(open('$(GRADE_SIGNOFF)-shift/report.json'))['figures']['power_mw'])") \
	    --title "of the grade, shift window" | tee -a $(GRADE_PLAN_DIR)/power.txt

# Picture of the routed grade, without the M8 and M9 straps.
GRADE_PICTURE      := $(GRADE_BACKEND)/layout.png

.PHONY: grade-picture

grade-picture: $(GRADE_PICTURE)

$(GRADE_PICTURE): $(GRADE_RESULTS)/6_final.def flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(GRADE_BACKEND)/picture.log 2>&1 \
	    || (tail -5 $(GRADE_BACKEND)/picture.log; false)

# =============================================================================
# Release 1.4: the release 1.2 layout with spare cells in the base layers
# =============================================================================

# The release 1.1 netlist goes through the release 1.2 flow as a variant
# with settings, hooks and a build folder of its own, with spare islands
# put in after global placement and their flops stitched into the chains.
SPARES_NAME        := spares
SPARES_CONFIG      := flow/$(SPARES_NAME).mk
SPARES_NETLIST     := $(ECO_SYNTH_NETLIST)
SPARES_WORK        := $(CURDIR)/$(BUILD)/$(SPARES_NAME)
SPARES_FLOW_WORK   := $(SPARES_WORK)/flow
SPARES_RESULTS     := $(SPARES_FLOW_WORK)/results/asap7/$(TOP)/$(SPARES_NAME)
SPARES_BACKEND     := $(SPARES_WORK)/backend
SPARES_CHAINS      := $(SPARES_RESULTS)/mxu_scan_chains.txt

spares_step         = $(call variant_flow_make,$(SPARES_CONFIG),$(SPARES_FLOW_WORK),$(SPARES_NAME),$(SPARES_NETLIST)) $(1)

.PHONY: spares-floorplan spares-place spares-cts spares-grt spares-route spares-final

# -----------------------------------------------------------------------------
# Release 1.4 floorplan and placement
# -----------------------------------------------------------------------------

spares-floorplan: $(SPARES_RESULTS)/2_floorplan.odb

$(SPARES_RESULTS)/1_synth.odb: $(SPARES_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) $(RECOVERY_CONFIG) $(SPARES_CONFIG)
	mkdir -p $(SPARES_RESULTS)
	cp $(SPARES_NETLIST) $(SPARES_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(SPARES_RESULTS)/1_2_yosys.sdc
	$(call spares_step,do-1_synth)

$(SPARES_RESULTS)/2_1_floorplan.odb: $(SPARES_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_insert.tcl flow/pins.tcl
	$(call spares_step,do-2_1_floorplan)

$(SPARES_RESULTS)/2_2_floorplan_macro.odb: $(SPARES_RESULTS)/2_1_floorplan.odb
	$(call spares_step,do-2_2_floorplan_macro)

$(SPARES_RESULTS)/2_3_floorplan_tapcell.odb: $(SPARES_RESULTS)/2_2_floorplan_macro.odb flow/clock_root.tcl
	$(call spares_step,do-2_3_floorplan_tapcell)

$(SPARES_RESULTS)/2_floorplan.odb: $(SPARES_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(call spares_step,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

spares-place: $(SPARES_RESULTS)/3_place.odb

$(SPARES_RESULTS)/3_1_place_gp_skip_io.odb: $(SPARES_RESULTS)/2_floorplan.odb
	$(call spares_step,do-3_1_place_gp_skip_io)

$(SPARES_RESULTS)/3_2_place_iop.odb: $(SPARES_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb flow/recovery_pins.tcl
	$(call spares_step,do-3_2_place_iop)

$(SPARES_RESULTS)/3_3_place_gp.odb: $(SPARES_RESULTS)/3_2_place_iop.odb flow/spares_place.tcl flow/spare_islands.tcl flow/scan_stitch.tcl
	$(call spares_step,do-3_3_place_gp)

$(SPARES_RESULTS)/3_4_place_resized.odb: $(SPARES_RESULTS)/3_3_place_gp.odb
	$(call spares_step,do-3_4_place_resized)

$(SPARES_RESULTS)/3_place.odb: $(SPARES_RESULTS)/3_4_place_resized.odb flow/spares_detail_place.tcl flow/detail_place.tcl flow/spare_ports.tcl
	$(call spares_step,do-3_5_place_dp do-3_place do-3_place.sdc)

# -----------------------------------------------------------------------------
# Release 1.4 clock tree and routing
# -----------------------------------------------------------------------------

spares-cts: $(SPARES_RESULTS)/4_cts.odb

$(SPARES_RESULTS)/4_1_cts.odb: $(SPARES_RESULTS)/3_place.odb flow/cts.tcl flow/recovery_cts.tcl
	$(call spares_step,do-4_1_cts)

$(SPARES_RESULTS)/4_cts.odb: $(SPARES_RESULTS)/4_1_cts.odb
	$(call spares_step,do-4_cts)

spares-grt: $(SPARES_RESULTS)/5_1_grt.odb

$(SPARES_RESULTS)/5_1_grt.odb: $(SPARES_RESULTS)/4_cts.odb flow/global_route.tcl
	$(call spares_step,do-5_1_grt)

$(SPARES_RESULTS)/5_2_route.odb: $(SPARES_RESULTS)/5_1_grt.odb
	$(call spares_step,do-5_2_route)

# The routed database goes through the input port buffer sizing and the
# timing repair of each mode at each corner, as in release 1.2. Between
# them the unread control inputs' buffers take the master of their bus's
# sized read bits, and slew and capacitance are repaired in capture, where
# the scan enable trees, which the spare flops join, switch.
SPARES_ECO_DIR     := $(SPARES_BACKEND)/eco
SPARES_ECO_ENV      = . $(SPARES_ECO_DIR)/settings.sh && \
                      ECO_FILL_CELLS="$$FILL_CELLS" ECO_DONT_USE="$$DONT_USE_CELLS" \
                      ECO_REPORTS=$(SPARES_ECO_DIR) ECO_HOLD_MARGIN=5 \
                      MXU_FLOW=$(CURDIR)/flow MXU_CONSTRAINTS=$(CURDIR)/constraints \
                      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
SPARES_DESIGN_RULE_MODES := capture

spares-route: $(SPARES_RESULTS)/5_route.odb

$(SPARES_RESULTS)/5_route.odb: $(SPARES_RESULTS)/5_2_route.odb flow/recovery_eco.tcl flow/eco_route.tcl flow/recovery_port_hold.tcl \
        flow/spares_port_route.tcl flow/spare_ports.tcl flow/grade_eco_design.tcl $(wildcard constraints/*.sdc)
	$(call spares_step,do-5_3_fillcell do-5_route.sdc)
	mkdir -p $(SPARES_ECO_DIR)
	$(call spares_step,$(addprefix print-,$(ECO_SETTINGS))) \
	    | sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" > $(SPARES_ECO_DIR)/settings.sh
	cp $(SPARES_RESULTS)/5_3_fillcell.odb $(SPARES_ECO_DIR)/eco.odb
	for step in $(RECOVERY_PORT_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=ports_$${mode}_$$corner; \
	  $(SPARES_ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_INPUT=$(SPARES_ECO_DIR)/eco.odb ECO_OUTPUT=$(SPARES_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/recovery_port_hold.tcl,$(SPARES_ECO_DIR)/$$name.log) || exit 1; \
	  $(SPARES_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(SPARES_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(SPARES_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(SPARES_ECO_DIR)/$${name}_route.log) || exit 1; \
	  grep -E "^ECO .*(sized|wires)" $(SPARES_ECO_DIR)/$$name.log; \
	  grep -E "DRT-0199" $(SPARES_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	$(SPARES_ECO_ENV) ECO_INPUT=$(SPARES_ECO_DIR)/eco.odb ECO_OUTPUT=$(SPARES_ECO_DIR)/eco_placed.odb \
	    $(call layout_script,flow/spares_port_route.tcl,$(SPARES_ECO_DIR)/spare_ports.log)
	grep -E "^(ECO s|Spare port)" $(SPARES_ECO_DIR)/spare_ports.log
	$(SPARES_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(SPARES_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(SPARES_ECO_DIR)/eco.odb \
	    $(call layout_script,flow/eco_route.tcl,$(SPARES_ECO_DIR)/spare_ports_route.log)
	for mode in $(SPARES_DESIGN_RULE_MODES); do \
	  name=design_rules_$$mode; \
	  $(SPARES_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_MODE=$$mode \
	  ECO_INPUT=$(SPARES_ECO_DIR)/eco.odb ECO_OUTPUT=$(SPARES_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/grade_eco_design.tcl,$(SPARES_ECO_DIR)/$$name.log) || exit 1; \
	  $(SPARES_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(SPARES_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(SPARES_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(SPARES_ECO_DIR)/$${name}_route.log) || exit 1; \
	  grep -E "^ECO design rules .*cells" $(SPARES_ECO_DIR)/$$name.log; \
	  grep -E "DRT-0199" $(SPARES_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	for step in $(ECO_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=$${mode}_$$corner; \
	  $(SPARES_ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_INPUT=$(SPARES_ECO_DIR)/eco.odb ECO_OUTPUT=$(SPARES_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/recovery_eco.tcl,$(SPARES_ECO_DIR)/$$name.log) || exit 1; \
	  cp $(SPARES_ECO_DIR)/eco_placed.odb $(SPARES_ECO_DIR)/$${name}_placed.odb; \
	  $(SPARES_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(SPARES_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(SPARES_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(SPARES_ECO_DIR)/$${name}_route.log) || exit 1; \
	  echo "$$name: $$(grep -E 'RSZ-0032|wires of' $(SPARES_ECO_DIR)/$$name.log | tr '\n' ' ')"; \
	  grep -E "DRT-0199" $(SPARES_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	cp $(SPARES_ECO_DIR)/eco.odb $@

# -----------------------------------------------------------------------------
# Release 1.4 final database and layout
# -----------------------------------------------------------------------------

spares-final: $(SPARES_RESULTS)/6_final.gds

$(SPARES_RESULTS)/6_final.def: $(SPARES_RESULTS)/5_route.odb flow/final.tcl
	$(call spares_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(SPARES_RESULTS)/6_final.gds: $(SPARES_RESULTS)/6_final.def
	$(call spares_step,do-gds)

$(SPARES_RESULTS)/6_final.odb: $(SPARES_RESULTS)/6_final.def

# The registers at the scan ports follow the chains of release 1.4.
spares-offsets: signoff/mxu-spares.offsets.toml

signoff/mxu-spares.offsets.toml: $(SPARES_RESULTS)/3_place.odb scripts/scan_offsets.py
	python3 -B scripts/scan_offsets.py $(SPARES_CHAINS) $@

# -----------------------------------------------------------------------------
# Release 1.4 sign-off, checks and views
# -----------------------------------------------------------------------------

# The release 1.4 layout goes through the sign-off run of each workload and
# the own checks of release 1.2, with the spare cell check beside them. The
# frozen check compares it with the routed release 1.1 layout.
SPARES_CHECK_DIR   := $(BUILD)/checks-$(SPARES_NAME)
SPARES_SIGNOFF     := $(BUILD)/signoff/mxu-spares
SPARES_LAYOUT_FILES := $(SPARES_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) signoff/mxu.sources.toml \
                      signoff/mxu-spares.offsets.toml $(ECO_RESULTS)/6_final.def
SIGNOFF_RECORD_SPARES ?= 1

.PHONY: spares-offsets signoff-spares spares-signoff spares-checks spares-clock-trees spares-hold-cells \
        spares-hold-cell-cases spares-check-spares spares-handoff

spares-checks: $(SPARES_LAYOUT_FILES)
	status=0; \
	$(MAKE) --no-print-directory check-floorplan measure-delay-line scan-shift-sim reset-x-check \
	    CHECK_DIR=$(SPARES_CHECK_DIR) LAYOUT_DB=$(SPARES_RESULTS)/6_final.odb LAYOUT_SPEF=$(SPARES_RESULTS)/6_final.spef \
	    SCAN_CHAINS=$(SPARES_CHAINS) SIM_NETLIST=$(SPARES_RESULTS)/6_final.v RESET_X_RTL="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory spares-check-spares || status=1; \
	$(MAKE) --no-print-directory spares-clock-trees || status=1; \
	$(MAKE) --no-print-directory spares-hold-cells || status=1; \
	$(MAKE) --no-print-directory spares-hold-cell-cases || status=1; \
	exit $$status

# The spare cell check on the routed layout, and each of its bad inputs.
spares-check-spares: $(SPARES_RESULTS)/6_final.odb $(CHECK_SETTINGS_FILE)
	status=0; \
	$(MAKE) --no-print-directory check-spares CHECK_DIR=$(SPARES_CHECK_DIR) LAYOUT_DB=$(SPARES_RESULTS)/6_final.odb \
	    SCAN_CHAINS=$(SPARES_CHAINS) || status=1; \
	$(MAKE) --no-print-directory spares-cases CHECK_DIR=$(SPARES_CHECK_DIR) CASE_DIR=$(SPARES_CHECK_DIR)/cases \
	    LAYOUT_DB=$(SPARES_RESULTS)/6_final.odb SCAN_CHAINS=$(SPARES_CHAINS) || status=1; \
	exit $$status

spares-clock-trees: $(SPARES_RESULTS)/6_final.odb flow/recovery_clock_report.tcl
	mkdir -p $(SPARES_CHECK_DIR)/clock_trees
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_CORNER=$$corner CLOCK_DATABASE=$(SPARES_RESULTS)/6_final.odb \
	  CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(SPARES_RESULTS)/6_final.spef \
	      $(call layout_script,flow/recovery_clock_report.tcl,$(SPARES_CHECK_DIR)/clock_trees/$$corner.log) || status=1; \
	  sed -n '/^Clock trees at/,/^$$/p' $(SPARES_CHECK_DIR)/clock_trees/$$corner.log; \
	  grep -E '^(PASS|FAIL) |^CLOCK TREES' $(SPARES_CHECK_DIR)/clock_trees/$$corner.log; \
	done; \
	exit $$status

# Hold cells by class, with the input port buffers sized for hold beside
# them. The spare port buffers of the unread control inputs stand among
# the latter, since they take the hold buffer of the bits already read.
spares-hold-cells: $(SPARES_RESULTS)/6_final.def $(CHECK_SETTINGS_FILE)
	mkdir -p $(SPARES_CHECK_DIR)
	status=0; \
	$(HOLD_CELL_COUNT) --netlist $(SPARES_RESULTS)/6_final.v $(HOLD_CELL_LIMITS) > $(SPARES_CHECK_DIR)/hold_cells.txt || status=1; \
	cat $(SPARES_CHECK_DIR)/hold_cells.txt; \
	. $(CHECK_SETTINGS_FILE) && python3 -B scripts/port_hold_buffers.py --netlist $(SPARES_RESULTS)/6_final.v \
	    --lef $$SC_LEF $$ADDITIONAL_LEFS --hold-table $(SPARES_CHECK_DIR)/hold_cells.txt \
	    > $(SPARES_CHECK_DIR)/port_hold_buffers.txt || status=1; \
	cat $(SPARES_CHECK_DIR)/port_hold_buffers.txt; \
	exit $$status

spares-hold-cell-cases: $(SPARES_RESULTS)/6_final.def $(CHECK_SETTINGS_FILE)
	mkdir -p $(SPARES_CHECK_DIR)/cases
	sed -f tests/cases/hold_cells_open_input.sed $(SPARES_RESULTS)/6_final.v > $(SPARES_CHECK_DIR)/cases/hold_cells_open_input.v
	$(call expect_failure,$(HOLD_CELL_COUNT) --netlist $(SPARES_CHECK_DIR)/cases/hold_cells_open_input.v $(HOLD_CELL_LIMITS),$(SPARES_CHECK_DIR)/cases/hold_cells_open_input.log,^FAIL unclassified)

signoff-spares: $(SPARES_LAYOUT_FILES)
	status=0; \
	signoff run signoff/mxu-spares.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD_SPARES),--record) \
	    --out $(SPARES_SIGNOFF) || status=1; \
	signoff run signoff/mxu-spares-shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SPARES_SIGNOFF)-shift || status=1; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	exit $$status

# Release 1.4 alone, for its closure runs from a clean checkout.
spares-signoff: signoff-spares

# Views of release 1.4, whose abstract must equal that of release 1.0 in its
# outline and pins, and the list of its spare cells for later revisions.
SPARES_HANDOFF_DIR := $(BUILD)/handoff-$(SPARES_NAME)
SPARES_LIST        := $(SPARES_HANDOFF_DIR)/mxu_spare_cells.csv

spares-handoff: $(SPARES_LAYOUT_FILES) $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/mxu.lef
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(SPARES_RESULTS) HANDOFF_DIR=$(SPARES_HANDOFF_DIR) \
	    IR_DIR_func=$(SPARES_SIGNOFF)/ir IR_DIR_shift=$(SPARES_SIGNOFF)-shift/ir IR_START_DEF=$(ECO_RESULTS)/6_final.def
	python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef $(SPARES_HANDOFF_DIR)/mxu.lef --macro $(TOP) \
	    | tee $(SPARES_HANDOFF_DIR)/lef_compare.log
	$(call expect_failure,sed -f tests/cases/handoff_lef_pin.sed $(SPARES_HANDOFF_DIR)/mxu.lef \
	    | python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef /dev/stdin --macro $(TOP),$(SPARES_HANDOFF_DIR)/lef_pin_case.log,^FAIL pin core_clk)
	$(MAKE) --no-print-directory spare-list LIST_DATABASE=$(SPARES_RESULTS)/6_final.odb LIST_FILE=$(SPARES_LIST)

# The spare cell list of a layout (instance, master, place, island, clock),
# read back against the database, which must fail on a copy with one
# master changed.
LIST_DATABASE      ?= $(SPARES_RESULTS)/6_final.odb
LIST_FILE          ?= $(SPARES_LIST)

.PHONY: spare-list

spare-list: $(CHECK_SETTINGS_FILE)
	mkdir -p $(dir $(LIST_FILE))
	$(call check_command,flow/handoff_spares.tcl,$(LIST_DATABASE),SPARE_LIST=$(LIST_FILE)) > $(LIST_FILE:.csv=.log) 2>&1 \
	    || { tail -5 $(LIST_FILE:.csv=.log); false; }
	grep -E "^Spare cells" $(LIST_FILE:.csv=.log)
	$(call check_command,flow/handoff_read_spares.tcl,$(LIST_DATABASE),SPARE_LIST=$(LIST_FILE)) > $(LIST_FILE:.csv=_read_back.log) 2>&1 \
	    || { grep -E "^(PASS|FAIL)" $(LIST_FILE:.csv=_read_back.log); false; }
	grep -E "^(PASS|FAIL)" $(LIST_FILE:.csv=_read_back.log)
	sed -f tests/cases/handoff_spare_master.sed $(LIST_FILE) > $(LIST_FILE:.csv=_case.csv)
	$(call expect_failure,$(call check_command,flow/handoff_read_spares.tcl,$(LIST_DATABASE),SPARE_LIST=$(LIST_FILE:.csv=_case.csv)),$(LIST_FILE:.csv=_case.log),^FAIL +master)

# Picture of the routed release 1.4 layout with a box round each spare
# island and spare port buffer, from its GDS and spare cell list.
SPARES_PICTURE     := $(SPARES_BACKEND)/layout_spares.png
PICTURE_PLATFORM   := $(FLOW_HOME)/platforms/asap7

.PHONY: spares-picture

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(SPARES_RESULTS)/6_final.gds scripts/picture_spares.py
	$(MAKE) --no-print-directory spare-list LIST_DATABASE=$(SPARES_RESULTS)/6_final.odb LIST_FILE=$(SPARES_BACKEND)/spare_cells.csv
	$(PYTHON_EXE) -B scripts/picture_spares.py --gds $(SPARES_RESULTS)/6_final.gds --def $(SPARES_RESULTS)/6_final.def \
	    --list $(SPARES_BACKEND)/spare_cells.csv --lyp $(PICTURE_PLATFORM)/KLayout/asap7.lyp \
	    --macro-lef $(foreach macro,$(MACROS),$(PICTURE_PLATFORM)/lef/$(macro).lef) --output $@

# -----------------------------------------------------------------------------
# Release 1.4 in continuous integration
# -----------------------------------------------------------------------------

# The spares variant runs through placement in place of the release 1.2
# variant, whose scripts it shares up to global placement: the constraint,
# macro and supply check on the globally placed database, the early
# sign-off, the floorplan and scan check and the spare cell check with its
# bad inputs on the placed one.
SPARES_GLOBAL_PLACED := $(SPARES_RESULTS)/3_3_place_gp.odb
SPARES_PLACED_DEF  := $(BUILD)/ci/$(SPARES_NAME)_3_place.def

.PHONY: spares-check-placed spares-signoff-early spares-check-floorplan

spares-check-placed: $(SPARES_RESULTS)/3_place.odb
	$(call placed_check,$(SPARES_GLOBAL_PLACED),$(FUNC_SDC),$(BUILD)/ci/$(SPARES_NAME)_check_placed.log)

$(SPARES_PLACED_DEF): $(SPARES_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	$(call write_layout_def,$<,$@)

spares-signoff-early: $(SPARES_PLACED_DEF) signoff/mxu-spares.offsets.toml $(ECO_DESIGN)
	signoff run signoff/mxu-spares.toml --early $(SPARES_PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early-$(SPARES_NAME)

spares-check-floorplan: $(SPARES_RESULTS)/3_place.odb $(CHECK_SETTINGS_FILE)
	status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DIR=$(BUILD)/ci/checks-$(SPARES_NAME) LAYOUT_DB=$(SPARES_RESULTS)/3_place.odb \
	    SCAN_CHAINS=$(SPARES_CHAINS) || status=1; \
	$(MAKE) --no-print-directory check-spares spares-cases CHECK_DIR=$(BUILD)/ci/checks-$(SPARES_NAME) \
	    CASE_DIR=$(BUILD)/ci/checks-$(SPARES_NAME)/cases LAYOUT_DB=$(SPARES_RESULTS)/3_place.odb SCAN_CHAINS=$(SPARES_CHAINS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Islands and spare port buffers of release 1.4, on the placed or routed
# layout and its chain description. On a metal revision, USED_SPARES names
# the change list whose spare cells left their ties.
USED_SPARES        ?=
.PHONY: check-spares spares-cases

check-spares: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CHECK_DIR)
	$(call check_layout,scripts/check_spares.tcl,$(LAYOUT_DB),CHECK_CHAINS=$(SCAN_CHAINS) CHECK_USED_SPARES=$(USED_SPARES),$(CHECK_DIR)/spares.log)

# Each case edits a copy of the database and must fail the item that its
# name begins with (spares_coverage_grid fails coverage). The placed release
# 1.0 layout, which has no islands, is the first bad input.
SPARES_CASES         := $(basename $(notdir $(wildcard tests/cases/spares_*.tcl)))

spares-cases: $(addprefix case-,$(SPARES_CASES)) case-spares_release_1_0 case-spares_chains_missing \
              case-spares_chains_unparsed

case-spares_release_1_0: $(FLOW_RESULTS)/3_place.odb $(CHECK_SETTINGS_FILE)
	mkdir -p $(CASE_DIR)
	$(call expect_failure,$(call check_command,scripts/check_spares.tcl,$(FLOW_RESULTS)/3_place.odb,CHECK_CHAINS=$(SCAN_CHAIN_FILE)),$(CASE_DIR)/spares_release_1_0.log,^FAIL +islands)

case-spares_chains_missing: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CASE_DIR)
	$(call expect_failure,$(call check_command,scripts/check_spares.tcl,$(LAYOUT_DB),CHECK_CHAINS=$(CASE_DIR)/no_chains.txt),$(CASE_DIR)/spares_chains_missing.log,^FAIL +chains)

case-spares_chains_unparsed: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CASE_DIR)
	sed '10s/ [01]$$/ x/' $(SCAN_CHAINS) > $(CASE_DIR)/spares_chains_unparsed.txt
	$(call expect_failure,$(call check_command,scripts/check_spares.tcl,$(LAYOUT_DB),CHECK_CHAINS=$(CASE_DIR)/spares_chains_unparsed.txt),$(CASE_DIR)/spares_chains_unparsed.log,^FAIL +chains)

case-spares_%: $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(LAYOUT_DB),tests/cases/spares_$*.tcl,$(CASE_DIR)/spares_$*.odb)
	$(call expect_failure,$(call check_command,scripts/check_spares.tcl,$(CASE_DIR)/spares_$*.odb,CHECK_CHAINS=$(SCAN_CHAINS)),$(CASE_DIR)/spares_$*.log,^FAIL +$(firstword $(subst _, ,$*)))

# =============================================================================
# Release 1.4.1: global interrupt mask, a metal-only revision of release 1.4
# =============================================================================

# The patches in eco/irq_mask apply on top of those of release 1.1 to a copy
# of rtl/, tb/ and design.json, whose paths then point into the copy. The
# earlier releases' sources and patches stay as they are.
IRQ_NAME           := irq_mask
IRQ_PATCH_DIR      := eco/$(IRQ_NAME)
IRQ_BUILD          := $(BUILD)/eco/$(IRQ_NAME)
IRQ_SOURCES        := $(IRQ_BUILD)/src
IRQ_STAGE          := $(IRQ_BUILD)/stage
IRQ_DESIGN         := $(IRQ_BUILD)/design.json
IRQ_RTL_FILES       = $(patsubst rtl/%,$(IRQ_SOURCES)/rtl/%,$(RTL_FILES))
IRQ_SYNTH_NETLIST  := $(IRQ_BUILD)/synth/mxu.v
IRQ_SIM_DIR        := $(IRQ_BUILD)/sim
IRQ_SIM_RUNS       := $(ECO_SIM_RUNS) irq_mask

.PHONY: irq-sources irq-synth irq-sim

irq-sources: $(IRQ_DESIGN)

$(IRQ_SOURCES)/rtl.stamp: $(RTL_FILES) $(ECO_PATCH_DIR)/rtl.patch $(IRQ_PATCH_DIR)/rtl.patch
	rm -rf $(IRQ_STAGE)/rtl
	mkdir -p $(IRQ_STAGE) $(IRQ_SOURCES)/rtl
	cp -r rtl $(IRQ_STAGE)/
	patch -d $(IRQ_STAGE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH_DIR)/rtl.patch
	patch -d $(IRQ_STAGE) -p1 -s --no-backup-if-mismatch < $(IRQ_PATCH_DIR)/rtl.patch
	rsync -rc --delete $(IRQ_STAGE)/rtl/ $(IRQ_SOURCES)/rtl/
	touch $@

$(IRQ_DESIGN): $(IRQ_SOURCES)/rtl.stamp $(wildcard tb/*) design.json $(ECO_PATCH_DIR)/tb.patch $(wildcard $(IRQ_PATCH_DIR)/tb.patch)
	rm -rf $(IRQ_STAGE)/tb $(IRQ_STAGE)/design.json
	cp -r tb design.json $(IRQ_STAGE)/
	patch -d $(IRQ_STAGE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH_DIR)/tb.patch
	$(if $(wildcard $(IRQ_PATCH_DIR)/tb.patch),patch -d $(IRQ_STAGE) -p1 -s --no-backup-if-mismatch < $(IRQ_PATCH_DIR)/tb.patch)
	mkdir -p $(IRQ_SOURCES)/tb
	rsync -rc --delete $(IRQ_STAGE)/tb/ $(IRQ_SOURCES)/tb/
	sed -e 's#"rtl/#"$(IRQ_SOURCES)/rtl/#' -e 's#"tb/#"$(IRQ_SOURCES)/tb/#' $(IRQ_STAGE)/design.json > $@

irq-synth: $(IRQ_SYNTH_NETLIST)

$(IRQ_RTL_FILES): $(IRQ_SOURCES)/rtl.stamp ;

$(IRQ_SYNTH_NETLIST): $(IRQ_RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	$(call synthesize_copy,$(IRQ_SOURCES),$@)

irq-sim: $(IRQ_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DIR=$(IRQ_SIM_DIR) SIM_RUNS="$(IRQ_SIM_RUNS)" \
	    SIM_SOURCES="$(sort $(wildcard models/*.v)) $(IRQ_RTL_FILES) $(IRQ_SOURCES)/tb/mxu_tb_pkg.sv $(IRQ_SOURCES)/tb/mxu_tb.sv"

# -----------------------------------------------------------------------------
# Release 1.4.1 logic change on the spare cells
# -----------------------------------------------------------------------------

# The patched netlist is compared with the frozen one and with the routed
# release 1.4 layout, and the change is mapped onto free spare gates and a
# spare flop of the control islands. The estimate is written down before
# the derivation and logged beside the derived count.
IRQ_LOGIC          := $(IRQ_BUILD)/logic
IRQ_CHANGE         := $(IRQ_LOGIC)/change.json
IRQ_ESTIMATE       := --estimate-flops 1 --estimate-gates 10
IRQ_LOGIC_COMMAND   = . $(CHECK_SETTINGS_FILE) && python3 -B scripts/spare_change.py \
                        --patched $(IRQ_SYNTH_NETLIST) --lef $$SC_LEF $$ADDITIONAL_LEFS --liberty $(SYNTH_LIBS)

.PHONY: irq-logic irq-logic-case irq-edit irq-edit-check irq-equivalence irq-equivalence-proof

irq-logic: $(IRQ_CHANGE)

$(IRQ_CHANGE): $(ECO_SYNTH_NETLIST) $(IRQ_SYNTH_NETLIST) $(SPARES_RESULTS)/6_final.def scripts/spare_change.py \
               scripts/eco_logic.py $(CHECK_SETTINGS_FILE)
	mkdir -p $(dir $@)
	$(IRQ_LOGIC_COMMAND) --frozen $(ECO_SYNTH_NETLIST) --layout $(SPARES_RESULTS)/6_final.v \
	    --def $(SPARES_RESULTS)/6_final.def --prefix $(IRQ_NAME) $(IRQ_ESTIMATE) --output $@ \
	    > $(IRQ_LOGIC)/change.log || { cat $(IRQ_LOGIC)/change.log; rm -f $@; false; }
	grep -E "^(Changed|Random|Exact|Estimate|Derived|PASS)" $(IRQ_LOGIC)/change.log

# Without the flops of the control islands the new register has no place.
irq-logic-case: $(ECO_SYNTH_NETLIST) $(IRQ_SYNTH_NETLIST) $(SPARES_RESULTS)/6_final.def tests/cases/spare_change_no_flops.sed \
                $(CHECK_SETTINGS_FILE)
	mkdir -p $(IRQ_LOGIC)/cases
	sed -f tests/cases/spare_change_no_flops.sed $(SPARES_RESULTS)/6_final.v > $(IRQ_LOGIC)/cases/no_flops.v
	$(call expect_failure,$(IRQ_LOGIC_COMMAND) --frozen $(ECO_SYNTH_NETLIST) --layout $(IRQ_LOGIC)/cases/no_flops.v \
	    --def $(SPARES_RESULTS)/6_final.def --prefix $(IRQ_NAME) $(IRQ_ESTIMATE) \
	    --output $(IRQ_LOGIC)/cases/no_flops.json,$(IRQ_LOGIC)/cases/no_flops.log,^FAIL no free spare flop)

# -----------------------------------------------------------------------------
# Release 1.4.1 metal edit
# -----------------------------------------------------------------------------

# Only pins move and new nets are made on the routed release 1.4 database.
# Every net whose pins changed loses its wires for the router.
IRQ_WORK           := $(BUILD)/backend/$(IRQ_NAME)
IRQ_EDIT           := $(IRQ_WORK)/edit.odb
IRQ_EDIT_NETLIST   := $(IRQ_WORK)/edit.v
IRQ_PROOF_NETLIST  := $(IRQ_WORK)/edit_proof.v

irq-edit: $(IRQ_EDIT)

$(IRQ_EDIT): $(SPARES_RESULTS)/6_final.def $(IRQ_CHANGE) flow/irq_mask_edit.tcl
	mkdir -p $(IRQ_WORK)
	ECO_INPUT=$(SPARES_RESULTS)/6_final.odb ECO_CHANGE=$(IRQ_CHANGE:.json=.txt) ECO_REPORT=$(IRQ_WORK)/edit.rpt \
	ECO_OUTPUT=$@ ECO_NETLIST=$(IRQ_EDIT_NETLIST) \
	    $(call layout_script,flow/irq_mask_edit.tcl,$(IRQ_WORK)/edit.log)
	grep -E "^(Start|New nets|Rewired|Nets)" $(IRQ_WORK)/edit.rpt

$(IRQ_EDIT_NETLIST): $(IRQ_EDIT)

# The netlist of the edited database against the patched netlist. The
# check also writes the copy that the proof reads, in which the spare flop
# of the new register carries the register's name, so that the registers
# pair by name.
irq-edit-check: $(IRQ_PROOF_NETLIST)

$(IRQ_PROOF_NETLIST): $(IRQ_EDIT_NETLIST) $(IRQ_SYNTH_NETLIST) scripts/spare_change.py
	$(IRQ_LOGIC_COMMAND) --edited $(IRQ_EDIT_NETLIST) --change $(IRQ_CHANGE) --proof-netlist $@ \
	    > $(IRQ_WORK)/check.log || { cat $(IRQ_WORK)/check.log; rm -f $@; false; }
	cat $(IRQ_WORK)/check.log

# The proof runs as a target without prerequisites, like that of the grade,
# so that the release 1.4.1 sources and synthesis folder reach no other rule.
irq-equivalence: $(IRQ_PROOF_NETLIST) $(IRQ_RTL_FILES)
	$(MAKE) --no-print-directory irq-equivalence-proof

irq-equivalence-proof: RTL_FILES := $(IRQ_RTL_FILES)
irq-equivalence-proof: SYNTH_DIR := $(IRQ_BUILD)/synth
irq-equivalence-proof: EQ_NETLIST := $(IRQ_PROOF_NETLIST)
irq-equivalence-proof: EQ_REAL = $(realpath $(IRQ_BUILD))/equivalence
irq-equivalence-proof:
	$(equivalence)

# -----------------------------------------------------------------------------
# Release 1.4.1 routing and final database
# -----------------------------------------------------------------------------

# The router draws only the nets whose wires the edit took up, with the fill
# left in place, on the signal layers up to M5: the masks above it are
# reused. With M4 as the top, the M5 wires of a rerouted net were lost, so
# M5 changed all the same. The masks that changed are listed against the
# routed release 1.4 layout, and the list fails on a held layer that
# changed. The flow's final steps then run on the routed database as the
# variant's routed stage, without filling again.
IRQ_TOP_LAYER      := M5
IRQ_HELD_MASKS     := M6 M7 M8 M9 V5 V6 V7 V8 V9
IRQ_ROUTED         := $(IRQ_WORK)/routed.odb
IRQ_RESULTS        := $(SPARES_FLOW_WORK)/results/asap7/$(TOP)/$(IRQ_NAME)
IRQ_ECO_ENV         = . $(SPARES_ECO_DIR)/settings.sh && ECO_REPORTS=$(IRQ_WORK) MXU_FLOW=$(CURDIR)/flow \
                      MXU_CONSTRAINTS=$(CURDIR)/constraints PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
irq_step            = $(call variant_flow_make,$(SPARES_CONFIG),$(SPARES_FLOW_WORK),$(IRQ_NAME),$(IRQ_SYNTH_NETLIST)) $(1)

.PHONY: irq-route irq-final irq-masks

irq-route: $(IRQ_ROUTED)

$(IRQ_ROUTED): $(IRQ_EDIT) flow/irq_mask_route.tcl flow/global_route.tcl
	$(IRQ_ECO_ENV) ECO_TOP_LAYER=$(IRQ_TOP_LAYER) ECO_INPUT=$(IRQ_EDIT) ECO_OUTPUT=$@ \
	    $(call layout_script,flow/irq_mask_route.tcl,$(IRQ_WORK)/route.log)
	grep -E "DRT-0199" $(IRQ_WORK)/route.log | tail -1

irq-final: $(IRQ_RESULTS)/6_final.gds

$(IRQ_RESULTS)/6_final.def: $(IRQ_ROUTED) flow/final.tcl
	mkdir -p $(IRQ_RESULTS)
	cp $(IRQ_ROUTED) $(IRQ_RESULTS)/5_route.odb
	cp $(SPARES_RESULTS)/5_route.sdc $(IRQ_RESULTS)/5_route.sdc
	cp $(SPARES_CHAINS) $(IRQ_RESULTS)/mxu_scan_chains.txt
	$(call irq_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(IRQ_RESULTS)/6_final.gds: $(IRQ_RESULTS)/6_final.def
	$(call irq_step,do-gds)

$(IRQ_RESULTS)/6_final.odb: $(IRQ_RESULTS)/6_final.def

irq-masks: $(IRQ_RESULTS)/6_final.def scripts/wire_layers.py
	python3 -B scripts/wire_layers.py $(SPARES_RESULTS)/6_final.def $(IRQ_RESULTS)/6_final.def --held $(IRQ_HELD_MASKS) \
	    | tee $(IRQ_WORK)/masks.txt
	$(call expect_failure,python3 -B scripts/wire_layers.py $(SPARES_RESULTS)/6_final.def $(IRQ_RESULTS)/6_final.def \
	    --held M1,$(IRQ_WORK)/masks_case.log,^FAIL masks)

# -----------------------------------------------------------------------------
# Release 1.4.1 sign-off, checks and views
# -----------------------------------------------------------------------------

# The metal revision goes through the sign-off run of each workload and the
# own checks of release 1.4: the spare cell check with the cells that the
# change took into use, and the four-state reset check of the patched RTL
# and of the revision's netlist, which must know MASK_ALL after reset.
IRQ_CHECK_DIR      := $(BUILD)/checks-$(IRQ_NAME)
IRQ_SIGNOFF        := $(BUILD)/signoff/mxu-irq-mask
IRQ_CHAINS         := $(IRQ_RESULTS)/mxu_scan_chains.txt
IRQ_LAYOUT_FILES   := $(IRQ_RESULTS)/6_final.gds $(IRQ_SYNTH_NETLIST) $(IRQ_DESIGN) signoff/mxu.sources.toml \
                      signoff/mxu-spares.offsets.toml $(SPARES_RESULTS)/6_final.def
SIGNOFF_RECORD_IRQ ?= 1

.PHONY: signoff-irq irq-signoff irq-checks irq-clock-trees irq-hold-cells irq-handoff irq-signoff-function

irq-checks: $(IRQ_LAYOUT_FILES) $(IRQ_CHANGE)
	status=0; \
	$(MAKE) --no-print-directory check-floorplan measure-delay-line scan-shift-sim reset-x-check \
	    CHECK_DIR=$(IRQ_CHECK_DIR) LAYOUT_DB=$(IRQ_RESULTS)/6_final.odb LAYOUT_SPEF=$(IRQ_RESULTS)/6_final.spef \
	    SCAN_CHAINS=$(IRQ_CHAINS) SIM_NETLIST=$(IRQ_RESULTS)/6_final.v RESET_X_RTL="$(IRQ_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory check-spares CHECK_DIR=$(IRQ_CHECK_DIR) LAYOUT_DB=$(IRQ_RESULTS)/6_final.odb \
	    SCAN_CHAINS=$(IRQ_CHAINS) USED_SPARES=$(IRQ_CHANGE:.json=.txt) || status=1; \
	$(MAKE) --no-print-directory irq-clock-trees || status=1; \
	$(MAKE) --no-print-directory irq-hold-cells || status=1; \
	$(MAKE) --no-print-directory irq-masks || status=1; \
	$(MAKE) --no-print-directory irq-paths || status=1; \
	$(MAKE) --no-print-directory irq-reset-mask || status=1; \
	exit $$status

# Setup, hold and slew of every net that the change rewired, in func and
# capture at SS and FF, one session each, against the release's goals. It
# must fail where the hold margin asked is over what a rewired path has.
IRQ_PATH_RUNS      := func:SS:WC func:FF:BC capture:SS:WC capture:FF:BC
.PHONY: irq-paths

irq-paths: $(IRQ_RESULTS)/6_final.odb $(IRQ_CHANGE) scripts/irq_paths.tcl $(CHECK_SETTINGS_FILE)
	mkdir -p $(IRQ_CHECK_DIR)/paths
	status=0; \
	for run in $(IRQ_PATH_RUNS); do \
	  mode=$$(echo $$run | cut -d: -f1); corner=$$(echo $$run | cut -d: -f2); lib=$$(echo $$run | cut -d: -f3); \
	  . $(CHECK_SETTINGS_FILE) && eval libs=\"\$$$${lib}_NLDM_LIB_FILES \$$ADDITIONAL_LIBS\"; \
	  PATHS_LIBS="$$libs" PATHS_DATABASE=$(IRQ_RESULTS)/6_final.odb PATHS_SPEF=$(IRQ_RESULTS)/6_final.spef \
	  PATHS_SDC=constraints/mxu_$$mode.sdc PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SETUP_MARGIN_PS=40 \
	  PATHS_HOLD_MARGIN_PS=4 PATHS_CHANGE=$(IRQ_CHANGE:.json=.txt) \
	      $(call layout_script,scripts/irq_paths.tcl,$(IRQ_CHECK_DIR)/paths/$${mode}_$$corner.log) || status=1; \
	  grep -E "^(PASS|FAIL) paths" $(IRQ_CHECK_DIR)/paths/$${mode}_$$corner.log; \
	done; \
	. $(CHECK_SETTINGS_FILE) && libs="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"; \
	if PATHS_LIBS="$$libs" PATHS_DATABASE=$(IRQ_RESULTS)/6_final.odb PATHS_SPEF=$(IRQ_RESULTS)/6_final.spef \
	  PATHS_SDC=constraints/mxu_func.sdc PATHS_MODE=func PATHS_CORNER=FF PATHS_SETUP_MARGIN_PS=40 \
	  PATHS_HOLD_MARGIN_PS=100 PATHS_CHANGE=$(IRQ_CHANGE:.json=.txt) \
	      $(call layout_script,scripts/irq_paths.tcl,$(IRQ_CHECK_DIR)/paths/case_hold_margin.log); then \
	  echo "irq-paths: a hold margin of 100 ps passed, a failure was expected"; status=1; \
	else grep -E "^FAIL paths" $(IRQ_CHECK_DIR)/paths/case_hold_margin.log || status=1; fi; \
	exit $$status

# MASK_ALL must be known, and 0, after both resets from an unknown start,
# in the patched RTL and in the revision's netlist; the check must fail on
# an RTL whose MASK_ALL has no reset.
.PHONY: irq-reset-mask

irq-reset-mask: $(IRQ_RESULTS)/6_final.def $(IRQ_RTL_FILES) tests/reset_x_mask_tb.sv
	mkdir -p $(IRQ_CHECK_DIR)/reset_mask/case
	python3 -B scripts/sim_netlist.py $(IRQ_RESULTS)/6_final.v $(IRQ_CHECK_DIR)/reset_mask/netlist.v
	$(call bench_run,$(call reset_mask_command,$(IRQ_RTL_FILES)),$(IRQ_CHECK_DIR)/reset_mask/rtl.log,RESET MASK)
	$(call bench_run,$(call reset_mask_command,$(IRQ_CHECK_DIR)/reset_mask/netlist.v),$(IRQ_CHECK_DIR)/reset_mask/netlist.log,RESET MASK)
	sed -f tests/cases/reset_mask_no_reset.sed $(IRQ_SOURCES)/rtl/mxu_csr.v > $(IRQ_CHECK_DIR)/reset_mask/case/mxu_csr.v
	$(call expect_failure,$(call reset_mask_command,$(filter-out %/mxu_csr.v,$(IRQ_RTL_FILES)) $(IRQ_CHECK_DIR)/reset_mask/case/mxu_csr.v),$(IRQ_CHECK_DIR)/reset_mask/case.log,RESET MASK FAIL)

irq-clock-trees: $(IRQ_RESULTS)/6_final.odb flow/recovery_clock_report.tcl
	mkdir -p $(IRQ_CHECK_DIR)/clock_trees
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_CORNER=$$corner CLOCK_DATABASE=$(IRQ_RESULTS)/6_final.odb \
	  CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(IRQ_RESULTS)/6_final.spef \
	      $(call layout_script,flow/recovery_clock_report.tcl,$(IRQ_CHECK_DIR)/clock_trees/$$corner.log) || status=1; \
	  sed -n '/^Clock trees at/,/^$$/p' $(IRQ_CHECK_DIR)/clock_trees/$$corner.log; \
	  grep -E '^(PASS|FAIL) |^CLOCK TREES' $(IRQ_CHECK_DIR)/clock_trees/$$corner.log; \
	done; \
	exit $$status

irq-hold-cells: $(IRQ_RESULTS)/6_final.def $(CHECK_SETTINGS_FILE)
	mkdir -p $(IRQ_CHECK_DIR)
	status=0; \
	$(HOLD_CELL_COUNT) --netlist $(IRQ_RESULTS)/6_final.v $(HOLD_CELL_LIMITS) > $(IRQ_CHECK_DIR)/hold_cells.txt || status=1; \
	cat $(IRQ_CHECK_DIR)/hold_cells.txt; \
	. $(CHECK_SETTINGS_FILE) && python3 -B scripts/port_hold_buffers.py --netlist $(IRQ_RESULTS)/6_final.v \
	    --lef $$SC_LEF $$ADDITIONAL_LEFS --hold-table $(IRQ_CHECK_DIR)/hold_cells.txt \
	    > $(IRQ_CHECK_DIR)/port_hold_buffers.txt || status=1; \
	cat $(IRQ_CHECK_DIR)/port_hold_buffers.txt; \
	exit $$status

signoff-irq: $(IRQ_LAYOUT_FILES)
	status=0; \
	signoff run signoff/mxu-irq-mask.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD_IRQ),--record) \
	    --out $(IRQ_SIGNOFF) || status=1; \
	signoff run signoff/mxu-irq-mask-shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(IRQ_SIGNOFF)-shift || status=1; \
	$(MAKE) --no-print-directory irq-checks || status=1; \
	exit $$status

# Release 1.4.1 alone, for its closure runs from a clean checkout.
irq-signoff: signoff-irq

# The function checks of release 1.4.1 for continuous integration.
irq-signoff-function: $(IRQ_DESIGN)
	signoff run signoff/mxu-irq-mask.toml --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci-function-$(IRQ_NAME)

# Views of release 1.4.1, whose abstract must equal that of release 1.0,
# and the list of the spare cells that it leaves free.
IRQ_HANDOFF_DIR    := $(BUILD)/handoff-$(IRQ_NAME)

irq-handoff: $(IRQ_LAYOUT_FILES) $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/mxu.lef
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(IRQ_RESULTS) HANDOFF_DIR=$(IRQ_HANDOFF_DIR) \
	    IR_DIR_func=$(IRQ_SIGNOFF)/ir IR_DIR_shift=$(IRQ_SIGNOFF)-shift/ir IR_START_DEF=$(SPARES_RESULTS)/6_final.def
	python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef $(IRQ_HANDOFF_DIR)/mxu.lef --macro $(TOP) \
	    | tee $(IRQ_HANDOFF_DIR)/lef_compare.log
	$(call expect_failure,sed -f tests/cases/handoff_lef_pin.sed $(IRQ_HANDOFF_DIR)/mxu.lef \
	    | python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef /dev/stdin --macro $(TOP),$(IRQ_HANDOFF_DIR)/lef_pin_case.log,^FAIL pin core_clk)
	$(MAKE) --no-print-directory spare-list LIST_DATABASE=$(IRQ_RESULTS)/6_final.odb LIST_FILE=$(IRQ_HANDOFF_DIR)/mxu_spare_cells.csv

# =============================================================================
# Release 1.5: clock root muxes from NAND2 cells
# =============================================================================

# The clock root patch applies on top of those of releases 1.1 and 1.4.1 to
# a copy of rtl/, and the testbench, its patches and design.json are those
# of release 1.4.1. The earlier releases' sources stay as they are.
CLOCKROOT_NAME     := clockroot
CLOCKROOT_PATCH_DIR := eco/clock_root
CLOCKROOT_BUILD    := $(BUILD)/eco/$(CLOCKROOT_NAME)
CLOCKROOT_SOURCES  := $(CLOCKROOT_BUILD)/src
CLOCKROOT_STAGE    := $(CLOCKROOT_BUILD)/stage
CLOCKROOT_DESIGN   := $(CLOCKROOT_BUILD)/design.json
CLOCKROOT_RTL_FILES = $(patsubst rtl/%,$(CLOCKROOT_SOURCES)/rtl/%,$(RTL_FILES))
CLOCKROOT_SYNTH_NETLIST := $(CLOCKROOT_BUILD)/synth/mxu.v
CLOCKROOT_SIM_DIR  := $(CLOCKROOT_BUILD)/sim

.PHONY: clockroot-sources clockroot-synth clockroot-sim

clockroot-sources: $(CLOCKROOT_DESIGN)

$(CLOCKROOT_SOURCES)/rtl.stamp: $(RTL_FILES) $(ECO_PATCH_DIR)/rtl.patch $(IRQ_PATCH_DIR)/rtl.patch $(CLOCKROOT_PATCH_DIR)/rtl.patch
	rm -rf $(CLOCKROOT_STAGE)/rtl
	mkdir -p $(CLOCKROOT_STAGE) $(CLOCKROOT_SOURCES)/rtl
	cp -r rtl $(CLOCKROOT_STAGE)/
	patch -d $(CLOCKROOT_STAGE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH_DIR)/rtl.patch
	patch -d $(CLOCKROOT_STAGE) -p1 -s --no-backup-if-mismatch < $(IRQ_PATCH_DIR)/rtl.patch
	patch -d $(CLOCKROOT_STAGE) -p1 -s --no-backup-if-mismatch < $(CLOCKROOT_PATCH_DIR)/rtl.patch
	rsync -rc --delete $(CLOCKROOT_STAGE)/rtl/ $(CLOCKROOT_SOURCES)/rtl/
	touch $@

$(CLOCKROOT_DESIGN): $(CLOCKROOT_SOURCES)/rtl.stamp $(IRQ_DESIGN)
	mkdir -p $(CLOCKROOT_SOURCES)/tb
	rsync -rc --delete $(IRQ_SOURCES)/tb/ $(CLOCKROOT_SOURCES)/tb/
	sed -e 's#$(IRQ_SOURCES)/#$(CLOCKROOT_SOURCES)/#' $(IRQ_DESIGN) > $@

clockroot-synth: $(CLOCKROOT_SYNTH_NETLIST)

$(CLOCKROOT_RTL_FILES): $(CLOCKROOT_SOURCES)/rtl.stamp ;

$(CLOCKROOT_SYNTH_NETLIST): $(CLOCKROOT_RTL_FILES) $(FUNC_SDC) tools/clockroot_synth.tcl
	$(call synthesize_clockroot,$(CLOCKROOT_SOURCES),$@)

# The layout takes the release 1.4.1 netlist with its nine AO22 muxes
# replaced by the three NAND2 cells of the new mux module, so that all
# other logic is the netlist of release 1.4.1. Synthesized anew, the
# patched RTL came out of a first layout 49 um2 and 0.29 mW above release
# 1.4 (run 27), from a new optimization of logic that did not change. The
# synthesized netlist stays as the reference of the root arcs check.
CLOCKROOT_NETLIST  := $(CLOCKROOT_BUILD)/netlist/mxu.v

.PHONY: clockroot-netlist

clockroot-netlist: $(CLOCKROOT_NETLIST)

$(CLOCKROOT_NETLIST): $(IRQ_SYNTH_NETLIST) scripts/clockroot_netlist.py
	mkdir -p $(dir $@)
	python3 -B scripts/clockroot_netlist.py $(IRQ_SYNTH_NETLIST) $@

clockroot-sim: $(CLOCKROOT_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DIR=$(CLOCKROOT_SIM_DIR) SIM_RUNS="$(IRQ_SIM_RUNS)" \
	    SIM_SOURCES="$(sort $(wildcard models/*.v)) $(CLOCKROOT_RTL_FILES) $(CLOCKROOT_SOURCES)/tb/mxu_tb_pkg.sv $(CLOCKROOT_SOURCES)/tb/mxu_tb.sv"

# -----------------------------------------------------------------------------
# Release 1.5 floorplan and placement
# -----------------------------------------------------------------------------

# The release 1.5 netlist goes through a copy of the release 1.4 flow as a
# variant with settings, hooks, constraints and a build folder of its own.
CLOCKROOT_CONFIG   := flow/$(CLOCKROOT_NAME).mk
CLOCKROOT_CONSTRAINTS := constraints/mxu-clock-root
CLOCKROOT_FUNC_SDC := $(CLOCKROOT_CONSTRAINTS)/mxu_func.sdc
CLOCKROOT_WORK     := $(CURDIR)/$(BUILD)/$(CLOCKROOT_NAME)
CLOCKROOT_FLOW_WORK := $(CLOCKROOT_WORK)/flow
CLOCKROOT_RESULTS  := $(CLOCKROOT_FLOW_WORK)/results/asap7/$(TOP)/$(CLOCKROOT_NAME)
CLOCKROOT_BACKEND  := $(CLOCKROOT_WORK)/backend
CLOCKROOT_CHAINS   := $(CLOCKROOT_RESULTS)/mxu_scan_chains.txt
CLOCKROOT_MUX_LOOKUP := flow/clockroot_mux.tcl

clockroot_step      = $(call variant_flow_make_sdc,$(CLOCKROOT_CONFIG),$(CLOCKROOT_FLOW_WORK),$(CLOCKROOT_NAME),$(CLOCKROOT_NETLIST),$(CLOCKROOT_FUNC_SDC)) $(1)

.PHONY: clockroot-floorplan clockroot-place clockroot-cts clockroot-grt clockroot-route clockroot-final

clockroot-floorplan: $(CLOCKROOT_RESULTS)/2_floorplan.odb

$(CLOCKROOT_RESULTS)/1_synth.odb: $(CLOCKROOT_NETLIST) $(CLOCKROOT_FUNC_SDC) $(FLOW_CONFIG) $(RECOVERY_CONFIG) $(SPARES_CONFIG) \
        $(CLOCKROOT_CONFIG)
	mkdir -p $(CLOCKROOT_RESULTS)
	cp $(CLOCKROOT_NETLIST) $(CLOCKROOT_RESULTS)/1_2_yosys.v
	cp $(CLOCKROOT_FUNC_SDC) $(CLOCKROOT_RESULTS)/1_2_yosys.sdc
	$(call clockroot_step,do-1_synth)

$(CLOCKROOT_RESULTS)/2_1_floorplan.odb: $(CLOCKROOT_RESULTS)/1_synth.odb flow/clockroot_floorplan.tcl flow/clockroot_scan_insert.tcl \
        flow/pins.tcl $(CLOCKROOT_MUX_LOOKUP)
	$(call clockroot_step,do-2_1_floorplan)

$(CLOCKROOT_RESULTS)/2_2_floorplan_macro.odb: $(CLOCKROOT_RESULTS)/2_1_floorplan.odb
	$(call clockroot_step,do-2_2_floorplan_macro)

$(CLOCKROOT_RESULTS)/2_3_floorplan_tapcell.odb: $(CLOCKROOT_RESULTS)/2_2_floorplan_macro.odb flow/clockroot_clock_root.tcl
	$(call clockroot_step,do-2_3_floorplan_tapcell)

$(CLOCKROOT_RESULTS)/2_floorplan.odb: $(CLOCKROOT_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(call clockroot_step,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

clockroot-place: $(CLOCKROOT_RESULTS)/3_place.odb

$(CLOCKROOT_RESULTS)/3_1_place_gp_skip_io.odb: $(CLOCKROOT_RESULTS)/2_floorplan.odb
	$(call clockroot_step,do-3_1_place_gp_skip_io)

$(CLOCKROOT_RESULTS)/3_2_place_iop.odb: $(CLOCKROOT_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb flow/recovery_pins.tcl
	$(call clockroot_step,do-3_2_place_iop)

$(CLOCKROOT_RESULTS)/3_3_place_gp.odb: $(CLOCKROOT_RESULTS)/3_2_place_iop.odb flow/clockroot_place.tcl flow/clockroot_spare_islands.tcl \
        flow/clockroot_scan_stitch.tcl
	$(call clockroot_step,do-3_3_place_gp)

$(CLOCKROOT_RESULTS)/3_4_place_resized.odb: $(CLOCKROOT_RESULTS)/3_3_place_gp.odb
	$(call clockroot_step,do-3_4_place_resized)

$(CLOCKROOT_RESULTS)/3_place.odb: $(CLOCKROOT_RESULTS)/3_4_place_resized.odb flow/spares_detail_place.tcl flow/detail_place.tcl \
        flow/spare_ports.tcl
	$(call clockroot_step,do-3_5_place_dp do-3_place do-3_place.sdc)

# -----------------------------------------------------------------------------
# Release 1.5 clock tree and routing
# -----------------------------------------------------------------------------

clockroot-cts: $(CLOCKROOT_RESULTS)/4_cts.odb

$(CLOCKROOT_RESULTS)/4_1_cts.odb: $(CLOCKROOT_RESULTS)/3_place.odb flow/cts.tcl flow/clockroot_cts.tcl
	$(call clockroot_step,do-4_1_cts)

$(CLOCKROOT_RESULTS)/4_cts.odb: $(CLOCKROOT_RESULTS)/4_1_cts.odb
	$(call clockroot_step,do-4_cts)

clockroot-grt: $(CLOCKROOT_RESULTS)/5_1_grt.odb

$(CLOCKROOT_RESULTS)/5_1_grt.odb: $(CLOCKROOT_RESULTS)/4_cts.odb flow/global_route.tcl
	$(call clockroot_step,do-5_1_grt)

$(CLOCKROOT_RESULTS)/5_2_route.odb: $(CLOCKROOT_RESULTS)/5_1_grt.odb
	$(call clockroot_step,do-5_2_route)

# The routed database goes through the input port buffer sizing, the
# matching of the unread control inputs' buffers, the design rule repair
# in capture and the timing repair of each mode at each corner, as in
# release 1.4, with the release 1.5 constraints. The hold margin is the
# release's hold goal (6 ps), 1 ps for the changes of the later steps and
# 3 ps for sign-off's timer, which gives the output of each functional mux's
# first NAND the late transition of its test_mode input as well as that of
# its clock, up to 3.6 ps later at FF on a capture clock than the layout
# tool (run 31). Each step times the database on parasitics that the
# sign-off extractor drew from it (layout_extract): with the layout tool's
# own extraction, sign-off saw up to 7.5 ps less hold slack at FF than the
# repair, which then needed margins of 14 ps and 16 ps (runs 28 and 31).
# The capture repair moved cells on shift paths, so shift at FF is
# repaired again last.
CLOCKROOT_ECO_DIR  := $(CLOCKROOT_BACKEND)/eco
CLOCKROOT_ECO_STEPS := $(ECO_STEPS) shift:FAST
CLOCKROOT_ECO_SETTINGS := $(ECO_SETTINGS) TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL
CLOCKROOT_ECO_ENV   = . $(CLOCKROOT_ECO_DIR)/settings.sh && \
                      ECO_FILL_CELLS="$$FILL_CELLS" ECO_DONT_USE="$$DONT_USE_CELLS" \
                      ECO_REPORTS=$(CLOCKROOT_ECO_DIR) ECO_HOLD_MARGIN=10 ECO_PORT_HOLD_MARGIN=10 \
                      MXU_FLOW=$(CURDIR)/flow MXU_CONSTRAINTS=$(CURDIR)/$(CLOCKROOT_CONSTRAINTS) \
                      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

clockroot-route: $(CLOCKROOT_RESULTS)/5_route.odb

$(CLOCKROOT_RESULTS)/5_route.odb: $(CLOCKROOT_RESULTS)/5_2_route.odb flow/clockroot_eco.tcl flow/eco_route.tcl flow/clockroot_port_hold.tcl flow/handoff_extract.tcl \
        flow/spares_port_route.tcl flow/spare_ports.tcl flow/grade_eco_design.tcl $(wildcard $(CLOCKROOT_CONSTRAINTS)/*.sdc)
	$(call clockroot_step,do-5_3_fillcell do-5_route.sdc)
	mkdir -p $(CLOCKROOT_ECO_DIR)
	$(call clockroot_step,$(addprefix print-,$(CLOCKROOT_ECO_SETTINGS))) \
	    | sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" > $(CLOCKROOT_ECO_DIR)/settings.sh
	cp $(CLOCKROOT_RESULTS)/5_3_fillcell.odb $(CLOCKROOT_ECO_DIR)/eco.odb
	for step in $(RECOVERY_PORT_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; name=ports_$${mode}_$$corner; \
	  . $(CLOCKROOT_ECO_DIR)/settings.sh && $(call layout_extract,$(CLOCKROOT_ECO_DIR)/eco.odb,$(CLOCKROOT_ECO_DIR)/$$name.spef) || exit 1; \
	  $(CLOCKROOT_ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_SPEF=$(CLOCKROOT_ECO_DIR)/$$name.spef \
	  ECO_INPUT=$(CLOCKROOT_ECO_DIR)/eco.odb ECO_OUTPUT=$(CLOCKROOT_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/clockroot_port_hold.tcl,$(CLOCKROOT_ECO_DIR)/$$name.log) || exit 1; \
	  $(CLOCKROOT_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(CLOCKROOT_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(CLOCKROOT_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(CLOCKROOT_ECO_DIR)/$${name}_route.log) || exit 1; \
	  grep -E "^ECO .*(sized|wires)" $(CLOCKROOT_ECO_DIR)/$$name.log; \
	  grep -E "DRT-0199" $(CLOCKROOT_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	$(CLOCKROOT_ECO_ENV) ECO_INPUT=$(CLOCKROOT_ECO_DIR)/eco.odb ECO_OUTPUT=$(CLOCKROOT_ECO_DIR)/eco_placed.odb \
	    $(call layout_script,flow/spares_port_route.tcl,$(CLOCKROOT_ECO_DIR)/spare_ports.log)
	grep -E "^(ECO s|Spare port)" $(CLOCKROOT_ECO_DIR)/spare_ports.log
	$(CLOCKROOT_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(CLOCKROOT_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(CLOCKROOT_ECO_DIR)/eco.odb \
	    $(call layout_script,flow/eco_route.tcl,$(CLOCKROOT_ECO_DIR)/spare_ports_route.log)
	for mode in $(SPARES_DESIGN_RULE_MODES); do \
	  name=design_rules_$$mode; \
	  $(CLOCKROOT_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_MODE=$$mode \
	  ECO_INPUT=$(CLOCKROOT_ECO_DIR)/eco.odb ECO_OUTPUT=$(CLOCKROOT_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/grade_eco_design.tcl,$(CLOCKROOT_ECO_DIR)/$$name.log) || exit 1; \
	  $(CLOCKROOT_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(CLOCKROOT_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(CLOCKROOT_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(CLOCKROOT_ECO_DIR)/$${name}_route.log) || exit 1; \
	  grep -E "^ECO design rules .*cells" $(CLOCKROOT_ECO_DIR)/$$name.log; \
	  grep -E "DRT-0199" $(CLOCKROOT_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	index=0; for step in $(CLOCKROOT_ECO_STEPS); do \
	  index=$$((index + 1)); mode=$${step%:*}; corner=$${step#*:}; name=$${index}_$${mode}_$$corner; \
	  . $(CLOCKROOT_ECO_DIR)/settings.sh && $(call layout_extract,$(CLOCKROOT_ECO_DIR)/eco.odb,$(CLOCKROOT_ECO_DIR)/$$name.spef) || exit 1; \
	  $(CLOCKROOT_ECO_ENV) ECO_LIBS="$$(eval echo \$$$${corner}_LIB_FILES)" ECO_MODE=$$mode ECO_CORNER=$$corner \
	  ECO_SPEF=$(CLOCKROOT_ECO_DIR)/$$name.spef \
	  ECO_INPUT=$(CLOCKROOT_ECO_DIR)/eco.odb ECO_OUTPUT=$(CLOCKROOT_ECO_DIR)/eco_placed.odb \
	      $(call layout_script,flow/clockroot_eco.tcl,$(CLOCKROOT_ECO_DIR)/$$name.log) || exit 1; \
	  cp $(CLOCKROOT_ECO_DIR)/eco_placed.odb $(CLOCKROOT_ECO_DIR)/$${name}_placed.odb; \
	  $(CLOCKROOT_ECO_ENV) ECO_LIBS="$$SLOW_LIB_FILES" ECO_INPUT=$(CLOCKROOT_ECO_DIR)/eco_placed.odb ECO_OUTPUT=$(CLOCKROOT_ECO_DIR)/eco.odb \
	      $(call layout_script,flow/eco_route.tcl,$(CLOCKROOT_ECO_DIR)/$${name}_route.log) || exit 1; \
	  echo "$$name: $$(grep -E 'RSZ-0032|wires of' $(CLOCKROOT_ECO_DIR)/$$name.log | tr '\n' ' ')"; \
	  grep -E "DRT-0199" $(CLOCKROOT_ECO_DIR)/$${name}_route.log | tail -1; \
	done
	cp $(CLOCKROOT_ECO_DIR)/eco.odb $@

# -----------------------------------------------------------------------------
# Release 1.5 final database and layout
# -----------------------------------------------------------------------------

clockroot-final: $(CLOCKROOT_RESULTS)/6_final.gds

$(CLOCKROOT_RESULTS)/6_final.def: $(CLOCKROOT_RESULTS)/5_route.odb flow/final.tcl
	$(call clockroot_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(CLOCKROOT_RESULTS)/6_final.gds: $(CLOCKROOT_RESULTS)/6_final.def
	$(call clockroot_step,do-gds)

$(CLOCKROOT_RESULTS)/6_final.odb: $(CLOCKROOT_RESULTS)/6_final.def

# The registers at the scan ports follow the chains of release 1.5.
clockroot-offsets: signoff/mxu-clock-root.offsets.toml

signoff/mxu-clock-root.offsets.toml: $(CLOCKROOT_RESULTS)/3_place.odb scripts/scan_offsets.py
	python3 -B scripts/scan_offsets.py $(CLOCKROOT_CHAINS) $@

# -----------------------------------------------------------------------------
# Release 1.5 own checks
# -----------------------------------------------------------------------------

# The release 1.4 checks run through copies that find each root mux by the
# nets of its module, beside the three checks of the clock root: root
# arcs, mode change and function. The checks read the routed layout, which
# the sign-off target builds first, so that make starts no layout from here.
CLOCKROOT_CHECK_DIR := $(BUILD)/checks-$(CLOCKROOT_NAME)
CLOCKROOT_CASE_DIR := $(CLOCKROOT_CHECK_DIR)/cases
CLOCKROOT_LAYOUT_DB := $(CLOCKROOT_RESULTS)/6_final.odb
CLOCKROOT_LAYOUT_SPEF := $(CLOCKROOT_RESULTS)/6_final.spef
CLOCKROOT_LIST_FILE := $(CLOCKROOT_CHECK_DIR)/spare_list/mxu_spare_cells.csv
CLOCKROOT_LAYOUT_FILES := $(CLOCKROOT_RESULTS)/6_final.gds $(CLOCKROOT_NETLIST) $(CLOCKROOT_DESIGN) signoff/mxu.sources.toml \
                      signoff/mxu-clock-root.offsets.toml $(ECO_RESULTS)/6_final.def

# A bad input of release 1.5 where the case names a root mux cell: $(1) case.
clockroot_case_file = $(firstword $(wildcard tests/cases/clockroot_$(1).tcl) tests/cases/$(1).tcl)

.PHONY: clockroot-checks clockroot-check-floorplan clockroot-check-spares clockroot-measure-delay-line \
        clockroot-clock-trees clockroot-spare-list clockroot-check-cases clockroot-hold-cells clockroot-reset-mask

clockroot-checks: $(CLOCKROOT_LAYOUT_FILES)
	status=0; \
	for target in clockroot-check-floorplan clockroot-check-spares clockroot-measure-delay-line clockroot-clock-trees \
	              clockroot-spare-list clockroot-hold-cells clockroot-reset-mask clockroot-root-arcs-routed \
	              clockroot-root-arcs clockroot-root-arcs-case clockroot-root-delays clockroot-root-delays-case \
	              clockroot-mode-change clockroot-mode-change-case clockroot-function clockroot-function-case \
	              clockroot-check-cases; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "=== $$target: FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift-sim reset-x-check CHECK_DIR=$(CLOCKROOT_CHECK_DIR) \
	    SCAN_CHAINS=$(CLOCKROOT_CHAINS) SIM_NETLIST=$(CLOCKROOT_RESULTS)/6_final.v RESET_X_RTL="$(CLOCKROOT_RTL_FILES)" || status=1; \
	exit $$status

clockroot-check-floorplan: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CLOCKROOT_CHECK_DIR)
	$(call check_layout,scripts/clockroot_check_floorplan.tcl,$(CLOCKROOT_LAYOUT_DB),CHECK_CHAINS=$(CLOCKROOT_CHAINS),$(CLOCKROOT_CHECK_DIR)/floorplan.log)

clockroot-check-spares: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CLOCKROOT_CHECK_DIR)
	$(call check_layout,scripts/clockroot_check_spares.tcl,$(CLOCKROOT_LAYOUT_DB),CHECK_CHAINS=$(CLOCKROOT_CHAINS),$(CLOCKROOT_CHECK_DIR)/spares.log)

# The measured tap delays also set the scan shift simulation's stagger.
clockroot-measure-delay-line: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CLOCKROOT_CHECK_DIR)
	$(call check_layout,scripts/clockroot_measure_delay_line.tcl,$(CLOCKROOT_LAYOUT_DB),DELAY_TABLE=$(CLOCKROOT_CHECK_DIR)/delay_line.txt \
	    CHECK_SPEF=$(CLOCKROOT_LAYOUT_SPEF),$(CLOCKROOT_CHECK_DIR)/delay_line.log)

clockroot_clock_report = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_CORNER=$(2) CLOCK_DATABASE=$(1) \
                         CLOCK_SDC=$(CLOCKROOT_FUNC_SDC) CLOCK_SPEF=$(CLOCKROOT_LAYOUT_SPEF) \
                         $(call layout_script,flow/clockroot_clock_report.tcl,$(3))

clockroot-clock-trees:
	mkdir -p $(CLOCKROOT_CHECK_DIR)/clock_trees
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(call clockroot_clock_report,$(CLOCKROOT_LAYOUT_DB),$$corner,$(CLOCKROOT_CHECK_DIR)/clock_trees/$$corner.log) || status=1; \
	  sed -n '/^Clock trees at/,/^$$/p' $(CLOCKROOT_CHECK_DIR)/clock_trees/$$corner.log; \
	  grep -E '^(PASS|FAIL) |^CLOCK TREES' $(CLOCKROOT_CHECK_DIR)/clock_trees/$$corner.log; \
	done; \
	exit $$status

# The spare cell list, read back against the database, which must fail on a
# copy with one master changed.
clockroot-spare-list: $(CHECK_SETTINGS_FILE)
	mkdir -p $(dir $(CLOCKROOT_LIST_FILE))
	$(call check_command,flow/clockroot_handoff_spares.tcl,$(CLOCKROOT_LAYOUT_DB),SPARE_LIST=$(CLOCKROOT_LIST_FILE)) \
	    > $(CLOCKROOT_LIST_FILE:.csv=.log) 2>&1 || { tail -5 $(CLOCKROOT_LIST_FILE:.csv=.log); false; }
	grep -E "^Spare cells" $(CLOCKROOT_LIST_FILE:.csv=.log)
	$(call check_command,flow/handoff_read_spares.tcl,$(CLOCKROOT_LAYOUT_DB),SPARE_LIST=$(CLOCKROOT_LIST_FILE)) \
	    > $(CLOCKROOT_LIST_FILE:.csv=_read_back.log) 2>&1 || { grep -E "^(PASS|FAIL)" $(CLOCKROOT_LIST_FILE:.csv=_read_back.log); false; }
	grep -E "^(PASS|FAIL)" $(CLOCKROOT_LIST_FILE:.csv=_read_back.log)
	sed -f tests/cases/handoff_spare_master.sed $(CLOCKROOT_LIST_FILE) > $(CLOCKROOT_LIST_FILE:.csv=_case.csv)
	$(call expect_failure,$(call check_command,flow/handoff_read_spares.tcl,$(CLOCKROOT_LAYOUT_DB),SPARE_LIST=$(CLOCKROOT_LIST_FILE:.csv=_case.csv)),$(CLOCKROOT_LIST_FILE:.csv=_case.log),^FAIL +master)

# Hold cells by class with the input port buffers sized for hold, and
# their budget: at most 150 sized port buffers besides the spares, 64 of
# them on the ring inputs, and 400 with the hold cells. The budget must
# fail on the routed release 1.4 layout.
CLOCKROOT_HOLD_BUDGET := --max-port-buffers 150 --max-ring 64 --max-total 400

clockroot-hold-cells: $(CHECK_SETTINGS_FILE) $(SPARES_RESULTS)/6_final.def
	mkdir -p $(CLOCKROOT_CHECK_DIR)/cases/release_1_4
	status=0; \
	$(HOLD_CELL_COUNT) --netlist $(CLOCKROOT_RESULTS)/6_final.v > $(CLOCKROOT_CHECK_DIR)/hold_cells.txt || status=1; \
	cat $(CLOCKROOT_CHECK_DIR)/hold_cells.txt; \
	. $(CHECK_SETTINGS_FILE) && python3 -B scripts/port_hold_buffers.py --netlist $(CLOCKROOT_RESULTS)/6_final.v \
	    --lef $$SC_LEF $$ADDITIONAL_LEFS --hold-table $(CLOCKROOT_CHECK_DIR)/hold_cells.txt \
	    > $(CLOCKROOT_CHECK_DIR)/port_hold_buffers.txt || status=1; \
	cat $(CLOCKROOT_CHECK_DIR)/port_hold_buffers.txt; \
	python3 -B scripts/hold_budget.py --table $(CLOCKROOT_CHECK_DIR)/port_hold_buffers.txt \
	    --netlist $(CLOCKROOT_RESULTS)/6_final.v $(CLOCKROOT_HOLD_BUDGET) || status=1; \
	$(HOLD_CELL_COUNT) --netlist $(SPARES_RESULTS)/6_final.v > $(CLOCKROOT_CHECK_DIR)/cases/release_1_4/hold_cells.txt || status=1; \
	. $(CHECK_SETTINGS_FILE) && python3 -B scripts/port_hold_buffers.py --netlist $(SPARES_RESULTS)/6_final.v \
	    --lef $$SC_LEF $$ADDITIONAL_LEFS --hold-table $(CLOCKROOT_CHECK_DIR)/cases/release_1_4/hold_cells.txt \
	    > $(CLOCKROOT_CHECK_DIR)/cases/release_1_4/port_hold_buffers.txt || status=1; \
	$(call expect_failure,python3 -B scripts/hold_budget.py --table $(CLOCKROOT_CHECK_DIR)/cases/release_1_4/port_hold_buffers.txt \
	    --netlist $(SPARES_RESULTS)/6_final.v $(CLOCKROOT_HOLD_BUDGET),$(CLOCKROOT_CHECK_DIR)/cases/hold_budget_release_1_4.log,^FAIL budget port buffers) \
	    || status=1; \
	exit $$status

# MASK_ALL known, and 0, after both resets, in the patched RTL and in the
# routed netlist.
clockroot-reset-mask: tests/reset_x_mask_tb.sv
	mkdir -p $(CLOCKROOT_CHECK_DIR)/reset_mask
	python3 -B scripts/sim_netlist.py $(CLOCKROOT_RESULTS)/6_final.v $(CLOCKROOT_CHECK_DIR)/reset_mask/netlist.v
	$(call bench_run,$(call reset_mask_command,$(CLOCKROOT_RTL_FILES)),$(CLOCKROOT_CHECK_DIR)/reset_mask/rtl.log,RESET MASK)
	$(call bench_run,$(call reset_mask_command,$(CLOCKROOT_CHECK_DIR)/reset_mask/netlist.v),$(CLOCKROOT_CHECK_DIR)/reset_mask/netlist.log,RESET MASK)

# The bad inputs of the release 1.2 and 1.4 checks, with the release 1.5
# copy of each case that names a root mux cell or a spare port of release
# 1.4.
clockroot-check-cases: $(addprefix clockroot-case-,$(FLOORPLAN_CASES) $(CHAINS_CASES) $(SPARES_CASES) \
                       spares_release_1_0 spares_chains_missing spares_chains_unparsed delay_line_stage clock_tree_delay)

clockroot-case-floorplan_%: $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(CLOCKROOT_LAYOUT_DB),$(call clockroot_case_file,floorplan_$*),$(CLOCKROOT_CASE_DIR)/floorplan_$*.odb)
	$(call expect_failure,$(call check_command,scripts/clockroot_check_floorplan.tcl,$(CLOCKROOT_CASE_DIR)/floorplan_$*.odb,CHECK_CHAINS=$(CLOCKROOT_CHAINS)),$(CLOCKROOT_CASE_DIR)/floorplan_$*.log,^FAIL +$*)

clockroot-case-chains_%: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CLOCKROOT_CASE_DIR)
	sed -f tests/cases/chains_$*.sed $(CLOCKROOT_CHAINS) > $(CLOCKROOT_CASE_DIR)/chains_$*.txt
	$(call expect_failure,$(call check_command,scripts/clockroot_check_floorplan.tcl,$(CLOCKROOT_LAYOUT_DB),CHECK_CHAINS=$(CLOCKROOT_CASE_DIR)/chains_$*.txt),$(CLOCKROOT_CASE_DIR)/chains_$*.log,^FAIL +$*)

clockroot-case-spares_release_1_0: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CLOCKROOT_CASE_DIR)
	$(call expect_failure,$(call check_command,scripts/clockroot_check_spares.tcl,$(FLOW_RESULTS)/3_place.odb,CHECK_CHAINS=$(SCAN_CHAIN_FILE)),$(CLOCKROOT_CASE_DIR)/spares_release_1_0.log,^FAIL +islands)

clockroot-case-spares_chains_missing: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CLOCKROOT_CASE_DIR)
	$(call expect_failure,$(call check_command,scripts/clockroot_check_spares.tcl,$(CLOCKROOT_LAYOUT_DB),CHECK_CHAINS=$(CLOCKROOT_CASE_DIR)/no_chains.txt),$(CLOCKROOT_CASE_DIR)/spares_chains_missing.log,^FAIL +chains)

clockroot-case-spares_chains_unparsed: $(CHECK_SETTINGS_FILE)
	mkdir -p $(CLOCKROOT_CASE_DIR)
	sed '10s/ [01]$$/ x/' $(CLOCKROOT_CHAINS) > $(CLOCKROOT_CASE_DIR)/spares_chains_unparsed.txt
	$(call expect_failure,$(call check_command,scripts/clockroot_check_spares.tcl,$(CLOCKROOT_LAYOUT_DB),CHECK_CHAINS=$(CLOCKROOT_CASE_DIR)/spares_chains_unparsed.txt),$(CLOCKROOT_CASE_DIR)/spares_chains_unparsed.log,^FAIL +chains)

clockroot-case-spares_%: $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(CLOCKROOT_LAYOUT_DB),$(call clockroot_case_file,spares_$*),$(CLOCKROOT_CASE_DIR)/spares_$*.odb)
	$(call expect_failure,$(call check_command,scripts/clockroot_check_spares.tcl,$(CLOCKROOT_CASE_DIR)/spares_$*.odb,CHECK_CHAINS=$(CLOCKROOT_CHAINS)),$(CLOCKROOT_CASE_DIR)/spares_$*.log,^FAIL +$(firstword $(subst _, ,$*)))

clockroot-case-delay_line_stage: $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(CLOCKROOT_LAYOUT_DB),tests/cases/delay_line_stage.tcl,$(CLOCKROOT_CASE_DIR)/delay_line_stage.odb)
	$(call expect_failure,$(call check_command,scripts/clockroot_measure_delay_line.tcl,$(CLOCKROOT_CASE_DIR)/delay_line_stage.odb),$(CLOCKROOT_CASE_DIR)/delay_line_stage.log,^FAIL +tap 2)

clockroot-case-clock_tree_delay: $(CHECK_SETTINGS_FILE)
	$(call check_edit,$(CLOCKROOT_LAYOUT_DB),tests/cases/clockroot_clock_tree_delay.tcl,$(CLOCKROOT_CASE_DIR)/clock_tree_delay.odb)
	$(call expect_failure,(status=0; for corner in $(CLOCK_CORNERS); do \
	    $(call clockroot_clock_report,$(CLOCKROOT_CASE_DIR)/clock_tree_delay.odb,$$corner,$(CLOCKROOT_CASE_DIR)/clock_tree_delay_$$corner.log) || status=1; \
	    grep -E '^(PASS|FAIL) ' $(CLOCKROOT_CASE_DIR)/clock_tree_delay_$$corner.log; done; exit $$status),$(CLOCKROOT_CASE_DIR)/clock_tree_delay.log,^FAIL +insertion)

# -----------------------------------------------------------------------------
# Release 1.5 clock root checks
# -----------------------------------------------------------------------------

# The root arcs check reads the synthesized release 1.5 netlist unless
# another is named (ROOT_ARCS_NETLIST=...). It must fail on the release 1.4.1
# netlist, whose root muxes are AO22 cells with conditional arcs.
ROOT_ARCS_DIR       := $(CLOCKROOT_CHECK_DIR)/root_arcs
ROOT_ARCS_NETLIST   ?= $(CLOCKROOT_SYNTH_NETLIST)

root_arcs_command   = . $(CHECK_SETTINGS_FILE) && python3 -B scripts/check_root_arcs.py --netlist $(1) \
                        --corner SS $$WC_NLDM_LIB_FILES --corner TT $$TC_NLDM_LIB_FILES \
                        --corner FF $$BC_NLDM_LIB_FILES --macro-liberty $$ADDITIONAL_LIBS

.PHONY: clockroot-root-arcs clockroot-root-arcs-routed clockroot-root-arcs-case clockroot-function clockroot-function-case

clockroot-root-arcs: $(ROOT_ARCS_NETLIST) scripts/check_root_arcs.py $(CHECK_SETTINGS_FILE)
	mkdir -p $(ROOT_ARCS_DIR)
	$(call root_arcs_command,$(ROOT_ARCS_NETLIST)) > $(ROOT_ARCS_DIR)/root_arcs.log 2>&1; status=$$?; \
	    cat $(ROOT_ARCS_DIR)/root_arcs.log; exit $$status

# The same on the routed netlist, with the tree and port buffers.
clockroot-root-arcs-routed: scripts/check_root_arcs.py $(CHECK_SETTINGS_FILE)
	mkdir -p $(ROOT_ARCS_DIR)
	$(call root_arcs_command,$(CLOCKROOT_RESULTS)/6_final.v) > $(ROOT_ARCS_DIR)/root_arcs_routed.log 2>&1; status=$$?; \
	    cat $(ROOT_ARCS_DIR)/root_arcs_routed.log; exit $$status

clockroot-root-arcs-case: $(IRQ_SYNTH_NETLIST) scripts/check_root_arcs.py $(CHECK_SETTINGS_FILE)
	mkdir -p $(ROOT_ARCS_DIR)
	$(call expect_failure,$(call root_arcs_command,$(IRQ_SYNTH_NETLIST)),$(ROOT_ARCS_DIR)/release_1_4_1.log,^FAIL arcs u_clocks\.u_func_mux_0\.u_clock_and_or AO22x2_ASAP7_75t_R conditional)

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

# The equivalence checker takes a netlist on one side, so both RTL sets are
# proved against the release 1.5 layout netlist, with the stages of the
# release 1.4.1 synthesis as hints, which makes them equal to each other.
# The two mux modules are then simulated side by side over the eight
# states of clk0, clk1 and select, with the old one renamed.
FUNCTION_DIR        := $(CLOCKROOT_CHECK_DIR)/function
FUNCTION_REAL        = $(realpath $(BUILD))/checks-clockroot/function
FUNCTION_STAGES     := $(IRQ_BUILD)/synth/stages
CLOCK_MUX_NEW       := $(CLOCKROOT_SOURCES)/rtl/mxu_clock_mux.v
CLOCK_MUX_OLD       := $(FUNCTION_DIR)/mxu_clock_mux_ao22.v

$(CLOCK_MUX_OLD): rtl/mxu_clock_mux.v
	mkdir -p $(dir $@)
	sed 's/^module mxu_clock_mux\b/module mxu_clock_mux_ao22/' $< > $@

clockroot-function: $(CLOCKROOT_NETLIST) $(CLOCKROOT_RTL_FILES) $(IRQ_RTL_FILES) $(CLOCK_MUX_OLD) tests/clock_mux_tb.sv
	status=0; \
	$(call function_proof,$(FUNCTION_REAL)/release_1_4_1,release_1_4_1,$(IRQ_RTL_FILES),$(CLOCKROOT_NETLIST),$(FUNCTION_STAGES)) \
	    || status=1; \
	$(call function_proof,$(FUNCTION_REAL)/release_1_5,release_1_5,$(CLOCKROOT_RTL_FILES),$(CLOCKROOT_NETLIST),$(FUNCTION_STAGES)) \
	    || status=1; \
	$(call clock_mux_command,$(CLOCK_MUX_NEW) $(CLOCK_MUX_OLD)) > $(FUNCTION_DIR)/clock_mux.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR)' $(FUNCTION_DIR)/clock_mux.log; \
	grep -q '^PASS clock mux' $(FUNCTION_DIR)/clock_mux.log || status=1; \
	exit $$status

# The new mux with clk0 and clk1 exchanged must fail both the proof and the
# simulation.
clockroot-function-case: $(CLOCKROOT_NETLIST) $(CLOCKROOT_RTL_FILES) $(CLOCK_MUX_OLD) tests/clock_mux_tb.sv \
                         tests/cases/clock_mux_swapped.sed
	mkdir -p $(FUNCTION_DIR)/case
	sed -f tests/cases/clock_mux_swapped.sed $(CLOCK_MUX_NEW) > $(FUNCTION_DIR)/case/mxu_clock_mux.v
	! cmp -s $(CLOCK_MUX_NEW) $(FUNCTION_DIR)/case/mxu_clock_mux.v
	$(call expect_failure,$(call clock_mux_command,$(FUNCTION_DIR)/case/mxu_clock_mux.v $(CLOCK_MUX_OLD)),$(FUNCTION_DIR)/case/clock_mux.log,^FAIL clock mux)
	$(call expect_failure,$(call function_proof,$(FUNCTION_REAL)/case/proof,swapped_mux,$(filter-out %/mxu_clock_mux.v,$(CLOCKROOT_RTL_FILES)) $(FUNCTION_DIR)/case/mxu_clock_mux.v,$(CLOCKROOT_NETLIST),$(FUNCTION_STAGES)),$(FUNCTION_DIR)/case/proof.log,^FAIL function swapped_mux$(comma) not equivalent)

# -----------------------------------------------------------------------------
# Release 1.5 mode change simulation
# -----------------------------------------------------------------------------

# The routed netlist runs from reset through shift, capture and shift at TT,
# SS and FF, with delays written from the routed database and parasitics at
# each corner. MODE_CHANGE_RESULTS names another routed layout, such as release
# 1.4's. The layout files are not prerequisites, so that make never starts a
# layout from here.
MODE_CHANGE_RESULTS      ?= $(CLOCKROOT_RESULTS)
MODE_CHANGE_DIR     := $(BUILD)/checks-$(CLOCKROOT_NAME)/mode_change
MODE_CHANGE_CORNERS ?= TT SS FF
MODE_CHANGE_CASE    := mode_change_retime_rising
MODE_CHANGE_CASE_DB := $(MODE_CHANGE_DIR)/cases/$(MODE_CHANGE_CASE).odb

.PHONY: clockroot-mode-change clockroot-mode-change-case

# Delays, probes and netlist copy of one corner: $(1) database, $(2) folder,
# $(3) corner.
define mode_change_prepare
	@for file in $(1) $(MODE_CHANGE_RESULTS)/6_final.spef $(MODE_CHANGE_RESULTS)/6_final.v; do \
	  test -f $$file || { echo "FAIL layout at $(3): no $$file"; exit 1; }; \
	done
	mkdir -p $(2)
	$(call check_command,scripts/mode_change_sdf.tcl,$(1),CHECK_SPEF=$(MODE_CHANGE_RESULTS)/6_final.spef SDF_CORNER=$(3) \
	    SDF_FILE=$(2)/routed.sdf PROBE_FILE=$(2)/probes.txt) > $(2)/sdf.log 2>&1 \
	    || { echo "FAIL delays at $(3): see $(2)/sdf.log"; tail -5 $(2)/sdf.log; exit 1; }
	python3 -B scripts/mode_change_sim.py --netlist $(MODE_CHANGE_RESULTS)/6_final.v --sdf $(2)/routed.sdf \
	    --probes $(2)/probes.txt --out $(2)
	rm -f $(2)/routed.sdf
endef

clockroot-mode-change: $(addprefix clockroot-mode-change-at-,$(MODE_CHANGE_CORNERS))

clockroot-mode-change-at-%: $(CHECK_SETTINGS_FILE)
	$(call mode_change_prepare,$(MODE_CHANGE_RESULTS)/6_final.odb,$(MODE_CHANGE_DIR)/$*,$*)
	$(call mode_change_run,$(MODE_CHANGE_DIR)/$*,$*)

# The group 3 retiming flop on the rising edge of tap 3 cuts the high pulse
# at a change from shift to capture to half the period less the tap delay.
# The database copy gives the delays of the flop that the netlist copy has.
clockroot-mode-change-case: $(addprefix clockroot-mode-change-case-at-,$(MODE_CHANGE_CORNERS))

$(MODE_CHANGE_CASE_DB): FORCE
	$(call check_edit,$(MODE_CHANGE_RESULTS)/6_final.odb,tests/cases/$(MODE_CHANGE_CASE).tcl,$@)

clockroot-mode-change-case-at-%: $(MODE_CHANGE_CASE_DB) $(CHECK_SETTINGS_FILE)
	$(call mode_change_prepare,$(MODE_CHANGE_CASE_DB),$(MODE_CHANGE_DIR)/cases/$*,$*)
	sed -i -f tests/cases/$(MODE_CHANGE_CASE).sed $(MODE_CHANGE_DIR)/cases/$*/netlist.v
	$(call expect_failure,$(call mode_change_command,$(MODE_CHANGE_DIR)/cases/$*,$*),$(MODE_CHANGE_DIR)/cases/$(MODE_CHANGE_CASE)_$*.log,^FAIL group 3 )

# -----------------------------------------------------------------------------
# Release 1.5 delay through the root muxes
# -----------------------------------------------------------------------------

# The routed layout with its parasitics when it exists, else the clock tree
# with parasitics estimated from placement. An empty SPEF asks for the
# estimate. The databases are not prerequisites, so that a stale stage is
# never rebuilt by a check.
ROOT_DELAY_DATABASE    ?= $(firstword $(wildcard $(CLOCKROOT_RESULTS)/6_final.odb) $(CLOCKROOT_RESULTS)/4_cts.odb)
ROOT_DELAY_SPEF        ?= $(if $(filter %6_final.odb,$(ROOT_DELAY_DATABASE)),$(ROOT_DELAY_DATABASE:.odb=.spef))
ROOT_DELAY_CONSTRAINTS ?= $(CLOCKROOT_CONSTRAINTS)
ROOT_DELAY_DIR         ?= $(BUILD)/checks-clockroot/root_delays
ROOT_DELAY_MODES       := func shift capture
ROOT_DELAY_CORNERS     := SS TT FF

# $(1) database, $(2) SPEF or empty, $(3) constraints, $(4) corner.
root_delay_command      = $(call check_command,scripts/root_mux_delays.tcl,$(1),ROOT_DELAY_SPEF=$(2) ROOT_DELAY_SDC=$(3) ROOT_DELAY_CORNER=$(4))

.PHONY: clockroot-root-delays clockroot-root-delays-case

clockroot-root-delays: $(CHECK_SETTINGS_FILE)
	mkdir -p $(ROOT_DELAY_DIR)
	status=0; \
	for mode in $(ROOT_DELAY_MODES); do \
	  for corner in $(ROOT_DELAY_CORNERS); do \
	    log=$(ROOT_DELAY_DIR)/$${mode}_$$corner.log; \
	    $(call root_delay_command,$(ROOT_DELAY_DATABASE),$(ROOT_DELAY_SPEF),$(ROOT_DELAY_CONSTRAINTS)/mxu_$$mode.sdc,$$corner) > $$log 2>&1 || status=1; \
	    grep -q -E '^(PASS|FAIL) root mux delays' $$log || { echo "FAIL root mux delays $$mode $$corner: no verdict" >> $$log; status=1; }; \
	  done; \
	done; \
	grep -h -E '^(PASS|FAIL) ' $(foreach mode,$(ROOT_DELAY_MODES),$(foreach corner,$(ROOT_DELAY_CORNERS),$(ROOT_DELAY_DIR)/$(mode)_$(corner).log)) \
	    | tee $(ROOT_DELAY_DIR)/summary.txt | grep ' root mux delays '; \
	exit $$status

# Release 1.4 after its clock tree, whose AO22 muxes keep several arcs for
# every edge, must fail in capture at SS.
clockroot-root-delays-case: $(CHECK_SETTINGS_FILE) $(SPARES_RESULTS)/4_cts.odb
	mkdir -p $(ROOT_DELAY_DIR)/cases
	$(call expect_failure,$(call root_delay_command,$(SPARES_RESULTS)/4_cts.odb,,constraints/mxu_capture.sdc,SS),$(ROOT_DELAY_DIR)/cases/release_1_4_capture_SS.log,^FAIL u_test_mux_0 +capture SS: test_clk rise spread)

# -----------------------------------------------------------------------------
# Release 1.5 in continuous integration
# -----------------------------------------------------------------------------

# The clockroot variant runs through placement beside the spares variant,
# whose floorplan and placement scripts it does not share: the constraint,
# macro and supply check on the globally placed database, the early
# sign-off, the floorplan and scan check and the spare cell check with its
# bad inputs on the placed one, through the release 1.5 copies.
CLOCKROOT_GLOBAL_PLACED := $(CLOCKROOT_RESULTS)/3_3_place_gp.odb
CLOCKROOT_PLACED_DEF := $(BUILD)/ci/$(CLOCKROOT_NAME)_3_place.def
CLOCKROOT_CI_DIR   := $(BUILD)/ci/checks-$(CLOCKROOT_NAME)

.PHONY: clockroot-check-placed clockroot-signoff-early clockroot-check-placed-layout clockroot-signoff-function

clockroot-check-placed: $(CLOCKROOT_RESULTS)/3_place.odb
	$(call placed_check,$(CLOCKROOT_GLOBAL_PLACED),$(CLOCKROOT_FUNC_SDC),$(BUILD)/ci/$(CLOCKROOT_NAME)_check_placed.log)

$(CLOCKROOT_PLACED_DEF): $(CLOCKROOT_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	$(call write_layout_def,$<,$@)

clockroot-signoff-early: $(CLOCKROOT_PLACED_DEF) signoff/mxu-clock-root.offsets.toml $(CLOCKROOT_DESIGN) $(CLOCKROOT_NETLIST)
	signoff run signoff/mxu-clock-root.toml --early $(CLOCKROOT_PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early-$(CLOCKROOT_NAME)

clockroot-check-placed-layout: $(CLOCKROOT_RESULTS)/3_place.odb $(CHECK_SETTINGS_FILE)
	status=0; \
	$(MAKE) --no-print-directory clockroot-check-floorplan clockroot-check-spares CLOCKROOT_CHECK_DIR=$(CLOCKROOT_CI_DIR) \
	    CLOCKROOT_LAYOUT_DB=$(CLOCKROOT_RESULTS)/3_place.odb || status=1; \
	$(MAKE) --no-print-directory $(addprefix clockroot-case-,$(SPARES_CASES) spares_release_1_0 spares_chains_missing \
	    spares_chains_unparsed) CLOCKROOT_CHECK_DIR=$(CLOCKROOT_CI_DIR) CLOCKROOT_CASE_DIR=$(CLOCKROOT_CI_DIR)/cases \
	    CLOCKROOT_LAYOUT_DB=$(CLOCKROOT_RESULTS)/3_place.odb || status=1; \
	exit $$status

# The function checks of release 1.5 for continuous integration.
clockroot-signoff-function: $(CLOCKROOT_DESIGN)
	signoff run signoff/mxu-clock-root.toml --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci-function-$(CLOCKROOT_NAME)

# -----------------------------------------------------------------------------
# Release 1.5 sign-off and views
# -----------------------------------------------------------------------------

# The release 1.5 layout goes through the sign-off run of each workload and
# the own checks, against its own configuration, whose frozen check compares
# it with the routed release 1.1 layout.
CLOCKROOT_SIGNOFF  := $(BUILD)/signoff/mxu-clock-root
SIGNOFF_RECORD_CLOCKROOT ?= 1

.PHONY: signoff-clockroot clockroot-signoff clockroot-handoff clockroot-picture

signoff-clockroot: $(CLOCKROOT_LAYOUT_FILES)
	status=0; \
	signoff run signoff/mxu-clock-root.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD_CLOCKROOT),--record) \
	    --out $(CLOCKROOT_SIGNOFF) || status=1; \
	signoff run signoff/mxu-clock-root-shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(CLOCKROOT_SIGNOFF)-shift || status=1; \
	$(MAKE) --no-print-directory clockroot-checks || status=1; \
	exit $$status

# Release 1.5 alone, for its closure runs from a clean checkout.
clockroot-signoff: signoff-clockroot

# Views of release 1.5 from its own constraints, whose abstract must equal
# that of release 1.0, and the list of its spare cells.
CLOCKROOT_HANDOFF_DIR := $(BUILD)/handoff-$(CLOCKROOT_NAME)

clockroot-handoff: $(CLOCKROOT_LAYOUT_FILES) $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/mxu.lef
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(CLOCKROOT_RESULTS) HANDOFF_DIR=$(CLOCKROOT_HANDOFF_DIR) \
	    HANDOFF_CONSTRAINTS=$(CLOCKROOT_CONSTRAINTS) \
	    IR_DIR_func=$(CLOCKROOT_SIGNOFF)/ir IR_DIR_shift=$(CLOCKROOT_SIGNOFF)-shift/ir IR_START_DEF=$(ECO_RESULTS)/6_final.def
	python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef $(CLOCKROOT_HANDOFF_DIR)/mxu.lef --macro $(TOP) \
	    | tee $(CLOCKROOT_HANDOFF_DIR)/lef_compare.log
	$(call expect_failure,sed -f tests/cases/handoff_lef_pin.sed $(CLOCKROOT_HANDOFF_DIR)/mxu.lef \
	    | python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef /dev/stdin --macro $(TOP),$(CLOCKROOT_HANDOFF_DIR)/lef_pin_case.log,^FAIL pin core_clk)
	$(MAKE) --no-print-directory clockroot-spare-list CLOCKROOT_LIST_FILE=$(CLOCKROOT_HANDOFF_DIR)/mxu_spare_cells.csv

# Picture of the routed release 1.5 layout with its spare islands boxed.
CLOCKROOT_PICTURE  := $(CLOCKROOT_BACKEND)/layout_clockroot.png

clockroot-picture: $(CLOCKROOT_PICTURE)

$(CLOCKROOT_PICTURE): $(CLOCKROOT_RESULTS)/6_final.gds scripts/picture_spares.py
	$(MAKE) --no-print-directory clockroot-spare-list CLOCKROOT_LIST_FILE=$(CLOCKROOT_BACKEND)/spare_cells.csv
	$(PYTHON_EXE) -B scripts/picture_spares.py --gds $(CLOCKROOT_RESULTS)/6_final.gds --def $(CLOCKROOT_RESULTS)/6_final.def \
	    --list $(CLOCKROOT_BACKEND)/spare_cells.csv --lyp $(PICTURE_PLATFORM)/KLayout/asap7.lyp \
	    --macro-lef $(foreach macro,$(MACROS),$(PICTURE_PLATFORM)/lef/$(macro).lef) --output $@

# =============================================================================
# Release 1.5.1: load packet flag and job end, a metal revision of release 1.5
# =============================================================================

# The repair patch applies on top of the patches of releases 1.1, 1.4.1 and
# 1.5 to a copy of rtl/, tb/ and design.json, whose paths then point into
# the copy. The earlier releases' sources stay as they are.
REPAIR_NAME        := reset_repair
REPAIR_PATCH_DIR   := eco/$(REPAIR_NAME)
REPAIR_BUILD       := $(BUILD)/eco/$(REPAIR_NAME)
REPAIR_SOURCES     := $(REPAIR_BUILD)/src
REPAIR_STAGE       := $(REPAIR_BUILD)/stage
REPAIR_DESIGN      := $(REPAIR_BUILD)/design.json
REPAIR_RTL_FILES    = $(patsubst rtl/%,$(REPAIR_SOURCES)/rtl/%,$(RTL_FILES))
REPAIR_SIM_DIR     := $(REPAIR_BUILD)/sim
REPAIR_SIM_RUNS    := $(IRQ_SIM_RUNS) reset_repair

.PHONY: repair-sources repair-synth repair-sim

repair-sources: $(REPAIR_DESIGN)

$(REPAIR_SOURCES)/rtl.stamp: $(RTL_FILES) $(ECO_PATCH_DIR)/rtl.patch $(IRQ_PATCH_DIR)/rtl.patch $(CLOCKROOT_PATCH_DIR)/rtl.patch \
                             $(REPAIR_PATCH_DIR)/rtl.patch
	rm -rf $(REPAIR_STAGE)/rtl
	mkdir -p $(REPAIR_STAGE) $(REPAIR_SOURCES)/rtl
	cp -r rtl $(REPAIR_STAGE)/
	patch -d $(REPAIR_STAGE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH_DIR)/rtl.patch
	patch -d $(REPAIR_STAGE) -p1 -s --no-backup-if-mismatch < $(IRQ_PATCH_DIR)/rtl.patch
	patch -d $(REPAIR_STAGE) -p1 -s --no-backup-if-mismatch < $(CLOCKROOT_PATCH_DIR)/rtl.patch
	patch -d $(REPAIR_STAGE) -p1 -s --no-backup-if-mismatch < $(REPAIR_PATCH_DIR)/rtl.patch
	rsync -rc --delete $(REPAIR_STAGE)/rtl/ $(REPAIR_SOURCES)/rtl/
	touch $@

$(REPAIR_DESIGN): $(REPAIR_SOURCES)/rtl.stamp $(wildcard tb/*) design.json $(ECO_PATCH_DIR)/tb.patch $(IRQ_PATCH_DIR)/tb.patch \
                  $(REPAIR_PATCH_DIR)/tb.patch
	rm -rf $(REPAIR_STAGE)/tb $(REPAIR_STAGE)/design.json
	cp -r tb design.json $(REPAIR_STAGE)/
	patch -d $(REPAIR_STAGE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH_DIR)/tb.patch
	patch -d $(REPAIR_STAGE) -p1 -s --no-backup-if-mismatch < $(IRQ_PATCH_DIR)/tb.patch
	patch -d $(REPAIR_STAGE) -p1 -s --no-backup-if-mismatch < $(REPAIR_PATCH_DIR)/tb.patch
	mkdir -p $(REPAIR_SOURCES)/tb
	rsync -rc --delete $(REPAIR_STAGE)/tb/ $(REPAIR_SOURCES)/tb/
	sed -e 's#"rtl/#"$(REPAIR_SOURCES)/rtl/#' -e 's#"tb/#"$(REPAIR_SOURCES)/tb/#' $(REPAIR_STAGE)/design.json > $@

$(REPAIR_RTL_FILES): $(REPAIR_SOURCES)/rtl.stamp ;

repair-sim: $(REPAIR_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DIR=$(REPAIR_SIM_DIR) SIM_RUNS="$(REPAIR_SIM_RUNS)" \
	    SIM_SOURCES="$(sort $(wildcard models/*.v)) $(REPAIR_RTL_FILES) $(REPAIR_SOURCES)/tb/mxu_tb_pkg.sv $(REPAIR_SOURCES)/tb/mxu_tb.sv"

# The change is derived as release 1.5's layout netlist was made: the RTL
# without the clock root patch is synthesized and its root muxes replaced.
REPAIR_MAP_SOURCES := $(REPAIR_BUILD)/map_src
REPAIR_SYNTH_NETLIST := $(REPAIR_BUILD)/synth/mxu.v
REPAIR_NETLIST     := $(REPAIR_BUILD)/netlist/mxu.v

$(REPAIR_MAP_SOURCES)/rtl.stamp: $(REPAIR_SOURCES)/rtl.stamp rtl/mxu_clock_mux.v
	rm -rf $(REPAIR_MAP_SOURCES)/rtl
	mkdir -p $(REPAIR_MAP_SOURCES)
	cp -r $(REPAIR_SOURCES)/rtl $(REPAIR_MAP_SOURCES)/
	cp rtl/mxu_clock_mux.v $(REPAIR_MAP_SOURCES)/rtl/mxu_clock_mux.v
	touch $@

repair-synth: $(REPAIR_NETLIST)

$(REPAIR_SYNTH_NETLIST): $(REPAIR_MAP_SOURCES)/rtl.stamp $(FUNC_SDC) tools/synth.tcl
	$(call synthesize_copy,$(REPAIR_MAP_SOURCES),$@)

# Synthesis names a register after its inferred type. The flag's register
# loses its synchronous clear in the repaired RTL, so it takes the name
# that it has in the layout, where the instance stays.
$(REPAIR_NETLIST): $(REPAIR_SYNTH_NETLIST) scripts/clockroot_netlist.py
	mkdir -p $(dir $@)
	python3 -B scripts/clockroot_netlist.py $(REPAIR_SYNTH_NETLIST) $@
	sed -i 's/u_load\.mid_packet\$$_DFF_P_ /u_load.mid_packet$$_SDFF_PP0_ /' $@
	grep -c 'u_load\.mid_packet\$$_SDFF_PP0_ ' $@

# -----------------------------------------------------------------------------
# Release 1.5.1 logic change on the spare cells
# -----------------------------------------------------------------------------

# The repaired netlist is compared with release 1.5's layout netlist and
# with its routed layout, and the change is mapped onto free spare gates.
# The edit and route scripts of release 1.4.1 apply it, with the estimate
# written down before the derivation.
REPAIR_LOGIC       := $(REPAIR_BUILD)/logic
REPAIR_CHANGE      := $(REPAIR_LOGIC)/change.json
REPAIR_ESTIMATE    := --estimate-flops 0 --estimate-gates 6
REPAIR_LOGIC_COMMAND = . $(CHECK_SETTINGS_FILE) && python3 -B scripts/spare_change.py \
                        --patched $(REPAIR_NETLIST) --lef $$SC_LEF $$ADDITIONAL_LEFS --liberty $(SYNTH_LIBS)

.PHONY: repair-logic repair-logic-case repair-edit repair-edit-check

repair-logic: $(REPAIR_CHANGE)

$(REPAIR_CHANGE): $(CLOCKROOT_NETLIST) $(REPAIR_NETLIST) $(CLOCKROOT_RESULTS)/6_final.def scripts/spare_change.py \
                  scripts/eco_logic.py $(CHECK_SETTINGS_FILE)
	mkdir -p $(dir $@)
	$(REPAIR_LOGIC_COMMAND) --frozen $(CLOCKROOT_NETLIST) --layout $(CLOCKROOT_RESULTS)/6_final.v \
	    --def $(CLOCKROOT_RESULTS)/6_final.def --prefix $(REPAIR_NAME) $(REPAIR_ESTIMATE) --output $@ \
	    > $(REPAIR_LOGIC)/change.log || { cat $(REPAIR_LOGIC)/change.log; rm -f $@; false; }
	grep -E "^(Changed|Random|Exact|Estimate|Derived|PASS)" $(REPAIR_LOGIC)/change.log

# Without a free spare gate of the kinds that the change takes, it has no
# place.
repair-logic-case: $(CLOCKROOT_NETLIST) $(REPAIR_NETLIST) $(CLOCKROOT_RESULTS)/6_final.def tests/cases/spare_change_no_gates.sed \
                   $(CHECK_SETTINGS_FILE)
	mkdir -p $(REPAIR_LOGIC)/cases
	sed -f tests/cases/spare_change_no_gates.sed $(CLOCKROOT_RESULTS)/6_final.v > $(REPAIR_LOGIC)/cases/no_gates.v
	$(call expect_failure,$(REPAIR_LOGIC_COMMAND) --frozen $(CLOCKROOT_NETLIST) --layout $(REPAIR_LOGIC)/cases/no_gates.v \
	    --def $(CLOCKROOT_RESULTS)/6_final.def --prefix $(REPAIR_NAME) $(REPAIR_ESTIMATE) \
	    --output $(REPAIR_LOGIC)/cases/no_gates.json,$(REPAIR_LOGIC)/cases/no_gates.log,^FAIL no free spare)

# -----------------------------------------------------------------------------
# Release 1.5.1 metal edit
# -----------------------------------------------------------------------------

REPAIR_WORK        := $(BUILD)/backend/$(REPAIR_NAME)
REPAIR_EDIT        := $(REPAIR_WORK)/edit.odb
REPAIR_EDIT_NETLIST := $(REPAIR_WORK)/edit.v
REPAIR_PROOF_NETLIST := $(REPAIR_WORK)/edit_proof.v

repair-edit: $(REPAIR_EDIT)

$(REPAIR_EDIT): $(CLOCKROOT_RESULTS)/6_final.def $(REPAIR_CHANGE) flow/irq_mask_edit.tcl
	mkdir -p $(REPAIR_WORK)
	ECO_INPUT=$(CLOCKROOT_RESULTS)/6_final.odb ECO_CHANGE=$(REPAIR_CHANGE:.json=.txt) ECO_REPORT=$(REPAIR_WORK)/edit.rpt \
	ECO_OUTPUT=$@ ECO_NETLIST=$(REPAIR_EDIT_NETLIST) \
	    $(call layout_script,flow/irq_mask_edit.tcl,$(REPAIR_WORK)/edit.log)
	grep -E "^(Start|New nets|Rewired|Nets)" $(REPAIR_WORK)/edit.rpt

$(REPAIR_EDIT_NETLIST): $(REPAIR_EDIT)

# The netlist of the edited database against the repaired netlist, and the
# copy that the proof reads. The proof takes the stages of the repaired
# synthesis as hints, and stops undecided unless the flag's register has
# the name that this synthesis gave it.
repair-edit-check: $(REPAIR_PROOF_NETLIST)

$(REPAIR_PROOF_NETLIST): $(REPAIR_EDIT_NETLIST) $(REPAIR_NETLIST) scripts/spare_change.py
	$(REPAIR_LOGIC_COMMAND) --edited $(REPAIR_EDIT_NETLIST) --change $(REPAIR_CHANGE) --proof-netlist $@ \
	    > $(REPAIR_WORK)/check.log || { cat $(REPAIR_WORK)/check.log; rm -f $@; false; }
	cat $(REPAIR_WORK)/check.log
	sed -i 's/u_load\.mid_packet\$$_SDFF_PP0_ /u_load.mid_packet$$_DFF_P_ /' $@
	grep -c 'u_load\.mid_packet\$$_DFF_P_ ' $@

# -----------------------------------------------------------------------------
# Release 1.5.1 routing and final database
# -----------------------------------------------------------------------------

# As in release 1.4.1, the router draws only the nets that the edit took
# up, on the signal layers up to M5, and every mask above stays.
REPAIR_TOP_LAYER   := M5
REPAIR_HELD_MASKS  := M6 M7 M8 M9 V5 V6 V7 V8 V9
REPAIR_ROUTED      := $(REPAIR_WORK)/routed.odb
REPAIR_RESULTS     := $(CLOCKROOT_FLOW_WORK)/results/asap7/$(TOP)/$(REPAIR_NAME)
REPAIR_ECO_ENV      = . $(CLOCKROOT_ECO_DIR)/settings.sh && ECO_REPORTS=$(REPAIR_WORK) MXU_FLOW=$(CURDIR)/flow \
                      MXU_CONSTRAINTS=$(CURDIR)/$(CLOCKROOT_CONSTRAINTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
repair_step         = $(call variant_flow_make_sdc,$(CLOCKROOT_CONFIG),$(CLOCKROOT_FLOW_WORK),$(REPAIR_NAME),$(REPAIR_NETLIST),$(CLOCKROOT_FUNC_SDC)) $(1)

.PHONY: repair-route repair-final repair-masks

repair-route: $(REPAIR_ROUTED)

$(REPAIR_ROUTED): $(REPAIR_EDIT) flow/irq_mask_route.tcl flow/global_route.tcl
	$(REPAIR_ECO_ENV) ECO_TOP_LAYER=$(REPAIR_TOP_LAYER) ECO_INPUT=$(REPAIR_EDIT) ECO_OUTPUT=$@ \
	    $(call layout_script,flow/irq_mask_route.tcl,$(REPAIR_WORK)/route.log)
	grep -E "DRT-0199" $(REPAIR_WORK)/route.log | tail -1

repair-final: $(REPAIR_RESULTS)/6_final.gds

$(REPAIR_RESULTS)/6_final.def: $(REPAIR_ROUTED) flow/final.tcl
	mkdir -p $(REPAIR_RESULTS)
	cp $(REPAIR_ROUTED) $(REPAIR_RESULTS)/5_route.odb
	cp $(CLOCKROOT_RESULTS)/5_route.sdc $(REPAIR_RESULTS)/5_route.sdc
	cp $(CLOCKROOT_CHAINS) $(REPAIR_RESULTS)/mxu_scan_chains.txt
	$(call repair_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(REPAIR_RESULTS)/6_final.gds: $(REPAIR_RESULTS)/6_final.def
	$(call repair_step,do-gds)

$(REPAIR_RESULTS)/6_final.odb: $(REPAIR_RESULTS)/6_final.def

repair-masks: $(REPAIR_RESULTS)/6_final.def scripts/wire_layers.py
	python3 -B scripts/wire_layers.py $(CLOCKROOT_RESULTS)/6_final.def $(REPAIR_RESULTS)/6_final.def --held $(REPAIR_HELD_MASKS) \
	    | tee $(REPAIR_WORK)/masks.txt
	$(call expect_failure,python3 -B scripts/wire_layers.py $(CLOCKROOT_RESULTS)/6_final.def $(REPAIR_RESULTS)/6_final.def \
	    --held M1,$(REPAIR_WORK)/masks_case.log,^FAIL masks)

# -----------------------------------------------------------------------------
# Release 1.5.1 function
# -----------------------------------------------------------------------------

# The repaired RTL is proved against the netlist of the edited database in
# functional mode, as release 1.4.1's edit was, with the stages of its
# synthesis as hints. The release 1.5 RTL must fail against it.
REPAIR_EQ_REAL      = $(realpath $(REPAIR_BUILD))/equivalence

.PHONY: repair-equivalence repair-equivalence-case repair-equivalence-proof

repair-equivalence: $(REPAIR_PROOF_NETLIST) $(REPAIR_RTL_FILES)
	$(MAKE) --no-print-directory repair-equivalence-proof

repair-equivalence-case: $(REPAIR_PROOF_NETLIST) $(CLOCKROOT_RTL_FILES)
	mkdir -p $(REPAIR_BUILD)/equivalence_case
	$(call expect_failure,$(MAKE) --no-print-directory repair-equivalence-proof REPAIR_PROOF_RTL="$(CLOCKROOT_RTL_FILES)" \
	    REPAIR_EQ_REAL=$(realpath $(REPAIR_BUILD))/equivalence_case,$(REPAIR_BUILD)/equivalence_case.log,NOT-EQUIVALENT)

REPAIR_PROOF_RTL    = $(REPAIR_RTL_FILES)

repair-equivalence-proof: RTL_FILES := $(REPAIR_PROOF_RTL)
repair-equivalence-proof: SYNTH_DIR := $(REPAIR_BUILD)/synth
repair-equivalence-proof: EQ_NETLIST := $(REPAIR_PROOF_NETLIST)
repair-equivalence-proof: EQ_REAL = $(REPAIR_EQ_REAL)
repair-equivalence-proof:
	$(equivalence)

# The new testbench run on the release 1.5 RTL must fail.
repair-sim-case: $(REPAIR_DESIGN) $(CLOCKROOT_RTL_FILES)
	mkdir -p $(REPAIR_SIM_DIR)
	$(call expect_failure,$(MAKE) --no-print-directory sim SIM_DIR=$(REPAIR_SIM_DIR)/case SIM_RUNS="reset_repair" \
	    SIM_SOURCES="$(sort $(wildcard models/*.v)) $(CLOCKROOT_RTL_FILES) $(REPAIR_SOURCES)/tb/mxu_tb_pkg.sv $(REPAIR_SOURCES)/tb/mxu_tb.sv",$(REPAIR_SIM_DIR)/case.log,BENCH FAIL)

# -----------------------------------------------------------------------------
# Release 1.5.1 sign-off, checks and views
# -----------------------------------------------------------------------------

# The metal revision goes through the sign-off run of each workload and
# the own checks of release 1.5 on its layout, with the spare cells that
# the change took into use, the masks, the rewired paths and the proof.
REPAIR_CHECK_DIR   := $(BUILD)/checks-$(REPAIR_NAME)
REPAIR_SIGNOFF     := $(BUILD)/signoff/mxu-reset-repair
REPAIR_CHAINS      := $(REPAIR_RESULTS)/mxu_scan_chains.txt
REPAIR_LAYOUT_FILES := $(REPAIR_RESULTS)/6_final.gds $(REPAIR_NETLIST) $(REPAIR_DESIGN) signoff/mxu.sources.toml \
                      signoff/mxu-clock-root.offsets.toml $(CLOCKROOT_RESULTS)/6_final.def
REPAIR_CHECK_VARIABLES := CLOCKROOT_RESULTS=$(REPAIR_RESULTS) CLOCKROOT_CHECK_DIR=$(REPAIR_CHECK_DIR) \
                      CLOCKROOT_LAYOUT_DB=$(REPAIR_RESULTS)/6_final.odb CLOCKROOT_LAYOUT_SPEF=$(REPAIR_RESULTS)/6_final.spef \
                      CLOCKROOT_CHAINS=$(REPAIR_CHAINS) CLOCKROOT_RTL_FILES="$(REPAIR_RTL_FILES)" \
                      ROOT_DELAY_DIR=$(REPAIR_CHECK_DIR)/root_delays MODE_CHANGE_DIR=$(REPAIR_CHECK_DIR)/mode_change
SIGNOFF_RECORD_REPAIR ?= 1

.PHONY: signoff-repair repair-signoff repair-checks repair-check-spares repair-hold-cells repair-paths repair-handoff \
        repair-picture repair-signoff-function

repair-checks: $(REPAIR_LAYOUT_FILES) $(REPAIR_CHANGE)
	status=0; \
	for target in clockroot-check-floorplan clockroot-measure-delay-line clockroot-clock-trees clockroot-reset-mask \
	              clockroot-root-arcs-routed clockroot-root-delays clockroot-mode-change; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target $(REPAIR_CHECK_VARIABLES) || { echo "=== $$target: FAIL"; status=1; }; \
	done; \
	for target in repair-check-spares repair-hold-cells repair-masks repair-paths repair-logic-case repair-equivalence \
	              repair-equivalence-case repair-sim-case; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "=== $$target: FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift-sim reset-x-check CHECK_DIR=$(REPAIR_CHECK_DIR) \
	    SCAN_CHAINS=$(REPAIR_CHAINS) SIM_NETLIST=$(REPAIR_RESULTS)/6_final.v RESET_X_RTL="$(REPAIR_RTL_FILES)" || status=1; \
	exit $$status

repair-check-spares: $(CHECK_SETTINGS_FILE)
	mkdir -p $(REPAIR_CHECK_DIR)
	$(call check_layout,scripts/clockroot_check_spares.tcl,$(REPAIR_RESULTS)/6_final.odb,CHECK_CHAINS=$(REPAIR_CHAINS) \
	    CHECK_USED_SPARES=$(REPAIR_CHANGE:.json=.txt),$(REPAIR_CHECK_DIR)/spares.log)

# Hold cells and port buffers sized for hold, against the budget of
# release 1.5, whose bad input runs with the release 1.5 checks.
repair-hold-cells: $(CHECK_SETTINGS_FILE)
	mkdir -p $(REPAIR_CHECK_DIR)
	status=0; \
	$(HOLD_CELL_COUNT) --netlist $(REPAIR_RESULTS)/6_final.v > $(REPAIR_CHECK_DIR)/hold_cells.txt || status=1; \
	cat $(REPAIR_CHECK_DIR)/hold_cells.txt; \
	. $(CHECK_SETTINGS_FILE) && python3 -B scripts/port_hold_buffers.py --netlist $(REPAIR_RESULTS)/6_final.v \
	    --lef $$SC_LEF $$ADDITIONAL_LEFS --hold-table $(REPAIR_CHECK_DIR)/hold_cells.txt \
	    > $(REPAIR_CHECK_DIR)/port_hold_buffers.txt || status=1; \
	cat $(REPAIR_CHECK_DIR)/port_hold_buffers.txt; \
	python3 -B scripts/hold_budget.py --table $(REPAIR_CHECK_DIR)/port_hold_buffers.txt \
	    --netlist $(REPAIR_RESULTS)/6_final.v $(CLOCKROOT_HOLD_BUDGET) || status=1; \
	exit $$status

# Setup, hold and slew of every rewired net, in func and capture at SS and
# FF, against the release's goals. It must fail where the hold margin asked
# is over what a rewired path has.
repair-paths: $(REPAIR_RESULTS)/6_final.odb $(REPAIR_CHANGE) scripts/irq_paths.tcl $(CHECK_SETTINGS_FILE)
	mkdir -p $(REPAIR_CHECK_DIR)/paths
	status=0; \
	for run in $(IRQ_PATH_RUNS); do \
	  mode=$$(echo $$run | cut -d: -f1); corner=$$(echo $$run | cut -d: -f2); lib=$$(echo $$run | cut -d: -f3); \
	  . $(CHECK_SETTINGS_FILE) && eval libs=\"\$$$${lib}_NLDM_LIB_FILES \$$ADDITIONAL_LIBS\"; \
	  PATHS_LIBS="$$libs" PATHS_DATABASE=$(REPAIR_RESULTS)/6_final.odb PATHS_SPEF=$(REPAIR_RESULTS)/6_final.spef \
	  PATHS_SDC=$(CLOCKROOT_CONSTRAINTS)/mxu_$$mode.sdc PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SETUP_MARGIN_PS=40 \
	  PATHS_HOLD_MARGIN_PS=6 PATHS_CHANGE=$(REPAIR_CHANGE:.json=.txt) \
	      $(call layout_script,scripts/irq_paths.tcl,$(REPAIR_CHECK_DIR)/paths/$${mode}_$$corner.log) || status=1; \
	  grep -E "^(PASS|FAIL) paths" $(REPAIR_CHECK_DIR)/paths/$${mode}_$$corner.log; \
	done; \
	. $(CHECK_SETTINGS_FILE) && libs="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"; \
	if PATHS_LIBS="$$libs" PATHS_DATABASE=$(REPAIR_RESULTS)/6_final.odb PATHS_SPEF=$(REPAIR_RESULTS)/6_final.spef \
	  PATHS_SDC=$(CLOCKROOT_CONSTRAINTS)/mxu_func.sdc PATHS_MODE=func PATHS_CORNER=FF PATHS_SETUP_MARGIN_PS=40 \
	  PATHS_HOLD_MARGIN_PS=100 PATHS_CHANGE=$(REPAIR_CHANGE:.json=.txt) \
	      $(call layout_script,scripts/irq_paths.tcl,$(REPAIR_CHECK_DIR)/paths/case_hold_margin.log); then \
	  echo "repair-paths: a hold margin of 100 ps passed, a failure was expected"; status=1; \
	else grep -E "^FAIL paths" $(REPAIR_CHECK_DIR)/paths/case_hold_margin.log || status=1; fi; \
	exit $$status

signoff-repair: $(REPAIR_LAYOUT_FILES)
	status=0; \
	signoff run signoff/mxu-reset-repair.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD_REPAIR),--record) \
	    --out $(REPAIR_SIGNOFF) || status=1; \
	signoff run signoff/mxu-reset-repair-shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(REPAIR_SIGNOFF)-shift || status=1; \
	$(MAKE) --no-print-directory repair-checks || status=1; \
	exit $$status

# Release 1.5.1 alone, with every layout that it needs.
repair-signoff: signoff-repair

# The function checks of release 1.5.1 for continuous integration.
repair-signoff-function: $(REPAIR_DESIGN)
	signoff run signoff/mxu-reset-repair.toml --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci-function-$(REPAIR_NAME)

# Views of release 1.5.1 from the release 1.5 constraints, whose abstract
# must equal that of release 1.0, and its spare cell list.
REPAIR_HANDOFF_DIR := $(BUILD)/handoff-$(REPAIR_NAME)

repair-handoff: $(REPAIR_LAYOUT_FILES) $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/mxu.lef
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(REPAIR_RESULTS) HANDOFF_DIR=$(REPAIR_HANDOFF_DIR) \
	    HANDOFF_CONSTRAINTS=$(CLOCKROOT_CONSTRAINTS) \
	    IR_DIR_func=$(REPAIR_SIGNOFF)/ir IR_DIR_shift=$(REPAIR_SIGNOFF)-shift/ir IR_START_DEF=$(CLOCKROOT_RESULTS)/6_final.def
	python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef $(REPAIR_HANDOFF_DIR)/mxu.lef --macro $(TOP) \
	    | tee $(REPAIR_HANDOFF_DIR)/lef_compare.log
	$(call expect_failure,sed -f tests/cases/handoff_lef_pin.sed $(REPAIR_HANDOFF_DIR)/mxu.lef \
	    | python3 -B scripts/compare_lef.py $(HANDOFF_DIR)/mxu.lef /dev/stdin --macro $(TOP),$(REPAIR_HANDOFF_DIR)/lef_pin_case.log,^FAIL pin core_clk)
	$(MAKE) --no-print-directory clockroot-spare-list CLOCKROOT_LAYOUT_DB=$(REPAIR_RESULTS)/6_final.odb \
	    CLOCKROOT_LIST_FILE=$(REPAIR_HANDOFF_DIR)/mxu_spare_cells.csv

# Picture of the routed release 1.5.1 layout with its spare islands boxed.
REPAIR_PICTURE     := $(REPAIR_WORK)/layout_reset_repair.png

repair-picture: $(REPAIR_PICTURE)

$(REPAIR_PICTURE): $(REPAIR_RESULTS)/6_final.gds scripts/picture_spares.py
	$(MAKE) --no-print-directory clockroot-spare-list CLOCKROOT_LAYOUT_DB=$(REPAIR_RESULTS)/6_final.odb \
	    CLOCKROOT_LIST_FILE=$(REPAIR_WORK)/spare_cells.csv
	$(PYTHON_EXE) -B scripts/picture_spares.py --gds $(REPAIR_RESULTS)/6_final.gds --def $(REPAIR_RESULTS)/6_final.def \
	    --list $(REPAIR_WORK)/spare_cells.csv --lyp $(PICTURE_PLATFORM)/KLayout/asap7.lyp \
	    --macro-lef $(foreach macro,$(MACROS),$(PICTURE_PLATFORM)/lef/$(macro).lef) --output $@
