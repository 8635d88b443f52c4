# =============================================================================
# scan_shift_head_latch.sed
# Chain 5 head flop fed past its lockup latch
# =============================================================================

s/\.SI(scan_lockup_5_0_q))/.SI(scan_in_gated_5))/
