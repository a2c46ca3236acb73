# Check that every spare cell of a final database is held with dont_touch
#
# The flag lives in the database only, not in the DEF, so this reads the database. The insertion
# holds every spare cell but the flip-flops, and the tree step holds those once the tree is built.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set pattern $::env(CHECK_SPARES)
set spares 0
set free {}
foreach inst [$block getInsts] {
  if { [string match $pattern [$inst getName]] } {
    incr spares
    if { ![$inst isDoNotTouch] } {
      lappend free [$inst getName]
    }
  }
}
if { $spares == 0 } {
  puts "FAIL dont_touch:spares: no cell matches $pattern"
  exit 1
}
if { [llength $free] > 0 } {
  puts "FAIL dont_touch:spares: [llength $free] of $spares spare cells not held, the first: [lrange $free 0 4]"
  exit 1
}
puts "PASS dont_touch:spares: $spares of $spares spare cells held"
