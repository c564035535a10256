# Spare-cell patch of release 1.3 on a copy of the routed database of release 1.2: connections only.

set out $::env(ECO_DIR)
read_db $::env(ECO_START)

# scan settings of the flow
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(SCAN_\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow scan_trace.tcl]

# The database keeps the synthesis's names with their brackets escaped, as the DEF writes them, so
# lookups try both forms.
proc escaped {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_net {name} {
  foreach form [list [escaped $name] $name] {
    set net [[ord::get_db_block] findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "ECO: no net $name"
}

proc find_inst {name} {
  foreach form [list [escaped $name] $name] {
    set inst [[ord::get_db_block] findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO: no instance $name"
}

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# A touched net keeps the pins that it had, so that the list of changed nets compares before and after.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] [pins_of $net]
  }
}

# Spare gates and tie nets are dont_touch. The flag is lifted for one connection and set again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# state of the start
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc chains {settings} {
  set block [ord::get_db_block]
  set found {}
  for {set chain 0} {$chain < [dict get $settings SCAN_CHAINS]} {incr chain} {
    set in [$block findBTerm "[dict get $settings SCAN_IN_PORT]\[$chain\]"]
    set out [$block findBTerm "[dict get $settings SCAN_OUT_PORT]\[$chain\]"]
    set flops [chain_flops [$in getNet] [$out getNet]]
    if {[lindex $flops end] ne "end"} {
      error "ECO: chain $chain does not reach [$out getName]"
    }
    set flops [lrange $flops 0 end-1]
    set clocks [lsort -unique [lmap inst $flops { clock_root [$inst findITerm CLK] }]]
    if {[llength $clocks] != 1} {
      error "ECO: chain $chain has the clocks {$clocks}"
    }
    lappend found [list $chain $clocks $flops]
  }
  return $found
}
set chains_before [chains $settings]

# edits
set taken {}
set registers [dict create]

proc register_on_spare {spare register} {
  global registers
  dict set registers $spare $register
}

proc take {inst} {
  global taken
  if {[lsearch -exact $taken [$inst getName]] < 0} {
    lappend taken [$inst getName]
  }
}

proc spare_output {name pin net_name} {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "ECO: $name is no spare"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "ECO: the output $name/$pin is in use"
  }
  if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
    error "ECO: net $net_name exists"
  }
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  touch $net
  reconnect $iterm $net
  take $inst
}

# A spare input may only leave its own group's tie net.
proc spare_input {name pin net_name} {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  regexp {^spare_(.*)_[a-z]+[0-9]+$} $name -> group
  if {$tie eq "NULL" || [$tie getName] ne "spare_${group}_tie"} {
    error "ECO: $name/$pin is not on the tie net of group $group"
  }
  set net [find_net $net_name]
  touch $tie
  touch $net
  reconnect $iterm $net
  take $inst
}

# A moved pin must sit on the net that the patch read in the layout's netlist.
proc rewire {name pin old new} {
  set iterm [[find_inst $name] findITerm $pin]
  set current [$iterm getNet]
  if {$current eq "NULL" || [$current getName] ne [[find_net $old] getName]} {
    error "ECO: $name/$pin is not on $old"
  }
  set net [find_net $new]
  touch $current
  touch $net
  reconnect $iterm $net
}

source $::env(ECO_EDITS)

# Old logic left without a load stays in place with its output open, and its net goes.
set opened {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {![$iterm isOutputSignal]} {
    error "ECO: $name keeps only the load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend opened "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  reconnect $iterm NULL
}

# Changed nets lose their wires, since their pins moved; nets left without pins go. Every other net
# keeps the wiring of the start.
set changed {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    lappend changed $name
    continue
  }
  if {[dict get $touched $name] eq [pins_of $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}

# no cell added, removed, moved or resized
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "ECO: new instance $name"
  }
  if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "ECO: $name moved or changed its master"
  }
  incr count
}
if {$count != [dict size $places]} {
  error "ECO: [expr {[dict size $places] - $count}] instances are gone"
}

# chains after the edits, with each new register on a chain of clk
set chains_after [chains $settings]
set on_chain [dict create]
foreach item $chains_after {
  lassign $item chain clock flops
  foreach inst $flops {
    dict set on_chain [$inst getName] [list $chain $clock]
  }
}
dict for {spare register} $registers {
  if {![dict exists $on_chain $spare] || [lindex [dict get $on_chain $spare] 1] ne "clk"} {
    error "ECO: $spare ($register) is on no chain of clk"
  }
}

# outputs for the route
set file [open $out/changed_nets.txt w]
puts $file [join $changed \n]
close $file
set file [open $out/taken_spares.txt w]
puts $file [join $taken \n]
close $file

# The chain list as the flow writes it (flow/scan_reorder.tcl).
set file [open $out/scan_chains.txt w]
foreach item $chains_after {
  lassign $item chain clock flops
  puts $file "chain $chain $clock [llength $flops]"
  foreach inst $flops {
    puts $file "  [$inst getName]"
  }
}
close $file

set file [open $out/functional.txt w]
puts $file "spares taken: [llength $taken]"
dict for {spare register} $registers {
  puts $file "  $spare holds $register, chain [lindex [dict get $on_chain $spare] 0]"
}
puts $file "outputs left open: [join $opened {, }]"
puts $file "changed nets: [llength $changed]"
puts $file "chain lengths before and after:"
foreach before $chains_before after $chains_after {
  puts $file [format "  %2d %-5s %5d %5d" [lindex $before 0] [lindex $before 1] [llength [lindex $before 2]] \
    [llength [lindex $after 2]]]
}
close $file

write_db $out/functional.odb
write_def $out/functional.def
write_verilog -remove_cells {TAPCELL*} $out/functional.v
