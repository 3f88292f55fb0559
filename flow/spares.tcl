source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc cluster_area {kind} {
  set area 0.0
  dict for {name count} [dict get $::spare_clusters $kind] {
    set area [expr {$area + $count * [master_area [$::db findMaster $name]]}]
  }
  return $area
}

proc box_center {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [microns [expr {$x / [llength $insts]}]] [microns [expr {$y / [llength $insts]}]]]
}

proc instances_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches $pattern"
  }
  return $found
}

# CELL AREA
set cell_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks [$inst getBBox]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Repair, hold cells and port buffers add cells after this step, while the spare share is
# counted on the routed layout, so a level may ask for its expected growth on top.
set spare_target [expr {$cell_area * $spare_share * (1 + ([info exists spare_growth] ? $spare_growth : 0))}]

# EXTRA CLUSTERS
# Beside the blocks that the B stepping changes, and beside the bank stack, where a late fix of
# the read or write path would need cells.
set extra {}
foreach {name pattern kind} $spare_anchors {
  lappend extra [list $name $kind {*}[box_center [instances_named $pattern]]]
}
foreach {name master} $spare_macro_sides {
  set index 0
  foreach inst [instances_of $master] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x [expr {[microns [$box xMax]] + $macro_halo + $spare_macro_gap}]
    } else {
      set x [expr {[microns [$box xMin]] - $macro_halo - $spare_macro_gap}]
    }
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend extra [list $name$index small $x $y]
    incr index
  }
}
set extra_area 0.0
foreach entry $extra {
  set extra_area [expr {$extra_area + [cluster_area [lindex $entry 1]]}]
}

# EVEN GRID
# The pitch is set so that the grid points outside the macros carry the rest of the spare area.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc free_point {x y} {
  set margin [expr {$::macro_halo + $::spare_macro_gap + 2.0}]
  foreach box $::blocks {
    if {$x > [microns [$box xMin]] - $margin && $x < [microns [$box xMax]] + $margin &&
        $y > [microns [$box yMin]] - $margin && $y < [microns [$box yMax]] + $margin} {
      return 0
    }
  }
  return 1
}

proc grid_points {pitch} {
  set points {}
  for {set y [expr {$::core_y0 + $pitch / 2}]} {$y < $::core_y1 - 2.0} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$::core_x0 + $pitch / 2}]} {$x < $::core_x1 - 4.0} {set x [expr {$x + $pitch}]} {
      if {[free_point $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set grid_count [expr {max(1, int(ceil(($spare_target - $extra_area) / [cluster_area small])))}]
set pitch [expr {sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $grid_count)}]
set points [grid_points $pitch]
while {[llength $points] < $grid_count} {
  set pitch [expr {$pitch * 0.98}]
  set points [grid_points $pitch]
}

# Points are taken evenly along the grid when it holds more than are needed.
set step [expr {double([llength $points]) / $grid_count}]
set chosen {}
for {set index 0} {$index < $grid_count} {incr index} {
  lappend chosen [lindex $points [expr {int($index * $step)}]]
}
set points $chosen

# CLUSTERS
# Cells of a cluster stand side by side from its point in rows of about four um; detailed
# placement legalizes them later. Every input is tied low through the cluster's own tie cell.
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "no $spare_clock or scan_en net"
}

proc place_cluster {name kind x y} {
  set tie [odb::dbInst_create $::block [$::db findMaster $::spare_tie] "${name}_tie"]
  set low [odb::dbNet_create $::block "${name}_low"]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  dict for {master_name count} [dict get $::spare_clusters $kind] {
    set master [$::db findMaster $master_name]
    set short [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $::block $master "${name}_${short}_$index"]
      foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} {
          continue
        }
        switch [$term getName] {
          CLK {$iterm connect $::clock_net}
          SE {$iterm connect $::scan_enable}
          default {$iterm connect $low}
        }
      }
      lappend cells $inst
    }
  }

  set row_y [expr {floor(($y - $::core_y0) / $::row_height) * $::row_height + $::core_y0}]
  set start_x [expr {floor(($x - $::core_x0) / $::site_width) * $::site_width + $::core_x0}]
  set cursor $start_x
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    if {$cursor + $width > $start_x + $::spare_row_width} {
      set cursor $start_x
      set row_y [expr {$row_y + $::row_height}]
    }
    set place_x [expr {min(max($cursor, $::core_x0), $::core_x1 - $width)}]
    set place_y [expr {min(max($row_y, $::core_y0), $::core_y1 - $::row_height)}]
    $inst setLocation [dbu $place_x] [dbu $place_y]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    set cursor [expr {$cursor + $width}]
  }
  return $cells
}

set report [open $report_dir/$stage.rpt w]
set spares {}
foreach entry $extra {
  lassign $entry name kind x y
  set name spare_$name
  lappend spares {*}[place_cluster $name $kind $x $y]
  puts $report [format "cluster %-12s %-6s at %8.2f %8.2f" $name $kind $x $y]
}
set index 0
foreach point [lrange $points 0 [expr {$grid_count - 1}]] {
  lassign $point x y
  lappend spares {*}[place_cluster "spare_grid$index" small $x $y]
  incr index
}
global_connect

# REPORT
set spare_area 0.0
set flops 0
foreach inst $spares {
  set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
}
puts $report [format "grid pitch %.2f um, %d grid clusters, %d extra clusters" $pitch $grid_count [llength $extra]]
puts $report [format "spare cells %d, spare flops %d, spare area %.1f um2, %.2f%% of %.1f um2 of cells" \
  [llength $spares] $flops $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
close $report
puts [exec cat $report_dir/$stage.rpt]

write_stage
