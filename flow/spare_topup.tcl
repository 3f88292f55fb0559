# CELL AREA
set spare_area 0.0
set other_area 0.0
set grid_ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area $master]}]
    if {[string match spare_grid*_tie [$inst getName]]} {
      lappend grid_ties $inst
    }
  } else {
    set other_area [expr {$other_area + [master_area $master]}]
  }
}
if {[llength $grid_ties] == 0} {
  error "no spare grid clusters to top up"
}

# TOP-UP
# Gates join the grid clusters in turn, each tied to its cluster's low net beside the tie cell, so
# that the cluster count and spread stay as placed.
set target [expr {$other_area * $spare_final_share}]
set before $spare_area
set added 0
while {$spare_area < $target} {
  if {$added >= 4 * [llength $grid_ties]} {
    error [format "spare top-up stopped at %.1f of %.1f um2" $spare_area $target]
  }
  set tie [lindex $grid_ties [expr {$added % [llength $grid_ties]}]]
  set master_name [lindex $spare_topup_gates [expr {($added / [llength $grid_ties]) % [llength $spare_topup_gates]}]]
  set master [[ord::get_db] findMaster $master_name]
  set cluster [string range [$tie getName] 0 end-4]
  set low [[$tie findITerm L] getNet]
  set inst [odb::dbInst_create $block $master "${cluster}_topup$added"]
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT"} {
      $iterm connect $low
    }
  }
  set location [$tie getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  if {[$low getWire] ne "NULL"} {
    odb::dbWire_destroy [$low getWire]
  }
  set spare_area [expr {$spare_area + [master_area $master]}]
  incr added
}
global_connect
puts [format "spare top-up: %d gates, spare area %.1f to %.1f um2, %.2f%% of %.1f um2 of other cells" \
  $added $before $spare_area [expr {100.0 * $spare_area / $other_area}] $other_area]
