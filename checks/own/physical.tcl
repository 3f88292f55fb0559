# LIMITS
set slvt_limit_pct 32.0
set spare_share_pct 3.0
set bank_spare_distance 10.0         ;# um from a bank's outline to the nearest cluster centre
set channel_limit 12.0

set level $::env(LEVEL)
set banks {fakeregfile_128x64}
set srams [expr {[info exists ::env(SRAMS)] ? $::env(SRAMS) : {}}]
set spare_macros [expr {[info exists ::env(SPARE_MACROS)] ? $::env(SPARE_MACROS) : {}}]
set die_aspect_limit [expr {[info exists ::env(DIE_ASPECT)] ? $::env(DIE_ASPECT) : {}}]   ;# longer side over shorter
set partition_master pbe_part
set sample_step 2.0

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set def_name [file tail $::env(DEF)]
puts "$level: $def_name"

set failed 0
proc verdict {key ok text} {
  set text "[string trim $text] ($::def_name)"
  if {$ok} {
    puts "PASS $key: $text"
  } else {
    puts "FAIL $key: $text"
    incr ::failed
  }
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CELLS
# Fillers and taps are not counted. Spares count among the cells for the SLVT share, and are
# measured against the other cells for their own share.
set cells 0
set slvt 0
set cell_area 0.0
set spare_area 0.0
set spares {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
if {$cells == 0} {
  error "no cells in $::env(DEF)"
}

# SLVT SHARE
set slvt_pct [expr {100.0 * $slvt / $cells}]
figure slvt_share_pct_$level [format %.1f $slvt_pct]
verdict slvt_share_$level [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "%d of %d cells are SLVT, %.1f%% against %.0f%%" $slvt $cells $slvt_pct $slvt_limit_pct]

# SPARE AREA
set spare_pct [expr {100.0 * $spare_area / $cell_area}]
figure spare_share_pct_$level [format %.2f $spare_pct]
verdict spare_area_$level [expr {[llength $spares] > 0 && $spare_pct >= $spare_share_pct}] \
  [format "%d spare cells of %.1f um2, %.2f%% of %.1f um2 of other cells, against %.1f%%" \
    [llength $spares] $spare_area $spare_pct $cell_area $spare_share_pct]

# SPARE FLOPS
# Each spare flop must take the clock from the tree and its scan input from a chain, not from a
# tie cell.
proc driver_master {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  return NULL
}

set spare_flops 0
set loose_flops {}
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  incr spare_flops
  foreach pin {CLK SI} {
    set source [driver_master [[$inst findITerm $pin] getNet]]
    if {$source eq "NULL" || [string match TIE* $source]} {
      lappend loose_flops "[$inst getName]/$pin"
    }
  }
}
verdict spare_flops_$level [expr {$spare_flops > 0 && [llength $loose_flops] == 0}] \
  "$spare_flops spare flops, [llength $loose_flops] with a clock or scan input from a tie or nothing [lrange $loose_flops 0 3]"

# SPARE SPREAD
# Clusters are named spare_CLUSTER_CELL and taken at their centres. The pitch is the side of the
# free core's share of one cluster, counting at least the clusters that the spare share needs,
# and the core is cut into tiles of two pitches. Every tile
# whose free core covers at least half a tile must hold a cluster, so slivers at the core edge
# and narrow channels between blocks are not counted.
set clusters [dict create]
foreach inst $spares {
  dict lappend clusters [lindex [split [$inst getName] _] 1] [center_of $inst]
}
set points {}
dict for {name centers} $clusters {
  set x 0.0
  set y 0.0
  foreach center $centers {
    set x [expr {$x + [lindex $center 0]}]
    set y [expr {$y + [lindex $center 1]}]
  }
  lappend points [list [expr {$x / [llength $centers]}] [expr {$y / [llength $centers]}]]
}
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set macro_boxes {}
foreach inst $blocks {
  set box [$inst getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}

set free_samples [dict create]
set all_samples [dict create]
set free_points 0
for {set y [expr {$y0 + $sample_step / 2}]} {$y < $y1} {set y [expr {$y + $sample_step}]} {
  for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {set x [expr {$x + $sample_step}]} {
    lappend samples [list $x $y]
    if {![inside_macro $x $y]} {
      incr free_points
      lappend free_list [list $x $y]
    }
  }
}
set free_area [expr {$free_points * $sample_step * $sample_step}]
set cluster_count [dict size $clusters]
set tiles_counted 0
set empty_tiles {}
if {$cluster_count > 0} {
  set needed [expr {ceil($cell_area * $spare_share_pct / 100.0 / ($spare_area / $cluster_count))}]
  set pitch [expr {sqrt($free_area / max($cluster_count, $needed))}]
  set tile [expr {2.0 * $pitch}]
  foreach point $samples {
    lassign $point x y
    dict incr all_samples [list [expr {int(($x - $x0) / $tile)}] [expr {int(($y - $y0) / $tile)}]]
  }
  foreach point $free_list {
    lassign $point x y
    dict incr free_samples [list [expr {int(($x - $x0) / $tile)}] [expr {int(($y - $y0) / $tile)}]]
  }
  set filled [dict create]
  foreach point $points {
    lassign $point x y
    dict set filled [list [expr {int(($x - $x0) / $tile)}] [expr {int(($y - $y0) / $tile)}]] 1
  }
  dict for {key count} $all_samples {
    if {![dict exists $free_samples $key] ||
        [dict get $free_samples $key] * $sample_step * $sample_step < 0.5 * $tile * $tile} {
      continue
    }
    incr tiles_counted
    if {![dict exists $filled $key]} {
      lassign $key column row
      lappend empty_tiles [format "(%.0f %.0f)" [expr {$x0 + ($column + 0.5) * $tile}] [expr {$y0 + ($row + 0.5) * $tile}]]
    }
  }
} else {
  set pitch 0.0
  set tile 0.0
}
figure spare_empty_tiles_$level [llength $empty_tiles]
verdict spare_spread_$level [expr {$cluster_count > 0 && $tiles_counted > 0 && [llength $empty_tiles] == 0}] \
  [format "%d clusters over %.0f um2 of free core, pitch %.1f um, %d of %d tiles of %.1f um without a cluster %s" \
    $cluster_count $free_area $pitch [llength $empty_tiles] $tiles_counted $tile [lrange $empty_tiles 0 5]]

# SPARES BESIDE THE BANKS AND SRAMS
# Returns the instances of the masters, and those without a cluster centre within the distance.
proc far_from_spares {masters} {
  set count 0
  set far {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    incr count
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] bx0 by0 bx1 by1
    set nearest 1e9
    foreach point $::points {
      lassign $point px py
      set dx [expr {max(0.0, max($bx0 - $px, $px - $bx1))}]
      set dy [expr {max(0.0, max($by0 - $py, $py - $by1))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $::bank_spare_distance} {
      lappend far [format "%s %.1f um" [$inst getName] $nearest]
    }
  }
  return [list $count $far]
}

lassign [far_from_spares $banks] bank_count far_banks
if {$bank_count > 0} {
  verdict spare_banks_$level [expr {[llength $far_banks] == 0}] \
    "$bank_count banks, [llength $far_banks] without a spare cluster within $bank_spare_distance um [lrange $far_banks 0 3]"
}

# The top's own SRAMs, where the level's list names them. A level that names SRAMs and has
# none fails.
if {[llength $srams] > 0} {
  lassign [far_from_spares $srams] sram_count far_srams
  verdict spare_srams_$level [expr {$sram_count > 0 && [llength $far_srams] == 0}] \
    "$sram_count SRAMs, [llength $far_srams] without a spare cluster within $bank_spare_distance um [lrange $far_srams 0 3]"
}

# Every macro of a partition whose list names their masters, park files and banks alike.
if {[llength $spare_macros] > 0} {
  lassign [far_from_spares $spare_macros] macro_count far_macros
  verdict spare_macros_$level [expr {$macro_count > 0 && [llength $far_macros] == 0}] \
    "$macro_count macros ([join $spare_macros {, }]), [llength $far_macros] without a spare cluster within $bank_spare_distance um [lrange $far_macros 0 3]"
}

# CHANNELS
# The partitions stand in rows and columns. Partitions whose heights overlap share a row and
# must stand level, and those whose widths overlap share a column and must stand in line. Each
# channel is the gap between neighbours in a row or a column, and every row must hold as many
# partitions as every other.
proc neighbours {items low high other} {
  set groups {}
  foreach item [lsort -real -index $low $items] {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set first [lindex $groups $index 0]
      if {[lindex $item $other] < [lindex $first [expr {$other + 1}]] &&
          [lindex $first $other] < [lindex $item [expr {$other + 1}]]} {
        lset groups $index [concat [lindex $groups $index] [list $item]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $item]
    }
  }
  return $groups
}

set parts {}
foreach inst $blocks {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  lappend parts [list [$inst getName] [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
if {[llength $parts] > 1} {
  set widest 0.0
  set faults {}
  set widths {}
  set rows [neighbours $parts 1 2 3]
  set columns [neighbours $parts 3 4 1]
  foreach {groups direction start end across} [list $rows row 1 2 3 $columns column 3 4 1] {
    foreach group $groups {
      for {set index 1} {$index < [llength $group]} {incr index} {
        set near [lindex $group [expr {$index - 1}]]
        set far [lindex $group $index]
        set width [expr {[lindex $far $start] - [lindex $near $end]}]
        set pair "[lindex $near 0]-[lindex $far 0]"
        lappend widths [format "%s %.2f" $pair $width]
        set widest [expr {max($widest, $width)}]
        if {$width <= 0 || $width > $channel_limit} {
          lappend faults "$pair [format %.2f $width] um"
        } elseif {abs([lindex $far $across] - [lindex $near $across]) > 0.001} {
          lappend faults "$pair out of the $direction"
        }
      }
    }
  }
  set sizes [lsort -unique [lmap group $rows {llength $group}]]
  if {[llength $sizes] != 1 || [llength $rows] * [lindex $sizes 0] != [llength $parts]} {
    lappend faults "[llength $parts] partitions in rows of [join [lmap group $rows {llength $group}] {, }]"
  }
  figure channel_max_um_$level [format %.2f $widest]
  verdict channels_$level [expr {[llength $faults] == 0}] \
    "[llength $rows] rows and [llength $columns] columns, [join $widths {, }] um against $channel_limit um, [llength $faults] too wide, shut or out of line $faults"
}

# PIN ORDER
# Each map lists port bits from west to east, and every one must stand on the south edge in
# that order. Ports that WEST_PINS matches must stand on the west edge.
if {[info exists ::env(PINMAPS)] && $::env(PINMAPS) ne ""} {
  set die_bottom [[$block getDieArea] yMin]
  set die_west [[$block getDieArea] xMin]
  set pins 0
  set faults {}
  set west_patterns [expr {[info exists ::env(WEST_PINS)] ? $::env(WEST_PINS) : {}}]
  set west_pins 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $west_patterns {
      set matched [expr {$matched || [string match $pattern [$bterm getName]]}]
    }
    if {!$matched} {
      continue
    }
    incr west_pins
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] == 0} {
      lappend faults "[$bterm getName] unplaced"
    }
    foreach box $boxes {
      if {[$box xMin] != $die_west} {
        lappend faults "[$bterm getName] off the west edge"
        break
      }
    }
  }
  if {[llength $west_patterns] > 0 && $west_pins == 0} {
    lappend faults "no port matches $west_patterns"
  }
  foreach map $::env(PINMAPS) {
    set handle [open $map]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set previous {}
    foreach name $names {
      incr pins
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        lappend faults "$name missing"
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box yMin] != $die_bottom} {
        lappend faults "$name off the south edge"
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$previous ne "" && $x <= [lindex $previous 1]} {
        lappend faults "$name west of [lindex $previous 0]"
      }
      set previous [list $name $x]
    }
  }
  figure pins_out_of_order_$level [llength $faults]
  verdict pin_order_$level [expr {$pins > 0 && [llength $faults] == 0}] \
    "$pins pins in [llength $::env(PINMAPS)] maps and $west_pins west pins, [llength $faults] out of order, off their edge or missing [lrange $faults 0 3]"
}

# OUTLINE
# The die's area against the goal in the level's limits file, which must hold one, and its longer
# side against the shorter where the level has a limit for that.
if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
  set handle [open $::env(LIMITS)]
  set limits [read $handle]
  close $handle
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> area_limit]} {
    error "$::env(LIMITS) holds no maximum of die_area_um2"
  }
  set die [$block getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  set area [expr {$die_width * $die_height}]
  figure die_aspect_$level [format %.3f $aspect]
  figure die_area_um2_$level [format %.0f $area]
  if {$die_aspect_limit ne ""} {
    verdict outline_$level [expr {$aspect <= $die_aspect_limit && $area <= $area_limit}] \
      [format "die %.3f x %.3f um, sides %.3f:1 against %.1f:1, %.0f um2 against %.0f um2 of %s" \
        $die_width $die_height $aspect $die_aspect_limit $area $area_limit [file tail $::env(LIMITS)]]
  } else {
    verdict outline_$level [expr {$area <= $area_limit}] \
      [format "die %.3f x %.3f um, sides %.3f:1, %.0f um2 against %.0f um2 of %s" \
        $die_width $die_height $aspect $area $area_limit [file tail $::env(LIMITS)]]
  }
}

puts "physical checks of $level: $failed failed"
exit [expr {$failed > 0}]
