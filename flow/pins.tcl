set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Macro outlines come from the placed database, so the stretches follow the floorplan.
proc macro_box {path} {
  set pattern [string map {. ?} $path]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$pattern" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 911 "no macro ending in $path"
}

# Ports of a group in bit order, most significant first, as the netlist names them.
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    set matched [lsort -dictionary -decreasing $matched]
    if {![llength $matched]} {
      utl::error FLW 912 "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Spreads the pins evenly over one stretch of an edge, alternating between the two layers.
# A stretch on the east edge in front of a macro uses only the upper layer, because the macro
# obstructs M4 up to its boundary.
proc place_group {edge from to layers names {blocked {}}} {
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach span $blocked {
      if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
        set layer [lindex $layers end]
      }
    }
    switch $edge {
      west { set location [list $die_left $along] }
      east { set location [list $die_right $along] }
      south { set location [list $along $die_bottom] }
      north { set location [list $along $die_top] }
    }
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    if {$edge in {west east}} {
      set size [list 0.2 $width]
    } else {
      set size [list $width 0.2]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set margin 2.0

# WEST: SEGMENT STREAM
# The intake logic lies along the whole west edge.
set ports [group_ports {seg_tvalid seg_tready seg_tlast seg_conn* seg_seq* seg_len* seg_csum* seg_tdata*}]
place_group west [expr {$die_bottom + $margin}] [expr {$die_top - $margin}] {M4 M6} $ports

# EAST: AXI4 WRITE MASTER
# The wires reach the write engine over the translation macros on M6.
lassign [macro_box u_xlate1.u_ram] left bottom right top
set ports [group_ports {axi_aw* axi_w* axi_b*}]
place_group east [expr {$die_bottom + $margin}] [expr {$die_top - $margin}] {M4 M6} $ports \
  [list [list [expr {$bottom - $margin}] [expr {$top + $margin}]]]

# NORTH: POST AND COMPLETION
# Posts enter over the lookup, completions leave over the range table.
lassign [macro_box u_desc0.u_ram] post_from
lassign [macro_box u_desc3.u_ram] - - post_to
place_group north $post_from $post_to {M5 M7} [group_ports post_*]
lassign [macro_box u_ranges.u_ram] cpl_from
lassign [macro_box u_xlate0.u_ram] - - cpl_to
place_group north $cpl_from $cpl_to {M5 M7} [group_ports cpl_*]

# SOUTH: CLOCK, RESETS, AHB-LITE, TAP AND SCAN
# The core clock enters at the west end, where the chip's clock spine ends.
lassign [macro_box u_bank0_low.u_ram] staging_left
place_group south [expr {$die_left + $margin}] [expr {$staging_left - $margin}] {M5 M7} {clk rst_n}

# The rest share the free stretch between the staging and translation macros.
lassign [macro_box u_bank1_low.u_ram] - - from
lassign [macro_box u_xlate0.u_ram] to
set from [expr {$from + $margin}]
set to [expr {$to - $margin}]
set length [expr {$to - $from}]
set scan_end [expr {$from + 0.25 * $length}]
set ahb_end [expr {$from + 0.80 * $length}]
place_group south $from $scan_end {M5 M7} [group_ports {scan_en test_mode scan_in* scan_out*}]
place_group south $scan_end $ahb_end {M5 M7} [group_ports {hclk hresetn ahb_*}]
place_group south $ahb_end $to {M5 M7} [group_ports {tck trst_n tms tdi tdo}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 913 "port [$bterm getName] has no place"
  }
}
