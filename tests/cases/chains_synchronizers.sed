# =============================================================================
# chains_synchronizers.sed
# Core reset synchronizer listed at the head of chain 0
# =============================================================================

s/^0 0 [^ ]* /0 0 u_core_reset_sync.u_sync_flop_0 /
