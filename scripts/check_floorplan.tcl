# Holds a placed DEF and the flow settings to the floorplan and scan targets of the specification.
# openroad -no_init -exit scripts/check_floorplan.tcl, from the project root, with PLATFORM_DIR,
# CHECK_DEF (placed design), CHECK_NETLIST (synthesized netlist) and CHECK_REPORT set.

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# flow settings
# the level's settings files in order (LEVEL_SETTINGS, by default mvr's flow/config.mk), a later file's
# setting replacing an earlier one's
set settings {}
foreach settings_file [expr {[info exists ::env(LEVEL_SETTINGS)] ? $::env(LEVEL_SETTINGS) : "flow/config.mk"}] {
  set config [open $settings_file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro $::env(SRAM_CELLS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / $::dbu}
}

# outline: the frozen die and core of the flow settings, each exactly twice as wide as tall
foreach {name box setting} [list die $die DIE_AREA core $core CORE_AREA] {
  if {[$box dx] != 2 * [$box dy]} {
    fail "outline: the $name is [um [$box dx]] x [um [$box dy]] um, not 2:1"
  }
  if {![dict exists $settings $setting] || [llength [dict get $settings $setting]] != 4} {
    fail "outline: the flow settings fix no $setting"
    continue
  }
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach value [dict get $settings $setting] actual $corners {
    if {round($value * $dbu) != $actual} {
      fail "outline: the $name is [lmap corner $corners {um $corner}] um, not $setting [dict get $settings $setting]"
      break
    }
  }
}

# starting utilization: synthesized cells and macros over the core
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set cell_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> cell] && [set master [$db findMaster $cell]] ne "NULL"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
# The outline was sized for the target with the first netlist and frozen at RTL freeze (checked above
# against the settings), so a later netlist may start below the target: release 1.5's synthesis, with
# fewer clock gates and buffers, starts at 53.3%. A netlist that starts more than half a point above
# the target has outgrown the frozen outline.
set target [dict get $settings FLOORPLAN_UTILIZATION]
if {$utilization > $target + 0.005} {
  fail [format "utilization: %.1f%% at the start, over the %.1f%% that the frozen outline was sized for" \
    [expr {100 * $utilization}] [expr {100 * $target}]]
}

# macros: the level's own (the "macros" of its design description, CHECK_DESIGN), upright, the luma banks
# by the arrangement of its flow settings, the field pair in the north-east
set design_file [open [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "design.json"}]]
set design_text [read $design_file]
close $design_file
if {![regexp {"macros":\s*\[([^\]]*)\]} $design_text -> macro_list]} {
  fail "macros: the design description lists no macros"
  set macro_list ""
}
set planned [regexp -all -inline {[\w]+} $macro_list]
set luma_master [lsearch -inline $planned fakeram_256x*]
set arrangement [expr {[dict exists $settings MACRO_LUMA_ARRANGEMENT] ? [dict get $settings MACRO_LUMA_ARRANGEMENT] : "row"}]
set halves [expr {$arrangement eq "row" ? {whole} : {low high}}]
set luma {}
set field {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name: orientation [$inst getOrient]"
  }
  set half [expr {[regexp {u_(low|high)$} $name -> part] ? $part : "whole"}]
  if {$master eq $luma_master && [regexp {ref([01])_bank} $name -> ref] && [regexp {\[(\d+)\]} $name -> bank] && $half in $halves} {
    dict set luma $bank $ref $half $inst
  } elseif {$master eq "fakeram7_256x32" && $master in $planned && [regexp {field([01])} $name -> number]} {
    dict set field $number $inst
  } else {
    fail "macro $name: not one of the planned macros"
  }
}

# A macro's pins stand on its west edge, or its east edge when mirrored.
proc pin_edge {inst} {
  expr {[$inst getOrient] in {MY R180} ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}
}
proc faces_east {inst} {
  expr {[$inst getOrient] in {MY R180}}
}

