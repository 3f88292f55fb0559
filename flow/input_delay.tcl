# An input counts from the mean clock arrival with its minimum delay, while its registers are
# clocked up to the derates' spread later, so that many inputs miss hold. One delay cell at
# the port serves every register that it feeds, where hold repair would buffer each register
# on its own. The cell is raised one size at a time while the port still misses the margin,
# and an input without setup slack to pay for the cell is left to hold repair. A later call
# raises the cells of an earlier one.
proc add_input_delay_cells {margin refresh} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set cells {}
  set added 0
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] in [concat scan_en $clock_ports]} {
      continue
    }
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {$hold eq "" || $setup eq ""} {
      continue
    }
    set net [$::block findNet [get_full_name [get_nets -of_objects $port]]]
    set existing NULL
    foreach iterm [$net getITerms] {
      if {[string match input_delay* [[$iterm getInst] getName]]} {
        set existing [$iterm getInst]
      }
    }
    if {$existing ne "NULL"} {
      lappend cells [list $port $existing]
    } elseif {$hold < $margin && $setup >= $::delay_cell_setup_floor} {
      set cell [insert_buffer -buffer_cell [lindex $::delay_cells 0] -net [$net getName] \
        -buffer_name input_delay -net_name input_delay_net]
      lappend cells [list $port [$::block findInst [get_full_name $cell]]]
      incr added
    }
  }
  eval $refresh

  set raised 0
  foreach size [lrange $::delay_cells 1 end] {
    set master [[ord::get_db] findMaster $size]
    set count 0
    foreach entry $cells {
      lassign $entry port inst
      set current [lsearch $::delay_cells [[$inst getMaster] getName]]
      if {$current >= [lsearch $::delay_cells $size] || $current < 0} {
        continue
      }
      if {[get_property $port slack_min] < $margin && [get_property $port slack_max] >= $::delay_cell_setup_floor} {
        $inst swapMaster $master
        incr count
      }
    }
    eval $refresh
    incr raised $count
  }
  puts "input delay cells: $added added, $raised raised, [llength $cells] in all"
}
