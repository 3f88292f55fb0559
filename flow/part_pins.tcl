# SLOTS
# Pins stand on every second track of the pin layer. Tracks under a strap of that layer are
# skipped, because a wire from a pin there cannot run straight north past the strap.
lassign [track_of $pin_layer x] track_offset track_pitch
set slot_pitch [expr {2 * $track_pitch}]
set strap_spans {}
if {[dict exists $straps $pin_layer]} {
  lassign [dict get $straps $pin_layer] strap_width strap_spacing strap_pitch strap_offset
  for {set x [expr {$core_llx + $strap_offset}]} {$x < $core_urx} {set x [expr {$x + $strap_pitch}]} {
    lappend strap_spans [expr {$x - $track_pitch}] [expr {$x + 2 * $strap_width + $strap_spacing + $track_pitch}]
  }
}

set slots {}
set x [expr {$track_offset + ceil(($core_llx - $track_offset) / $track_pitch) * $track_pitch}]
while {$x < $core_urx} {
  set free 1
  foreach {from to} $strap_spans {
    if {$x > $from && $x < $to} {
      set free 0
    }
  }
  if {$free} {
    lappend slots $x
  }
  set x [expr {$x + $slot_pitch}]
}
set core_span [expr {$core_urx - $core_llx}]

proc place_south_pin {name x} {
  place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$::pin_depth / 2}]] \
    -pin_size [list [expr {$::track_pitch / 2}] $::pin_depth]
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [port_names $pattern] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# SHADED QUAD
# The quad bus is spread over the whole edge, so that the top's wires from its steering
# registers arrive evenly under the partition.
set quad [ports_of $quad_pin_order]
set used {}
set count [llength $slots]
for {set index 0} {$index < [llength $quad]} {incr index} {
  set slot [expr {int(($index + 0.5) * $count / [llength $quad])}]
  place_south_pin [lindex $quad $index] [lindex $slots $slot]
  dict set used $slot 1
}

# OTHER LINKS
# Each group takes the free slots of its own stretch of the edge, spread evenly.
set placed $quad
foreach {patterns from to} $south_pin_stretches {
  set names [ports_of $patterns]
  set candidates {}
  for {set slot 0} {$slot < $count} {incr slot} {
    set fraction [expr {([lindex $slots $slot] - $core_llx) / $core_span}]
    if {![dict exists $used $slot] && $fraction >= $from && $fraction < $to} {
      lappend candidates $slot
    }
  }
  if {[llength $candidates] < [llength $names]} {
    error "[llength $names] pins of $patterns need more than the [llength $candidates] free slots between $from and $to"
  }
  for {set index 0} {$index < [llength $names]} {incr index} {
    set slot [lindex $candidates [expr {int(($index + 0.5) * [llength $candidates] / [llength $names])}]]
    place_south_pin [lindex $names $index] [lindex $slots $slot]
    dict set used $slot 1
  }
  lappend placed {*}$names
}

foreach name [port_names *] {
  if {$name ni $placed} {
    error "port $name belongs to no pin group"
  }
}
puts [format "south pins: %d quad and %d others in %d slots of %.3f um" \
  [llength $quad] [expr {[llength $placed] - [llength $quad]}] $count $slot_pitch]
