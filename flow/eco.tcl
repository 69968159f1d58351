source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(ECO_STEP)
if {$step ni {repair route}} {
  error "ECO_STEP must be repair or route, not '$step'"
}
# A round is timing (clock edits, port buffers, slew, setup and hold repair) or hold (hold
# repair alone, for the last few endpoints that sign-off finds on a round's routed layout).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "timing"}]
if {$round ni {timing hold}} {
  error "ECO_ROUND must be timing or hold, not '$round'"
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Pins that the detailed router found no access to, kept for its next attempt.
set access_pins_file $results/eco_access_pins.txt

proc report_eco { when } {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "ECO %-22s setup %7.1f ps %9.1f ps %4d | hold %7.1f ps %8.1f ps %4d |\
    slew %3d cap %3d | cells %d SLVT %d" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $cells $slvt]
}

# REPAIR
if {$step eq "repair"} {
  file delete -force $access_pins_file
  log_cmd read_db $::env(ECO_SOURCE)
  set block [ord::get_db_block]

  # Constraints as after the tree, so that port budgets follow the built clock.
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(RPE_SDC)
  set_propagated_clock [all_clocks]
  source $::env(SET_RC_TCL)

  # NETLIST BEFORE THE ECO
  # The platform's LVT, RVT and SLVT cells differ only in their implant layers, so a threshold
  # swap keeps its cell in place. The global router still takes the wire off every net that it
  # routes again during the repair, swaps included.
  set masters {}
  set footprints {}
  set origins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set masters $name $master
    dict set footprints $name [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
    dict set origins $name [list {*}[$inst getOrigin] [$inst getOrient]]
  }
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }

  # PARASITICS OF THE ROUTED LAYOUT
  # ECO_SPEF names one SPEF a corner, with % for SS or FF. Without it the routed database is
  # extracted by the flow's rules, one SPEF for both corners.
  if {[env_var_exists_and_non_empty ECO_SPEF]} {
    set spef_slow [string map {% SS} $::env(ECO_SPEF)]
    set spef_typ [string map {% TT} $::env(ECO_SPEF)]
    set spef_fast [string map {% FF} $::env(ECO_SPEF)]
  } else {
    # The extraction runs in a session of its own (see eco_extract.tcl for the reason).
    set extracted $results/eco_extracted.spef
    file delete -force $extracted
    exec env ECO_EXTRACTED=$extracted openroad -no_init -no_splash -exit flow/eco_extract.tcl \
      >@ stdout 2>@ stderr
    if {![file exists $extracted]} {
      error "eco_extract.tcl wrote no $extracted"
    }
    set spef_slow $extracted
    set spef_typ $extracted
    set spef_fast $extracted
  }

  # Fill is removed, and the global router starts from the routed nets' guides.
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  log_cmd remove_fillers
  log_cmd global_route -start_incremental

  if {$round eq "timing"} {
    # CLOCK EDITS
    # The tree is mended first, so that the repairs time the mended tree, and after the global
    # router has started, so that it routes the new nets with the repairs' changes at the end. The
    # routed slews at the slow corner select what is mended.
    log_cmd read_spef -corner slow $spef_slow
    set ::eco_spef_fast $spef_fast
    source $::env(ECO_CLOCK_TCL)

    # PORT BUFFERS
    # See port_buffers.tcl. The tree's repair step of the flow that closes timing in its own
    # stages (make CLOSURE=flow) adds them already, and then none is left here.
    source flow/port_buffers.tcl
    puts "ECO port buffers: [rpe_buffer_output_ports $block eco]"
  }

  # PARASITICS
  # Every net is first estimated from placement, and the extracted parasitics then replace those
  # estimates, so that only the nets that the clock edits and the repairs make or change are
  # estimated. The estimate is taken from placement, not from global routes: the clock edits'
  # nets have no route yet (EST-0005), and routing them at once left routes that missed pins of
  # other nets (RSZ-0074 in repair_design).
  log_cmd estimate_parasitics -placement
  report_eco "placement estimate"
  log_cmd read_spef -corner slow $spef_slow
  log_cmd read_spef -corner fast $spef_fast
  # The flow that closes timing in its own stages (make CLOSURE=flow) times the typical corner too.
  if {"typ" in $::env(CORNERS)} {
    log_cmd read_spef -corner typ $spef_typ
  }
  report_parasitic_annotation
  report_eco "before"

  if {$round eq "timing"} {
    # The hold margin of the timing round is the flow's, or ECO_TIMING_HOLD_MARGIN where given: after
    # the flow that closes timing in its own stages (make CLOSURE=flow), many endpoints stand just
    # above the flow's margin on the estimate, and the round repairs only what the extraction puts
    # under the margin that eco.mk gives it.
    set timing_hold_margin [expr {[env_var_exists_and_non_empty ECO_TIMING_HOLD_MARGIN]
      ? $::env(ECO_TIMING_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]

    # SLEW AND CAPACITANCE
    # The extraction gives wires more resistance than the placement estimate of a changed net,
    # hence the wide slew margin.
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    log_cmd repair_design -slew_margin 20 -cap_margin 10 -verbose
    report_eco "after repair_design"

    # repair_design can leave a net over the limit (one of the reset logic, where a weak driver
    # has a long net), so every net still over it gets a buffer after its driver.
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set violators [sta::redirect_string_end]
    set slow_nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+) .*\(VIOLATED\)$} $violators] {
      set net [get_nets -of_objects [get_pins $pin]]
      dict set slow_nets [get_full_name $net] $net
    }
    dict for {name net} $slow_nets {
      insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name eco_slew \
        -net_name eco_slew
    }
    report_eco "after slew buffers"

    # SETUP
    # Gates are sized first and buffered after, and SLVT is barred until the last pass. The
    # threshold swap of repair_timing takes SLVT cells all the same, so their count is reported.
    log_cmd repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_pin_swap -verbose
    report_eco "after sizing"

    log_cmd repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_pin_swap -verbose
    report_eco "after buffering"

    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    log_cmd repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
    report_eco "with SLVT"
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]

    # HOLD
    log_cmd repair_timing -hold -hold_margin $timing_hold_margin -verbose
    report_eco "after hold repair"

    # Hold buffers took r14's setup from +10.5 to +0.7 ps on this estimate, and routing left one
    # input path 1.8 ps short at sign-off. Gates are sized for setup once more, and hold is
    # repaired again for what that sizing cost.
    log_cmd repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_pin_swap -verbose
    report_eco "after setup resizing"
    log_cmd repair_timing -hold -hold_margin $timing_hold_margin -verbose
    report_eco "after hold repair 2"
  } else {
    # HOLD ROUND
    # Unchanged nets carry the routed layout's extracted parasitics, so the repair times nearly
    # what sign-off times, and a small margin serves.
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    report_eco "after hold repair"
  }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew cap fanout}
  report_check_types -max_slew -max_capacitance -violators

  # LEGALIZATION
  # Only new and resized cells may move. The others are locked for the detailed placer and
  # placed again after it.
  set resized 0
  set swapped 0
  set added 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] ne [dict get $footprints $name]} {
      incr resized
    } else {
      if {$master ne [dict get $masters $name]} {
        incr swapped
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # Fill cells were taken out before the repairs and come back in the route step, so they are
  # not counted as removed.
  set removed 0
  dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"
        && ![llength [lmap pattern $::env(FILL_CELLS) {expr {[string match $pattern $master] ? 1 : [continue]}}]]} {
      incr removed
    }
  }
  puts "ECO cells: $added added, $resized resized, $swapped threshold swaps, $removed removed"

  # REROUTED NETS
  # A net is routed again when its pins changed, or when a cell on it was resized, added or
  # moved. Its old wire is destroyed, so that the detailed router starts it from its new guide.
  set reroute {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origins $name]
        && [dict get $origins $name] eq [list {*}[$inst getOrigin] [$inst getOrient]]
        && [dict get $footprints $name]
           eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set reroute $name $net
    }
  }
  # The nets of the clock tree above the leaves keep their wires unless their pins changed. r16
  # routed again every net with a non-default rule (trunk and tree roots) with the changed nets:
  # the global router took them round other wires and partly onto M2 to M5, and the detailed
  # router followed, so the root's net took 50.5 ps instead of 33 ps to one branch at SS and the
  # clock reached its latest register at 443.1 ps instead of r14's 363.7 ps (sign-off's SPEF).
  # Their extracted parasitics, read for the repair, no longer held. r14's three M6 spacing
  # markers beside the wide trunk wire are left to sign-off's routing check.
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      incr unrouted
    }
  }
  puts "ECO nets: [dict size $reroute] changed, $unrouted without wires"

  log_cmd global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  report_eco "after global route"

  orfs_write_db $results/5_1_grt.odb
  orfs_write_sdc $results/5_1_grt.sdc
}

# DETAILED ROUTING
if {$step eq "route"} {
  log_cmd read_db $results/5_1_grt.odb
  set block [ord::get_db_block]

  # DRT-1231 can name the pin of a net that the ECO did not touch, where a new neighbour took
  # its access. The nets of the pins listed by an earlier attempt, and of those in
  # flow/eco_access_pins.txt, lose their wires here and are routed again from their guides.
  set pins {}
  foreach path [list flow/eco_access_pins.txt $access_pins_file] {
    if {[file exists $path]} {
      set file [open $path]
      foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
          lappend pins $line
        }
      }
      close $file
    }
  }
  set rerouted 0
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      puts "ECO access pin $pin: no such instance"
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "ECO access pin $pin: no such connected pin"
      continue
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO nets of $rerouted pins without access routed again"

  set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
  log_cmd detailed_route {*}$route_args

  # Antenna repair as in the flow's own routing step.
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr iterations
  }
  check_antennas -report_file $reports/eco_antennas.log
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  orfs_write_db $results/6_1_fill.odb
  file copy -force $results/5_1_grt.sdc $results/6_1_fill.sdc
}
