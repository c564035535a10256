# Spare cells for metal-only ECOs, placed after global placement and legalized with the rest

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flavour [dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]

# group contents
# Grid groups and unit groups hold the same kinds, so every kind is as close as its nearest group.
# Unit groups carry more adders, multiplexers and XORs, which a datapath fix takes most.
set masters {
  sdff SDFHx1 icg ICGx3 buf BUFx2 inv INVx2 nand NAND2x1 nor NOR2x1
  aoi AOI22x1 oai OAI22x1 mux AO22x1 xor XOR2x1 fa FAx1
}
set grid_recipe {sdff 2 icg 1 buf 4 inv 2 nand 2 nor 2 aoi 1 oai 1 mux 1 xor 1 fa 1}
set unit_recipe {sdff 2 icg 1 buf 2 inv 2 nand 1 nor 1 aoi 1 oai 1 mux 2 xor 2 fa 3}

# keep-outs
# A group is laid out in rows up to 4 um wide and about three rows tall around its point. The
# keep-outs are the macro halos with half a micron to spare across and a micron up and down, and a
# group narrows to fit a slot between a keep-out and the core edge.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set group_width [expr {round(4.0 * $dbu)}]
set narrowest [expr {round(1.5 * $dbu)}]
lassign $::env(SPARE_HALO) halo_x halo_y
set margin_x [expr {round(($halo_x + 0.5) * $dbu)}]
set margin_y [expr {round(($halo_y + 1.0) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
}

proc blocked {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# The nearest free point inside the inner box, found by leaving each keep-out on its closest side.
proc free_point {x y keepouts inner} {
  lassign $inner inner_x0 inner_y0 inner_x1 inner_y1
  for {set step 0} {$step < 8} {incr step} {
    set box [blocked $x $y $keepouts]
    if {![llength $box]} {
      break
    }
    lassign $box x0 y0 x1 y1
    set moves {}
    foreach move [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                  [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
      lassign $move cost move_x move_y
      if {$move_x > $inner_x0 && $move_x < $inner_x1 && $move_y > $inner_y0 && $move_y < $inner_y1} {
        lappend moves $move
      }
    }
    if {![llength $moves]} {
      break
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] cost x y
  }
  return [list $x $y]
}

# grid
# Rows of groups at the pitch's height. Along a row each stretch of free core gets groups at no more
# than the pitch apart, so a channel between two macros gets one at its middle.
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set rows [expr {int(ceil(double($core_y1 - $core_y0) / $pitch_y))}]
set groups {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y0 + round(($row + 0.5) * ($core_y1 - $core_y0) / double($rows))}]
  set stretches [list [list [expr {$core_x0 + $margin_x}] [expr {$core_x1 - $margin_x}]]]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$y <= $y0 || $y >= $y1} {
      continue
    }
    set cut {}
    foreach stretch $stretches {
      lassign $stretch from to
      if {$x1 <= $from || $x0 >= $to} {
        lappend cut $stretch
        continue
      }
      if {$x0 > $from} {
        lappend cut [list $from $x0]
      }
      if {$x1 < $to} {
        lappend cut [list $x1 $to]
      }
    }
    set stretches $cut
  }
  set column 0
  foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch from to
    if {$to - $from < $narrowest} {
      continue
    }
    set count [expr {max(1, int(ceil(double($to - $from) / $pitch_x)))}]
    set width [expr {min($group_width, $to - $from)}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$from + round(($index + 0.5) * ($to - $from) / double($count))}]
      lappend groups [format "r%dc%d" $row $column] $x $y $width $grid_recipe
      incr column
    }
  }
}

# unit groups
# Each goes to the 20 x 20 um window that holds the most different registers of its unit, which is
# where its logic is. Counting cells instead would follow the widest bus, such as the chain unit's
# 1,024 field-beat flops beside the fill, away from its hop logic.
set bin [expr {5 * $dbu}]
set unit_keepouts [lmap box $keepouts {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $group_width / 2}] $y0 [expr {$x1 + $group_width / 2}] $y1
}]
set unit_inner [list [expr {$core_x0 + $group_width}] [expr {$core_y0 + $margin_y}] \
  [expr {$core_x1 - $group_width}] [expr {$core_y1 - $margin_y}]]
