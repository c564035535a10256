# README of the hand-off views in HANDOFF_DIR, with the figures read from the views and the kit.

set views $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)

proc contents {path} {
  set file [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  return $text
}

# "chain 15" or "chains 0 to 14"
proc chain_names {numbers} {
  if {[llength $numbers] == 1} {
    return "chain $numbers"
  }
  if {[lindex $numbers end] - [lindex $numbers 0] == [llength $numbers] - 1} {
    return "chains [lindex $numbers 0] to [lindex $numbers end]"
  }
  return "chains [join [lrange $numbers 0 end-1] {, }] and [lindex $numbers end]"
}

# the core period of this grade, from the constraints
if {![regexp -line {^set core_period (\d+)$} [contents constraints/mvr_period.sdc] -> core_period]} {
  error "no core_period in constraints/mvr_period.sdc"
}

# corners, as the kit's Liberty gives them
set corners {}
foreach corner {SS FF} {
  set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(HANDOFF_VT) 0]VT_${corner}_nldm_*.lib*]] 0]
  set text [contents $library]
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
  set model [contents $views/mvr_[string tolower $corner].lib]
  if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $model -> name]} {
    error "no library name in mvr_[string tolower $corner].lib"
  }
  dict set corners $corner [list [format %g $voltage] [format %g $temperature] $name]
}

regexp {SIZE (\S+) BY (\S+) ;} [contents $views/mvr.lef] -> width height

set chains {}
foreach line [split [contents $views/mvr_scan_chains.txt] \n] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d)$} $line -> chain in out clock length inverting]} {
    lappend chains [list $chain $clock $length]
  }
}
set lengths [lmap chain $chains { lindex $chain 2 }]
set by_clock {}
foreach chain $chains {
  dict lappend by_clock [lindex $chain 1] [lindex $chain 0]
}
set clocking [join [lmap {clock numbers} $by_clock {
  string cat [chain_names $numbers] [expr {[llength $numbers] == 1 ? " shifts" : " shift"}] " on " $clock
}] " and "]

# spare cells by master
set spares {}
set spare_groups {}
foreach line [lrange [split [string trim [contents $views/mvr_spares.csv]] \n] 1 end] {
  lassign [split $line ,] name master group
  dict incr spares $master
  dict set spare_groups $group 1
}
set spare_table [join [lmap {master count} $spares {format "  %-26s %4d" $master $count}] \n]

set readback {}
foreach path $::env(HANDOFF_READBACK) {
  lappend readback [string trim [contents $path]]
}

lassign [dict get $corners SS] ss_voltage ss_temperature ss_name
lassign [dict get $corners FF] ff_voltage ff_temperature ff_name

set file [open $views/README.txt w]
puts $file "mvr hand-off views
==================

mvr is the motion-vector refiner, a flat ASAP7 hard macro of $width x $height um with two
clocks, clk ($core_period ps) and pclk (5 ns, asynchronous to clk). Its modes are func and shift. All
views come from one routed layout.

Files
-----

mvr.gds              Layout. The SRAMs ([join $::env(SRAM_CELLS) {, }]) are the kit's
                     abstracts and stand as empty cells, to be replaced by real SRAM views.
mvr.lef              Abstract: size, signal pins on their edges and layers, VDD and VSS as the
                     power mesh on M8 and M9, obstructions over the die on M1 to M7.
mvr_ss.lib           Timing model at SS, $ss_voltage V $ss_temperature C, library $ss_name.
mvr_ff.lib           Timing model at FF, $ff_voltage V $ff_temperature C, library $ff_name.
mvr.v                Scan-inserted netlist, without taps, fill and decap cells.
mvr_scan_chains.txt  The [llength $chains] scan chains: ports, clock, length and cell order.
mvr_spares.csv       The spare cells: name, master, group, location (um, lower left) and
                     orientation.
mvr_ss.spef          Parasitics for the slow corner.
mvr_ff.spef          Parasitics for the fast corner.
mvr_func.sdc         Constraints of the functional mode.
mvr_shift.sdc        Constraints of the scan shift mode.

Timing models
-------------

Each model was written in the functional mode with its corner alone loaded, from the
constraints without their port drivers and loads, so that the chip's own drivers and loads
count once. Its delay arcs take the chip's on-chip variation derates like those of any
cell. Its setup and hold arcs already hold the variation inside the macro and take none.
The clock pins give the insertion delay inside the macro as min and max clock tree paths
(report_clock_latency -include_internal_latency in OpenSTA). The macro's port budgets count
from the mean clock arrival at its registers, so the chip's tree must bring clk to mvr and
its neighbours with matched arrival at their registers.

Parasitics
----------

The kit has one set of extraction rules (rcx_patterns.rules), with the kit's via
resistances. mvr_ss.spef and mvr_ff.spef therefore hold the same extraction, named for the
corners that read them.

Constraints
-----------

Both SDC files are resolved: they source nothing and call no procedures. Port budgets
count from a register at the mean clock arrival, named by -reference_pin. Each file reads
alone with mvr.v, the kit's Liberty and the SPEF:

[join $readback \n]

In shift, scan_en holds the test enable of every clock gate at 1. OpenSTA then passes no
clock through the kit's ICG cells, whose clock arcs carry the condition
\"(ENA) + (!ENA * SE)\", and leaves the gated registers untimed. Take that condition off the
ICG arcs in a copy of the kit's sequential library, as the read-back above does.

Scan chains
-----------

[string totitle $clocking], so no chain mixes clocks.
The chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cells. In shift, scan_en and scan_mode are 1 and
both clock ports run at 10 ns.

mvr_scan_chains.txt lists, for each chain, its scan-in and scan-out ports, clock, length
and whether scan-out shows the inverse of scan-in, and then every cell in shift order from
scan-in, with the clock edge it shifts on and the parity of the bit it holds against the
bit that entered.

Spare cells
-----------

The layout holds [tcl::mathop::+ {*}[dict values $spares]] spare cells in [dict size $spare_groups] groups for metal-only changes, each
named spare_<group>_<kind><n>. Every input is tied low to the tie cell of its group, and
every output is open. The spare flops are on the clk tree, with D, SI and SE tied, and on no
scan chain. The spare clock gates have their clock pin tied and must be hooked to a leaf of
the tree when used.

[string trimright $spare_table]"
close $file
