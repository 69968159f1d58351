set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Only plain rising-edge flops of clk and hclk become scan flops. The TAP's flops (tck, some with
# an asynchronous reset) and the reset synchronizers (asynchronous reset) stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs are tied low until the chains are stitched after placement.
set tie [odb::dbInst_create $block [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]] scan_tie]
set tie_net [odb::dbNet_create $block scan_input_low]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

set swapped 0
set kept 0
foreach register [all_registers -clock {clk hclk} -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    incr kept
    continue
  }

  # SDFH has the pins of DFFHQN plus SE and SI, so the instance is made anew under its own name.
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
  incr swapped
}

# The chains replace the tie net, so it is kept from buffering.
$tie_net setDoNotTouch 1

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
utl::info FLW 921 "scan flops: $swapped swapped, $kept other clk and hclk registers, $left DFFHQN left off the chains"
