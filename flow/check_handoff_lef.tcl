# Environment: LEF (the hand-off abstract), TECH_LEF, NETLIST (the hand-off netlist), CONFIG
# (flow/config.mk) and POWER (signoff/rpe.toml, whose [power] sources are the bump points).
# Prints one line a finding and LEF PASS or LEF FAIL last; exits 1 on a failure or on anything
# it cannot read.

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc verdict {} {
  global failures
  if {$failures} {
    puts "LEF FAIL ($failures findings)"
    exit 1
  }
  puts "LEF PASS"
  exit 0
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
set failures 0
foreach name {LEF TECH_LEF NETLIST CONFIG POWER} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not given or cannot be read"
  }
}
if {$failures} {
  verdict
}
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(LEF)
} message]} {
  fail "cannot read the abstract: $message"
  verdict
}
set master [[ord::get_db] findMaster rpe]
if {$master eq "NULL"} {
  fail "$::env(LEF) holds no macro rpe"
  verdict
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# OUTLINE
# The abstract must be exactly the frozen die.
if {![regexp -line {^\s*export\s+DIE_AREA\s*\??=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [read_text $::env(CONFIG)] -> x0 y0 x1 y1]} {
  fail "no DIE_AREA in $::env(CONFIG)"
  verdict
}
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set lef_width [um [$master getWidth]]
set lef_height [um [$master getHeight]]
if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
  fail "size $lef_width x $lef_height um, the die is $width x $height um"
} else {
  pass "size $lef_width x $lef_height um equals the die"
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], expected BLOCK"
}

