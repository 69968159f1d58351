# UPPER CLOCK NETS ON M6 AND M7
# The global router of this OpenROAD leaves nets of the tree above the leaves on M3 to M5 for part
# of their length, and takes long detours, although the block's clock layers are M6 and M7
# (MIN_CLK_ROUTING_LAYER, set by the platform's FASTROUTE_TCL) and those layers are a sixth and a
# fiftieth used. On r22's global-route database the root net clknet_0_clk_trunk_end reached the
# west quarter's buffer at (62, 101) um from the root at (145, 106) um by way of y = 42 um, about
# 230 um of wire for 88 um of distance: that buffer's input came 70 ps after the root's output at
# SS with a slew of 211 ps, 44 ps after the east quarter's, and the tree missed its skew limit
# (registers alone 87.1 ps, limit 80). clknet_2_0_0_clk_trunk_end ran 129 um below M6. A full
# global routing again, with more room on M6 and M7 or with set_routing_layers -clock given in
# the session, left both as they were (probes on that database).
#
# rpe_clock_routes_up routes again each net of the tree that drives no register, latch, clock
# gate or macro (the upper nets), in the global router's own route format:
# - comb: a trunk on M6 (horizontal) or M7 (vertical) through the median of the net's pin
#   positions, across all of them, with a stub on the other layer to each pin and a stack of vias
#   down to the pin, where that is no longer than the global router's route;
# - otherwise each of its wires on M2 to M5 moves to M6 (horizontal) or M7 (vertical) with a stack
#   of vias from its old layer at each end, so that its connections stay as they were.
# The pin positions are those of the route's lowest vias. The routes of every net are written
# (grt::write_segments), the upper nets' rewritten, and all read back (grt::read_segments replaces
# every route); an empty incremental routing then saves the routes as the database's guides, which
# the detailed router follows and estimate_parasitics -global_routing reads. The global router's
# usage map does not see the moved wires: a few thousand um against 1.4 million um of M6 and M7.

proc rpe_via_stack {x y from to} {
  set order {M1 M2 M3 M4 M5 M6 M7}
  set segments {}
  set a [lsearch $order $from]
  set b [lsearch $order $to]
  if {$a > $b} {
    lassign [list $a $b] b a
  }
  for {set k $a} {$k < $b} {incr k} {
    lappend segments [list $x $y [lindex $order $k] $x $y [lindex $order [expr {$k + 1}]]]
  }
  return $segments
}

proc rpe_wire_length {segments} {
  set length 0
  foreach segment $segments {
    lassign $segment x1 y1 l1 x2 y2 l2
    if {$l1 eq $l2} {
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
  }
  return $length
}

proc rpe_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {([llength $values] - 1) / 2}]]
}

# A comb over the pins {x y layer} (the pin's lowest layer): trunk on M6 along y, or on M7 along x.
proc rpe_comb {pins horizontal} {
  set trunk [expr {$horizontal ? "M6" : "M7"}]
  set stub [expr {$horizontal ? "M7" : "M6"}]
  set along [expr {$horizontal ? 0 : 1}]
  set across [expr {$horizontal ? 1 : 0}]
  set level [rpe_median [lmap pin $pins {lindex $pin $across}]]
  set stops {}
  set segments {}
  foreach pin $pins {
    lassign $pin x y layer
    set position [lindex $pin $along]
    lappend stops $position
    if {[lindex $pin $across] == $level} {
      lappend segments {*}[rpe_via_stack $x $y $layer $trunk]
    } else {
      set joint [expr {$horizontal ? [list $x $level] : [list $level $y]}]
      lappend segments [list {*}$joint $stub $x $y $stub]
      lappend segments {*}[rpe_via_stack {*}$joint $trunk $stub]
      lappend segments {*}[rpe_via_stack $x $y $layer $stub]
    }
  }
  set stops [lsort -integer -unique $stops]
  for {set k 1} {$k < [llength $stops]} {incr k} {
    set a [lindex $stops [expr {$k - 1}]]
    set b [lindex $stops $k]
    if {$horizontal} {
      lappend segments [list $a $level $trunk $b $level $trunk]
    } else {
      lappend segments [list $level $a $trunk $level $b $trunk]
    }
  }
  return $segments
}

