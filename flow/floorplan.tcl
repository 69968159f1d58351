set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Each SRAM is found by the end of its instance path, whatever the separator of the netlist.
proc find_macro {path} {
  set pattern [string map {. ?} $path]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$pattern" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one macro ending in $path, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The kit's SRAMs have every pin on their west edge, so R0 faces the pins west and MY east.
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set bank0_low [find_macro u_bank0_low.u_ram]
set bank0_high [find_macro u_bank0_high.u_ram]
set bank1_low [find_macro u_bank1_low.u_ram]
set bank1_high [find_macro u_bank1_high.u_ram]
set state [find_macro u_state.u_ram]
set descriptor0 [find_macro u_desc0.u_ram]
set descriptor1 [find_macro u_desc1.u_ram]
set descriptor2 [find_macro u_desc2.u_ram]
set descriptor3 [find_macro u_desc3.u_ram]
set ranges [find_macro u_ranges.u_ram]
set translation0 [find_macro u_xlate0.u_ram]
set translation1 [find_macro u_xlate1.u_ram]

# COLUMN WIDTHS
# A channel in front of a pin edge carries wires into the open area south of the north macros.
set channel 10.8
set halo 2.0
set intake_width 16.2
set back_gap 4.32
set narrow [macro_width $bank0_low]
set wide [macro_width $translation0]

# The lookup group is centred on the die, so that every lookup macro stands in the middle third,
# and its compare channel keeps rows of at least 14 um between the 2 um row halos of its macros.
set compare_gap 25.0
set lookup_width [expr {4 * $narrow + 2 * $channel + $compare_gap}]
set lookup_left [expr {($core_left + $core_right - $lookup_width) / 2.0}]
set staging_right [expr {$core_left + $intake_width + 2 * $narrow + $channel}]
if {$lookup_left < $staging_right + $channel || $compare_gap < 14.0 + 2 * $halo} {
  utl::error FLW 902 "core is [expr {$core_right - $core_left}] um wide, too narrow for the macro columns"
}

# STAGING
# Two columns in the west third, each a bank of two macros flush with the south and north edges,
# pins east, with the intake logic between them and the west pins.
set x [expr {$core_left + $intake_width}]
place_sram $bank0_low $x $core_bottom MY
place_sram $bank0_high $x [expr {$core_top - [macro_height $bank0_high]}] MY
set x [expr {$x + $narrow + $channel}]
place_sram $bank1_low $x $core_bottom MY
place_sram $bank1_high $x [expr {$core_top - [macro_height $bank1_high]}] MY

# LOOKUP
# Descriptor pairs on the north edge face the compare channel between them. The state macro
# hangs under descriptor 1 with its pins on the same channel, next to the receive pointer logic.
# It stays one M4 track period below, because a wire to the lowest pin of descriptor 1 broke M4
# spacing to the state macro's obstruction when the two abutted (r05, the one router marker).
set state_gap 2.16
set x $lookup_left
place_sram $descriptor0 $x [expr {$core_top - [macro_height $descriptor0]}] MY
set x [expr {$x + $narrow + $channel}]
place_sram $descriptor1 $x [expr {$core_top - [macro_height $descriptor1]}] MY
place_sram $state $x [expr {$core_top - [macro_height $descriptor1] - $state_gap - [macro_height $state]}] MY
set x [expr {$x + $narrow + $compare_gap}]
place_sram $descriptor2 $x [expr {$core_top - [macro_height $descriptor2]}] R0
set x [expr {$x + $narrow + $channel}]
place_sram $descriptor3 $x [expr {$core_top - [macro_height $descriptor3]}] R0

# COMPLETION
# The range table sits back to back with descriptor 3 and faces the gap that it shares with
# the translation pins.
set x [expr {$x + $narrow + $back_gap}]
place_sram $ranges $x [expr {$core_top - [macro_height $ranges]}] MY

# TRANSLATION
# Side by side against the east edge and flush with the south edge, pins west. The write engine
# sits west of them, so only the AXI4 wires cross them, on M6.
set x [expr {$core_right - $wide}]
place_sram $translation1 $x $core_bottom R0
set x [expr {$x - $channel - $wide}]
place_sram $translation0 $x $core_bottom R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS
# Rows within the halo of a macro and row pieces under 14 um get no taps, so they are removed.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# CHANNEL KEEP-OUTS
# The global placer does not see the removed rows, and once left a register in the 10.8 um
# channel between two descriptor macros, where detailed placement could not legalize it
# (DPL-0036). Every gap between neighbouring macros that is too narrow for rows is blocked.
set row_gap [expr {int((14.0 + 2 * $halo) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    set across [expr {[$b xMin] - [$a xMax]}]
    set up [expr {[$b yMin] - [$a yMax]}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
    if {$across > 0 && $across < $row_gap && $overlap_y} {
      odb::dbBlockage_create $block [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]
    } elseif {$up > 0 && $up < $row_gap && $overlap_x} {
      odb::dbBlockage_create $block [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]
    } else {
      continue
    }
    utl::info FLW 905 "gap of [format %.2f [expr {max($across, $up) / double($dbu)}]] um between [$first getName] and [$second getName] blocked"
  }
}
