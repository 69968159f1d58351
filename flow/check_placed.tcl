read_db $::env(ODB)
foreach library $::env(LIBS) {
  read_liberty $library
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so its messages are kept and read.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-\d+.*not found} $line]} {
    fail "constraint names nothing: $line"
  }
}

utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {unconstrained|no clock|multiple clocks|combinational loop|generated clock} $line]} {
    fail "check_setup: $line"
  }
}

# Every exception must time some path, counted before the exception removes or bounds it.
set exceptions 0
set written [file join [file dirname $::env(ODB)] check_placed.sdc]
write_sdc -no_timestamp $written
namespace eval exception {
  proc label {object} {
    if {$object eq ""} {
      return "anywhere"
    }
    return [get_name $object]
  }

  # A merged exception is checked for each start and end object on its own.
  proc check {command args} {
    set from {{}}
    set to {{}}
    set through {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -from { set from [lindex $args [incr index]] }
        -to { set to [lindex $args [incr index]] }
        -through { lappend through -through [lindex $args [incr index]] }
      }
    }
    foreach start $from {
      foreach end $to {
        set selection $through
        if {$start ne ""} {
          lappend selection -from $start
        }
        if {$end ne ""} {
          lappend selection -to $end
        }
        incr ::exceptions
        if {![llength [find_timing_paths {*}$selection -unconstrained -group_path_count 1]]} {
          ::fail "exception matches no path: $command from [label $start] to [label $end]"
        }
      }
    }
  }
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    proc $command {args} "check $command {*}\$args"
  }
}
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach line [split $text "\n"] {
  if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} {
    namespace eval exception $line
  }
}
puts "checked $exceptions exceptions"

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, with its M4 pins on tracks,
# and overlaps no other macro.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_first [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $m4_first) % $m4_pitch} {
      fail "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "checked [llength $macros] macros"

# SUPPLIES
# Cells added by placement are joined by the database's own connection rules, after which every
# supply pin must be on its net. Cells are not yet on rows, so the grid is judged against the
# fixed instances (macros and taps).
global_connect
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
puts "checked $supply_pins supply pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

if {[llength $failures]} {
  puts "PLACED DESIGN CHECK FAILED: [llength $failures] problems"
  exit 1
}
puts "PLACED DESIGN CHECK PASSED"
