# Environment: ODB, OUT (folder), VIEW (lef, sdc or lib), LIBS for sdc and lib, MODE for sdc and
# CORNER for lib. Each view of a mode or corner is written in a session of its own. The SPEF is
# written by eco_extract.tcl, the extraction that the timing ECO uses.
read_db $::env(ODB)
set out $::env(OUT)
file mkdir $out

switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/rpe.lef
  }
  sdc {
    # The mode's constraints are written out flat, as read on the built tree.
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc constraints/$::env(MODE).sdc
    write_sdc -no_timestamp $out/rpe_$::env(MODE).sdc
  }
  lib {
    # One corner a session, so that the view gets only that corner's delays. The ports' drivers
    # are taken off, because the integration's own drivers are timed at the top.
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_drive 0 [all_inputs]
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
      read_spef $::env(SPEF)
    } else {
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
      estimate_parasitics -placement
    }
    write_timing_model -library_name rpe_$::env(CORNER) -cell_name rpe $out/rpe_$::env(CORNER).lib
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
