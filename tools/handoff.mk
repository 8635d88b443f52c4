# =============================================================================
# handoff.mk
# Tool command lines of the hand-off views and drop maps
# =============================================================================

HANDOFF_THREADS    ?= 1

# laypnr times the inputs of a gate that carry one signal as switching
# together, and OpenSTA, which signs off, one at a time. Left so, the models
# read up to 13 ps apart from flat timing at such inputs.
HANDOFF_TIMER      := set_joint_inputs 0

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

HANDOFF_SETTING_NAMES := TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS SET_RC_TCL RCX_RULES \
                         WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES

# The settings as shell assignments: $(1) file.
define handoff_settings
	mkdir -p $(dir $(1))
	$(FLOW_MAKE) $(addprefix print-,$(HANDOFF_SETTING_NAMES)) > $(1).raw
	sed -n "s/^\([A-Z0-9_]*\): \(.*\)$$/export \1='\2'/p" $(1).raw > $(1)
endef

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# A script in a layout session with the settings in the environment: $(1)
# script, $(2) log, $(3) more variables for the script.
handoff_layout      = . $(HANDOFF_SETTINGS) && $(3) HANDOFF_TIMER="$(HANDOFF_TIMER)" \
                        $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 \
                        || (tail -20 $(2); false)

# laypnr's extraction gave this layout 8% more capacitance than OpenROAD's,
# which the sign-off timing uses, so the parasitics are extracted in OpenROAD
# from the DEF. It can't read laypnr's database.
handoff_openroad    = . $(HANDOFF_SETTINGS) && $(3) \
                        openroad -no_splash -no_init -exit -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 \
                        || (tail -20 $(2); false)

handoff_sta         = . $(HANDOFF_SETTINGS) && $(3) \
                        sta -no_splash -no_init -exit $(1) > $(2) 2>&1 \
                        || (tail -20 $(2); false)

# -----------------------------------------------------------------------------
# Model check
# -----------------------------------------------------------------------------

# One session of scripts/model_check.tcl: $(1) step (flat or model), $(2) mode
# and corner (func_SS), $(3) model for the model step. The flat timing runs
# in laypnr, because OpenSTA leaves the registers behind a clock gate whose
# test enable is held untimed, which drops most scan paths in shift. The
# model is read by OpenSTA, as a parent is likely to read it.
model_check_tool    = $(if $(filter flat,$(1)),HANDOFF_TIMER="$(HANDOFF_TIMER)" $(LAYPNR) -exit -no_init -threads 1,\
                        sta -no_splash -no_init -exit)

model_check_command = . $(HANDOFF_SETTINGS) && MODEL_CHECK_STEP=$(1) MODEL_CHECK_LABEL="$(subst _, ,$(2))" \
                        MODEL_CHECK_OUTPUT=$(MODEL_CHECK_DIR)/$(2) \
                        MODEL_CHECK_TOLERANCE=$(MODEL_CHECK_TOLERANCE) \
                        MODEL_CHECK_LIBS=$(HANDOFF_LIBS_$(call handoff_corner,$(2))) \
                        MODEL_CHECK_NETLIST=$(HANDOFF_DIR)/mxu.v \
                        MODEL_CHECK_SPEF=$(HANDOFF_DIR)/mxu_$(call handoff_corner,$(2)).spef \
                        MODEL_CHECK_SDC=$(HANDOFF_CONSTRAINTS)/mxu_$(firstword $(subst _, ,$(2))).sdc \
                        MODEL_CHECK_MODEL=$(3) \
                        $(call model_check_tool,$(1)) scripts/model_check.tcl
