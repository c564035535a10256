# Ports of the hand-off views in VIEWS_DIR against each other, and the abstract's pins against the
# edges of their interfaces. Writes "fault ..." lines and one "ports ..." summary to VIEWS_REPORT.

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VIEWS_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
foreach sram $::env(SRAM_CELLS) {
  read_lef $platform/lef/$sram.lef
}
read_lef $views/mvr.lef
foreach corner {ss ff} {
  read_liberty $views/mvr_$corner.lib
}
read_verilog $views/mvr.v
link_design mvr

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# Each view's ports as {name {direction bits}}, a bus with the indices of its bits.
proc add_bit {ports_name name direction} {
  upvar $ports_name ports
  set index {}
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
    set index scalar
  }
  if {[dict exists $ports $name]} {
    lassign [dict get $ports $name] known bits
    if {$known ne $direction} {
      set direction mixed
    }
    dict set ports $name [list $direction [lappend bits $index]]
  } else {
    dict set ports $name [list $direction [list $index]]
  }
}

set master [[ord::get_db] findMaster mvr]
if {$master eq "NULL"} {
  error "the abstract defines no macro mvr"
}
set views_ports {}
set lef {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  add_bit lef [$mterm getName] [string tolower [$mterm getIoType]]
}
dict set views_ports LEF $lef

foreach corner {ss ff} {
  set cell [get_lib_cells -quiet mvr_${corner}*/mvr]
  if {[llength $cell] != 1} {
    error "mvr_$corner.lib holds no single cell mvr"
  }
  set liberty {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
      add_bit liberty [get_name $port] [get_property $port direction]
    }
  }
  dict set views_ports "Liberty [string toupper $corner]" $liberty
}

set netlist {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    add_bit netlist [$bterm getName] [string tolower [$bterm getIoType]]
  }
}
dict set views_ports netlist $netlist

# Every view against the netlist, by name, direction and bus width.
proc width {bits} {
  expr {$bits eq "scalar" ? "scalar" : "[llength $bits] bits \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"}
}
foreach view {LEF "Liberty SS" "Liberty FF"} {
  set ports [dict get $views_ports $view]
  dict for {name port} $netlist {
    lassign $port direction bits
    if {![dict exists $ports $name]} {
      fault "$name is in the netlist but not in the $view view"
      continue
    }
    lassign [dict get $ports $name] other_direction other_bits
    if {$other_direction ne $direction} {
      fault "$name is $direction in the netlist and $other_direction in the $view view"
    }
    if {[lsort $other_bits] ne [lsort $bits]} {
      fault "$name has [width $bits] in the netlist and [width $other_bits] in the $view view"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $netlist $name]} {
      fault "$name is in the $view view but not in the netlist"
    }
  }
}

# Pins on the edge of their interface: descriptors north, window stream west, vectors east,
# register access, scan, clocks and resets south.
set edges {desc_* north pix_* west vec_* east apb_* south scan_* south clk south rst_n south pclk south presetn south}
set width [$master getWidth]
set height [$master getHeight]
set layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fault "$name belongs to no interface with an edge"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fault "$name has no pin shape in the abstract"
    continue
  }
  foreach box $boxes {
    dict set layers [[$box getTechLayer] getName] 1
    set touched {}
    if {[$box yMax] >= $height} { lappend touched north }
    if {[$box yMin] <= 0} { lappend touched south }
    if {[$box xMin] <= 0} { lappend touched west }
    if {[$box xMax] >= $width} { lappend touched east }
    if {$touched ne [list $wanted]} {
      fault "$name lies on [expr {[llength $touched] ? "the [join $touched { and }]" : "no"}] edge of the abstract, not $wanted"
      break
    }
  }
}

set report [open $::env(VIEWS_REPORT) w]
foreach text $faults {
  puts $report "fault $text"
}
set bits [tcl::mathop::+ {*}[lmap port [dict values $netlist] { llength [lindex $port 1] }]]
puts $report "ports [dict size $netlist] ports of $bits bits alike in the abstract, both models and the netlist, every pin\
  on its edge ([join [lsort [dict keys $layers]] {, }])"
close $report
