# Picture of a DEF, for the documents and for review.
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with PICTURE_DEF, PICTURE_PNG and PLATFORM_DIR set.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# cells and macros only, since the supply grid would hide them
save_image -width 1600 -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Instances/* true} $::env(PICTURE_PNG)
