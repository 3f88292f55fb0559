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
# The top's SDC knows only the top's macros, so the tile banks and register-file park stores
# inside the partitions take their 10% typical-view derate here, as in the partition's own SDC.
set clock_tree_built 1
set to_ns [expr {[sta::unit_scale time] * 1e9}]

# The port budgets of the top's SDC count from at_mean_arrival of the sign-off procedures,
# which in a flat session would take the mean over the partitions' registers too. The copy read
# here takes them from top_mean_arrival, over the top's own registers as in the top's sign-off.
# Any other use of those procedures stops the run.
source [file join [file dirname [info script]] clock_reference.tcl]
set partition_instances [lmap cell [get_cells -quiet u_part*] {get_full_name $cell}]
set handle [open $sdc]
set sdc_lines [split [read $handle] \n]
close $handle
set copied {}
foreach line $sdc_lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]
      && [file normalize $sourced] eq [file normalize $::env(SIGNOFF_SDC)]} {
    continue
  }
  set line [regsub -all {\mat_mean_arrival\M} $line top_mean_arrival]
  if {[regexp {mean_clock_arrival|clock_arrival::} $line]} {
    puts "FAIL flat_timing: $sdc uses a sign-off procedure that flat timing does not replace: [string trim $line]"
    exit 1
  }
  lappend copied $line
}
set flat_sdc [file join $::env(FLAT_DIR) [file rootname [file tail $sdc]].flat.sdc]
set handle [open $flat_sdc w]
puts $handle [join $copied \n]
close $handle
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
if {![info exists clock_references]} {
  set clock_references {}
}
dict for {clock reference} $clock_references {
  lassign $reference name means count all_name all_means all_count
  set own_text [join [lmap {corner mean} $means {format "%s %.1f" $corner [expr {$mean * $to_ns * 1000}]}] {, }]
  set all_text [join [lmap {corner mean} $all_means {format "%s %.1f" $corner [expr {$mean * $to_ns * 1000}]}] {, }]
  puts "reference $mode $clock: $name, mean $own_text ps over $count registers outside the partitions;\
    over all $all_count registers $all_name, mean $all_text ps"
}
# A derate given no cells would apply to every cell, so a macro that the design lacks is skipped.
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
  }
}

# SLACK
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
# PORTS
# Paths from the top's inputs and to its outputs, whose budgets count from the reference register.
foreach corner $corners {
  set figures {}
  foreach {side ends} [list setup [list -from [all_inputs]] setup [list -to [all_outputs]] \
      hold [list -from [all_inputs]] hold [list -to [all_outputs]]] {
    set worst ""
    foreach path [find_timing_paths -path_delay [expr {$side eq "setup" ? "max" : "min"}] {*}$ends \
        -scenes $corner -group_path_count 1] {
      set slack [expr {[$path slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      lappend figures none
    } else {
      lappend figures [format %.4f $worst]
    }
  }
  puts [format "ports %s %s input setup %s output setup %s input hold %s output hold %s ns" $mode $corner {*}$figures]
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
