# Environment: STEP (flat or view), CORNER, SDC (the hand-off functional constraints), NETLIST
# (the hand-off netlist), WORK (a folder shared by both steps) and TOLERANCE (ps). The flat step
# also takes LIBS (the corner's cell libraries and the macros' views) and SPEF; the view step LIB
# (the hand-off timing model of the corner). Runs in sta, one corner a session. The flat step
# writes WORK/flat_CORNER.tsv; the view step reads it, prints the table and TIMING PASS or TIMING
# FAIL last, and exits 1 on a failure or on anything it cannot read.

proc fail {message} {
  global failures corner
  puts "FAIL $corner $message"
  incr failures
}

proc pass {message} {
  global corner
  puts "pass $corner $message"
}

proc verdict {} {
  global failures corner step
  if {$failures} {
    puts "TIMING FAIL $corner $step ($failures findings)"
    exit 1
  }
  puts "TIMING PASS $corner $step"
  exit 0
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Writes the hand-off constraints without the commands that match drop, and reads them.
proc read_constraints {name keep drop} {
  set path $::env(WORK)/$name
  set sink [open $path w]
  foreach line [split [regsub -all {\\\n\s*} [read_text $::env(SDC)] " "] "\n"] {
    if {[regexp $drop $line] || ($keep ne "" && ![regexp $keep $line])} {
      continue
    }
    puts $sink $line
  }
  close $sink
  sta::redirect_string_begin
  set code [catch {read_sdc $path} message]
  set report [sta::redirect_string_end]
  if {$code || [string trim $report] ne ""} {
    fail "reading $path: $message [string trim $report]"
    verdict
  }
}

# SAMPLE PORTS
# A few ports of each interface, with the clock of their budget.
set samples {
  seg  clk  {seg_tvalid seg_tdata[0]}        {seg_tready}
  post clk  {post_valid post_addr[15]}       {post_ready}
  cpl  clk  {cpl_ready}                      {cpl_valid cpl_seq[31]}
  axi  clk  {axi_awready axi_bvalid}         {axi_awvalid axi_wdata[0]}
  ahb  hclk {ahb_hsel ahb_hwdata[31]}        {ahb_hrdata[0]}
  tap  tck  {tms tdi}                        {tdo}
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The figures that write_timing_model gives a port. Setup is the data delay less the capture
# clock's latency plus the register's setup time, and hold the latency less the data delay plus
# the hold time; clock-to-output counts from the launching edge at the clock port.
proc measure {label} {
  global samples rows
  foreach {group clock inputs outputs} $samples {
    foreach port $inputs {
      foreach kind {setup hold} side {max min} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        if {![llength $ends]} {
          lappend rows [list $label $group $port $kind none]
          continue
        }
        set end [lindex $ends 0]
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        lappend rows [list $label $group $port $kind [ps $value]]
      }
    }
    foreach port $outputs {
      foreach kind {clock_to_output_max clock_to_output_min} side {max min} {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
        if {![llength $ends]} {
          lappend rows [list $label $group $port $kind none]
          continue
        }
        set end [lindex $ends 0]
        if {![regexp { \S+ \S+ (\S+) ([\^v]) } [[$end path] tag] -> launch mark]} {
          fail "cannot read the launching edge of $port from [[$end path] tag]"
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {[$end data_arrival_time] - [[sta::find_clock $launch] time $edge]}]
        lappend rows [list $label $group $port $kind [ps $value]]
      }
    }
  }
}

# INPUTS
set failures 0
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unnamed"}]
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "unnamed"}]
set needed [dict get {flat {LIBS SPEF} view {LIB}} $step]
foreach name [list SDC NETLIST WORK TOLERANCE {*}$needed] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not given"
  }
}
if {$failures} {
  verdict
}
foreach name [list SDC NETLIST {*}$needed] {
  foreach path $::env($name) {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
  }
}
if {$failures} {
  verdict
}
file mkdir $::env(WORK)
suppress_msg 1212
set rows {}
set flat_table $::env(WORK)/flat_$corner.tsv

if {$step eq "flat"} {
  file delete $flat_table

  # FLAT TIMING
  # The signed netlist with its SPEF and this corner's libraries alone, under the functional
  # constraints without port drivers, port delays and clock uncertainty. Only the sample ports
  # get a delay, of 0 from their clock, so that each figure is a requirement, not a slack.
  if {[catch {
    foreach library $::env(LIBS) {
      read_liberty $library
    }
    read_verilog $::env(NETLIST)
    link_design rpe
  } message]} {
    fail "cannot load the netlist: $message"
    verdict
  }
  read_constraints flat_$corner.sdc "" {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M}
  sta::redirect_string_begin
  set code [catch {read_spef $::env(SPEF)} message]
  set report [sta::redirect_string_end]
  if {$code} {
    fail "read_spef stopped: $message"
    verdict
  }
  if {[string trim $report] ne ""} {
    fail "read_spef: [lrange [split [string trim $report] "\n"] 0 9]"
  }
  # A driver without parasitics must also have no load (unread inputs, the tree's dummy loads).
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    fail "cannot read the parasitic annotation: $annotation"
    verdict
  }
  set loaded {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    set loads {}
    if {$net ni {"" NULL}} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                   [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {[llength $loaded] || $unloaded != $count || [regexp {Found [1-9]\d* partially} $annotation]} {
    fail "nets without parasitics: [lrange $loaded 0 9] ([string trim $annotation])"
  } else {
    pass "every loaded net annotated from the SPEF ($unloaded drivers without a load have none)"
  }
  set_operating_conditions -analysis_type on_chip_variation
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  foreach {group clock inputs outputs} $samples {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $outputs]
  }
  measure signoff
  unset_timing_derate
  measure underated

  set channel [open $flat_table w]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
  pass "[llength $rows] flat figures in $flat_table"
  verdict
}

