source [file join [file dirname [info script]] load.tcl]

# GLOBAL ROUTE OF THE PLACED DESIGN
# Judged before the tree: overflow is allowed, so that the route finishes and shows where it
# is short of tracks.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set congestion_file $report_dir/$stage.estimate.congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -congestion_iterations 100 -allow_congestion -verbose

# OVERFLOW BY REGION
# Each over-full gcell of the report counts towards every region that holds its centre. At a top:
# the partitions, the strip under the south row, each cut of the strip under a channel, the
# channels between the rows, the west channel and the staging column. In a partition: the pin
# side of the park store, the band under the banks, the rows of the south pins and the rest.
set regions {}
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] cx0 cy0 cx1 cy1
set parts [instances_of pbe_part]
if {[llength $parts] == 0} {
  set park_store {}
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend [expr {[string match u_park.* [$inst getName]] ? "park_store" : "banks"}] [$inst getBBox]
    }
  }
  set park_x [tcl::mathfunc::max {*}[lmap box $park_store {microns [$box xMax]}]]
  set park_y0 [tcl::mathfunc::min {*}[lmap box $park_store {microns [$box yMin]}]]
  set park_y1 [tcl::mathfunc::max {*}[lmap box $park_store {microns [$box yMax]}]]
  set bank_x [tcl::mathfunc::min {*}[lmap box $banks {microns [$box xMin]}]]
  set bank_y [tcl::mathfunc::min {*}[lmap box $banks {microns [$box yMin]}]]
  lappend regions "park store pin side" [list $park_x $park_y0 [expr {$park_x + 10.0}] $park_y1]
  lappend regions "band under the banks" [list $bank_x $cy0 $cx1 $bank_y]
  lappend regions "south pins" [list $cx0 $cy0 $cx1 [expr {$cy0 + 5.0}]]
} else {
  set strip_top [tcl::mathfunc::min {*}[lmap part $parts {microns [[$part getBBox] yMin]}]]
  foreach part $parts {
    set box [$part getBBox]
    lappend regions [$part getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  }
  lappend regions strip [list $cx0 $cy0 $cx1 $strip_top]
  set edges [lsort -real -unique [lmap part $parts {microns [[$part getBBox] xMax]}]]
  set starts [lsort -real -unique [lmap part $parts {microns [[$part getBBox] xMin]}]]
  foreach edge [lrange $edges 0 end-1] start [lrange $starts 1 end] {
    lappend regions "cut at [format %.1f $edge]" [list $edge $cy0 $start $strip_top]
    lappend regions "channel at [format %.1f $edge]" [list $edge $strip_top $start $cy1]
  }
  set tops [lsort -real -unique [lmap part $parts {microns [[$part getBBox] yMax]}]]
  set bottoms [lsort -real -unique [lmap part $parts {microns [[$part getBBox] yMin]}]]
  foreach top [lrange $tops 0 end-1] bottom [lrange $bottoms 1 end] {
    lappend regions "row channel at [format %.1f $top]" [list $cx0 $top [lindex $edges end] $bottom]
  }
  lappend regions "west channel" [list $cx0 $strip_top [lindex $starts 0] $cy1]
  lappend regions "staging column" [list [lindex $edges end] $strip_top $cx1 $cy1]
}
lappend regions die [list $cx0 $cy0 $cx1 $cy1]

foreach {name box} $regions {
  set over($name) 0
  set worst($name) 0.0
  set worst_at($name) ""
}
# The router writes no file when no gcell is over full.
if {![file exists $congestion_file]} {
  close [open $congestion_file w]
}
set handle [open $congestion_file]
set capacity 0
set usage 0
while {[gets $handle line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    continue
  }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set ratio [expr {$capacity > 0 ? double($usage) / $capacity : 99.0}]
  foreach {name box} $regions {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      incr over($name) [expr {$usage - $capacity}]
      if {$ratio > $worst($name)} {
        set worst($name) $ratio
        set worst_at($name) [format "(%.1f, %.1f)" $x $y]
      }
    }
  }
}
close $handle

set report [open $report_dir/$stage.estimate.rpt w]
puts $report [format "%-24s %-32s %10s %8s  %s" region box overflow worst at]
foreach {name box} $regions {
  puts $report [format "%-24s %-32s %10d %7.0f%%  %s" $name [lmap value $box {format %.1f $value}] \
    $over($name) [expr {100 * $worst($name)}] $worst_at($name)]
}
close $report
puts [exec cat $report_dir/$stage.estimate.rpt]
