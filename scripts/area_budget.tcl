# Standard-cell area of a layout database by unit and by region of the floorplan, for the area budget.
# Run by the layout tool that wrote the database (PNR_EXE of tools/tools.mk), with -no_init -exit, and
# BUDGET_DB (a stage's .odb) and BUDGET_REPORT set.
#
# Units are the top-level instances (u_*). Registers and cells that keep their unit's name count there;
# synthesis names the other logic cells by number only, so each of those goes to the unit that most of
# its named neighbours (cells on its nets) belong to, repeated until no cell changes. Cells that the
# layout flow adds count apart by kind: repair buffers, hold buffers, clock tree (buffers and gates),
# spares, port buffers and tap cells. Fill and decaps are left out.
#
# Regions follow the luma row, the box of the eight banks' macros (one each, or two halves each): west
# of it, south of it, between its macros (the channels), north of it, and east of it. A cell counts
# where its centre lies. The report also gives each region's free area (its rows outside the macros and
# their halos) and the cells' density there.

set db_file $::env(BUDGET_DB)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out [open $::env(BUDGET_REPORT) w]

proc um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# the luma row
set luma {}
foreach inst [$block getInsts] {
  if {[string match fakeram_256x* [[$inst getMaster] getName]]} {
    lappend luma [$inst getBBox]
  }
}
if {[llength $luma] ni {8 16}} {
  error "area budget: [llength $luma] luma macros in $db_file, not 8 or 16"
}
set row_x0 [tcl::mathfunc::min {*}[lmap box $luma {$box xMin}]]
set row_x1 [tcl::mathfunc::max {*}[lmap box $luma {$box xMax}]]
set row_y0 [tcl::mathfunc::min {*}[lmap box $luma {$box yMin}]]
set row_y1 [tcl::mathfunc::max {*}[lmap box $luma {$box yMax}]]
proc region {x y} {
  if {$x < $::row_x0} {
    return west
  } elseif {$x > $::row_x1} {
    return east
  } elseif {$y < $::row_y0} {
    return south
  } elseif {$y > $::row_y1} {
    return north
  }
  return channel
}
set regions {west south channel north east}

# each region's free area: row sites, less what macros and their halos cover
set free [dict create]
foreach name $regions {
  dict set free $name 0.0
}
set site_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [$box dy]
  set site [[$row getSite] getWidth]
  set x [$box xMin]
  set count [$row getSiteCount]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # the row's sites, counted by region in runs of one site
  for {set index 0} {$index < $count} {incr index} {
    set centre [expr {$x + $index * $site + $site / 2}]
    dict set free [region $centre $y] [expr {[dict get $free [region $centre $y]] + double($site) * $height / $dbu / $dbu}]
  }
}

# named units first
set unit_of [dict create]
set classes [dict create]
proc kind {inst name master} {
  if {[$master isBlock]} {
    return macro
  }
  set cell [$master getName]
  if {[regexp {^(FILLER|DECAP)} $cell] || [$master getType] eq "CORE_SPACER"} {
    return fill
  }
  if {[regexp {^TAPCELL} $cell] || [$master getType] eq "CORE_WELLTAP"} {
    return ~tap
  }
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^hold} $name]} {
    return ~hold
  }
  if {[regexp {^(clkbuf|clkload|clockgate|cts_|clk_)} $name] || [regexp {^ICG} $cell]} {
    return ~clock
  }
  if {[regexp {^spare} $name]} {
    return ~spare
  }
  if {[regexp {^(input|output)[0-9]} $name]} {
    return ~port
  }
  if {[regexp {^(rebuffer|split|load_slew|wire|max_length|max_cap|fanout|gain|remap)} $name]} {
    return ~repair
  }
  return ""
}
set pending {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set k [kind $inst $name [$inst getMaster]]
  if {$k in {macro fill}} {
    continue
  }
  if {$k eq ""} {
    lappend pending $inst
  } else {
    dict set unit_of $inst $k
  }
}

# numbered logic: the unit of most named neighbours, repeated while cells change
set named_total [dict size $unit_of]
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
  set still {}
  set assigned {}
  foreach inst $pending {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $unit_of $neighbour]} {
          set unit [dict get $unit_of $neighbour]
          if {[string index $unit 0] ne "~"} {
            dict incr votes $unit
          }
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend assigned $inst $best
    } else {
      lappend still $inst
    }
  }
  foreach {inst unit} $assigned {
    dict set unit_of $inst $unit
  }
  set pending $still
}
foreach inst $pending {
  dict set unit_of $inst ~unassigned
}

# sum by unit and region
set area [dict create]
set totals [dict create]
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set where [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set a [um2 $master]
  dict set area $unit $where [expr {([dict exists $area $unit $where] ? [dict get $area $unit $where] : 0.0) + $a}]
  dict set totals $where [expr {([dict exists $totals $where] ? [dict get $totals $where] : 0.0) + $a}]
}

puts $out "Area budget of $db_file"
puts $out [format "luma row x %.2f to %.2f um, y %.2f to %.2f um; core %.2f x %.2f um" \
  [expr {double($row_x0) / $dbu}] [expr {double($row_x1) / $dbu}] [expr {double($row_y0) / $dbu}] \
  [expr {double($row_y1) / $dbu}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $out "named cells [expr {$named_total}], numbered cells given a unit by their neighbours, [llength $pending] left unassigned"
puts $out ""
puts $out [format "%-20s %9s %9s %9s %9s %9s %9s" unit {*}$regions total]
set grand 0.0
foreach unit [lsort [dict keys $area]] {
  set line [format "%-20s" $unit]
  set sum 0.0
  foreach where $regions {
    set value [expr {[dict exists $area $unit $where] ? [dict get $area $unit $where] : 0.0}]
    append line [format " %9.1f" $value]
    set sum [expr {$sum + $value}]
  }
  append line [format " %9.1f" $sum]
  set grand [expr {$grand + $sum}]
  puts $out $line
}
set line [format "%-20s" "cells"]
foreach where $regions {
  append line [format " %9.1f" [expr {[dict exists $totals $where] ? [dict get $totals $where] : 0.0}]]
}
puts $out "$line [format { %9.1f} $grand]"
set line [format "%-20s" "free area"]
set free_total 0.0
foreach where $regions {
  append line [format " %9.1f" [dict get $free $where]]
  set free_total [expr {$free_total + [dict get $free $where]}]
}
puts $out "$line [format { %9.1f} $free_total]"
set line [format "%-20s" "density %"]
foreach where $regions {
  set f [dict get $free $where]
  append line [format " %9.1f" [expr {$f > 0 ? 100.0 * ([dict exists $totals $where] ? [dict get $totals $where] : 0.0) / $f : 0.0}]]
}
puts $out "$line [format { %9.1f} [expr {100.0 * $grand / $free_total}]]"
close $out
puts "area budget: $::env(BUDGET_REPORT)"