# VIEW
# The timing model alone, instantiated in a top of its own as integration instantiates it.
if {![file readable $flat_table]} {
  fail "no flat figures in $flat_table: run STEP=flat first"
  verdict
}
set text [read_text $::env(LIB)]
foreach {key value} {nom_voltage {} nom_temperature {}} {
  regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value
  puts "note $key $value"
}

set netlist [read_text $::env(NETLIST)]
set header [string range $netlist 0 [string first "\n wire " $netlist]]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*\S+\s*;} $header]
set names {}
set bits {}
foreach declaration $declarations {
  regexp {(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $declaration -> direction high low name
  lappend names $name
  if {$high eq ""} {
    lappend bits $name
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
}
set wrapper $::env(WORK)/rpe_top.v
set channel [open $wrapper w]
puts $channel "module rpe_top ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "rpe u_rpe ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $channel "endmodule"
close $channel

sta::redirect_string_begin
set code [catch {
  read_liberty $::env(LIB)
  read_verilog $wrapper
  link_design rpe_top
} message]
set report [sta::redirect_string_end]
if {$code || [string trim $report] ne ""} {
  fail "the model does not link as the netlist's cell: $message [string trim $report]"
  verdict
}
# The model also lists the supplies, as plain inputs without arcs, since it is written from the
# database, whose supply ports the netlist does not have.
set missing {}
foreach bit $bits {
  if {[get_pins -quiet u_rpe/$bit] eq ""} {
    lappend missing $bit
  }
}
set extra {}
foreach pin [get_pins u_rpe/*] {
  set name [string range [get_full_name $pin] [string length u_rpe/] end]
  if {$name ni $bits && $name ni {VDD VSS}} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  fail "the model's pins differ from the netlist's port bits: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
} else {
  pass "the model has a pin for each of the [llength $bits] port bits of the netlist, and VDD and VSS"
}

read_constraints view_$corner.sdc {^\s*(create_clock|set_propagated_clock|set_load)\M} {^$}
foreach {group clock inputs outputs} $samples {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $outputs]
}
measure view

# AGAINST FLAT TIMING
# The model is made without the derates, so it must match flat timing without them. The model
# holds one clock-to-output table, the latest, so its earliest is shown but not held to flat.
set flat {}
foreach line [split [string trim [read_text $flat_table]] "\n"] {
  lassign [split $line "\t"] label group port kind value
  dict set flat $label,$port,$kind $value
}
set tolerance $::env(TOLERANCE)
puts [format "%-6s %-9s %-15s %-20s %8s %8s %8s %8s %8s" corner interface port check view flat flat_ocv view-flat view-ocv]
foreach row $rows {
  lassign $row label group port kind view
  set underated [dict get $flat underated,$port,$kind]
  set derated [dict get $flat signoff,$port,$kind]
  if {$view eq "none" || $underated eq "none"} {
    set difference none
    set against_ocv none
  } else {
    set difference [format %.1f [expr {$view - $underated}]]
    set against_ocv [format %.1f [expr {$view - $derated}]]
  }
  puts [format "%-6s %-9s %-15s %-20s %8s %8s %8s %8s %8s" $corner $group $port $kind $view $underated $derated $difference $against_ocv]
  if {$kind eq "clock_to_output_min"} {
    if {$difference ne "none" && (![info exists optimism] || $difference > [lindex $optimism 0])} {
      set optimism [list $difference $port]
    }
    continue
  }
  if {$view eq "none" && $underated ne "none"} {
    fail "$port has no $kind arc in the model, flat timing gives $underated ps"
  } elseif {$view ne "none" && $underated eq "none"} {
    fail "$port has a $kind arc in the model ($view ps) that flat timing does not have"
  } elseif {$difference ne "none" && abs($difference) > $tolerance} {
    fail "$port $kind: model $view ps, flat $underated ps, off by more than $tolerance ps"
  }
}
if {[info exists optimism]} {
  puts "note $corner the model's earliest clock-to-output is up to [lindex $optimism 0] ps later than flat timing's ([lindex $optimism 1]), so hold at the top reads optimistic"
}
verdict
