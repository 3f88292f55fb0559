# An input counts from the mean clock arrival with its minimum delay, while its registers are
# clocked up to the derates' spread later, so that many inputs miss hold. One delay cell at
# the port serves every register that it feeds, where hold repair would buffer each register
# on its own. The cell is raised one size at a time while the port still misses the margin,
# and a second cell goes in front of one at the largest size. An input without setup slack to
# pay for the cell is left to hold repair. A later call raises the cells of an earlier one, and
# puts a delay cell in front of one that slew repair has made a buffer. The cells are kept from
# other repairs, whose sizing otherwise turned some into buffers and left those inputs short
# of hold.
proc port_delay_cell {port} {
  set net [$::block findNet [get_full_name [get_nets -of_objects $port]]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input_delay* [$inst getName]] && [[$inst getMaster] getName] in $::delay_cells} {
      return $inst
    }
  }
  return NULL
}

# A delay cell is a weak driver, so it stands among the loads and the port's driver takes the
# long wire.
proc load_center {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[$::block findNet [get_full_name $net]] getITerms] {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

proc input_misses {port margin} {
  set hold [get_property $port slack_min]
  set setup [get_property $port slack_max]
  return [expr {$hold ne "" && $setup ne "" && $hold < $margin && $setup >= $::delay_cell_setup_floor}]
}

proc add_input_delay_cells {margin refresh} {
  if {[info exists ::input_hold_margin]} {
    set margin [expr {max($margin, $::input_hold_margin)}]
  }
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set ports {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni [concat scan_en $clock_ports]} {
      lappend ports $port
    }
  }
  set largest [lindex $::delay_cells end]
  set added 0
  set raised 0

  for {set round 0} {$round < 2} {incr round} {
    foreach port $ports {
      set cell [port_delay_cell $port]
      if {($cell eq "NULL" || [[$cell getMaster] getName] eq $largest) && [input_misses $port $margin]} {
        set net [get_nets -of_objects $port]
        insert_buffer -buffer_cell [lindex $::delay_cells 0] -net [get_full_name $net] \
          -buffer_name input_delay -net_name input_delay_net -location [load_center $net]
        incr added
      }
    }
    eval $refresh

    foreach size [lrange $::delay_cells 1 end] {
      set master [[ord::get_db] findMaster $size]
      set step [lsearch $::delay_cells $size]
      foreach port $ports {
        set cell [port_delay_cell $port]
        if {$cell eq "NULL" || [lsearch $::delay_cells [[$cell getMaster] getName]] >= $step} {
          continue
        }
        if {[input_misses $port $margin]} {
          $cell setDoNotTouch 0
          $cell swapMaster $master
          incr raised
        }
      }
      eval $refresh
    }
  }

  keep_input_delay_cells 1
  puts "input delay cells: $added added, $raised raised, held to $margin ps"
}

proc keep_input_delay_cells {keep} {
  foreach inst [$::block getInsts] {
    if {[string match input_delay* [$inst getName]]} {
      $inst setDoNotTouch $keep
    }
  }
}
