# PARTITIONS
# In name order, from the south row up and from west to east within a row, all in R0.
set parts [instances_of pbe_part]
if {[llength $parts] != $part_rows * $part_columns} {
  error "expected [expr {$part_rows * $part_columns}] partitions, found [llength $parts]"
}
set row_y [expr {$core_lly + $strip_height}]
set index 0
foreach part $parts {
  set x [expr {$core_llx + $west_channel + ($index % $part_columns) * ($part_width + $part_channel)}]
  set y [expr {$row_y + ($index / $part_columns) * ($part_height + $row_channel)}]
  place_fixed $part $x $y R0
  incr index
}

# STAGING BUFFERS
# Side by side east of the rows, level with the south row, each with a pin channel on its west side.
set column_x [expr {$core_llx + $west_channel + $part_columns * $part_width + ($part_columns - 1) * $part_channel}]
set x $column_x
set staging_top $row_y
foreach staging [instances_of fakeram_256x128] {
  set x [expr {$x + $pin_channel}]
  place_fixed $staging $x $row_y R0
  set x [expr {$x + $staging_width}]
  set staging_top [expr {max($staging_top, [microns [[$staging getBBox] yMax]])}]
}

# RENDER STATE COPIES
# Each copy stands where its site in the settings says: centred under the channel east of a
# partition, flush with the west end of the strip, against the staging column in the strip, or
# stacked in the column above the staging buffers. Only copies in the strip block shader pins.
set copies [instances_of fakeram7_64x256]
if {[llength $copies] != [llength $copy_sites]} {
  error "expected [llength $copy_sites] render state copies, found [llength $copies]"
}
lassign [master_size fakeram7_64x256] copy_width copy_height
set copy_spans {}
set stack_y [expr {$staging_top + $copy_stack_gap}]
foreach copy $copies site $copy_sites orient $copy_orientations {
  lassign $site kind index
  set copy_y $core_lly
  switch $kind {
    channel {
      set centre [expr {[microns [[[lindex $parts $index] getBBox] xMax]] + $part_channel / 2.0}]
      set copy_x [snap [expr {$centre - $copy_width / 2.0}] $site_width]
    }
    strip_west {
      set copy_x $core_llx
    }
    strip_east {
      set copy_x [expr {floor(($column_x - $copy_width) / $site_width) * $site_width}]
    }
    column {
      set copy_x [snap [expr {$column_x + ($column_width - $copy_width) / 2.0}] $site_width]
      set copy_y [snap $stack_y $row_height]
      set stack_y [expr {$copy_y + $copy_height + $copy_stack_gap}]
    }
    default {
      error "unknown render state copy site $site"
    }
  }
  place_fixed $copy $copy_x $copy_y $orient
  if {$kind ne "column"} {
    lappend copy_spans $copy_x [expr {$copy_x + $copy_width}]
  }
}

# CHANNEL BLOCKAGES
# Soft blockages over the channels, the west channel above the strip and the column above the
# staging buffers keep the placer's logic in the strip and beside the staging buffers, while
# repeaters, clock buffers and hold cells may still stand there. Left free, the placer pulled
# the north row's queues and the dispatch logic up into the channels and the column, which put
# 200 um of wire inside the queues' own paths and spread the top's registers over the die.
if {$channel_blockages} {
  set row_x0 [expr {$core_llx + $west_channel}]
  set boxes [list [list $core_llx $row_y $row_x0 $core_ury] [list $column_x $staging_top $core_urx $core_ury]]
  for {set row 1} {$row < $part_rows} {incr row} {
    set y1 [expr {$row_y + $row * ($part_height + $row_channel)}]
    lappend boxes [list $row_x0 [expr {$y1 - $row_channel}] $column_x $y1]
  }
  for {set column 1} {$column < $part_columns} {incr column} {
    set x1 [expr {$row_x0 + $column * ($part_width + $part_channel)}]
    lappend boxes [list [expr {$x1 - $part_channel}] $row_y $x1 $core_ury]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] setSoft
  }
  puts "channel blockages: [llength $boxes]"
}
