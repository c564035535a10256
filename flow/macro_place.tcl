# Macro placement. The eight luma banks stand upright in one row along the west side, as four facing
# pairs: bank i of the forward reference (mirrored, pins east) and bank i of the backward reference
# (pins west) share a vertical channel that holds the tile registers of both and the write data they
# share. The two vector-field macros face each other in the north-east, under the descriptor pins and
# beside the chain unit. Macros keep the manufacturable orientations (R0, MX, MY, R180) only.
#
# A level whose banks are each two 256x64 halves (u_low for bits 63 to 0, u_high for 127 to 64) picks
# their arrangement with MACRO_LUMA_ARRANGEMENT:
#   stacked   each bank's slot in the row holds its two halves, the low one under the high one, both
#             facing the channel, which then faces four halves
#   two_rows  the forward reference's eight halves in a row under the backward reference's, each bank's
#             halves facing each other across a channel, with a band between the rows for the aligners
#             and the SAD array; the lower row is flipped so that both rows' read data face the band

# The arrangement's figures come from the level's flow settings, with mvr's as defaults: the strip west
# of the row (MACRO_WEST_STRIP, um), the share of the free height below the row
# (MACRO_ROW_SOUTH_SHARE), the keep-out bands below and above it (MACRO_KEEPOUT_BELOW and
# MACRO_KEEPOUT_ABOVE, um from the row's edge, 0 for none) and the field pair's gap under the core's
# top edge (MACRO_FIELD_TOP_GAP, um).
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# luma banks by name, each one macro or two halves
set banks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isBlock] || [string match *field* $name]} {
    continue
  }
  if {![regexp {ref([01])_bank} $name -> ref] || ![regexp {\[(\d+)\]} $name -> bank]} {
    utl::error FLW 920 "Macro placement: cannot tell reference and bank of [$inst getName]."
  }
  set half [expr {[regexp {u_(low|high)$} $name -> part] ? $part : "whole"}]
  dict set banks $ref $bank $half $inst
}
foreach ref {0 1} {
  if {![dict exists $banks $ref] || [lsort [dict keys [dict get $banks $ref]]] ne {0 1 2 3}} {
    utl::error FLW 921 "Macro placement: expected banks 0 to 3 of each reference."
  }
}
set halves [lsort [dict keys [dict get $banks 0 0]]]
set arrangement [setting MACRO_LUMA_ARRANGEMENT row]
if {!($arrangement eq "row" && $halves eq "whole") && !($arrangement in {stacked two_rows} && $halves eq {high low})} {
  utl::error FLW 924 "Macro placement: arrangement $arrangement does not take banks made of $halves."
}

# field macros by name
set fields {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [regexp {field([01])} [$inst getName] -> field]} {
    dict set fields $field $inst
  }
}
if {[lsort [dict keys $fields]] ne {0 1}} {
  utl::error FLW 922 "Macro placement: expected u_field0 and u_field1."
}

# Channel width. Every signal pin on the two facing edges reaches its register across the channel on one
# vertical track (M3, M5 and M7 together), and 30% of those tracks stay for the registers' own wiring
# and the supply straps.
set tracks_per_um 0.0
foreach layer {M3 M5 M7} {
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [[$tech findLayer $layer] getPitch]}]
}
proc channel_width {pins tracks_per_um} {
  set site 0.054
  expr {$site * ceil($pins / ($tracks_per_um * 0.7) / $site)}
}
set luma [dict get $banks 0 0 [lindex $halves 0]]
lassign [macro_size $luma] luma_width luma_height
set facing [dict get {row 2 stacked 4 two_rows 2} $arrangement]
set luma_channel [channel_width [expr {$facing * [signal_pins $luma]}] $tracks_per_um]
set field [dict get $fields 0]
lassign [macro_size $field] field_width field_height
set field_channel [channel_width [expr {2 * [signal_pins $field]}] $tracks_per_um]

# The window-stream intake registers fill the strip between the west pins and the first pair. Pairs stand
# back to back with room for one row halo on each side.
set west_strip [setting MACRO_WEST_STRIP 10.0]
set pair_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

