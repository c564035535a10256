# Outline from the synthesized netlist: a core twice as wide as tall at FLOORPLAN_UTILIZATION, counting
# cells and macros. The die keeps the same 2:1 shape, since its margin is twice as wide at the sides as
# at top and bottom. An outline fixed in the flow settings (DIE_AREA, CORE_AREA) wins.

# The floorplan step resizes cells but bars none, so the layout's barred cells are set here.
set_dont_use $::env(DONT_USE_CELLS)

if {![env_var_exists_and_non_empty DIE_AREA]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Rows are 0.27 um and sites 0.054 um, so a core of n rows by 10 n sites is exactly 2:1.
  set row 0.27
  set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
  set rows [expr {int(ceil(sqrt($core_area / 2.0) / $row))}]
  set core_height [expr {$rows * $row}]
  set core_width [expr {2 * $core_height}]
  set margin_y [expr {4 * $row}]
  set margin_x [expr {2 * $margin_y}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  utl::info FLW 910 [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows) at %.1f%%, die %.2f x %.2f um." \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]
}
