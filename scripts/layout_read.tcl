# Reads the kit's technology and cell views, both SRAM macros, and the layout LAYOUT_DEF.

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DEF)
if {![file readable $layout]} {
  error "cannot read the layout $layout"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
foreach macro $::env(SRAM_CELLS) {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]
