# Setup budgets by path group

# Take the inputs from the environment
set platform $::env(PLATFORM_DIR)
set out $::env(BUDGET_DIR)
set path_count [expr { [info exists ::env(BUDGET_PATHS)] ? $::env(BUDGET_PATHS) : 20 }]
set threads [expr { [info exists ::env(BUDGET_THREADS)] ? $::env(BUDGET_THREADS) : 4 }]
file mkdir $out/reports
set_thread_count $threads

# Read the SS libraries
set lib_dir $platform/lib/NLDM
if { [file exists $platform/liberty_suppressions.tcl] } {
  source $platform/liberty_suppressions.tcl
}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    if { [llength $found] != 1 } {
      error "budget: expected one $group $flavour library at SS, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Read the routed layout
if { [info exists ::env(BUDGET_ODB)] } {
  read_db $::env(BUDGET_ODB)
  set layout $::env(BUDGET_ODB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
  }
  foreach lef [lsort [glob $platform/lef/fakeram7_*.lef]] {
    read_lef $lef
  }
  read_def $::env(BUDGET_DEF)
  set layout $::env(BUDGET_DEF)
}
puts "budget: layout $layout"

# Annotate the wires, then read the constraints
# The SPEF goes first: the constraints pick the reference register of the
# port delays from the clock arrivals that they see, and these need the wires.
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set period [get_property [get_clocks clk] period]
set mean_arrival [mean_clock_arrival clk]
puts [format "budget: clk %.1f ps from %s, mean register clock arrival %.1f ps" \
  $period [file tail $::env(BUDGET_SDC)] $mean_arrival]

# Read paths back from a full text report
# The text report gives every pin, cell, net and clock line to a thousandth
# of a ps in each timer, where the JSON report rounds to four digits and
# leaves out one side's reference register.
proc read_paths { file } {
  set handle [open $file r]
  set lines [split [read $handle] "\n"]
  close $handle
  set paths {}
  set path {}
  foreach line $lines {
    if { [regexp {^Startpoint: (\S+)} $line -> name] } {
      if { [dict size $path] } {
        lappend paths $path
      }
      set path [dict create start $name type max side launch pins {} net "" external "" margin "" crpr 0.0 \
        uncertainty 0.0 capture_time "" capture_edge "" launch_edge 0.0 end_clock "" \
        start_clock ""]
      continue
    }
    if { ![dict size $path] } {
      continue
    }
    if { [regexp {^Endpoint: (\S+)} $line -> name] } {
      dict set path end $name
    } elseif { [regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock] } {
      if { [dict get $path side] eq "launch" } {
        dict set path launch_edge $time
        dict set path start_clock $clock
      } else {
        dict set path capture_edge $time
        dict set path end_clock $clock
      }
    } elseif { [regexp {^\s+(\S+) \(net\)\s*$} $line -> net] } {
      dict set path net $net
    } elseif { [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+) \((\S+)\)} $line -> delay time edge pin cell] } {
      if { [dict get $path side] eq "launch" } {
        dict lappend path pins [list $pin $cell $delay $time [dict get $path net]]
        dict set path net ""
      } else {
        dict set path capture_time $time
      }
    } elseif { [regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay} $line -> delay time] } {
      dict set path external $delay
      dict set path reference [llength [dict get $path pins]]
    } elseif { [regexp {^Path Type: (\S+)} $line -> type] } {
      dict set path type $type
    } elseif { [regexp {(-?[\d.]+)\s+data arrival time} $line -> time] && ![dict exists $path arrival] } {
      dict set path arrival $time
      dict set path side capture
    } elseif { [regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay] } {
      dict set path uncertainty [expr { abs($delay) }]
    } elseif { [regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay] } {
      dict set path crpr $delay
    } elseif { [regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+(library setup time|library hold time|output external delay)} $line -> delay] } {
      dict set path margin [expr { [dict get $path type] eq "max" ? -$delay : $delay }]
    } elseif { [regexp {^\s*(-?[\d.]+)\s+data required time} $line -> time] && ![dict exists $path required] } {
      dict set path required $time
    } elseif { [regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack] } {
      dict set path slack $slack
    }
  }
  if { [dict size $path] } {
    lappend paths $path
  }
  foreach path $paths {
    foreach key {end arrival required slack} {
      if { ![dict exists $path $key] } {
        error "budget: $file has a path from [dict get $path start] without its $key"
      }
    }
  }
  return $paths
}