# Each bank's halves stand together: stacked, the low one right under the high one on one pin edge, or
# in two rows, side by side facing each other across one channel. The read data leave at the south of
# an upright half and the north of a flipped one, and must face the aligner of its reference.
set aligners {0 u_fwd_aligner 1 u_bwd_aligner}
set rows {}
set luma_count 0
foreach bank {0 1 2 3} {
  foreach ref {0 1} {
    foreach half $halves {
      if {![dict exists $luma $bank $ref $half]} {
        fail "macros: luma bank $bank of reference $ref lacks its $half macro"
      } else {
        incr luma_count
      }
    }
  }
  if {![dict exists $luma $bank 0] || ![dict exists $luma $bank 1] ||
      [dict size [dict get $luma $bank 0]] != [llength $halves] || [dict size [dict get $luma $bank 1]] != [llength $halves]} {
    continue
  }
  switch $arrangement {
    row - stacked {
      foreach half $halves {
        set forward [dict get $luma $bank 0 $half]
        set backward [dict get $luma $bank 1 $half]
        if {[$forward getOrient] ne "MY" || [$backward getOrient] ne "R0"} {
          fail "macros: bank $bank ($half) is [$forward getOrient] and [$backward getOrient], not MY and R0 facing each other"
        }
        if {[[$forward getBBox] xMax] >= [[$backward getBBox] xMin]} {
          fail "macros: bank $bank ($half) has its forward macro east of its backward one"
        }
      }
      foreach ref {0 1} {
        if {$arrangement eq "stacked"} {
          set low [dict get $luma $bank $ref low]
          set high [dict get $luma $bank $ref high]
          set gap [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]
          if {[pin_edge $low] != [pin_edge $high] || $gap < 0 || $gap > 2 * $dbu} {
            fail "macros: the halves of bank $bank of reference $ref are not stacked, the low one within 2 um under the high one"
          }
        }
        lappend rows [[[dict get $luma $bank $ref [lindex $halves 0]] getBBox] yMin]
      }
    }
    two_rows {
      foreach ref {0 1} {
        set low [dict get $luma $bank $ref low]
        set high [dict get $luma $bank $ref high]
        set gap [expr {[pin_edge $high] - [pin_edge $low]}]
        if {![faces_east $low] || [faces_east $high] || [[$low getBBox] yMin] != [[$high getBBox] yMin] ||
            $gap <= 0 || $gap > 20 * $dbu} {
          fail "macros: the halves of bank $bank of reference $ref do not face each other across one channel"
        }
        dict lappend rows $ref [[$low getBBox] yMin]
      }
    }
    default {
      fail "macros: the flow settings name the arrangement $arrangement, which this check does not know"
    }
  }
}
if {$arrangement eq "two_rows"} {
  foreach ref {0 1} {
    if {[dict exists $rows $ref] && [llength [lsort -unique [dict get $rows $ref]]] > 1} {
      fail "macros: the halves of reference $ref do not stand in one row"
    }
  }
} elseif {[llength [lsort -unique $rows]] > 1} {
  fail "macros: the luma macros do not stand in one row"
}

# Beside the aligner: each bank (its macro, or its two halves together) lies within 10 um, up or down,
# of the band that holds the central 90% of its reference's aligner cells. The aligners serve every
# bank of their reference, so their cells spread along the row and not under each bank, and the tile
# registers between the banks and the aligners stand in the channels.
proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set aligner_boxes {}
foreach {ref aligner} $aligners {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "$aligner.*" [string map {\\ {}} [$inst getName]]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 100} {
    fail "macros: $aligner has [llength $xs] placed cells"
    continue
  }
  dict set aligner_boxes $ref [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
}
set far {}
foreach bank [dict keys $luma] {
  foreach ref [dict keys [dict get $luma $bank]] {
    if {![dict exists $aligner_boxes $ref]} {
      continue
    }
    set boxes [lmap inst [dict values [dict get $luma $bank $ref]] {$inst getBBox}]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lassign [dict get $aligner_boxes $ref] aligner_left aligner_bottom aligner_right aligner_top
    set gap_y [expr {max(0, $aligner_bottom - $top, $bottom - $aligner_top)}]
    if {$gap_y > 10 * $dbu} {
      lappend far [format "bank %d of reference %d %.1f um" $bank $ref [expr {$gap_y / double($dbu)}]]
    }
  }
}
if {[llength $far]} {
  fail "macros: banks more than 10 um from their aligner: [join $far {, }]"
}
if {$luma_count != 8 * [llength $halves]} {
  fail "macros: $luma_count luma macros, not [expr {8 * [llength $halves]}]"
}

