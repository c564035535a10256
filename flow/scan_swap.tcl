# Scan flop swap. Each plain flop becomes the scan flop of the same drive, edge and threshold, with its
# scan enable on the scan_en port and its scan input left open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# plain flop to scan flop
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+?)(_ASAP7_75t_\w+)$} $master -> kind flavour]} {
    continue
  }
  if {![dict exists $twins $kind]} {
    lappend kept "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]$flavour] "${name}__scan"]
  $twin setLocation {*}[$inst getLocation]
  $twin setOrient [$inst getOrient]
  odb::dbInst_destroy $inst
  $twin rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis added have their test enable tied off; every gate opens in shift.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test [$inst findITerm SE]
    if {[$test getNet] ne $scan_enable} {
      $test disconnect
      $test connect $scan_enable
      incr gates
    }
  }
}

utl::info FLW 901 "Scan swap: $swapped flops swapped, $gates clock gates joined to $::env(SCAN_ENABLE_PORT)."
foreach name $kept {
  utl::info FLW 902 "Scan swap: no scan twin, kept out of the chains: $name"
}
