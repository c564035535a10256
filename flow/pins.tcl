# Pin sides. The window stream takes the whole west edge, the descriptors the north edge above the chain
# unit, the vectors the east edge, and APB, scan, clocks and resets the south edge, with the clocks and
# resets in the middle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# The descriptor pins span the field macros, where the chain unit sits, and 30 um on either side.
set field_left $die_width
set field_right 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set box [$inst getBBox]
    set field_left [expr {min($field_left, double([$box xMin]) / $dbu)}]
    set field_right [expr {max($field_right, double([$box xMax]) / $dbu)}]
  }
}
set north_left [expr {max(0.0, $field_left - 30.0)}]
set north_right [expr {min($die_width, $field_right + 30.0)}]

set middle [expr {$die_width / 2}]

# The window stream spreads evenly over the whole west edge, on M4 and M6 in turn, with its control
# pins in the middle. Its intake registers then line the edge instead of crowding one stretch.
set data [lsort -dictionary [port_names pix_tdata*]]
set west [concat [lrange $data 0 255] [lsort [lsearch -all -inline -not [port_names pix_*] pix_tdata*]] [lrange $data 256 end]]
set die_height [expr {double([$die dy]) / $dbu}]
set step [expr {($die_height - 2.0) / [llength $west]}]
set index 0
foreach name $west {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_pin -pin_name $name -layer $layer -location [list 0 [expr {1.0 + ($index + 0.5) * $step}]] -force_to_die_boundary
  incr index
}

set_io_pin_constraint -pin_names [port_names vec_*] -region right:*
set_io_pin_constraint -pin_names [port_names desc_*] -region [format "top:%.2f-%.2f" $north_left $north_right]
set_io_pin_constraint -pin_names [port_names {clk rst_n pclk presetn}] \
  -region [format "bottom:%.2f-%.2f" [expr {$middle - 5.0}] [expr {$middle + 5.0}]]
set_io_pin_constraint -pin_names [port_names apb_*] \
  -region [format "bottom:%.2f-%.2f" [expr {$middle + 10.0}] [expr {$die_width - 10.0}]]
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:*
