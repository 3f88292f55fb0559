set top $::env(TOP)
set mode $::env(MODE)
set sdc $::env(SDC)
set corners {slow fast}

# INPUTS
# Every file must exist before anything is read, so that a missing one is named.
set spefs {}
foreach entry $::env(SPEFS) {
  lassign [split $entry :] file path
  lappend spefs $file $path
}
set missing {}
foreach file [concat $::env(NETLISTS) [dict keys $spefs] $::env(SLOW_LIBS) $::env(FAST_LIBS) [list $sdc]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL flat_timing: missing [join $missing {, }]"
  exit 1
}

# DESIGN
define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Each file is read under its instance, or at the top when its path is "top".
foreach {file path} $spefs {
  foreach corner $corners {
    if {$path eq "top"} {
      read_spef -corner $corner $file
    } else {
      read_spef -corner $corner -path $path $file
    }
  }
}

# CONSTRAINTS
# The top's SDC knows only the top's macros, so the tile banks inside the partitions take their
# 10% typical-view derate here, as in the partition's own SDC.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set banks [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $banks] > 0} {
  set_timing_derate -early -cell_delay 0.90 $banks
  set_timing_derate -late -cell_delay 1.10 $banks
}

# SLACK
set to_ns [expr {[sta::unit_scale time] * 1e9}]
set negative {}
set worst_setup 1e9
set worst_hold 1e9
foreach corner $corners {
  set setup [expr {[worst_slack -max -corner $corner] * $to_ns}]
  set hold [expr {[worst_slack -min -corner $corner] * $to_ns}]
  puts [format "slack %s %s setup %.4f hold %.4f ns" $mode $corner $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  if {$setup < 0} {
    lappend negative "setup at $corner"
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  }
  if {$hold < 0} {
    lappend negative "hold at $corner"
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
  }
}
# BOUNDARY
# Hold through the partitions' input and output pins, where the partition's minimum input
# delay stands for the top's drivers.
set partitions [get_cells -quiet u_part*]
if {[llength $partitions] > 0} {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects $partitions -filter "direction == $direction"] {
      if {![string match */core_clk [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    foreach corner $corners {
      set path [lindex [find_timing_paths -path_delay min -through $pins -scenes $corner -group_path_count 1] 0]
      if {$path eq ""} {
        puts "FAIL flat_timing: no hold path through the partitions' ${direction}s at $corner"
        exit 1
      }
      set slack [expr {[$path slack] * 1e9}]
      puts [format "boundary %s %s %s hold %.4f ns" $mode $corner $direction $slack]
      if {$slack < 0} {
        lappend negative "hold through the partitions' ${direction}s at $corner"
      }
    }
  }
}

if {$worst_setup > 1e8 || $worst_hold > 1e8} {
  puts "FAIL flat_timing: no constrained path in $mode"
  exit 1
}

set figures [format "worst setup %.4f ns, hold %.4f ns in %s" $worst_setup $worst_hold $mode]
if {[llength $negative] > 0} {
  puts "FAIL flat_timing: $figures, negative [join $negative {, }]"
  exit 1
}
puts "PASS flat_timing: $figures"
