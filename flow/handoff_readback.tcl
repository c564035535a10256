# Reads the hand-off SDC of READBACK_MODE alone, as the chip team will: the netlist, the kit's Liberty
# of one corner and the SPEF of the views, then the SDC. Ends with "readback MODE: clean ..." or
# "readback MODE: FAIL ...", and exits 1 on a fault.

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

# OpenSTA passes no clock through the kit's clock gates where their enable or test enable is held at 1,
# as scan_en is in shift: the gates' clock arcs carry a "when" condition. A copy of the sequential
# library without it times those registers, as sign-off does.
set scratch $::env(READBACK_SCRATCH)
file mkdir $scratch
foreach vt $::env(HANDOFF_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} {
      set input [open $file]
      if {[string match *.gz $file]} {
        zlib push gunzip $input
      }
      set lines [split [read $input] \n]
      close $input
      set copy [file join $scratch [file rootname [file tail $file]].lib]
      set output [open $copy w]
      set previous ""
      foreach line $lines {
        if {[string match {*timing_type : combinational*} $previous] && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
          set previous $line
          continue
        }
        puts $output $line
        set previous $line
      }
      close $output
      set file $copy
    }
    read_liberty $file
  }
}
foreach sram $::env(SRAM_CELLS) {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_verilog $views/mvr.v
link_design mvr
read_spef $views/mvr_[string tolower $corner].spef

# the constraints, with every message they give
sta::redirect_string_begin
set failed [catch {read_sdc $views/mvr_$mode.sdc} error]
set messages [sta::redirect_string_end]
set faults {}
if {$failed} {
  lappend faults "read_sdc stopped: $error"
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults $line
  }
}

# Each check of check_setup, with the ports that it lists.
proc listed {option} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    } elseif {[regexp {^Warning: (.*)$} $line -> message]} {
      lappend names "($message)"
    }
  }
  return $names
}

set unconstrained [llength [lsearch -all -inline -not [listed -unconstrained_endpoints] (*]]
if {$unconstrained} {
  lappend faults "$unconstrained unconstrained endpoints, such as [lindex [listed -unconstrained_endpoints] 1]"
}
foreach option {-multiple_clock -no_clock -loops -generated_clocks} {
  set names [listed $option]
  if {[llength $names]} {
    lappend faults "check_setup $option: [lrange $names 0 2]"
  }
}

# The asynchronous resets have no input delay, only a bound on their paths. An input without either
# is a fault.
foreach name [lsearch -all -inline -not [listed -no_input_delay] (*] {
  set bounded 0
  foreach end [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1] {
    if {[get_property $end slack] < 1e30} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend faults "$name has no input delay and no bound"
  }
}
set outputs [lsearch -all -inline -not [listed -no_output_delay] (*]
if {[llength $outputs]} {
  lappend faults "outputs without a delay: [lrange $outputs 0 2]"
}

if {[llength $faults]} {
  puts "readback $mode: FAIL [lindex $faults 0] ([llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}])"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts [format "readback %s: clean at %s, every endpoint constrained, worst slack %.1f ps setup and %.1f ps hold" \
  $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
