# Environment: ODB, OUT (folder), VIEW (lef, sdc or lib); LIBS and SPEF for sdc and lib; MODE for
# sdc; CORNER, SDC (the flat functional constraints) and WORK (a scratch folder) for lib. Each view
# of a mode or corner is written in a session of its own. The SPEF is written by eco_extract.tcl,
# the extraction that the timing ECO uses.
proc require {args} {
  foreach name $args {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "handoff.tcl: $name is not set"
    }
  }
}

# Every cell library loaded must belong to one corner (the macros have typical views only).
proc load_corner {corner} {
  set corners {}
  foreach lib $::env(LIBS) {
    if {[regexp {_(SS|TT|FF)_nldm} [file tail $lib] -> found]} {
      dict set corners $found 1
    }
    read_liberty $lib
  }
  if {[dict keys $corners] ne [list $corner]} {
    error "handoff.tcl: LIBS hold the corners [dict keys $corners], expected $corner alone"
  }
  puts "handoff.tcl: [llength $::env(LIBS)] libraries read, cells of $corner only"
}

require ODB OUT VIEW
read_db $::env(ODB)
set out $::env(OUT)
file mkdir $out

switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/rpe.lef
  }
  sdc {
    # The mode's constraints are written out flat, as read on the built tree at SS. The SPEF is
    # read first, as sign-off reads it, so that each port budget counts from the register that
    # sign-off takes as nearest the mean clock arrival.
    require LIBS SPEF MODE
    load_corner SS
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$::env(MODE).sdc
    write_sdc -no_timestamp $out/rpe_$::env(MODE).sdc
  }
  lib {
    # One corner a session, so that the view gets only that corner's delays. The timing model
    # counts each input's driving cell into its arcs, the clock port's into every arc (r18's
    # view was up to 32 ps off flat timing at SS), and set_drive 0 does not take a driving cell
    # off. The model is therefore built from the flat functional constraints with every
    # set_driving_cell line taken out.
    require LIBS SPEF CORNER SDC WORK
    load_corner $::env(CORNER)
    read_spef $::env(SPEF)

    file mkdir $::env(WORK)
    set model_sdc $::env(WORK)/rpe_func_model_$::env(CORNER).sdc
    set source [open $::env(SDC)]
    set text [regsub -all {\\\n\s*} [read $source] " "]
    close $source
    set sink [open $model_sdc w]
    set dropped 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
      }
      puts $sink $line
    }
    close $sink
    read_sdc $model_sdc
    puts "handoff.tcl: $dropped set_driving_cell lines left out of $::env(SDC)"

    # Confirms that no port keeps a driver, since a later edit of the constraints could set one another way.
    set readback $::env(WORK)/rpe_func_model_$::env(CORNER).readback.sdc
    write_sdc -no_timestamp $readback
    set channel [open $readback]
    set text [read $channel]
    close $channel
    if {[regexp {set_driving_cell|set_drive\M} $text]} {
      error "handoff.tcl: the model's constraints still drive a port"
    }

    write_timing_model -library_name rpe_$::env(CORNER) -cell_name rpe $out/rpe_$::env(CORNER).lib
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
