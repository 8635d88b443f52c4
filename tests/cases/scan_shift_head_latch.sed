# =============================================================================
# scan_shift_head_latch.sed
# Chain 5 head lockup latch replaced by a buffer
# =============================================================================

/ scan_lockup_5_0 (/,/\.Q(/{
  s/DLLx1_ASAP7_75t_R scan_lockup_5_0 (\.CLK([^)]*),/BUFx2_ASAP7_75t_R scan_lockup_5_0 (/
  s/\.D(/.A(/
  s/\.Q(/.Y(/
}
