# =============================================================================
# checks.mk
# Tool command lines of the project's own checks
# =============================================================================

CHECK_THREADS      := 4

# -----------------------------------------------------------------------------
# Layout scripts
# -----------------------------------------------------------------------------

# A script on a database, with the flow settings in the environment: $(1)
# script, $(2) database, $(3) more variables for the script.
check_command       = . $(CHECK_SETTINGS_FILE) && CHECK_DB=$(2) $(3) \
                        $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) $(1)

# The banner, library and INFO or WARNING lines stay in the log.
LAYOUT_NOISE       := ^(generated-by|read |\[INFO|\[WARNING)

# The same, with the script's own lines shown: $(4) log.
check_layout        = $(call check_command,$(1),$(2),$(3)) > $(4) 2>&1; \
                      status=$$?; grep -v -E '$(LAYOUT_NOISE)' $(4); exit $$status

# A database edited by a test case: $(1) database, $(2) edit, $(3) result.
define check_edit
	mkdir -p $(dir $(3))
	printf '%s\n' "read_db $(1)" "source $(2)" "write_db $(3)" > $(3).tcl
	$(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) $(3).tcl > $(3).log 2>&1 || (tail -5 $(3).log; false)
endef

# Netlist of a database for the simulations: $(1) database, $(2) netlist.
define check_netlist
	mkdir -p $(dir $(2))
	printf '%s\n' "read_db $(1)" "write_verilog -remove_cells {TAPCELL*} $(2)" > $(2).tcl
	$(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) $(2).tcl > $(2).log 2>&1 || (tail -5 $(2).log; false)
endef

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

SIM_KIT_MODELS      = $(foreach model,$(SIM_CELL_MODELS),-v $(model))

# Scan shift run on the files that the generator wrote: $(1) folder.
scan_shift_command  = $(POPPY) sim --top scan_shift_tb --threads $(CHECK_THREADS) +notimingchecks \
                        $(SIM_KIT_MODELS) $(MACRO_MODELS) $(1)/netlist.v $(1)/scan_shift_tb.sv

# Four-state reset run: $(1) design sources, $(2) more options.
reset_x_command     = $(POPPY) sim --top reset_x_tb --threads $(CHECK_THREADS) -nospecify $(2) \
                        $(SIM_KIT_MODELS) $(MACRO_MODELS) $(1) tests/reset_x_tb.sv

# Four-state check of MASK_ALL after reset, release 1.4.1: $(1) design
# sources.
reset_mask_command  = $(POPPY) sim --top reset_x_mask_tb --threads $(CHECK_THREADS) -nospecify \
                        $(SIM_KIT_MODELS) $(MACRO_MODELS) $(1) tests/reset_x_mask_tb.sv

# A bench passes on exit 0 and its own pass line: $(1) command, $(2) log,
# $(3) the bench's line prefix.
bench_run           = $(1) > $(2) 2>&1; status=$$?; grep -E '^($(3)|MISMATCH|UNKNOWN|SCAN_OUT|ERROR)' $(2); \
                      test $$status -eq 0 && grep -q '^$(3) PASS' $(2)
