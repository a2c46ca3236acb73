# Endpoints that each path exception of a mode's constraints covers
#
# Reads a final database with the constraints of one mode, evaluates the -from and -to lists of
# every set_max_delay and set_false_path line of those constraints, and counts the endpoints that
# the -from list reaches through the netlist and that lie in the -to list. It writes one line per
# exception and the endpoints of each into EXCEPTION_ENDS_OUT, and stops on an exception that it
# can't read or whose lists are empty. The walk through the netlist does not pass a latch from D to
# Q, so an endpoint reached only through a scan lockup latch is not counted.

source $::env(SCRIPTS_DIR)/load.tcl
set sdc [file normalize $::env(EXCEPTION_ENDS_SDC)]
set results [file normalize $::env(RESULTS_DIR)]
# load_design takes a path under the results folder
set up [string repeat "../" [llength [file split $results]]]
load_design $::env(EXCEPTION_ENDS_ODB) $up[string range $sdc 1 end]

# The lists of one exception, with the option words left out
proc exception_lists { args } {
  set lists {}
  set key ""
  foreach word $args {
    if { $key != "" } {
      dict set lists $key $word
      set key ""
    } elseif { $word == "-from" || $word == "-to" || $word == "-through" } {
      set key $word
    }
  }
  return $lists
}

# Start pins of a -from list, by the command that made it: ports and pins as they are, outputs of
# cells, outputs of a clock's registers
proc start_pins { kind objects } {
  switch $kind {
    get_ports { return $objects }
    get_pins { return $objects }
    get_cells { return [get_pins -of_objects $objects -filter "direction == output"] }
    get_clocks {
      set pins {}
      foreach clock $objects {
        lappend pins {*}[get_pins -of_objects [all_registers -clock $clock] -filter "direction == output"]
      }
      return $pins
    }
    default { error "exception ends: a -from list made by $kind" }
  }
}

# Names of the end pins of a -to list, by the command that made it: pins as they are, inputs of
# cells, data pins of a clock's registers
proc end_names { kind objects } {
  switch $kind {
    get_ports { set pins $objects }
    get_pins { set pins $objects }
    get_cells { set pins [get_pins -of_objects $objects -filter "direction == input"] }
    get_clocks {
      set pins {}
      foreach clock $objects {
        lappend pins {*}[all_registers -clock $clock -data_pins]
      }
    }
    default { error "exception ends: a -to list made by $kind" }
  }
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  return $names
}

set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set out [open $::env(EXCEPTION_ENDS_OUT) w]
set total 0
set count 0
set number 0
foreach line $lines {
  incr number
  if { ![regexp {^(set_max_delay|set_false_path)\s} $line all command] } {
    continue
  }
  if { [string index [string trimright $line] end] == "\\" } {
    error "exception ends: line $number of [file tail $sdc] goes on, which this script does not read"
  }
  set lists [eval [string map [list $command exception_lists] $line]]
  if { [dict exists $lists -through] || ![dict exists $lists -from] || ![dict exists $lists -to] } {
    error "exception ends: line $number of [file tail $sdc] lacks -from or -to, or has -through"
  }
  if { ![regexp -- {-from \[(get_\w+)} $line all from_kind] || ![regexp -- {-to \[(get_\w+)} $line all to_kind] } {
    error "exception ends: line $number of [file tail $sdc] has a -from or -to list that is not a get_ command"
  }
  set starts [start_pins $from_kind [dict get $lists -from]]
  set ends [end_names $to_kind [dict get $lists -to]]
  if { [llength $starts] == 0 || [llength $ends] == 0 } {
    error "exception ends: line $number of [file tail $sdc] has an empty -from or -to list"
  }
  array unset wanted
  foreach name $ends {
    set wanted($name) 1
  }
  set covered {}
  foreach pin [get_fanout -from $starts -endpoints_only -flat] {
    set name [get_full_name $pin]
    if { [info exists wanted($name)] } {
      lappend covered $name
    }
  }
  set covered [lsort -unique $covered]
  puts $out "line $number $command: [llength $covered] endpoints"
  foreach name $covered {
    puts $out "  $name"
  }
  puts "exception ends: line $number, $command, [llength $starts] start pins, [llength $covered] endpoints"
  incr total [llength $covered]
  incr count
}
close $out
if { $count == 0 } {
  error "exception ends: [file tail $sdc] has no set_max_delay or set_false_path line"
}
puts "exception ends: [file tail $sdc], $count path exceptions, $total endpoints in all"
