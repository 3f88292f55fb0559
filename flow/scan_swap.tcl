source [file join [file dirname [info script]] load.tcl]

# SCAN FLOPS
# Every plain flop takes the scan flop of the same drive and threshold. The scan flop has only
# QN, like the plain one, so the data path keeps its polarity. Reset synchronizer stages keep
# their flops, since a synchronizer must not be a scan flop. The database cannot swap to a
# master with more pins, so each flop is made anew under its own name.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# New instances take their supplies from the rules of the power grid stage.
global_connect

# REPORT
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]} {
    lappend plain "[$inst getName] [$master getName]"
  }
}
set report [open $report_dir/$stage.rpt w]
puts $report "scan flops swapped: $swapped"
puts $report "flops that stay plain: [llength $plain]"
foreach line $plain {
  puts $report "  $line"
}
close $report
puts [exec cat $report_dir/$stage.rpt]

write_stage
