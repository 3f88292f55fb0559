# The top follows from the partitions in their rows and columns, the channels between them, the
# strip under the south row and the staging column east of the rows.
lassign [master_size pbe_part] part_width part_height
lassign [master_size fakeram_256x128] staging_width staging_height
set row_width [expr {$part_columns * $part_width + ($part_columns - 1) * $part_channel}]
set rows_height [expr {$part_rows * $part_height + ($part_rows - 1) * $row_channel}]
set column_width [expr {2 * ($pin_channel + $staging_width)}]
set core_width [snap [expr {$west_channel + $row_width + $column_width}] $site_width]
set core_height [snap [expr {$strip_height + $rows_height}] $row_height]
puts [format "outline: partition %.3f x %.3f, %d x %d partitions %.3f x %.3f, column %.3f, core %.3f x %.3f" \
  $part_width $part_height $part_columns $part_rows $row_width $rows_height $column_width $core_width $core_height]
