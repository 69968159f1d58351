# Environment: SDC (one mode's hand-off constraints), MODE, NETLIST (the hand-off netlist), LIBS
# (one corner's cell libraries and the macros' views), SIGNED (the constraints that sign-off read
# for the mode at SS, as it wrote them back) and WORK (a folder). Runs in a fresh sta. Prints one
# line a finding and SDC PASS or SDC FAIL last; exits 1 on a failure or on anything it cannot read.

proc fail {message} {
  global failures mode
  puts "FAIL $mode $message"
  incr failures
}

proc pass {message} {
  global mode
  puts "pass $mode $message"
}

proc verdict {} {
  global failures mode
  if {$failures} {
    puts "SDC FAIL $mode ($failures findings)"
    exit 1
  }
  puts "SDC PASS $mode"
  exit 0
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Prints the first lines of a report under one finding.
proc fail_lines {message text} {
  set lines [split [string trim $text] "\n"]
  fail "$message ([llength $lines] lines)"
  foreach line [lrange $lines 0 9] {
    puts "  $line"
  }
}

# INPUTS
set failures 0
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "unnamed"}]
foreach name {SDC NETLIST LIBS SIGNED WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not given"
  }
}
if {$failures} {
  verdict
}
foreach path [list $::env(SDC) $::env(NETLIST) $::env(SIGNED) {*}$::env(LIBS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {$failures} {
  verdict
}
file mkdir $::env(WORK)

# STANDS ALONE
# No line may read another file.
set text [read_text $::env(SDC)]
set reads [regexp -all -inline -line {^\s*(?:source|include|read_sdc)\M.*$} $text]
if {[llength $reads]} {
  fail_lines "reads other files" [join $reads "\n"]
} else {
  pass "no source, include or read_sdc in [llength [split $text "\n"]] lines"
}

# READ AS INTEGRATION READS IT
suppress_msg 1212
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
sta::redirect_string_begin
set code [catch {read_sdc $::env(SDC)} message]
set report [sta::redirect_string_end]
if {$code} {
  fail "read_sdc stopped: $message"
  verdict
}
if {[string trim $report] ne ""} {
  fail_lines "lines ignored or in doubt when read" $report
} else {
  pass "every line read without a warning"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
if {[string trim $report] ne ""} {
  fail_lines "check_setup" $report
} else {
  pass "check_setup clean: no unconstrained endpoint, unclocked register, loop or clock in doubt"
}

# An asynchronous input has no input delay but must keep its set_max_delay bound.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set report [sta::redirect_string_end]
set commands [regsub -all {\\\n\s*} $text " "]
set bounded {}
set unbounded {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> port]} {
    continue
  }
  if {[regexp -line "^set_max_delay .*-from \\\[get_ports \\{$port\\}\\\]" $commands]} {
    lappend bounded $port
  } else {
    lappend unbounded $port
  }
}
if {[llength $unbounded] || ([string trim $report] ne "" && ![llength $bounded])} {
  fail_lines "inputs without a delay or a bound" $report
} else {
  pass "every input has a delay[expr {[llength $bounded] ? ", but for [join $bounded {, }], bounded by set_max_delay" : ""}]"
}

# CONTENTS
set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock] [format %.1f [get_property $clock period]]"
}
set counts {}
foreach command {create_clock set_input_delay set_output_delay set_case_analysis set_false_path set_max_delay set_multicycle_path set_timing_derate set_load set_driving_cell} {
  lappend counts "$command [regexp -all -line "^\\s*$command\\M" $text]"
}
pass "clocks [join $clocks {, }]"
puts "note lines [join $counts {, }]"

# AGAINST SIGN-OFF
# Written back in sign-off's units, the constraints must equal those that sign-off timed.
set_cmd_units -time ns -capacitance fF -resistance kohm
set readback $::env(WORK)/rpe_${mode}.readback.sdc
write_sdc -no_timestamp -digits 6 $readback
set ours [split [string trim [read_text $readback]] "\n"]
set theirs [split [string trim [read_text $::env(SIGNED)]] "\n"]
set differ {}
foreach line $ours other $theirs {
  if {$line ne $other} {
    lappend differ "hand-off: $line" "sign-off: $other"
  }
}
if {[llength $differ]} {
  fail_lines "differs from the constraints that sign-off read ($::env(SIGNED))" [join $differ "\n"]
} else {
  pass "equals, line for line, the [llength $theirs] lines of constraints that sign-off read"
}

verdict
