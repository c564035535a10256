# Every pin where the level's pin list puts it (PIN_LIST; by default flow/pins.csv, release 1.0's pins,
# written by flow/pin_list.py)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# read the list
set list_file [file join [file dirname [info script]] pins.csv]
if {[env_var_exists_and_non_empty PIN_LIST]} {
  set list_file $::env(PIN_LIST)
}
set handle [open $list_file]
set rows {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "name,*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend rows [split $line ,]
}
close $handle

# The list and the netlist must hold the same ports, each with its direction, or the abstract that
# the chip team holds would no longer fit.
set faults {}
set listed [dict create]
foreach row $rows {
  lassign $row name direction edge layer
  if {[dict exists $listed $name]} {
    lappend faults "$name is listed twice"
  }
  dict set listed $name $row
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "$name is listed but is no port of the netlist"
  } elseif {[string tolower [$bterm getIoType]] ne $direction} {
    lappend faults "$name is [string tolower [$bterm getIoType]] in the netlist and $direction in the list"
  }
  if {[$tech findLayer $layer] eq "NULL"} {
    lappend faults "$name is listed on $layer, which is no layer"
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $listed [$bterm getName]]} {
    lappend faults "[$bterm getName] is a port of the netlist but not in the list"
  }
}
if {[llength $faults] > 0} {
  puts [join $faults \n]
  error "pins: [llength $faults] differences between $list_file and the netlist"
}

# place each pin
# Shapes are made directly in database units, so that the DEF gives each rectangle exactly as listed.
# FIRM is FIXED in the DEF, and the flow's pin placer, which runs next, leaves such pins alone.
foreach row $rows {
  lassign $row name direction edge layer
  set box {}
  foreach value [lrange $row 4 7] {
    set units [expr {round($value * $dbu)}]
    if {abs($units - $value * $dbu) > 1e-6} {
      error "pins: $name at $value um is off the $dbu database units per um"
    }
    lappend box $units
  }
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}
puts "pins: [llength $rows] pins placed from $list_file"