# Report the paths of one selection and read them back
proc timed_paths { name arguments } {
  global out
  set file $out/reports/$name.rpt
  report_checks {*}$arguments -format full_clock_expanded -fields {input_pin net} -digits 3 > $file
  return [read_paths $file]
}

proc flavour { cell } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour] } {
    return $flavour
  }
  return other
}

# Place of a pin or port, um
# A layout read from DEF keeps the escapes of the bus brackets in its names.
proc pin_place { name } {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set iterm [$block findITerm $spelling]
    if { $iterm ne "NULL" && $iterm ne "" } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        return [list [expr { double($x) / $scale }] [expr { double($y) / $scale }]]
      }
    }
  }
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" && $bterm ne "" } {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $scale }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $scale }]]
  }
  error "budget: no pin or port $name in the layout"
}

proc instance_of { pin } {
  set slash [string last / $pin]
  expr { $slash < 0 ? "" : [string range $pin 0 [expr { $slash - 1 }]] }
}

# Split one path into clock, cell and wire time
proc path_row { group rank path } {
  global mean_arrival
  set start [dict get $path start]
  set pins [dict get $path pins]
  set edge [dict get $path launch_edge]
  set launch ""
  set external ""
  set clock_to_q ""
  set drive ""

  # Find the first data pin and the launching clock pin or reference register
  if { [dict exists $path reference] } {
    set first [dict get $path reference]
    set external [dict get $path external]
    if { $first > 0 } {
      set launch [expr { [lindex $pins $first-1 3] - $edge }]
    }
  } else {
    set own [lsearch -all -exact [lmap pin $pins { instance_of [lindex $pin 0] }] $start]
    if { ![llength $own] } {
      error "budget: the path from $start has no pin of its start"
    }
    set first [lindex $own end]
    if { [llength $own] > 1 } {
      set launch [expr { [lindex $pins [lindex $own end-1] 3] - $edge }]
      set clock_to_q [expr { [lindex $pins $first 3] - [lindex $pins [lindex $own end-1] 3] }]
    }
  }
  set data [lrange $pins $first end]

  # Sum the cell arcs and the wires
  # At an input port the port's line holds the modelled driver, which goes
  # with the wire to the first cell into the drive column.
  set cell_delay [expr { $clock_to_q eq "" ? 0.0 : $clock_to_q }]
  set net_delay 0.0
  set wire_um 0.0
  set longest_net ""
  set longest_ps -1.0
  set longest_um 0.0
  set start_instance [instance_of [lindex $data 0 0]]
  set end_instance [instance_of [lindex $data end 0]]
  set cells {}
  if { $external ne "" } {
    set drive [lindex $data 0 2]
  }
  for { set index 1 } { $index < [llength $data] } { incr index } {
    lassign [lindex $data [expr { $index - 1 }]] from_pin
    lassign [lindex $data $index] pin cell step time net
    set instance [instance_of $pin]
    if { $instance ne "" && $instance eq [instance_of $from_pin] } {
      set cell_delay [expr { $cell_delay + $step }]
      if { $instance ne $start_instance && $instance ne $end_instance } {
        dict set cells $instance $cell
      }
      continue
    }
    lassign [pin_place $from_pin] x0 y0
    lassign [pin_place $pin] x1 y1
    set span [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set wire_um [expr { $wire_um + $span }]
    if { $index == 1 && $external ne "" } {
      set drive [expr { $drive + $step }]
      continue
    }
    set net_delay [expr { $net_delay + $step }]
    if { $step > $longest_ps } {
      set longest_ps $step
      set longest_um $span
      set longest_net $net
    }
  }
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach cell [dict values $cells] {
    dict incr counts [flavour $cell]
  }
  if { $longest_ps < 0 } {
    set longest_ps 0.0
  }

  # Take the capture side: a register's clock pin or an output's reference register
  set capture ""
  if { [dict get $path capture_time] ne "" && [dict get $path capture_edge] ne "" } {
    set capture [expr { [dict get $path capture_time] - [dict get $path capture_edge] }]
  }

  set row [list $group $rank [lindex $data 0 0] [lindex $data end 0] [dict get $path start_clock] [dict get $path end_clock] \
    [dict get $path slack] [dict get $path arrival] [dict get $path required] $launch $capture $mean_arrival \
    $external $drive $clock_to_q $cell_delay $net_delay [dict size $cells] [dict get $counts L] \
    [dict get $counts R] [dict get $counts SL] $wire_um $longest_net $longest_ps $longest_um \
    [dict get $path margin] [dict get $path crpr] [dict get $path uncertainty]]
  return [lmap value $row { expr { [string is double -strict $value] && ![string is integer -strict $value] \
    ? [format %.2f $value] : $value } }]
}

proc csv_line { fields } {
  join [lmap field $fields { expr { [regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field } }] ,
}

# Select the data pins of named registers
proc register_pins { pattern } {
  set pins {}
  foreach cell [get_cells $pattern] {
    if { [regexp {^(S?DFF|SDF)} [get_property $cell ref_name]] } {
      lappend pins {*}[get_pins "[get_full_name $cell]/D"]
    }
  }
  if { ![llength $pins] } {
    error "budget: no register matches $pattern"
  }
  return $pins
}

# Name the path groups
set groups [dict create \
  stream_in [list -from [get_ports {in_data[*] in_last}]] \
  stream_out [list -to [get_ports {out_data[*] out_last}]] \
  handshake_in [list -from [get_ports {in_valid out_ready}]] \
  handshake_out [list -to [get_ports {in_ready out_valid}]] \
  status [list -to [get_ports stat_*]] \
  lane_sum [list -to [register_pins *total_c4*]] \
  monitor [list -to [register_pins *group_delta*]] \
  register_file [list -to [register_pins *cycle_total*]] \
  design {}]

# Write the worst setup paths of each group
# A group of few ends gets several paths for each, so that 20 paths show
# more than one end; elsewhere each path has an end of its own.
set header {group rank startpoint endpoint start_clock end_clock slack_ps arrival_ps required_ps
  launch_latency_ps capture_latency_ps mean_arrival_ps external_ps drive_ps clock_to_q_ps cell_ps net_ps cells
  cells_lvt cells_rvt cells_slvt wire_um longest_net longest_net_ps longest_net_um margin_ps crpr_ps
  uncertainty_ps}
set csv [open $out/paths.csv w]
puts $csv [csv_line $header]
set worst [dict create]
dict for {group selection} $groups {
  set per_end 1
  if { [lindex $selection 0] eq "-to" } {
    set per_end [expr { max(1, int(ceil(double($path_count) / [llength [lindex $selection 1]]))) }]
  }
  set arguments [list -path_delay max -group_path_count $path_count -endpoint_path_count $per_end \
    -sort_by_slack {*}$selection]
  if { $per_end > 1 } {
    lappend arguments -unique_paths_to_endpoint
  }
  set paths [lrange [lsort -real -index end [lmap path [timed_paths $group $arguments] {
    list $path [dict get $path slack]
  }]] 0 [expr { $path_count - 1 }]]
  if { ![llength $paths] } {
    error "budget: group $group has no timed path"
  }
  set rank 0
  foreach path $paths {
    incr rank
    puts $csv [csv_line [path_row $group $rank [lindex $path 0]]]
  }
  dict set worst $group [lindex $paths 0 1]
  puts [format "budget: %-14s %2d paths, worst setup slack %+.1f ps" $group [llength $paths] [dict get $worst $group]]
}

# Write the worst hold path at SS
set hold [lindex [timed_paths hold {-path_delay min -group_path_count 1 -sort_by_slack}] 0]
puts $csv [csv_line [path_row hold 1 $hold]]
close $csv
set hold_slack [dict get $hold slack]
puts [format "budget: worst hold slack at SS %+.1f ps, %s to %s" $hold_slack [dict get $hold start] \
  [dict get $hold end]]

# Count the logic cells by flavour
set flavours [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  dict incr flavours [flavour [$master getName]]
}
set design_cells [expr { [dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL] }]
puts "budget: $design_cells logic cells, [dict get $flavours SL] of them SLVT"

# Measure a cone
# A cone holds the logic cells between its ends and the registers, macros
# and ports before them (after them for an input port).
proc cone_cells { direction pins } {
  if { $direction eq "in" } {
    set all [get_fanin -to $pins -flat -only_cells]
    set bounds [get_fanin -to $pins -flat -startpoints_only]
  } else {
    set all [get_fanout -from $pins -flat -only_cells]
    set bounds [get_fanout -from $pins -flat -endpoints_only]
  }
  set skip [dict create]
  foreach pin [concat $pins $bounds] {
    dict set skip [instance_of [get_full_name $pin]] 1
  }
  set cells {}
  foreach cell $all {
    set name [get_full_name $cell]
    if { [dict exists $skip $name] || [regexp {^(S?DFF|SDF|DHL|DLL|ICG|fakeram)} [get_property $cell ref_name]] } {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

# Keep the cells that lie on a failing path of the cone
# A cell whose outputs all meet setup lies on no failing path, so only the
# others are searched, each for its worst path into (or out of) the cone.
proc failing_cells { cells direction pins } {
  set failing {}
  foreach cell $cells {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set negative 0
    foreach pin $outputs {
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] && $slack < 0 } {
        set negative 1
      }
    }
    if { !$negative } {
      continue
    }
    set side [expr { $direction eq "in" ? "-to" : "-from" }]
    foreach path [find_timing_paths -path_delay max -through $outputs $side $pins -group_path_count 1] {
      if { [get_property $path slack] < 0 } {
        lappend failing $cell
        break
      }
    }
  }
  return $failing
}

# List the cones, one for each lane
set lanes [lsort -integer -unique [lmap cell [get_cells *total_c4*] {
  lindex [regexp -inline {g_lane\[(\d+)\]} [get_full_name $cell]] 1
}]]
set cones {}
foreach lane $lanes {
  lappend cones [list lane_$lane in [register_pins "u_dp.g_lane\[$lane\].u_lane.total_c4*"]]
}
lappend cones [list monitor in [register_pins *group_delta*]] \
  [list register_file in [register_pins *cycle_total*]] \
  [list stream_in out [get_ports {in_data[*] in_last}]] \
  [list stream_out in [get_ports {out_data[*] out_last}]] \
  [list handshake_in out [get_ports {in_valid out_ready}]] \
  [list handshake_out in [get_ports {in_ready out_valid}]] \
  [list status in [get_ports stat_*]]
puts "budget: [llength $lanes] lanes"

# Write each cone's size and failing cells
# The distinct cells count every lane, the monitor, the register file and
# the port cones that fail, each cell once.
set cone_file [open $out/cones.csv w]
puts $cone_file [csv_line {cone direction ends cells failing failing_slvt cells_slvt}]
set distinct [dict create]
set distinct_failing [dict create]
foreach cone $cones {
  lassign $cone name direction pins
  set cells [cone_cells $direction $pins]
  set failing [failing_cells $cells $direction $pins]
  set slvt 0
  foreach cell $cells {
    if { [flavour [get_property $cell ref_name]] eq "SL" } {
      incr slvt
    }
  }
  set failing_slvt 0
  foreach cell $failing {
    if { [flavour [get_property $cell ref_name]] eq "SL" } {
      incr failing_slvt
    }
    dict set distinct_failing [get_full_name $cell] 1
  }
  if { [regexp {^(lane_\d+|monitor|register_file)$} $name] || [llength $failing] } {
    foreach cell $cells {
      dict set distinct [get_full_name $cell] 1
    }
  }
  puts $cone_file [csv_line [list $name $direction [llength $pins] [llength $cells] [llength $failing] \
    $failing_slvt $slvt]]
  puts [format "budget: cone %-14s %3d ends, %5d cells, %5d on failing paths" $name [llength $pins] \
    [llength $cells] [llength $failing]]
}
close $cone_file

# List the clock tree's cells
# The timer gives a clock buffer the slack of the paths that its registers
# launch, so the tree is found by the nets that the tree builder marked and
# is left out below.
set clock_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set clock_cells [string map {\\ ""} [[$iterm getInst] getName]] 1
    }
  }
}
puts "budget: [dict size $clock_cells] cells drive clock nets"