proc rpe_rewrite_route {segments} {
  # Pins: the lowest end of each stack of vias that no wire below M6 reaches.
  set lowest {}
  foreach segment $segments {
    lassign $segment x1 y1 l1 x2 y2 l2
    if {$l1 ne $l2} {
      set low [expr {$l1 < $l2 ? $l1 : $l2}]
      set key [list $x1 $y1]
      if {![dict exists $lowest $key] || $low < [dict get $lowest $key]} {
        dict set lowest $key $low
      }
    }
  }
  set pins {}
  dict for {key layer} $lowest {
    if {$layer eq "M1"} {
      lappend pins [list {*}$key $layer]
    }
  }
  set old [rpe_wire_length $segments]
  if {[llength $pins] >= 2} {
    set best {}
    foreach horizontal {1 0} {
      set comb [rpe_comb $pins $horizontal]
      if {$best eq {} || [rpe_wire_length $comb] < [rpe_wire_length $best]} {
        set best $comb
      }
    }
    if {[rpe_wire_length $best] <= $old} {
      return [list comb $best]
    }
  }
  set moved {}
  set changed 0
  foreach segment $segments {
    lassign $segment x1 y1 l1 x2 y2 l2
    if {$l1 ne $l2 || ($x1 == $x2 && $y1 == $y2) || $l1 ni {M2 M3 M4 M5}} {
      lappend moved $segment
      continue
    }
    set new [expr {$y1 == $y2 ? "M6" : "M7"}]
    lappend moved [list $x1 $y1 $new $x2 $y2 $new]
    lappend moved {*}[rpe_via_stack $x1 $y1 $l1 $new] {*}[rpe_via_stack $x2 $y2 $l1 $new]
    set changed 1
  }
  return [list [expr {$changed ? "moved" : "kept"}] $moved]
}

proc rpe_clock_routes_up {work_dir} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![grt::have_routes]} {
    utl::error FLW 973 "no global routes to move"
  }
  set upper {}
  foreach name [rpe_upper_clock_nets $block] {
    dict set upper $name 1
  }
  set written $work_dir/clock_routes_before.txt
  set rewritten $work_dir/clock_routes_after.txt
  grt::write_segments $written
  set in [open $written r]
  set out [open $rewritten w]
  set net {}
  set segments {}
  set count 0
  set tally {comb 0 moved 0 kept 0}
  set before 0
  set after 0
  while {[gets $in line] >= 0} {
    set fields [split [string trim $line]]
    if {$fields eq "("} {
      puts $out $line
      set segments {}
      continue
    }
    if {$fields eq ")"} {
      if {[dict exists $upper $net]} {
        incr before [rpe_wire_length $segments]
        lassign [rpe_rewrite_route $segments] kind new
        dict incr tally $kind
        incr after [rpe_wire_length $new]
        set seen {}
        foreach segment $new {
          if {![dict exists $seen $segment]} {
            dict set seen $segment 1
            puts $out [join $segment " "]
          }
        }
      }
      puts $out $line
      set net {}
      continue
    }
    if {[llength $fields] == 1} {
      set net [lindex $fields 0]
      incr count
      puts $out $line
      continue
    }
    if {[llength $fields] != 6} {
      close $in
      close $out
      utl::error FLW 970 "unread line in $written: $line"
    }
    if {[dict exists $upper $net]} {
      lappend segments $fields
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
  if {!$count} {
    utl::error FLW 971 "grt::write_segments wrote no route"
  }
  grt::read_segments $rewritten
  global_route -start_incremental
  global_route -end_incremental
  utl::info FLW 972 [format "upper clock nets: %d combs, %d moved up, %d kept; their wire %.1f um before, %.1f um after" \
    [dict get $tally comb] [dict get $tally moved] [dict get $tally kept] [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
  return [expr {[dict get $tally comb] + [dict get $tally moved]}]
}

proc rpe_upper_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set upper 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
        set upper 0
        break
      }
    }
    if {$upper && $loads} {
      lappend nets [$net getName]
    }
  }
  return [concat $nets [rpe_far_sram_clock_nets $block 10.0]]
}

# A macro whose clock pin faces a channel without rows has its clock buffer on the nearest row
# beyond the next macro (clock_procs.tcl), and the wire between them was left on M2 to M4. On r24's
# global routes descriptor macro 3's buffer stood 31 um from its pin, the wire took 27.7 ps at SS and
# the pin's clock came 20.6 ps after the latest register's, so the clock missed its skew limit
# (90.7 ps against 80). Such a net, with its buffer more than limit_um from its pin, is moved up
# like the upper nets: the macros obstruct only M1 to M4, so M5 to M7 pass over their edge.
proc rpe_far_sram_clock_nets {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set pin [$iterm getBBox]
        set cell [$inst getBBox]
        set distance [expr {(abs(([$pin xMin] + [$pin xMax]) - ([$cell xMin] + [$cell xMax])) \
          + abs(([$pin yMin] + [$pin yMax]) - ([$cell yMin] + [$cell yMax]))) / 2.0 / $dbu}]
        if {$distance > $limit_um} {
          lappend nets [$net getName]
        }
      }
    }
  }
  return $nets
}

