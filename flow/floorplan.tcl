source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc size_of {master} {
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return [size_of $master]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The placer moves each macro by less than a track so that its pins lie on the routing tracks,
# which the router needs to reach them.
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-28s %-20s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# OUTLINE
if {$level eq "pbe_part"} {
  # The outline follows from the synthesized area. Flops are counted at the size of their scan
  # twins, spares at their share of cell area, and taps by rows.
  set cell_area 0.0
  set macro_area 0.0
  set bank_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_of $master]}]
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
  lassign [master_size $tap_cell] tap_width tap_height
  set tap_area 0.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area * (1 + $spare_share) + $tap_area + $macro_area) / $core_utilization}]
    set core_width [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
    set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]
    set rows [expr {round($core_height / $row_height)}]
    set taps_per_row [expr {$core_width / (2.0 * $tap_distance) + 2}]
    set tap_area [expr {$rows * $taps_per_row * $tap_width * $tap_height}]
  }
  puts [format "outline: cells %.1f um2 (scan flops), spares %.1f, taps %.1f, macros %.1f, core %.3f x %.3f" \
    $cell_area [expr {$cell_area * $spare_share}] $tap_area $macro_area $core_width $core_height]
} else {
  source [file join [file dirname [info script]] top_outline.tcl]
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# MACROS
# The macros of one module, in the order of their names.
proc macros_under {module} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $module.* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

if {$level eq "pbe_part"} {
  # Banks stacked on the east edge from the top down, pins facing west. The park store stands on
  # the west edge in a column that starts level with the bottom of the stack, mirrored so that
  # its pins face east, with a halo between its macros.
  set banks [macros_under u_blend]
  set park_store [macros_under u_park]
  if {[llength $banks] != 4} {
    error "expected four banks, found [llength $banks]"
  }
  if {[llength $park_store] == 0} {
    error "no park store macro"
  }
  lassign [size_of [[lindex $banks 0] getMaster]] bank_width bank_height
  set stack_bottom [expr {$core_ury - 4 * $bank_height - $macro_track_margin}]
  set index 0
  foreach bank $banks {
    place_fixed $bank [expr {$core_urx - $bank_width}] [expr {$stack_bottom + $index * $bank_height}] R0
    incr index
  }
  # The placer moves a macro onto the nearest M4 track, so each next one starts a track above
  # the placed top of the one below and its halo, to keep the whole halo between them.
  set grid [$block findTrackGrid [$tech findLayer M4]]
  set track_pitch [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  set y $stack_bottom
  foreach macro $park_store {
    place_fixed $macro $core_llx $y MY
    set y [expr {[microns [[$macro getBBox] yMax]] + $macro_halo + $track_pitch / 2}]
  }
  set column_top [expr {$y - $macro_halo - $track_pitch / 2}]
  if {$column_top > $core_ury - $macro_track_margin} {
    error [format "the park store's column ends at %.3f, above the core" $column_top]
  }
} else {
  source [file join [file dirname [info script]] top_macros.tcl]
}

# PIN CHANNELS
# A soft blockage along the pin edge of each SRAM keeps the placer's logic out of the way of the
# wires into its pins, where global routing overflowed beside the park macro.
if {[info exists sram_pin_channel]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[microns [$box xMax]] + $macro_halo}]
      set x1 [expr {$x0 + $sram_pin_channel}]
    } else {
      set x1 [expr {[microns [$box xMin]] - $macro_halo}]
      set x0 [expr {$x1 - $sram_pin_channel}]
    }
    set blockage [odb::dbBlockage_create $block [dbu $x0] [$box yMin] [dbu $x1] [$box yMax]]
    $blockage setSoft
  }
}

# PIN ACCESS
# Where a macro's pins are too small to take a via, a cut obstruction along its pin edge makes the
# router enter them on their own layer from outside. A via on such a pin needs a minimum-area
# patch, which the router laid inward into the macro's supply rails and obstruction.
if {[info exists via_free_pin_edges]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $via_free_pin_edges $master]} {
      continue
    }
    lassign [dict get $via_free_pin_edges $master] cut_layer depth
    set box [$inst getBBox]
    set margin 0.005
    if {[$inst getOrient] eq "MY"} {
      set x1 [expr {[microns [$box xMax]] + $margin}]
      set x0 [expr {[microns [$box xMax]] - $depth}]
    } else {
      set x0 [expr {[microns [$box xMin]] - $margin}]
      set x1 [expr {[microns [$box xMin]] + $depth}]
    }
    odb::dbObstruction_create $block [$tech findLayer $cut_layer] [dbu $x0] [$box yMin] [dbu $x1] [$box yMax]
  }
}

# PINS
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc track_of {layer_name direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$direction eq "x"} {
    return [list [microns [lindex [$grid getGridX] 0]] [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]]
  }
  return [list [microns [lindex [$grid getGridY] 0]] [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]]
}

# Spreads the pins evenly between two points of one edge, each on a track of its layer.
proc place_pin_row {names layer edge from to} {
  if {[llength $names] == 0} {
    return
  }
  set along [expr {$edge in {south north} ? "x" : "y"}]
  lassign [track_of $layer $along] offset pitch
  set step [expr {floor(($to - $from) / [llength $names] / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit between $from and $to on $layer"
  }
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      south {place_pin -pin_name $name -layer $layer -location [list $track [expr {$::pin_depth / 2}]] \
               -pin_size [list [expr {$pitch / 2}] $::pin_depth]}
      west {place_pin -pin_name $name -layer $layer -location [list [expr {$::pin_depth / 2}] $track] \
              -pin_size [list $::pin_depth [expr {$pitch / 2}]]}
    }
    set position [expr {$position + $step}]
  }
}

proc read_pin_map {file} {
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[$::block findBTerm $line] eq "NULL"} {
      error "$file names $line, which is no port"
    }
    lappend names $line
  }
  close $handle
  return $names
}

if {$level eq "pbe_part"} {
  source [file join [file dirname [info script]] part_pins.tcl]
} else {
  source [file join [file dirname [info script]] top_pins.tcl]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 20]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } else {
    set std_area [expr {$std_area + [area_of $master]}]
  }
}
set report [open $report_dir/$stage.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_urx $die_ury $core_width $core_height]
puts $report [format "cells and taps %.1f um2, macros %.1f um2, utilization %.1f%% before scan and spares" \
  $std_area $macro_area [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-28s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $report
puts [exec cat $report_dir/$stage.rpt]

write_stage
