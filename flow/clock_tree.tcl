global rpe_macro_clock_pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the upper tree runs on M6 and M7.
set_wire_rc -clock -layer M6

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Their clock pins are taken off the clock net here and hung on the register tree afterwards.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set rpe_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend rpe_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $rpe_macro_clock_pins] SRAM clock pins taken off the clk net"

# TRUNK
# The clock enters at the southwest corner. The trunk runs north through the intake strip to the
# middle row and then east between the staging banks to the centre of the core, where the tree
# starts. Its first buffer stands at the entry, so the port drives no long wire, and the others
# are spaced evenly along the path, each moved back until it is clear of every macro and its halo.
#
# RPE_TRUNK_BUFFERS (3 unless set) says how many of the three points get a buffer. With 3, the last
# buffer stands at the centre of the core, beside the root buffer that the tree builder puts there
# too: on r13 a BUFx24 12 um from the root drove 4.3 fF, two buffers in a row that took 57.6 ps at
# SS on r14's extracted parasitics. Release 1.0's timing ECO takes that buffer out and feeds the
# root from the second buffer's net, which took every sink of clk 27.6 ps earlier at SS on r14
# (latest sink 361.5 to 333.9 ps) with the skew unchanged. The flow that closes timing in its own
# stages (make CLOSURE=flow) builds that trunk here with 2: the second buffer, halfway along,
# drives clk_trunk_end, and the tree builder's root buffer is its only load.
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry_y [$pin_box yMax]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_x [expr {max($entry_x, [$core xMin] + int(4.0 * $dbu))}]
set first_leg [expr {$middle_y - $entry_y}]
set length [expr {$first_leg + $centre_x - $trunk_x}]
set stages 3
set built [expr {[info exists ::env(RPE_TRUNK_BUFFERS)] ? $::env(RPE_TRUNK_BUFFERS) : $stages}]
if {$built ni {2 3}} {
  utl::error FLW 935 "RPE_TRUNK_BUFFERS must be 2 or 3, not $built"
}
set halo [expr {int(3.0 * $dbu)}]
set step [expr {int(1.0 * $dbu)}]

proc trunk_point {distance} {
  upvar trunk_x trunk_x entry_y entry_y middle_y middle_y first_leg first_leg
  if {$distance <= $first_leg} {
    return [list $trunk_x [expr {$entry_y + $distance}]]
  }
  return [list [expr {$trunk_x + $distance - $first_leg}] $middle_y]
}

proc under_macro {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set sinks [$clock_net getITerms]
set driver_net $clock_net
set trunk_nets {}
for {set stage 1} {$stage <= $built} {incr stage} {
  set distance [expr {$length * ($stage - 1) / ($stages - 1)}]
  lassign [trunk_point $distance] x y
  while {[under_macro $x $y $halo]} {
    set distance [expr {$distance - $step}]
    lassign [trunk_point $distance] x y
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$stage]
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [expr {$stage == $built ? "clk_trunk_end" : "clk_trunk_net_$stage"}]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
  set driver_net $net
  utl::info FLW 931 "trunk buffer $stage at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um"
}

# Every register pin of clk now hangs on the end of the trunk.
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver_net
}
global_connect

# The trunk is drawn 160 nm wide on M6 and M7, the narrowest width above the minimum that their
# width tables allow, with the spacing that such a wire needs. On r08's placement this took the
# end of the trunk from 139.5 to 106.6 ps at SS (global-route estimate), against 32 nm wires
# at twice the spacing. Sign-off's extraction gives such a wire a narrow one's resistance (see the
# plan, section Clock tree). With two buffers, the end net that runs from the second buffer to the
# root is left to the tree builder here, which gives a root net its own double-spacing rule;
# post_cts.tcl then gives it the wide rule for the first global routing (r16 gave it the wide rule
# only in release 1.0's ECO, and the global router found no straight path for it there).
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M4 0.048 M5 0.048 M6 0.072 M7 0.072}
foreach net $trunk_nets {
  if {$built == $stages || [$net getName] ne "clk_trunk_end"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The buffers are legalized now and then kept where they are.
detailed_placement
foreach net $trunk_nets {
  set buffer [[lindex [$net getITerms] 0] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  $buffer setPlacementStatus FIRM
}

# TREE
# clk grows its tree from the end of the trunk, hclk and tck from their pins. The clock buffers
# are SLVT, because at the slow corner an LVT tree of this depth took 580 ps against 350.
# Clusters of up to 50 registers within 50 um and buffers no closer than 100 um along a branch
# leave four buffers below the trunk. Clusters of 30 and the default spacing gave eight (r05
# placement, SS estimate: 430 ps against 340 ps). A diameter of 60 um left stretched leaves that
# had to be cut after the tree was built, which unbalanced their branches. On the frozen outline's
# global routes at SS that gave 352.7 ps with 78.1 ps of skew, against 346.1 ps and 61.2 ps at
# 50 um.
set tree_nets [list [$driver_net getName] [[[$block findBTerm hclk] getNet] getName] [[[$block findBTerm tck] getNet] getName]]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 50 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 \
  -repair_clock_nets]
