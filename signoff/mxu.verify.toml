# =============================================================================
# mxu.verify.toml
# Coverage exclusions
# =============================================================================

[[coverage.exclude]]
module = "mxu_sequencer"
text   = ["default: begin"]
reason = "phase takes only its five state codes, and no input leads to the three unused codes of its three bits"