# Count the logic cells on any failing path of the design
set design_failing [dict create]
set design_flavours [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if { [regexp {^(S?DFF|SDF|DHL|DLL|ICG|fakeram|FILLER|DECAP|TAPCELL)} $ref] \
      || [dict exists $clock_cells [get_full_name $cell]] } {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < 0 } {
      dict set design_failing [get_full_name $cell] $cell
      dict incr design_flavours [flavour $ref]
      break
    }
  }
}
puts "budget: [dict size $design_failing] logic cells of the design lie on failing paths"

# Write the failing ends by register
# Bit and instance indices are folded, so that each row is one register of
# one unit, or one bus of ports.
set families [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set family [regsub -all {\[\d+\]} [regsub {\$_\w+} $end ""] {[*]}]
  set slack [get_property $path slack]
  if { [dict exists $families $family] } {
    lassign [dict get $families $family] count low
    dict set families $family [list [incr count] [expr { min($low, $slack) }]]
  } else {
    dict set families $family [list 1 $slack]
  }
}
set end_file [open $out/endpoints.csv w]
puts $end_file [csv_line {family ends worst_ps}]
set failing_ends 0
foreach {family figures} [lsort -stride 2 -index {1 1} -real $families] {
  lassign $figures count low
  incr failing_ends $count
  puts $end_file [csv_line [list $family $count [format %.2f $low]]]
}
close $end_file
puts "budget: $failing_ends ends fail setup, in [dict size $families] registers and buses"

