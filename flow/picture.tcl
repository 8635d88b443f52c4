# =============================================================================
# picture.tcl
# Layout picture of mxu from its DEF
# =============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells and signal wires below them, so M8 and M9 are
# left out of the picture. PICTURE_WIDTH gives a picture of that many pixels
# across in place of 0.1 um a pixel, without the macro names, which would
# cover the macros at that size.
set size [list -resolution 0.1]
if {[info exists ::env(PICTURE_WIDTH)]} {
  set size [list -width $::env(PICTURE_WIDTH) -display_option {{Misc/Instances/Names} false}]
}
save_image {*}$size \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} -display_option {Layers/V9 false} \
  $::env(PICTURE_FILE)
