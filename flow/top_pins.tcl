# SHADER AND L2 PINS
# The shader pins follow the shader core's map from the west edge to the staging column, with
# the clock entry where the settings put it. No pin stands under a render state copy, because
# the copy blocks the rows where its register would stand. The L2 pins follow the L2 slice's
# map under the staging column.
set shader [read_pin_map $shader_pin_map]
set l2 [read_pin_map $l2_pin_map]
set clock_pins {}
foreach pattern $clock_pin_patterns {
  lappend clock_pins {*}[port_names $pattern]
}
foreach prefix {disp_ ord_ ret_} {
  foreach name [port_names $prefix*] {
    if {$name ni $shader} {
      error "$name is missing from the shader core's pin map"
    }
  }
}
foreach name [port_names l2_*] {
  if {$name ni $l2} {
    error "$name is missing from the L2 slice's pin map"
  }
}

# The clock entry stands at the middle of the core or under the channel east of a partition.
lassign $clock_pin_site kind index
switch $kind {
  core {
    set middle [expr {($core_llx + $core_urx) / 2.0}]
  }
  channel {
    set middle [expr {[microns [[[lindex $parts $index] getBBox] xMax]] + $part_channel / 2.0}]
  }
  default {
    error "unknown clock pin site $clock_pin_site"
  }
}
set clock_gap [expr {[llength $clock_pins] * 2.0}]
set gaps [list [list [expr {$middle - $clock_gap / 2}] [expr {$middle + $clock_gap / 2}]]]
set copy_margin [expr {$macro_halo + ([info exists sram_pin_channel] ? $sram_pin_channel : 0)}]
foreach {from to} $copy_spans {
  lappend gaps [list [expr {$from - $copy_margin}] [expr {$to + $copy_margin}]]
}
set stretches {}
set from $core_llx
foreach gap [lsort -real -index 0 $gaps] {
  lassign $gap gap_from gap_to
  if {$gap_from > $from} {
    lappend stretches [list $from $gap_from]
  }
  set from [expr {max($from, $gap_to)}]
}
lappend stretches [list $from $column_x]

# Each stretch takes a share of the map in proportion to its length, in the map's order.
set free 0.0
foreach stretch $stretches {
  set free [expr {$free + [lindex $stretch 1] - [lindex $stretch 0]}]
}
set first 0
set covered 0.0
foreach stretch $stretches {
  lassign $stretch from to
  set covered [expr {$covered + $to - $from}]
  set last [expr {round([llength $shader] * $covered / $free) - 1}]
  place_pin_row [lrange $shader $first $last] $pin_layer south $from $to
  set first [expr {$last + 1}]
}
place_pin_row $clock_pins $pin_layer south [expr {$middle - $clock_gap / 2}] [expr {$middle + $clock_gap / 2}]
place_pin_row $l2 $pin_layer south $column_x $core_urx

# WEST PINS
set west {}
foreach pattern $west_pin_patterns {
  lappend west {*}[port_names $pattern]
}
# With the pins by rows, the ports of a partition in an upper row stand level with the channel
# under that row, so that its chain ends run along the channel, and the others beside the strip.
if {$west_pin_span eq "core"} {
  place_pin_row $west $west_pin_layer west $core_lly $core_ury
} else {
  set by_row {}
  foreach name $west {
    set row 0
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "pbe_part"} {
        set foot [microns [[[$iterm getInst] getBBox] yMin]]
        set row [expr {round(($foot - $row_y) / ($part_height + $row_channel))}]
      }
    }
    dict lappend by_row $row $name
  }
  dict for {row names} $by_row {
    if {$row == 0} {
      place_pin_row $names $west_pin_layer west $core_lly $row_y
    } else {
      set foot [expr {$row_y + $row * ($part_height + $row_channel)}]
      place_pin_row $names $west_pin_layer west [expr {$foot - $row_channel}] $foot
    }
  }
}
