# Picture of a DEF, for the documents and for review.
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with PICTURE_DEF, PICTURE_PNG and PLATFORM_DIR set.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro $::env(SRAM_CELLS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, since the supply grid would hide them; a routed layout shows its signal
# wires on M1 to M7 too (PICTURE_ROUTED=1).
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  set options {}
  foreach hidden {Nets/Power Nets/Ground Layers/V7 Layers/M8 Layers/V8 Layers/M9 Layers/Pad Instances/Physical/*} {
    lappend options -display_option [list $hidden false]
  }
  save_image -width $width {*}$options $::env(PICTURE_PNG)
} else {
  save_image -width $width -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Instances/* true} $::env(PICTURE_PNG)
}