foreach unit $::env(SPARE_UNITS) {
  set registers {}
  set places {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$unit.*" $name]} {
      continue
    }
    regsub -all {\\?\[[0-9]+\\?\]|\$.*$} $name {} register
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    dict set registers $key $register 1
    dict lappend places $key $x $y
  }
  if {![dict size $registers]} {
    utl::error FLW 951 "Spares: no cells of $unit."
  }
  set best {}
  set most 0
  dict for {key names} $registers {
    lassign $key bin_x bin_y
    set window {}
    for {set dx 0} {$dx < 4} {incr dx} {
      for {set dy 0} {$dy < 4} {incr dy} {
        set neighbour [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {[dict exists $registers $neighbour]} {
          set window [dict merge $window [dict get $registers $neighbour]]
        }
      }
    }
    if {[dict size $window] > $most} {
      set most [dict size $window]
      set best $key
    }
  }
  lassign $best bin_x bin_y
  set sum_x 0
  set sum_y 0
  set count 0
  for {set dx 0} {$dx < 4} {incr dx} {
    for {set dy 0} {$dy < 4} {incr dy} {
      set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {![dict exists $places $key]} {
        continue
      }
      foreach {x y} [dict get $places $key] {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  lassign [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}] $unit_keepouts $unit_inner] x y
  lappend groups [regsub {^u_} $unit {}] $x $y $group_width $unit_recipe
}

# reach
# Distance from every logic cell to the nearest group, over cells binned at 2 um. Where a cell is
# still beyond the reach, as in the strip over the field macros, a group goes to the free point
# nearest to it. A few such groups patch the grid, and more mean that the pitch is wrong.
proc farthest_cell {occupied groups} {
  set farthest {0 {}}
  dict for {key cell} $occupied {
    lassign $cell x y name
    set nearest inf
    foreach {group centre_x centre_y width recipe} $groups {
      set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
    }
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest $cell]
    }
  }
  return $farthest
}

set reach [expr {$::env(SPARE_REACH) * $dbu}]
set bin [expr {2 * $dbu}]
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set occupied [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y [$inst getName]]
}
for {set added 0} {1} {incr added} {
  lassign [farthest_cell $occupied $groups] farthest cell
  lassign $cell x y name
  if {$farthest <= $reach} {
    break
  }
  if {$added == 4} {
    utl::error FLW 952 [format "Spares: %s is %.1f um from the nearest group, over the %s um reach." \
      $name [expr {$farthest / $dbu}] $::env(SPARE_REACH)]
  }
  lassign [free_point $x $y $unit_keepouts $unit_inner] x y
  lappend groups "add$added" $x $y $group_width $grid_recipe
}

# cells
# Every input is held low by the group's own tie cell, and outputs stay open. Gates are dont_touch, so
# that no repair resizes or removes them. Flops stay free of dont_touch, which would stop the tree
# builder. Their scan pins are tied too, so they stand on no chain. Their clock pins wait on the tie
# net until the tree stands, and then go onto its nearest leaf (cts_finish.tcl).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set created 0
set area 0.0
set report [open $::env(RESULTS_DIR)/spares.txt w]
foreach {group x y width recipe} $groups {
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] "spare_${group}_tie0"]
  set tie_net [odb::dbNet_create $block "spare_${group}_tie"]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set cells [list $tie]
  dict for {kind count} $recipe {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $kind]_ASAP7_75t_$flavour] \
        "spare_${group}_$kind$index"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        $iterm connect $tie_net
      }
      if {$kind ne "sdff"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $tie_net setDoNotTouch 1

  # rows centred on the group's point
  set rows_used [expr {int(ceil([tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]] / double($width)))}]
  set place_x [expr {$x - $width / 2}]
  set place_y [expr {$core_y0 + (($y - $rows_used * $row_height / 2 - $core_y0) / $row_height) * $row_height}]
  set used 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {$used > 0 && $used + [$master getWidth] > $width} {
      set used 0
      incr place_y $row_height
    }
    set snap_x [expr {(($place_x + $used) / $site_width) * $site_width}]
    $inst setLocation $snap_x $place_y
    $inst setPlacementStatus PLACED
    incr used [$master getWidth]
    incr created
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    puts $report "[$inst getName] [$master getName]"
  }
}
close $report
global_connect
utl::info FLW 950 [format "Spares: %d cells in %d groups (%d added to the grid), %.1f um2, every logic cell within %.1f um\
  of a group." $created [expr {[llength $groups] / 5}] $added $area [expr {$farthest / $dbu}]]
