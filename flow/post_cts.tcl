source flow/sram_clocks.tcl

# CLOCK LEAVES
# At 50 ps at the slow corner (placement estimate), 5 clock pins of the tree stayed over the
# typical corner's 60 ps on global routes (worst 67.7 ps), so leaves are treated from 45 ps.
set ::rpe_leaf_slew_ps 45
source flow/clock_leaves.tcl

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

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# and timing is repaired here instead of in the stock step.
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
repair_timing_helper

# Hold buffers crowd the channels in front of the SRAM pins, so they may move further than the
# default of 27 um to find a free site.
detailed_placement -max_displacement {80 60}
check_placement -verbose
