set level $::env(LEVEL)
set sdc $::env(HANDOFF_SDC)
set label "$level $::env(MODE) $::env(CORNER)"
set failures 0

proc fail {message} {
  puts "FAIL $::label: $message"
  incr ::failures
}

# STANDING ALONE
# The text is read before any timing session, so that a sourced file is never run.
if {![file readable $sdc]} {
  puts "FAIL $label: $sdc cannot be read"
  exit 1
}
set file [open $sdc]
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[;\[\{])\s*source\M} $line]} {
    fail "line $number sources a file: [string trim $line]"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    fail "line $number calls a sign-off procedure: [string trim $line]"
  }
}
close $file
if {$failures} {
  exit 1
}

# NETLIST AND CONSTRAINTS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level

# A warning in the read is a name that matches nothing or a line that the timer passed by.
set read_log $::env(WORK_DIR)/$::env(MODE)_$::env(CORNER).sdc.log
sta::redirect_file_begin $read_log
read_sdc $sdc
sta::redirect_file_end
set file [open $read_log]
set messages [read $file]
close $file
foreach line [split $messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "reading the SDC: $line"
  }
}
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  fail "the SDC loaded the sign-off procedures"
}

# The SPEF comes after the SDC, whose port loads are otherwise timed wrongly.
read_spef $::env(SPEF)

# UNCONSTRAINED ENDPOINTS
# The checker also lists an endpoint whose hold check is waived, such as a reset synchronizer's
# first stage behind its set_max_delay, so a listed endpoint fails only without a setup slack.
set setup_log $::env(WORK_DIR)/$::env(MODE)_$::env(CORNER).check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock
sta::redirect_file_end
set file [open $setup_log]
set findings [split [read $file] \n]
close $file
set heading ""
set unconstrained {}
foreach line $findings {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
    if {![string match "unconstrained endpoint*" $heading]} {
      fail "check_setup: $line"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "unconstrained endpoint*" $heading]} {
    set endpoint [get_ports -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_pins -quiet $name]
    }
    if {$endpoint eq "" || [get_property $endpoint slack_max] eq "INF"} {
      lappend unconstrained $name
    }
  }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, among them [join [lrange $unconstrained 0 4] {, }]"
}

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "SLACK %s: setup %+.1f ps, hold %+.1f ps" $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_checks -path_delay max -format end -digits 1
report_checks -path_delay min -format end -digits 1

if {$failures} {
  puts "handoff SDC check of $label: $failures failures"
  exit 1
}
puts "PASS $label: $sdc stands alone and constrains every endpoint"
