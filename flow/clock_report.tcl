# Clock and macro input report

# Find the driver of a net
proc clock_report_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# List the buffers in series ahead of each macro input
proc macro_input_buffers { } {
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "clk" } {
        continue
      }
      set buffers {}
      set net [$iterm getNet]
      while { $net != "NULL" } {
        set driver [clock_report_driver $net]
        if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
          break
        }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
      }
      dict set chains "[$inst getName]/[[$iterm getMTerm] getName]" $buffers
    }
  }
  return $chains
}

# Count the macro inputs that miss hold or pass it narrowly
proc macro_input_hold_summary { label } {
  set pins 0
  set missed 0
  set narrow 0
  set worst ""
  foreach pin [dict keys [macro_input_buffers]] {
    set slack [get_property [get_pins $pin] slack_min]
    incr pins
    if { $slack < 0 } {
      incr missed
    } elseif { $slack < 5 } {
      incr narrow
    }
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  utl::info FLW 954 [format "clock_report: hold at %d macro inputs %s: %d missed, %d under 5 ps, worst %.1f ps" \
    $pins $label $missed $narrow $worst]
}

# Count the buffers added ahead of macro inputs since placement
proc macro_input_added_buffers { placed_file } {
  set placed [dict create]
  set file [open $placed_file r]
  while { [gets $file line] >= 0 } {
    dict set placed [lindex $line 0] [lindex $line 1]
  }
  close $file
  set pins 0
  set added_pins 0
  set added 0
  set hold_pins 0
  set hold 0
  dict for {pin buffers} [macro_input_buffers] {
    incr pins
    if { ![dict exists $placed $pin] } {
      utl::error FLW 951 "clock_report: $pin is not in $placed_file"
    }
    set new 0
    set new_hold 0
    foreach buffer $buffers {
      if { [lsearch -exact [dict get $placed $pin] $buffer] < 0 } {
        incr new
        if { [string match "hold*" $buffer] } {
          incr new_hold
        }
      }
    }
    if { $new > 0 } {
      incr added_pins
      incr added $new
    }
    if { $new_hold > 0 } {
      incr hold_pins
      incr hold $new_hold
    }
  }
  return [list $pins $added_pins $added $hold_pins $hold]
}

# Summarize the clock arrivals at a list of pins
# Early arrivals are the fast corner's, late ones the slow corner's, derates
# included.
proc clock_arrival_summary { pins } {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set summary {}
  foreach values [list $early $late] {
    set sorted [lsort -real $values]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    lappend summary [lindex $sorted 0] $mean [lindex $sorted end]
  }
  return $summary
}

# Report insertion delay and skew of each clock at each corner
proc clock_report { path placed_file } {
  set macros [clock_report_macros]
  set macro_names [lmap macro $macros { string map {\\ ""} $macro }]
  set report [open $path w]
  puts $report [format "%-10s %-9s %6s  %-26s  %-26s" clock pins count \
    "early min / mean / max" "late min / mean / max"]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if { [lsearch -exact $macro_names [get_full_name [get_cells -of_objects $pin]]] >= 0 } {
        lappend macro_pins $pin
      } else {
        lappend registers $pin
      }
    }
    foreach {kind pins} [list registers $registers macros $macro_pins] {
      if { [llength $pins] == 0 } {
        continue
      }
      lassign [clock_arrival_summary $pins] early_min early_mean early_max late_min late_mean late_max
      set line [format "%-10s %-9s %6d  %6.1f / %6.1f / %6.1f    %6.1f / %6.1f / %6.1f" \
        $clock_name $kind [llength $pins] $early_min $early_mean $early_max $late_min $late_mean $late_max]
      puts $report $line
      utl::info FLW 953 "clock_report: $line"
    }
  }
  puts $report ""
  foreach macro $macros {
    set pin [get_pins $macro/clk]
    puts $report [format "%-45s early %6.1f  late %6.1f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  lassign [macro_input_added_buffers $placed_file] pins added_pins added hold_pins hold
  puts $report ""
  puts $report "macro inputs: $pins pins, $added_pins with buffers added since placement, $added buffers"
  puts $report "macro inputs: $hold_pins with hold buffers, $hold hold buffers"
  puts $report ""
  close $report
  utl::info FLW 952 "clock_report: $added buffers added ahead of $added_pins of $pins macro inputs, $hold of them hold buffers ahead of $hold_pins"
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $path
  }
}

# List the macros' instance names
proc clock_report_macros { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}
