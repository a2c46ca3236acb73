# Slice register placement

# Fix a register at its site
proc place_slice_register { name x y orient } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 911 "slice_place: register $name not found"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place the slice registers
source $::env(SLICE_TCL)
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    incr placed
  }
}
utl::info FLW 912 "slice_place: $placed fixed cells after the slice sites, taps included"
