# =============================================================================
# clockroot_checks.mk
# Tool command lines of the release 1.5 checks
# =============================================================================

# -----------------------------------------------------------------------------
# Equivalence of the clock root change
# -----------------------------------------------------------------------------

# A reference of $(3) against the netlist $(4), with the hints of its stages
# $(5), in the resolved folder $(1), reported as item $(2). The kit cells are
# given to both sides through --lib, so the clock muxes are compared by their
# Liberty functions: only the macros stay boxes. No input is held, so the test
# muxes and test_mode are compared too. Only exit 0 passes.
function_proof      = ( rm -rf $(1) && mkdir -p $(1)/in && \
                        $(GATESYN) ref --top $(TOP) --threads $(CHECK_THREADS) \
                            $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
                            --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 && \
                        cp $(4) $(1)/in/net.v && cp -r $(5) $(1)/in/stages && \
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
                            "control_rule: off" \
                            "hints: ['in/stages']" \
                            "budget_wall_s: 1800" \
                            "threads: $(CHECK_THREADS)" \
                            "report_json: 'report.json'" \
                            > $(1)/job.yaml || { tail -5 $(1)/ref.log; echo "FAIL function $(2), no job written"; exit 1; }; \
                        echo "Clock mux cells read by function: $$(grep -c -E '^ +[A-Z0-9a-z]+_ASAP7_75t_R .u_clocks\.u_(test|func|ctrl)_mux' $(1)/in/ref.v)," \
                            "boxes in the reference: $$(grep -c -v '^/\*' $(1)/in/ref.v.boxes)," \
                            "macros in the netlist: $$(grep -c -E '^ *fake' $(1)/in/net.v)"; \
                        cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
                        grep -h "Verdict" eqcheck.log | sed 's/^.*Verdict/Verdict/'; \
                        case $$status in \
                          0) echo "PASS function $(2)" ;; \
                          1) echo "FAIL function $(2), not equivalent" ;; \
                          *) echo "FAIL function $(2), no answer (exit $$status)" ;; \
                        esac; \
                        exit $$status )

# -----------------------------------------------------------------------------
# Simulation of the two clock muxes
# -----------------------------------------------------------------------------

# Both mux modules with the kit's cell models: $(1) the two module sources.
clock_mux_command   = $(POPPY) sim --top clock_mux_tb --threads $(CHECK_THREADS) -nospecify \
                        $(SIM_KIT_MODELS) $(1) tests/clock_mux_tb.sv

# -----------------------------------------------------------------------------
# Mode change simulation
# -----------------------------------------------------------------------------

# One corner on the files that scripts/mode_change_sim.py wrote, with the
# maximum of each delay triplet: $(1) folder, $(2) corner.
mode_change_command = $(POPPY) sim --top mode_change_tb --threads $(CHECK_THREADS) +notimingchecks -sdf_mtm max \
                        $(SIM_KIT_MODELS) $(MACRO_MODELS) $(1)/netlist.v tests/mode_change_tb.sv -I $(1) +corner=$(2)

# The simulator only warns where it can't read the delay file or apply one of
# its entries ("N entries were not applied"), and then runs on, so such a
# warning fails the corner.
MODE_CHANGE_SDF_WARNING := (warning|error).*sdf

# A corner passes on exit 0, the bench's pass line and no delay warning: $(1)
# folder, $(2) corner.
mode_change_run     = $(call mode_change_command,$(1),$(2)) > $(1)/sim.log 2>&1; status=$$?; \
                      grep -E '^(PASS|FAIL|Mode change|Clock |group_clk|ctrl_group_clk)' $(1)/sim.log; \
                      if grep -q -i -E '$(MODE_CHANGE_SDF_WARNING)' $(1)/sim.log; then \
                        echo "FAIL delays at $(2): $$(grep -m 1 -i -E '$(MODE_CHANGE_SDF_WARNING)' $(1)/sim.log)"; exit 1; \
                      fi; \
                      echo "PASS delays at $(2): every entry applied"; \
                      test $$status -eq 0 && grep -q '^MODE CHANGE PASS' $(1)/sim.log
