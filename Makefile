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
                      reset_core reset_ctrl registers ring shift

PLACED_NETLIST     := $(FLOW_RESULTS)/3_place.v
EQ_NETLIST         ?= $(PLACED_NETLIST)
EQ_CLOCKS          := core_clk ctrl_clk test_clk
EQ_LIBS             = $(SYNTH_LIBS)

.PHONY: all synth floorplan place sim equivalence clean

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

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(call flow_step,do-2_3_floorplan_tapcell)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(call flow_step,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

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

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(call flow_step,do-3_5_place_dp do-3_place do-3_place.sdc)

$(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb
	$(call write_layout_netlist,$<,$@)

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
