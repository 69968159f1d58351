# Deliberate test bug: takes one lockup latch (LATCH) out of a database (ODB) and joins its input
# net to what its output fed.
read_db $::env(ODB)
set latch [[ord::get_db_block] findInst $::env(LATCH)]
if {$latch eq "NULL"} {
  puts "drop_lockup: no instance $::env(LATCH)"
  exit 1
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $input
    puts "drop_lockup: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$input getName]"
  }
}
odb::dbInst_destroy $latch

# The database is written beside the original and renamed over it, so a linked original is never written.
write_db $::env(ODB).fault
file rename -force $::env(ODB).fault $::env(ODB)
