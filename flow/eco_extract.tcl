# EXTRACTION FOR THE TIMING ECO AND THE HAND-OFF
# Run by eco.tcl in a session of its own when no ECO_SPEF is given, and by make handoff: it
# extracts the routed database ECO_SOURCE by the flow's rules and writes one SPEF, ECO_EXTRACTED,
# for every corner.
# The ECO's own session must not extract: r18's first attempt extracted there, wrote the
# database with the extraction in it, and its detailed routing began with 1,362,221 violations,
# where the same repair timed on sign-off's SPEF began with none.
foreach name {ECO_SOURCE ECO_EXTRACTED RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_extract.tcl: $name is not set"
  }
}
read_db $::env(ECO_SOURCE)

# The technology LEF gives the vias no resistance, so the platform's values are set on the cut
# layers; this session writes no database.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACTED)
