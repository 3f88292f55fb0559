# REFERENCE REGISTER
# The top's sign-off reads the partitions as macros, so its port budgets count from the mean
# clock arrival at the top's own registers. Flat timing sees the partitions' registers as well,
# and takes the same reference here: the register outside the partition instances that lies
# nearest that mean at every corner, ties going to the first name. Macros and cells that drive
# a clock (gates, dividers) are no registers of the tree. Before the tree is built, budgets
# count from the clock itself.

# {corner {pin name {pin arrival}}} of the registers that the clock's rising edge reaches
# upright, each midway between its early and late arrival, in the session's time unit.
proc rising_register_arrivals {clock corners} {
  set clock_object [lindex [get_clocks $clock] 0]
  set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set label "([get_name $clock_object] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [lindex [get_cells -of_objects $pin] 0]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set name [get_full_name $pin]
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set start [string first $label $text]
      if {$start < 0} {
        continue
      }
      if {[scan [string range $text [expr {$start + [string length $label]}] end] %f:%f early late] == 2} {
        dict set found $corner $name [list $pin [expr {($early + $late) / 2.0 - $rise}]]
      }
    }
  }
  return $found
}

# The reference among the given arrivals: {pin name {corner mean} count}.
proc nearest_to_mean {arrivals} {
  set means {}
  dict for {corner pins} $arrivals {
    set total 0.0
    dict for {name entry} $pins {
      set total [expr {$total + [lindex $entry 1]}]
    }
    dict set means $corner [expr {$total / [dict size $pins]}]
  }
  set ranked {}
  set corners [dict keys $arrivals]
  foreach name [dict keys [dict get $arrivals [lindex $corners 0]]] {
    set off 0.0
    foreach corner $corners {
      if {![dict exists $arrivals $corner $name]} {
        set off 1e30
        break
      }
      set time [lindex [dict get $arrivals $corner $name] 1]
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off $name]
  }
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set count [dict size [dict get $arrivals [lindex $corners 0]]]
  return [list [lindex [dict get $arrivals [lindex $corners 0] $best] 0] $best $means $count]
}

# Stands for at_mean_arrival in the top's SDC. The instances that partition_instances names are
# left out, and the choice over every register is kept beside it for the record.
proc top_mean_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set corners $::corners
  set all [rising_register_arrivals $clock $corners]
  set own {}
  dict for {corner pins} $all {
    dict for {name entry} $pins {
      set inside 0
      foreach partition $::partition_instances {
        if {[string match "$partition/*" $name]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set own $corner $name $entry
      }
    }
  }
  if {[dict size $own] == 0} {
    error "top_mean_arrival: $clock reaches no register outside [join $::partition_instances {, }]"
  }
  lassign [nearest_to_mean $own] pin name means count
  lassign [nearest_to_mean $all] - all_name all_means all_count
  dict set ::clock_references $clock [list $name $means $count $all_name $all_means $all_count]
  return [list -clock $clock -reference_pin $pin]
}
