set level $::env(LEVEL)
set mode_sdc $::env(SDC)
set build_dir $::env(BUILD_DIR)
set corners {slow typical fast}

# LIBRARIES AND LAYOUT
define_corners {*}$corners
foreach corner $corners variable {LIBS TYPICAL_LIBS FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/final.odb

# MODE CONSTRAINTS
# The SDC measures the clock arrival only once the tree is built. The SPEF is read after it,
# since port loads set later are timed wrongly until the parasitics are read again.
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# MODE SDC
set file [open $mode_sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file

set clock_of {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set clock_of $name $clock
  }
}

# HAND-OFF COPY FOR EACH CORNER
# The port delays become plain numbers from the mean arrival at this corner. Any other use of
# the sign-off procedures stops the script, because the copy would not stand alone.
foreach corner $corners {
  set out {}
  lappend out "# Hand-off constraints of $level at the $corner corner, written by flow/handoff_sdc.tcl"
  lappend out "# from $mode_sdc and the routed layout in $build_dir."
  lappend out ""
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file normalize $sourced] ne [file normalize $::env(SIGNOFF_SDC)]} {
        error "$mode_sdc sources $sourced, which the hand-off copy cannot carry"
      }
      lappend out "# Port delays count from the mean clock arrival at the registers of the routed layout at"
      lappend out "# the $corner corner. The mean is taken over the registers' clock pins, macros and clock"
      lappend out "# gates left out, each halfway between its early and late arrival with the extracted"
      lappend out "# parasitics. Input delays add it to the budget and output delays take it off."
      lappend out "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      set mean [mean_clock_arrival $clock $corner]
      lappend out [format "%sset %s_mean %.1f" $indent $clock $mean]
      lappend out "${indent}set $name {-clock $clock}"
      continue
    }
    set used {}
    foreach name [dict keys $clock_of] {
      if {[regexp "\\\$$name\\M" $line]} {
        lappend used $name
      }
    }
    if {[llength $used]} {
      set name [lindex $used 0]
      set pattern "^(\\s*)(set_input_delay|set_output_delay)\\s+\\{\\*\\}\\\$$name\\s+(-max|-min)\\s+(\[0-9.\]+)\\s+(.+)\$"
      if {[llength $used] > 1 || ![regexp $pattern $line -> indent command side budget ports]} {
        error "$mode_sdc: cannot write this port delay as a number: $line"
      }
      set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
      set clock [dict get $clock_of $name]
      lappend out "$indent$command {*}\$$name $side \[expr {$budget $sign \$${clock}_mean}\] $ports"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
      error "$mode_sdc: cannot write this line without the sign-off procedures: $line"
    }
    lappend out $line
  }

  set file [open $::env(OUT_PREFIX)_$corner.sdc w]
  puts $file [join $out \n]
  close $file
  puts "wrote $::env(OUT_PREFIX)_$corner.sdc"
}
