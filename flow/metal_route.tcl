# Routing of the metal ECO's nets

set platform $::env(PLATFORM_DIR)
set out_dir $::env(METAL_ROUTE_DIR)
set top_layer $::env(METAL_TOP_LAYER)
set_thread_count $::env(METAL_THREADS)
file mkdir $out_dir

# Read the technology, the cells of each threshold, the macros and the start layout
read_lef [lindex [glob $platform/lef/asap7_tech_1x_*.lef] 0]
foreach vt {L R SL} {
  read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(METAL_START_DEF)
set block [ord::get_db_block]

# List a net's pins
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

# Note every net's pins and every cell's master and place
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "metal route: [dict size $start_pins] nets and [dict size $start_cells] cells in the start layout"

# Apply the netlist change
source $::env(METAL_ECO)

# Stop on a cell that the change created, removed, moved or resized
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $start_cells $name] } {
    puts "metal route: cell $name is new"
    incr cells_changed
  } elseif { [dict get $start_cells $name] != $now } {
    puts "metal route: cell $name changed from [dict get $start_cells $name] to $now"
    incr cells_changed
  }
}
if { [llength [$block getInsts]] != [dict size $start_cells] } {
  puts "metal route: [expr { [dict size $start_cells] - [llength [$block getInsts]] }] cells removed"
  incr cells_changed
}
if { $cells_changed } {
  error "metal route: the change must keep every cell as placed"
}

# Find the ECO's nets: new ones and those whose pins changed
set eco_nets {}
set changes [open $out_dir/changes.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if { ![dict exists $start_pins $name] } {
    lappend eco_nets $name
    puts $changes "$name new [join $pins { }]"
    continue
  }
  set before [dict get $start_pins $name]
  if { $before == $pins } {
    continue
  }
  lappend eco_nets $name
  set lost {}
  foreach pin $before {
    if { [lsearch -exact -sorted $pins $pin] < 0 } {
      lappend lost $pin
    }
  }
  set gained {}
  foreach pin $pins {
    if { [lsearch -exact -sorted $before $pin] < 0 } {
      lappend gained $pin
    }
  }
  puts $changes "$name lost [join $lost { }] gained [join $gained { }]"
}
close $changes

# Add the nets named for routing anew
# A stand-in start layout has no change of its own, so its nets are named here and their wires taken out.
if { [info exists ::env(METAL_REROUTE)] } {
  foreach name $::env(METAL_REROUTE) {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "metal route: no net $name to route anew"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [lsearch -exact $eco_nets $name] < 0 } {
      lappend eco_nets $name
    }
  }
}
if { ![llength $eco_nets] } {
  error "metal route: the change touches no net"
}
set channel [open $out_dir/eco_nets.txt w]
puts $channel [join [lsort $eco_nets] \n]
close $channel
puts "metal route: [llength $eco_nets] nets to route"

# Take out the wires of changed nets that are left with one pin
# The router skips such a net, so its old wire would stay behind as an open branch.
foreach name $eco_nets {
  set net [$block findNet $name]
  if { [llength [net_pins $net]] < 2 && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    puts "metal route: net $name is left with one pin, and its wire is taken out"
  }
}

# Hold every other net as special wiring
# The router moves neighbouring wires and clock trunks when it routes a database again, whatever
# their wire type, so each other net's shapes become fixed special wires that it can only avoid.
set eco_lookup [dict create]
foreach name $eco_nets {
  dict set eco_lookup $name 1
}
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if { [dict exists $eco_lookup [$net getName]] || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held as special wiring"

# Route the ECO's nets on M2 to the top layer
# The detailed router routes anew every net that has wire above its own top layer (DRT-9675), and
# some of the changed nets carry trunks on M6, which must stay. So its top layer stays at the
# design's M7, and the ECO's nets are held to M2 to the top layer by set_net_routing instead. The
# splice puts back what the router took away on M6 and above, and its check proves that nothing
# there moved.
set routed_nets {}
foreach name $eco_nets {
  lappend routed_nets [$block findNet $name]
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_net_routing -layers M2-$top_layer $routed_nets
global_route -verbose

# Cure antennas with metal alone, since no cell may be added
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -bridge_antennas -no_timing \
  -output_drc $out_dir/drc.rpt -verbose 1

# Report the wiring of the routed nets by layer
set lengths [dict create]
foreach net $routed_nets {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    if { [llength [net_pins $net]] > 1 } {
      error "metal route: net [$net getName] has no wire"
    }
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      dict incr lengths [[$shape getTechVia] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [expr { max([$shape getDX], [$shape getDY]) }]
      if { ![dict exists $lengths $layer] } {
        dict set lengths $layer 0
      }
      dict set lengths $layer [expr { [dict get $lengths $layer] + $length }]
    }
  }
}
foreach key [lsort [dict keys $lengths]] {
  if { [string match VIA* $key] } {
    puts "metal route: [format %-6s $key] [dict get $lengths $key] vias"
  } else {
    puts "metal route: [format %-6s $key] [format %.1f [expr { [dict get $lengths $key] / 1000.0 }]] um"
  }
}

write_def $out_dir/route.def
