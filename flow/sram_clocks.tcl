global rpe_macro_clock_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# Each macro gets a clock buffer of its own beside its clock pin, driven from a net that feeds
# leaf buffers near the macro (chosen as below), so the macro is clocked at the level of the leaf
# buffers around it. Hung directly on a leaf net, a pin at the far end of the macro's edge arrived up to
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

proc rpe_pin_centre {iterm} {
  set pin [$iterm getBBox]
  return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# Each feed is {macro pin leaf_buffer}: the new buffer copies the leaf buffer and shares its input.
#
# Release 1.0's flow: each macro in turn takes the net above the leaf whose register lies nearest
# to its pin, and a net that feeds leaves takes one macro buffer at most, so that its load stays
# that of the tree.
proc rpe_feeds_in_order {leaf_nets} {
  global rpe_macro_clock_pins
  set block [ord::get_db_block]
  set taken {}
  set feeds {}
  foreach entry $rpe_macro_clock_pins {
    lassign $entry inst_name pin_name
    lassign [rpe_pin_centre [[$block findInst $inst_name] findITerm $pin_name]] pin_x pin_y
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
    lappend feeds [list $inst_name $pin_name $leaf_buffer]
  }
  return $feeds
}

# The flow that closes timing in its own stages (make CLOSURE=flow): the feed is chosen by the
# wire that it adds, the distance from the macro's pin to the nearest cell on the net above the
# leaves (its driver or one of its leaf buffers), with at most per_net macro buffers on a net.
# The longest such distance is made as short as any choice allows, and within that bound the
# pairs are taken shortest first. Shortest first alone, two macros a net, left the last macros
# the far nets: on r21's tree descriptor macro 1, beside five other macros' pins on the core's top
# edge, got a net 106 um away, which the global router took onto M4 and M5 (120 ps late at SS), and
# on r24's tree descriptor macro 3 got one 61 um away, whose clock came 13 ps after r23's and set
# the skew at 95 ps on the global-route estimate. With three a net, every descriptor macro takes
# a net within 38 um on that tree.

# Whether every macro not in fixed can take a net of allowed (macro -> nets), each net holding at
# most per_net macros with those in fixed, by augmenting paths over the nets' places.
proc rpe_feeds_fit {macros allowed fixed per_net} {
  set ::rpe_fit_allowed $allowed
  set ::rpe_fit_owner {}
  set ::rpe_fit_per_net $per_net
  dict for {macro net} $fixed {
    for {set place 0} {$place < $per_net} {incr place} {
      if {![dict exists $::rpe_fit_owner "$net $place"]} {
        dict set ::rpe_fit_owner "$net $place" $macro
        break
      }
    }
  }
  foreach macro $macros {
    if {[dict exists $fixed $macro]} {
      continue
    }
    set ::rpe_fit_seen {}
    if {![rpe_feeds_augment $macro]} {
      return 0
    }
  }
  return 1
}

proc rpe_feeds_augment {macro} {
  if {![dict exists $::rpe_fit_allowed $macro]} {
    return 0
  }
  foreach net [dict get $::rpe_fit_allowed $macro] {
    for {set place 0} {$place < $::rpe_fit_per_net} {incr place} {
      set key "$net $place"
      if {[dict exists $::rpe_fit_seen $key]} {
        continue
      }
      dict set ::rpe_fit_seen $key 1
      if {![dict exists $::rpe_fit_owner $key]} {
        dict set ::rpe_fit_owner $key $macro
        return 1
      }
      set other [dict get $::rpe_fit_owner $key]
      if {![dict exists $::rpe_fit_fixed $other] && [rpe_feeds_augment $other]} {
        dict set ::rpe_fit_owner $key $macro
        return 1
      }
    }
  }
  return 0
}

proc rpe_feeds_by_wire {leaf_nets per_net} {
  global rpe_macro_clock_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Leaf buffers under each net above the leaves, with that net's driver.
  set leaf_buffers {}
  set cells {}
  foreach leaf $leaf_nets {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
        if {![dict exists $cells [$parent getName]]} {
          foreach parent_iterm [$parent getITerms] {
            if {[$parent_iterm isOutputSignal]} {
              dict lappend cells [$parent getName] [$parent_iterm getInst]
            }
          }
        }
        dict lappend leaf_buffers [$parent getName] [$iterm getInst]
        dict lappend cells [$parent getName] [$iterm getInst]
      }
    }
  }
  set pairs {}
  foreach entry $rpe_macro_clock_pins {
    lassign $entry inst_name pin_name
    lassign [rpe_pin_centre [[$block findInst $inst_name] findITerm $pin_name]] pin_x pin_y
    dict for {parent parent_cells} $cells {
      set best -1
      foreach cell $parent_cells {
        set box [$cell getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
      lappend pairs [list $best $inst_name $parent]
    }
  }
  # Ties go by macro and net name, so that the choice does not follow the database's order.
  set pairs [lsort -integer -index 0 [lsort -index 2 [lsort -index 1 $pairs]]]
  set macros {}
  foreach entry $rpe_macro_clock_pins {
    lappend macros [lindex $entry 0]
  }

  # Shortest bound on the longest distance.
  set ::rpe_fit_fixed {}
  set bound -1
  set tried -1
  foreach pair $pairs {
    set limit [lindex $pair 0]
    if {$limit == $tried} {
      continue
    }
    set tried $limit
    set allowed {}
    foreach candidate $pairs {
      if {[lindex $candidate 0] <= $limit} {
        dict lappend allowed [lindex $candidate 1] [lindex $candidate 2]
      }
    }
    if {[rpe_feeds_fit $macros $allowed {} $per_net]} {
      set bound $limit
      break
    }
  }
  if {$bound < 0} {
    utl::error FLW 934 "no feed of the SRAM clock pins with at most $per_net macros a net"
  }
  utl::info FLW 939 [format "longest feed distance %.1f um" [expr {$bound / double($dbu)}]]

  # Shortest first within the bound, each pair kept only if the rest still fit.
  set chosen {}
  set fixed {}
  set count {}
  foreach pair $pairs {
    lassign $pair distance inst_name parent
    if {$distance > $bound || [dict exists $chosen $inst_name] ||
        ([dict exists $count $parent] && [dict get $count $parent] >= $per_net)} {
      continue
    }
    dict set fixed $inst_name $parent
    set ::rpe_fit_fixed $fixed
    if {[rpe_feeds_fit $macros $allowed $fixed $per_net]} {
      dict set chosen $inst_name [list $parent $distance]
      dict incr count $parent
    } else {
      dict unset fixed $inst_name
    }
  }
  set ::rpe_fit_fixed {}
  set feeds {}
  foreach entry $rpe_macro_clock_pins {
    lassign $entry inst_name pin_name
    if {![dict exists $chosen $inst_name]} {
      utl::error FLW 934 "no free leaf net for $inst_name"
    }
    lassign [dict get $chosen $inst_name] parent distance
    utl::info FLW 938 [format "%s: nearest cell of %s %.1f um from the pin" $inst_name $parent [expr {$distance / double($dbu)}]]
    lappend feeds [list $inst_name $pin_name [lindex [dict get $leaf_buffers $parent] 0]]
  }
  return $feeds
}

if {[info exists ::env(RPE_CLOSURE)] && $::env(RPE_CLOSURE) eq "flow"} {
  set feeds [rpe_feeds_by_wire $leaf_nets 3]
} else {
  set feeds [rpe_feeds_in_order $leaf_nets]
}

foreach feed $feeds {
  lassign $feed inst_name pin_name leaf_buffer
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [rpe_pin_centre $iterm] pin_x pin_y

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
  utl::info FLW 933 "$inst_name/$pin_name on [$buffer getName], a copy of [$leaf_buffer getName] on [$parent getName]"
}
global_connect