# PORTS
# Every port of the netlist, bit by bit, and nothing else but the two supplies.
set netlist [read_text $::env(NETLIST)]
set header [string range $netlist 0 [string first "\n wire " $netlist]]
set ports {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $header] {
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {![dict size $ports]} {
  fail "no port declarations in $::env(NETLIST)"
  verdict
}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $mterm
  } else {
    dict set signals $name $mterm
  }
}
set missing {}
foreach name [dict keys $ports] {
  if {![dict exists $signals $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $signals] {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
set wrong_direction 0
dict for {name mterm} $signals {
  if {[dict exists $ports $name] && [string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
    incr wrong_direction
    fail "pin $name is [$mterm getIoType], the netlist has [dict get $ports $name]"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] netlist ports have no pin: [lrange $missing 0 9]"
}
if {[llength $extra]} {
  fail "[llength $extra] pins are not netlist ports: [lrange $extra 0 9]"
}
if {![llength $missing] && ![llength $extra] && !$wrong_direction} {
  pass "[dict size $signals] signal pins, one for each port bit of the netlist, with its direction"
}

# PIN SIDES AND LAYERS
# Each interface on the edge and layers of the floorplan.
set sides {
  seg_   west  {M4 M6}
  axi_   east  {M4 M6}
  post_  north {M5 M7}
  cpl_   north {M5 M7}
  ahb_   south {M5 M7}
  scan_  south {M5 M7}
  test_mode south {M5 M7}
  tms    south {M5 M7}
  tdi    south {M5 M7}
  tdo    south {M5 M7}
  tck    south {M5 M7}
  trst_n south {M5 M7}
  hclk   south {M5 M7}
  hresetn south {M5 M7}
  rst_n  south {M5 M7}
  clk    south {M5 M7}
}
set misplaced 0
set along {}
dict for {name mterm} $signals {
  set rule {}
  foreach {prefix edge layers} $sides {
    if {[string match "$prefix*" $name] && ($prefix eq $name || [string index $prefix end] eq "_")} {
      set rule [list $edge $layers]
      break
    }
  }
  if {$rule eq {}} {
    fail "pin $name has no side in the floorplan"
    continue
  }
  lassign $rule edge layers
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set left [um [$box xMin]]
      set right [um [$box xMax]]
      set bottom [um [$box yMin]]
      set top [um [$box yMax]]
      set side [expr {$left < 0.0005 ? "west" : abs($right - $lef_width) < 0.0005 ? "east" : $bottom < 0.0005 ? "south" : abs($top - $lef_height) < 0.0005 ? "north" : "inside"}]
      if {$side ne $edge || $layer ni $layers} {
        incr misplaced
        if {$misplaced <= 10} {
          fail "pin $name on the $side edge on $layer, expected the $edge edge on $layers"
        }
      }
      dict set along $name [expr {$edge in {north south} ? ($left + $right) / 2 : ($bottom + $top) / 2}]
    }
  }
  if {!$shapes} {
    incr misplaced
    fail "pin $name has no shape"
  }
}
if {!$misplaced} {
  pass "[dict size $along] signal pins on their edges and layers"
} else {
  fail "$misplaced pin shapes off their edge or layer"
}

# ORDER ALONG THE EDGES
# South, from west to east: the core clock and reset at the corner, then scan, AHB-Lite and TAP.
# North: posts west of completions.
proc span {patterns} {
  global along
  set positions {}
  dict for {name position} $along {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend positions $position
        break
      }
    }
  }
  if {![llength $positions]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

set groups {
  south {{clk rst_n} {scan_* test_mode} {hclk hresetn ahb_*} {tck trst_n tms tdi tdo}}
  north {{post_*} {cpl_*}}
}
foreach {edge order} $groups {
  set previous {}
  foreach patterns $order {
    set this [span $patterns]
    if {$this eq {}} {
      fail "no pins match $patterns"
      continue
    }
    if {$previous ne {} && [lindex $this 0] <= [lindex $previous 1]} {
      fail "on the $edge edge, $patterns begin at [format %.2f [lindex $this 0]] um, west of the group before, which ends at [format %.2f [lindex $previous 1]] um"
    } else {
      pass "on the $edge edge, $patterns from [format %.2f [lindex $this 0]] to [format %.2f [lindex $this 1]] um"
    }
    set previous $this
  }
}

# OBSTRUCTIONS
# Every signal layer is obstructed over the whole outline, sampled every micron.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
    continue
  }
  set open 0
  for {set x 0.5} {$x < $lef_width} {set x [expr {$x + 1.0}]} {
    for {set y 0.5} {$y < $lef_height} {set y [expr {$y + 1.0}]} {
      set covered 0
      foreach rect [dict get $obstructions $layer] {
        lassign $rect left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$layer obstruction leaves $open sample points of the outline open"
  } else {
    pass "$layer obstructed over the outline ([llength [dict get $obstructions $layer]] shapes)"
  }
}
set others {}
foreach layer [dict keys $obstructions] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    lappend others $layer
  }
}
puts "note obstructions also on [lsort $others]"

# SUPPLY PINS
# The top's bumps land on the block's M9 straps: every bump point of the sign-off configuration
# must lie on a pin shape of its own net.
set power [read_text $::env(POWER)]
foreach net {VDD VSS} use {POWER GROUND} {
  if {![dict exists $supplies $net]} {
    fail "no $net pin"
    continue
  }
  set mterm [dict get $supplies $net]
  if {[$mterm getSigType] ne $use} {
    fail "$net is [$mterm getSigType], expected $use"
  }
  set straps {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend straps [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set start [string first "sources.$net =" $power]
  if {$start < 0} {
    fail "no sources.$net in $::env(POWER)"
    continue
  }
  set list [string range $power $start [string first "\n\]" $power $start]]
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $list]
  set off 0
  set used {}
  foreach {- layer x y} $points {
    set found 0
    foreach strap $straps {
      lassign $strap strap_layer left bottom right top
      if {$strap_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set found 1
        dict set used $strap 1
        break
      }
    }
    if {!$found} {
      incr off
      if {$off <= 5} {
        fail "bump point $layer $x $y of $net lies on no $net pin shape"
      }
    }
  }
  set layers [lsort -unique [lmap strap $straps {lindex $strap 0}]]
  if {![llength $points]} {
    fail "no bump points for $net"
  } elseif {!$off} {
    pass "$net: [llength $straps] pin shapes on $layers, every one of [expr {[llength $points] / 4}] bump points on one, [dict size $used] shapes reached"
  }
}

verdict
