# Hand-off views of the final layout, one kind a session. HANDOFF_VIEW names the kind: abstract,
# netlist, spares, constraints (HANDOFF_MODE func or shift) or model (HANDOFF_CORNER SS or FF).

set platform $::env(PLATFORM_DIR)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)

# The kit's Liberty of one corner. Where the kit ships a group in two dates, the older one is taken.
proc kit_libraries {corner} {
  set files {}
  foreach vt $::env(HANDOFF_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  return $files
}

set srams $::env(SRAM_CELLS)

switch $view {
  abstract {
    read_db $::env(HANDOFF_DB)

    # The router blocks every layer in use and gives the supplies all their metal. The chip sees the
    # mesh on M8 and M9 as the supply pins and M1 to M7 as obstructions, so the rest is dropped.
    set raw $out/mvr_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set text [split [read [set file [open $raw]]] \n]
    close $file
    file delete $raw

    set kept {}
    set section ""
    set keep 1
    set pin ""
    foreach line $text {
      regexp {^  PIN (\S+)$} $line -> pin
      if {$pin in {clk pclk} && $line eq "    USE SIGNAL ;"} {
        set line "    USE CLOCK ;"
      }
      if {[regexp {^  PIN (VDD|VSS)$} $line]} {
        set section supply
      } elseif {[regexp {^  OBS$} $line]} {
        set section obstruction
      } elseif {[regexp {^  END (VDD|VSS)$} $line] || ($section eq "obstruction" && $line eq "  END")} {
        set section ""
        set keep 1
      }
      if {$section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        set keep [expr {$section eq "supply" ? $layer in {M8 M9} : $layer in {M1 M2 M3 M4 M5 M6 M7}}]
      }
      if {$section eq "supply" && [regexp {^\s+VIA } $line]} {
        continue
      }
      if {$keep || ![regexp {^\s+(LAYER|RECT|POLYGON|VIA) } $line]} {
        lappend kept $line
      }
    }

    # via definitions that no pin uses any more
    set used {}
    foreach line $kept {
      if {[regexp {^\s+VIA \S+ \S+ (\S+) ;} $line -> name]} {
        dict set used $name 1
      }
    }
    set file [open $out/mvr.lef w]
    set skip 0
    set previous ""
    foreach line $kept {
      if {[regexp {^VIA (\S+)} $line -> name]} {
        set skip [expr {![dict exists $used $name]}]
      }
      if {!$skip && ($line ne "" || $previous ne "")} {
        puts $file $line
        set previous $line
      }
      if {$skip && [regexp {^END } $line]} {
        set skip 0
      }
    }
    close $file
  }

  netlist {
    read_db $::env(HANDOFF_DB)
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mvr.v

    # scan chains, in shift order
    source flow/scan_trace.tcl
    set block [ord::get_db_block]

    # Inversions on the repeaters between a net and the pin or port that feeds it through them, or -1
    # where the walk meets anything else.
    proc inversions_to {net source} {
      set count 0
      for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind eq "port" && $what eq $source} {
          return $count
        }
        if {$kind ne "pin"} {
          return -1
        }
        if {$what eq $source} {
          return $count
        }
        set inst [$what getInst]
        if {![is_repeater $inst]} {
          return -1
        }
        incr count [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        set net [[$inst findITerm A] getNet]
      }
      return -1
    }

    set chains 0
    while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
      incr chains
    }
    if {$chains == 0} {
      error "the layout has no scan_in ports"
    }

    set summary {}
    set cells {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set in "scan_in\[$chain\]"
      set out_port "scan_out\[$chain\]"
      set flops [chain_flops [[$block findBTerm $in] getNet] [[$block findBTerm $out_port] getNet]]
      if {[lindex $flops end] ne "end" || [llength $flops] < 2} {
        error "chain $chain does not run from $in to $out_port"
      }
      set flops [lrange $flops 0 end-1]
      set clocks [lsort -unique [lmap inst $flops { clock_root [$inst findITerm CLK] }]]
      if {[llength $clocks] != 1 || $clocks eq ""} {
        error "chain $chain has the clocks {$clocks}"
      }

      # A bit is inverted by every flop, since scan flops shift out of QN, and by every inverter on the way.
      set parity [inversions_to [[[lindex $flops 0] findITerm SI] getNet] $in]
      if {$parity < 0} {
        error "chain $chain: no repeater path from $in to [[lindex $flops 0] getName]"
      }
      set previous ""
      set position 0
      foreach inst $flops {
        if {$previous ne ""} {
          set hop [inversions_to [[$inst findITerm SI] getNet] [$previous findITerm QN]]
          if {$hop < 0} {
            error "chain $chain: no repeater path from [$previous getName] to [$inst getName]"
          }
          set parity [expr {$parity + 1 + $hop}]
        }
        set master [[$inst getMaster] getName]
        set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
        set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
        lappend cells [format "%2d %5d  %d  %-4s  %-20s %s" $chain $position [expr {$parity % 2}] $edge $master $name]
        set previous $inst
        incr position
      }
      set tail [inversions_to [[$block findBTerm $out_port] getNet] [$previous findITerm QN]]
      if {$tail < 0} {
        error "chain $chain: no repeater path from [$previous getName] to $out_port"
      }
      set inverting [expr {($parity + 1 + $tail) % 2}]
      lappend summary [format "%2d  %-12s %-13s %-5s %5d  %d" $chain $in $out_port $clocks [llength $flops] $inverting]
    }

    set file [open $out/mvr_scan_chains.txt w]
    puts $file "# Scan chains of mvr, traced in the routed layout. Shift with scan_en and scan_mode at 1."
    puts $file "#"
    puts $file "# chain  scan-in  scan-out  clock  length  inverting (scan_out shows the inverse of scan_in)"
    puts $file [join $summary \n]
    puts $file "#"
    puts $file "# Cells in shift order, position 0 next to scan-in. Parity 1 means that the cell holds the"
    puts $file "# inverse of the bit that entered at scan-in. Edge is the clock edge that the cell shifts on."
    puts $file "# Instances are named as in mvr.v, where they stand as escaped identifiers."
    puts $file "# chain  position  parity  edge  cell  instance"
    puts $file [join $cells \n]
    close $file
  }

  spares {
    read_db $::env(HANDOFF_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Every spare that placement made must still stand in the final layout as it was made, since an
    # ECO picks them by name and size.
    set file [open $::env(HANDOFF_SPARES_PLACED)]
    set made {}
    foreach line [split [read $file] \n] {
      if {[llength $line] == 2} {
        dict set made {*}$line
      }
    }
    close $file
    if {![dict size $made]} {
      error "no spare cells listed in $::env(HANDOFF_SPARES_PLACED)"
    }

    # spares that an ECO took, empty before the first
    set taken {}
    if {[info exists ::env(HANDOFF_SPARES_TAKEN)] && $::env(HANDOFF_SPARES_TAKEN) ne ""} {
      set file [open $::env(HANDOFF_SPARES_TAKEN)]
      foreach line [split [read $file] \n] {
        if {[llength $line] && ![string match #* $line]} {
          lappend taken [lindex $line 0]
        }
      }
      close $file
      foreach name $taken {
        if {![dict exists $made $name]} {
          error "taken spare $name was never placed"
        }
      }
    }

    # A spare is free while every input but a clock pin is on its group's tie net and its output is
    # open. The list holds the free ones and the tie cells, and the rest must be exactly the taken ones.
    set rows {}
    set faults {}
    set busy {}
    set left {}
    dict for {name master} $made {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is gone"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name is now [[$inst getMaster] getName], was $master"
        continue
      }
      regexp {^spare_(.+)_[a-z]+[0-9]+$} $name -> group
      lassign [$inst getLocation] x y
      set row [format "%s,%s,%s,%.3f,%.3f,%s" $name $master $group \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
      if {[string match TIE* $master]} {
        lappend rows $row
        continue
      }
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL"} {
            set free 0
          }
        } elseif {$pin ni {CLK}} {
          if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie"} {
            set free 0
          }
        }
      }
      if {!$free} {
        lappend busy $name
        continue
      }
      dict incr left $group
      lappend rows $row
    }
    foreach name $busy {
      if {$name ni $taken} {
        lappend faults "$name is in use but not listed as taken"
      }
    }
    foreach name $taken {
      if {$name ni $busy} {
        lappend faults "$name is listed as taken but still free"
      }
    }
    if {[llength $faults]} {
      error "spare cells changed after placement: [join [lrange $faults 0 9] {; }]"
    }

    set file [open $out/mvr_spares.csv w]
    puts $file "name,master,group,x_um,y_um,orientation"
    puts $file [join $rows \n]
    close $file
    set file [open $out/mvr_spares_left.txt w]
    puts $file "# free spare cells (tie cells aside) left in each group"
    dict for {group count} $left {
      puts $file "$group $count"
    }
    close $file
  }

  constraints {
    set mode $::env(HANDOFF_MODE)

    # Both corners are loaded, so that the budgets' reference register sits near the mean clock arrival
    # at each of them.
    define_corners SS FF
    foreach corner {SS FF} {
      foreach file [kit_libraries $corner] {
        read_liberty -corner $corner $file
      }
      foreach sram $srams {
        read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
      }
    }
    read_db $::env(HANDOFF_DB)
    read_spef -corner SS $out/mvr_ss.spef
    read_spef -corner FF $out/mvr_ff.spef

    set ::clock_tree_built 1
    read_sdc constraints/mvr_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/mvr_$mode.raw.sdc

    # The writer names the kit's Liberty files in its header, and the slow corner's buffer library in
    # the port drivers, since two corners are loaded. Both go, so that the file reads at either corner
    # and names nothing outside the views.
    set file [open $out/mvr_$mode.raw.sdc]
    set text [split [read $file] \n]
    close $file
    file delete $out/mvr_$mode.raw.sdc
    set file [open $out/mvr_$mode.sdc w]
    puts $file "# Constraints of mvr in mode $mode, resolved for the routed netlist mvr.v."
    foreach line [lsearch -all -inline -not -regexp $text {^# (libraries|generated-by):}] {
      regsub {^(set_driving_cell) -library \S+} $line {\1} line
      puts $file $line
    }
    close $file
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    foreach file [kit_libraries $corner] {
      read_liberty $file
    }
    foreach sram $srams {
      read_liberty $platform/lib/NLDM/$sram.lib
    }
    read_db $::env(HANDOFF_DB)
    read_spef $out/mvr_[string tolower $corner].spef

    # corner of the kit, for the library name
    set path [lindex [kit_libraries $corner] end]
    set file [open $path]
    if {[string match *.gz $path]} {
      zlib push gunzip $file
    }
    set header [read $file 20000]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage] ||
        ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature]} {
      error "no nominal voltage or temperature in the kit's $corner Liberty"
    }
    set name [format "mvr_%s_%sv_%sc" [string tolower $corner] [string map {. p} [format %.2f $voltage]] \
      [string map {- m} [format %.0f $temperature]]]

    # The constraints' port drivers and loads stay out while the model is written, so that only the
    # integrator's own count, once, at the top. A model that counted the clock port's driver into every
    # arc would hide about 25 ps of hold there.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    rename set_load sdc_set_load
    proc set_load {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/mvr_func.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $name -cell_name mvr $out/mvr_[string tolower $corner].lib
  }

  default {
    error "unknown view $view"
  }
}