# The read data pins sit in the lower 37 um of each pin edge, so the tile reads leave the channels to
# the south and the aligners and the SAD array settle under the row. The row therefore stands above the
# middle, with three fifths of the free height below it, which evens the cell density of the two strips.
# In two rows the share is that of the free height left beside the band (MACRO_ROW_BAND, um).
# Stacked halves stand MACRO_STACK_GAP (um) apart. The high half's first read pin lies 0.05 um above its
# foot, and its wires broke the M4 spacing to the low half where the two abutted.
set stack_gap [expr {$arrangement eq "stacked" ? [setting MACRO_STACK_GAP 0.0] : 0.0}]
set row_height [expr {$arrangement eq "two_rows" ? 2 * $luma_height + [setting MACRO_ROW_BAND 24.0] : [dict get {row 1 stacked 2} $arrangement] * $luma_height + $stack_gap}]
set free_height [expr {$core_top - $core_bottom - $row_height}]
set row_bottom [expr {$core_bottom + 0.54 * round([setting MACRO_ROW_SOUTH_SHARE 0.6] * $free_height / 0.54)}]
set pair_pitch [expr {2 * $luma_width + $luma_channel + $pair_gap}]

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# luma row
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$core_left + $west_strip + $bank * $pair_pitch}]
  set facing_x [expr {$x + $luma_width + $luma_channel}]
  switch $arrangement {
    row {
      place [dict get $banks 0 $bank whole] $x $row_bottom MY
      place [dict get $banks 1 $bank whole] $facing_x $row_bottom R0
    }
    stacked {
      foreach {half y} [list low $row_bottom high [expr {$row_bottom + $luma_height + $stack_gap}]] {
        place [dict get $banks 0 $bank $half] $x $y MY
        place [dict get $banks 1 $bank $half] $facing_x $y R0
      }
    }
    two_rows {
      set upper [expr {$row_bottom + $row_height - $luma_height}]
      place [dict get $banks 0 $bank low] $x $row_bottom R180
      place [dict get $banks 0 $bank high] $facing_x $row_bottom MX
      place [dict get $banks 1 $bank low] $x $upper MY
      place [dict get $banks 1 $bank high] $facing_x $upper R0
    }
  }
}
set row_right [expr {$core_left + $west_strip + 4 * $pair_pitch - $pair_gap}]

# field pair, centred in the region east of the row and under the north edge
set field_pair [expr {2 * $field_width + $field_channel}]
set field_left [expr {($row_right + $core_right - $field_pair) / 2}]
set field_bottom [expr {$core_top - [setting MACRO_FIELD_TOP_GAP 4.0] - $field_height}]
place [dict get $fields 0] $field_left $field_bottom MY
place [dict get $fields 1] [expr {$field_left + $field_width + $field_channel}] $field_bottom R0

utl::info FLW 923 [format "Macros: luma channels %.2f um, pair pitch %.2f um, row from x %.2f to %.2f at y %.2f; field channel %.2f um at x %.2f." \
  $luma_channel $pair_pitch [expr {$core_left + $west_strip}] $row_right $row_bottom $field_channel $field_left]

# Keep-outs along the row
# Every channel's nets turn east or west in the first microns beside the row, and the crossing
# read data can only pass there or over the macros on M6. Partial blockages at 30% below and above
# the row keep the global placement from packing cells into those bands. They are removed before
# legalization, which would otherwise refuse the tap cells under them.
proc keep_out {left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setMaxDensity 30
}
set halo $::env(MACRO_ROWS_HALO_Y)
set row_left [expr {$core_left + $west_strip - $halo}]
set below [setting MACRO_KEEPOUT_BELOW 6.48]
set above [setting MACRO_KEEPOUT_ABOVE 4.32]
set row_bands [expr {$arrangement eq "two_rows" ? [list $row_bottom [expr {$row_bottom + $row_height - $luma_height}]] : [list $row_bottom]}]
foreach band_bottom $row_bands {
  set band_top [expr {$arrangement eq "two_rows" ? $band_bottom + $luma_height : $row_bottom + $row_height}]
  if {$below > $halo} {
    keep_out $row_left [expr {$band_bottom - $below}] [expr {$row_right + $halo}] [expr {$band_bottom - $halo}]
  }
  if {$above > $halo} {
    keep_out $row_left [expr {$band_top + $halo}] [expr {$row_right + $halo}] [expr {$band_top + $above}]
  }
}
