# Worst boundary slack of each interface in one session: VIEWS_SIDE "flat" times the hand-off netlist
# with its SPEF and SDC, "model" times the Liberty model with the specification's constraints, read
# from VIEWS_CONSTRAINTS_ROOT. VIEWS_CORNER SS gives setup, FF hold. Writes VIEWS_FIGURES.

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set delay [dict get {SS max FF min} $corner]

foreach vt $::env(VIEWS_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach sram $::env(SRAM_CELLS) {
  read_liberty $platform/lib/NLDM/$sram.lib
}

set origin {}
if {$side eq "flat"} {
  read_verilog $views/mvr.v
  link_design mvr
  read_spef $views/mvr_[string tolower $corner].spef
  read_sdc $views/mvr_func.sdc

  # Each clock's budgets count from the clock pin that the resolved constraints name as reference, late
  # for setup and early for hold. The model is timed from the same origins.
  set file [open $views/mvr_func.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind name pin]} {
      dict set reference $name $pin
    }
  }
  close $file
  report_worst_slack -max > /dev/null
  set origins [open $::env(VIEWS_FIGURES).origin w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $reference $name]} {
      error "the resolved constraints name no reference pin for $name"
    }
    set arrival [get_property [get_pins [dict get $reference $name]] [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    puts $origins [list $name $arrival [dict get $reference $name]]
  }
  close $origins
} else {
  read_liberty $views/mvr_[string tolower $corner].lib
  set cell [get_lib_cells -quiet */mvr]
  if {[llength $cell] != 1} {
    error "mvr_[string tolower $corner].lib holds no single cell mvr"
  }

  # a top with the model alone, port for port
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} {
      continue
    }
    set name [get_name $port]
    set index {}
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict lappend ports $name [list [get_property $port direction] $index]
  }
  set declarations {}
  set connections {}
  dict for {name bits} $ports {
    set indices [lmap bit $bits { lindex $bit 1 }]
    set range [expr {[lindex $indices 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
    lappend declarations "  [lindex $bits 0 0] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set top $::env(VIEWS_WORK)/model_top_$corner.v
  set file [open $top w]
  puts $file "module mvr_model_top ([join [dict keys $ports] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  mvr u_mvr ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top
  link_design mvr_model_top

  cd $::env(VIEWS_CONSTRAINTS_ROOT)
  set ::clock_tree_built 1
  read_sdc constraints/mvr_func.sdc

  # Here the budgets count from the model's own clock pin, with the clock ideal at the port. The chip
  # counts them from the mean arrival inside the macro, as the flat timing does, so each figure moves by
  # the flat session's origin of its clock.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    if {[llength $reference] != 4 || [get_full_name [lindex $reference end]] ne "u_mvr/$name"} {
      error "the budgets of $name do not count from the model's clock pin ($reference)"
    }
  }
  set path $::env(VIEWS_WORK)/flat_$corner.origin
  if {![file readable $path]} {
    error "no clock origins of the flat timing at $corner ($path)"
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name arrival
    dict set origin $name $arrival
  }
  close $file
}

# Worst slack of the paths from an interface's inputs to registers and from registers to its outputs,
# with the clock of the port's own delay.
set figures [open $::env(VIEWS_FIGURES) w]
foreach {interface pattern} {desc desc_* pix pix_* vec vec_* apb apb_* scan scan_*} {
  foreach direction {input output} {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $ports]} {
      continue
    }
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
      lassign {startpoint endpoint startpoint_clock} port_end register_end port_clock
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
      lassign {endpoint startpoint endpoint_clock} port_end register_end port_clock
    }
    set worst ""
    foreach end $ends {
      if {[[get_property $end $register_end] is_top_level_port]} {
        continue
      }
      set slack [get_property $end slack]
      if {$side eq "model"} {
        # a later origin delays an input's launch and an output's capture
        set shift [dict get $origin [get_name [get_property $end $port_clock]]]
        set slack [expr {($direction eq "input") == ($delay eq "max") ? $slack - $shift : $slack + $shift}]
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end $port_end]] [get_name [get_property $end $port_clock]]]
      }
    }
    if {$worst eq ""} {
      puts $figures "$interface $direction none"
    } else {
      puts $figures [format "%s %s %.2f %s %s" $interface $direction {*}$worst]
    }
  }
}
close $figures
