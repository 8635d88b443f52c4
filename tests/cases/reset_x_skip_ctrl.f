// =============================================================================
// reset_x_skip_ctrl.f
// Control reset never asserted
// =============================================================================

+skip_ctrl_reset
