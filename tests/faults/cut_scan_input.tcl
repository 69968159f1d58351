# Deliberate test bug: disconnects the scan input of one flop of a database (ODB), the flop at
# POSITION of CHAIN in the chain definition (DEFINITION).
set handle [open $::env(DEFINITION)]
set current {}
set name {}
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    set current [lindex $words 1]
  } elseif {$current eq $::env(CHAIN) && [llength $words] == 4 && [lindex $words 0] eq $::env(POSITION)} {
    set name [lindex $words 3]
  }
}
close $handle

read_db $::env(ODB)
set flop [expr {$name eq {} ? "NULL" : [[ord::get_db_block] findInst $name]}]
if {$flop eq "NULL"} {
  puts "cut_scan_input: no flop at position $::env(POSITION) of chain $::env(CHAIN)"
  exit 1
}
[$flop findITerm SI] disconnect
puts "cut_scan_input: SI of $name disconnected"

# The database is written beside the original and renamed over it, so a linked original is never written.
write_db $::env(ODB).fault
file rename -force $::env(ODB).fault $::env(ODB)
