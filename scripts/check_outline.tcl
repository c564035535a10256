# Outline of the final layout LAYOUT_DEF: the die frozen in the level's flow settings, on whole rows and
# sites and twice as wide as tall, and room in it for the synthesized netlist SYNTH_NETLIST at the
# settings' starting utilization (FLOORPLAN_UTILIZATION). mvr's outline was sized for its target with
# the first netlist and frozen at RTL freeze, so a later netlist may start below the target (release
# 1.5's synthesis, with fewer clock gates and buffers, starts at 53.3%); one that starts more than half
# a point above it has outgrown the outline. mvr_c's target is the starting utilization of release
# 1.5's netlist in its outline.

source [file join [file dirname [info script]] layout_read.tcl]

# the level's flow settings, in order (LEVEL_SETTINGS, by default mvr's flow/config.mk): a later file's
# setting replaces an earlier one's
set settings {}
set settings_files [expr {[info exists ::env(LEVEL_SETTINGS)] ? $::env(LEVEL_SETTINGS) : "flow/config.mk"}]
foreach settings_file $settings_files {
  set config [open [file join [file dirname [info script]] .. $settings_file]]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
foreach name {FLOORPLAN_UTILIZATION DIE_AREA} {
  if {![dict exists $settings $name]} {
    error "no $name in the flow settings $settings_files"
  }
}
set target_pct [expr {100.0 * [dict get $settings FLOORPLAN_UTILIZATION]}]
set tolerance_pct 0.5

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# macros and placed cells of the layout
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}

# cells of the synthesized netlist
set netlist_path $::env(SYNTH_NETLIST)
if {![file readable $netlist_path]} {
  error "cannot read the synthesized netlist $netlist_path"
}
set db [ord::get_db]
set synth_area 0.0
set synth_cells 0
set netlist [open $netlist_path]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> cell_name]} {
    set master [$db findMaster $cell_name]
    if {$master eq "NULL"} {
      error "the synthesized netlist uses $cell_name, which no cell view defines"
    }
    set synth_area [expr {$synth_area + [area $master]}]
    incr synth_cells
  }
}
close $netlist
if {$synth_cells == 0} {
  error "no cells found in $netlist_path"
}

set start_pct [expr {100 * ($synth_area + $macro_area) / $core_area}]
set final_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]
set figure [format "die %.3f x %.3f um (%.4f:1), starting utilization %.1f%% (target %.0f%%), final %.1f%%" \
  $width $height [expr {$width / $height}] $start_pct $target_pct $final_pct]

set problems {}
if {[$die dx] != 2 * [$die dy]} {
  lappend problems "not twice as wide as tall"
}
if {$start_pct > $target_pct + $tolerance_pct} {
  lappend problems "starting utilization over the target by more than $tolerance_pct points"
}
# the die of the flow settings, frozen at RTL freeze, on whole rows (0.27 um) and sites (0.054 um)
set frozen [dict get $settings DIE_AREA]
if {[$die dy] % 270 != 0 || [$die dx] % 54 != 0} {
  lappend problems "die not on whole rows and sites"
}
if {[llength $frozen] != 4} {
  lappend problems "no DIE_AREA in the flow settings"
} else {
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach value $frozen corner $die_box {
    if {abs($value * $dbu - $corner) > 0.5} {
      lappend problems "die [lmap c $die_box {expr {double($c) / $dbu}}] um is not the frozen $frozen"
      break
    }
  }
}
if {[llength $problems]} {
  puts "FAIL outline: $figure: [join $problems {, }]"
} else {
  puts "PASS outline: $figure"
}
