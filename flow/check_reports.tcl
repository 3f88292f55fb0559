#!/usr/bin/env tclsh
set prefix [lindex $argv 0]
set failures {}

proc lines_of {file} {
  if {![file exists $file]} {
    lappend ::failures "missing report $file"
    return {}
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split $text "\n"]
}

# UNCONSTRAINED ENDPOINTS
foreach line [lines_of $prefix.check_setup.rpt] {
  if {[regexp -nocase {warning|error|unconstrained|no clock|loop} $line]} {
    lappend failures "timing setup: $line"
  }
}

# CONSTRAINTS THAT MATCH NOTHING
foreach line [lines_of $prefix.sdc.log] {
  if {[regexp -nocase {not found|matches? no|no objects|error} $line]} {
    lappend failures "constraints: $line"
  }
}

# MACROS
set macros {}
set die {}
set orientations {}
foreach line [lines_of $prefix.macros.rpt] {
  switch -- [lindex $line 0] {
    die {set die [lrange $line 1 4]}
    orientations {set orientations [lrange $line 1 end]}
    macro {lappend macros [lrange $line 1 end]}
  }
}
if {[llength $die] != 4} {
  lappend failures "macros: no die in the report"
} else {
  lassign $die die_x0 die_y0 die_x1 die_y1
  foreach macro $macros {
    lassign $macro name master orient status x0 y0 x1 y1
    if {$orient ni $orientations} {
      lappend failures "macro $name: orientation $orient, allowed $orientations"
    }
    if {$status ni {FIRM LOCKED PLACED COVER}} {
      lappend failures "macro $name: not placed ($status)"
    }
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
      lappend failures "macro $name: outside the die"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [lindex $macros $i] a - - - ax0 ay0 ax1 ay1
      lassign [lindex $macros $j] b - - - bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend failures "macros $a and $b overlap"
      }
    }
  }
}

# SUPPLIES
set connected {}
foreach line [lines_of $prefix.supply.rpt] {
  if {[regexp {^grid (\S+) connected$} $line -> net]} {
    lappend connected $net
  } elseif {$line ne ""} {
    lappend failures "supply: $line"
  }
}
foreach net {VDD VSS} {
  if {$net ni $connected} {
    lappend failures "supply: $net not shown connected"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "[llength $failures] flow check failures in $prefix"
  exit 1
}
puts "flow checks passed: $prefix ([llength $macros] macros)"