if {[dict size $field] != 2 || [[dict get $field 0] getOrient] ne "MY" || [[dict get $field 1] getOrient] ne "R0"} {
  fail "macros: the field macros are not an MY and R0 pair"
} else {
  foreach inst [dict values $field] {
    set box [$inst getBBox]
    if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2 || [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      fail "macros: [$inst getName] is not in the north-east"
    }
  }
}

# keep-outs: no row within the row halo of a macro, and on a legal placement no cell either
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
proc near_macro {box} {
  foreach macro $::macros {
    if {[$box xMin] < [$macro xMax] + $::halo && [$macro xMin] - $::halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $::halo && [$macro yMin] - $::halo < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set rows 0
foreach row [$block getRows] {
  incr rows [near_macro [$row getBBox]]
}
if {$rows} {
  fail "keep-outs: $rows rows reach within [um $halo] um of a macro"
}
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr intruders [near_macro [$inst getBBox]]
    }
  }
  if {$intruders} {
    fail "keep-outs: $intruders cells stand within [um $halo] um of a macro"
  }
}

# pin sides and layers
set sides {pix_* west desc_* north vec_* east apb_* south scan_* south clk south rst_n south pclk south presetn south}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      if {$at ne $side} {
        fail "pins: $name is on the $at edge, not the $side edge"
      }
      if {($at in {west east} && $layer ni {M4 M6}) || ($at in {north south} && $layer ni {M5 M7})} {
        fail "pins: $name is on $layer"
      }
    }
  }
}

# routing layers: signals on M7 at most, M8 and M9 for the supply mesh
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "layers: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getName] in {M8 M9}} {
        fail "layers: signal net [$net getName] uses [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "layers: $name has no mesh on $layer"
    }
  }
}

# scan chains, traced through the netlist from each scan input
source flow/scan_trace.tcl
set chains [dict get $settings SCAN_CHAINS]
set in_port [dict get $settings SCAN_IN_PORT]
set out_port [dict get $settings SCAN_OUT_PORT]
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in [$block findBTerm "$in_port\[$chain\]"]
  set out [$block findBTerm "$out_port\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    fail "scan: chain $chain has no ports"
    continue
  }
  set flops [chain_flops [$in getNet] [$out getNet]]
  if {[lindex $flops end] ne "end"} {
    fail "scan: chain $chain does not reach $out_port\[$chain\]"
    continue
  }
  set flops [lrange $flops 0 end-1]
  set clocks [lsort -unique [lmap inst $flops { clock_root [$inst findITerm CLK] }]]
  if {[llength $clocks] != 1} {
    fail "scan: chain $chain mixes the clocks $clocks"
  }
  if {![llength $flops]} {
    fail "scan: chain $chain is empty"
  } elseif {[first_stage [lindex $flops end]]} {
    fail "scan: chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  foreach inst $flops {
    dict incr on_chain $inst
  }
}
# A spare flop that no ECO has touched stands on no chain: its data and scan pins are on its group's
# tie net and its output is open. Once taken, it must be on a chain like any other flop.
proc untouched_spare {inst} {
  if {![regexp {^spare_(.+)_sdff[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_tie"} {
      return 0
    }
  }
  return 1
}

set plain 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [dict exists $on_chain $inst] && [dict get $on_chain $inst] == 1} {
    continue
  }
  if {![dict exists $on_chain $inst] && [untouched_spare $inst]} {
    incr spares
    continue
  }
  if {[regexp {^(SDF|DFFH|DFFL)} $master]} {
    incr plain
    if {$plain <= 5} {
      fail "scan: [$inst getName] ($master) is on [expr {[dict exists $on_chain $inst] ? [dict get $on_chain $inst] : 0}] chains"
    }
  }
}
if {$plain > 5} {
  fail "scan: [expr {$plain - 5}] more flops are not on exactly one chain"
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "utilization at the start %.1f%%, %d luma macros (%s), %d scan flops on %d chains, %d untouched spare flops on none" \
  [expr {100 * $utilization}] $luma_count $arrangement [dict size $on_chain] $chains $spares]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures, listed in $::env(CHECK_REPORT)"
  exit 1
}
puts "check_floorplan: passed"