# Write the session's figures
set summary [open $out/summary.csv w]
puts $summary [csv_line {figure value}]
foreach {figure value} [list timer [file tail [info nameofexecutable]] layout $layout spef $::env(BUDGET_SPEF) \
    sdc $::env(BUDGET_SDC) period_ps $period mean_arrival_ps [format %.2f $mean_arrival] \
    worst_setup_ps [format %.2f [tcl::mathfunc::min {*}[dict values $worst]]] \
    worst_hold_ps [format %.2f $hold_slack] hold_startpoint [dict get $hold start] \
    hold_endpoint [dict get $hold end] design_cells $design_cells cells_lvt [dict get $flavours L] \
    cells_rvt [dict get $flavours R] cells_slvt [dict get $flavours SL] \
    cone_cells_distinct [dict size $distinct] failing_cells_distinct [dict size $distinct_failing] \
    failing_ends $failing_ends failing_cells_design [dict size $design_failing] \
    failing_cells_design_rvt [dict get $design_flavours R] failing_cells_design_lvt [dict get $design_flavours L] \
    failing_cells_design_slvt [dict get $design_flavours SL]] {
  puts $summary [csv_line [list $figure $value]]
}
close $summary
puts "budget: paths.csv, cones.csv and summary.csv written to $out"

# Swap the cells on failing paths to a faster flavour and time again
# This changes the session's netlist only, to show what cell speed alone
# buys. Every logic cell on a failing path of the design is swapped, and the
# cells off those paths keep their flavour.
if { [info exists ::env(BUDGET_SWAP)] && $::env(BUDGET_SWAP) ne "" } {
  set target $::env(BUDGET_SWAP)
  set speed [dict create R 0 L 1 SL 2]
  if { ![dict exists $speed $target] } {
    error "budget: BUDGET_SWAP is $target, not R, L or SL"
  }
  set swapped [dict create R 0 L 0 SL 0 other 0]
  dict for {name cell} $design_failing {
    set ref [get_property $cell ref_name]
    set from [flavour $ref]
    if { $from eq "other" || [dict get $speed $from] >= [dict get $speed $target] } {
      continue
    }
    regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $ref -> base
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$target] 0]
    dict incr swapped $from
  }
  puts [format "budget: %d RVT and %d LVT cells on failing paths swapped to %sVT" [dict get $swapped R] \
    [dict get $swapped L] $target]
  set swap_file [open $out/swap.csv w]
  puts $swap_file [csv_line {group before_ps after_ps endpoint}]
  dict for {group selection} $groups {
    set path [lindex [find_timing_paths -path_delay max {*}$selection -sort_by_slack] 0]
    set after [get_property $path slack]
    puts $swap_file [csv_line [list $group [format %.2f [dict get $worst $group]] [format %.2f $after] \
      [get_full_name [get_property $path endpoint]]]]
    puts [format "budget: %-14s worst setup slack %+.1f ps, %+.1f ps after the swap" $group \
      [dict get $worst $group] $after]
  }
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  puts $swap_file [csv_line [list hold [format %.2f $hold_slack] [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path endpoint]]]]
  puts $swap_file [csv_line [list swapped_rvt "" [dict get $swapped R] ""]]
  puts $swap_file [csv_line [list swapped_lvt "" [dict get $swapped L] ""]]
  close $swap_file
  puts "budget: swap.csv written to $out"
}
