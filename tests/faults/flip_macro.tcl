# Deliberate test bug: mirrors one macro of a database (ODB) in place (INSTANCE, ORIENT).
read_db $::env(ODB)
set macro [[ord::get_db_block] findInst $::env(INSTANCE)]
if {$macro eq "NULL"} {
  puts "flip_macro: no instance $::env(INSTANCE)"
  exit 1
}

# The macro keeps its outline, as if the floorplan had placed it mirrored.
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient $::env(ORIENT)
$macro setLocation $x $y
$macro setPlacementStatus $status
puts "flip_macro: $::env(INSTANCE) now [$macro getOrient] at [$macro getLocation]"

# The database is written beside the original and renamed over it, so a linked original is never written.
write_db $::env(ODB).fault
file rename -force $::env(ODB).fault $::env(ODB)
