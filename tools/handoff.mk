# =============================================================================
# handoff.mk
# Tool command lines of the hand-off views and drop maps
# =============================================================================

HANDOFF_THREADS    ?= 1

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
handoff_layout      = . $(HANDOFF_SETTINGS) && $(3) \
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
