source flow/sram_clocks.tcl

# CLOCK LEAVES
# Only the nets above the leaves are routed on M6 and M7; a leaf net runs on the lower layers
# among the registers' signal wires. Estimated as an M6 wire, r11's worst leaf read 60.3 ps at
# SS here and 92.8 ps on sign-off's extracted parasitics, so leaves are judged as M2 and M3 wires,
# from 55 ps at SS, the limit that the timing ECO applies to extracted parasitics (60 ps at TT
# is the specification's limit, and r11's slews at SS were those at TT to within 5%). The upper
# tree is estimated on M6 again afterwards.
set_wire_rc -clock -layers {M2 M3}
set ::rpe_leaf_slew_ps 55
source flow/clock_leaves.tcl
set_wire_rc -clock -layer M6

# SCAN INPUT BUFFERS
# The stock port buffering runs before global placement, when scan_in still drives nothing, so
# each chain's input gets its buffer here, beside its pin. Detailed placement legalizes them.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$port_buffer getWidth]) / 2}] [expr {[$box yMax]}]
  $buffer setPlacementStatus PLACED
}
global_connect

# The flow that closes timing in its own stages (make CLOSURE=flow) buffers the output ports that
# release 1.0's timing ECO buffered (see port_buffers.tcl); detailed placement legalizes them.
set rpe_closure_flow [expr {[info exists ::env(RPE_CLOSURE)] && $::env(RPE_CLOSURE) eq "flow"}]
if {$rpe_closure_flow} {
  source flow/port_buffers.tcl
  utl::info FLW 936 "[rpe_buffer_output_ports $block port] output ports buffered"

  # The trunk's end net, from its second buffer to the tree's root, takes the trunk's wide rule in
  # place of the double-spacing rule that the tree builder gives a root net (CTS_NDR_0). On r20's
  # layout that net ran 115 um on M6 and 28 um on M7 at the default width after the first
  # routing; the ECO's detailed routing took 50 um of it onto M4, its resistance rose from 2.0 to
  # 3.4 kOhm and every sink's clock came 17 ps later (357.9 ps at SS against 350). The wide rule
  # lowers its resistance on M6 and M7, and the first global routing of the block, which
  # routes it with every other net, can give it the straight path that release 1.0's ECO could
  # not find among the wires already laid (r16).
  assign_ndr -ndr clock_trunk -net clk_trunk_end
  utl::info FLW 937 "clk_trunk_end: non-default rule [[[$block findNet clk_trunk_end] getNonDefaultRule] getName]"
}

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# and timing is repaired here instead of in the stock step.
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
set_propagated_clock [all_clocks]
if {$rpe_closure_flow} {
  source flow/closure_procs.tcl
  rpe_input_hold_margin $::env(RPE_INPUT_HOLD_MARGIN)
}
estimate_parasitics -placement
report_clock_latency
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
repair_timing_helper

# Hold buffers crowd the channels in front of the SRAM pins, so they may move further than the
# default of 27 um to find a free site.
detailed_placement -max_displacement {80 60}

# An SRAM clock buffer that legalization took far from its pin gets the strongest buffer (see
# clock_procs.tcl), and the wider cell is legalized in its turn.
source flow/clock_procs.tcl
if {[rpe_size_far_sram_clock_buffers [ord::get_db_block] 10.0 BUFx24_ASAP7_75t_SL CTS]} {
  detailed_placement -max_displacement {80 60}
}
check_placement -verbose
