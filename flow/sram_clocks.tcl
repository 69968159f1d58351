global rpe_macro_clock_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# Each macro gets a clock buffer of its own beside its clock pin, driven from the net that feeds
# the leaf buffer closest to the macro, so the macro is clocked at the level of the leaf buffers
# around it. Hung directly on a leaf net, a pin at the far end of the macro's edge arrived up to
# 45 ps after the registers of that leaf, behind a slew of 116 ps (r05 tree, SS).
set leaf_nets {}
set nets [list [$block findNet clk_trunk_end]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    } elseif {[string match SDFH* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers]} {
    lappend leaf_nets [list $net $registers]
  }
}
if {![llength $leaf_nets]} {
  utl::error FLW 932 "no leaf net found under clk_trunk_end"
}

set taken {}
foreach entry $rpe_macro_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # A net that feeds leaves takes one macro buffer at most, so that its load stays that of the tree.
  set leaf_buffer {}
  set best -1
  foreach leaf $leaf_nets {
    lassign $leaf net registers
    set driver {}
    foreach leaf_iterm [$net getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set driver [$leaf_iterm getInst]
      }
    }
    if {$driver eq {} || [[[$driver findITerm A] getNet] getName] in $taken} {
      continue
    }
    foreach register $registers {
      lassign [[$register getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set leaf_buffer $driver
      }
    }
  }
  if {$leaf_buffer eq {}} {
    utl::error FLW 934 "no free leaf buffer for $inst_name"
  }
  lappend taken [[[$leaf_buffer findITerm A] getNet] getName]

  # The new buffer copies the leaf buffer and shares its input net.
  set master [$leaf_buffer getMaster]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$inst_name]
  set net [odb::dbNet_create $block clk_sram_$inst_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # The buffer stands just outside the macro edge nearest to the pin; detailed placement
  # legalizes it.
  set box [$macro getBBox]
  set gap [expr {int(1.0 * $dbu)}]
  set x $pin_x
  set y $pin_y
  set edges [list \
    [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [$master getWidth]}] $pin_y] \
    [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $gap}] $pin_y] \
    [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
    [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $gap}]]]
  set closest -1
  foreach {distance point} $edges {
    if {$closest < 0 || $distance < $closest} {
      set closest $distance
      lassign $point x y
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "$inst_name/$pin_name on [$buffer getName], fed beside [$leaf_buffer getName] from [$parent getName]"
}
global_connect
