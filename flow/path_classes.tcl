source flow/load.tcl

# WORST ENDS BY CLASS
# Placement parasitics at the slow corner; the first rule that matches the start or the end
# names the class of a path.
set class_rules(pbe_part) {
  "scan ports"            {scan_in* scan_out* scan_en}
  "blend arithmetic"      {u_blend.u_pipe.*}
  "SRAM paths"            {u_park.u_ram.* u_blend.gen_bank*.u_bank.* *u_bank*}
  "wakeup and select"     {u_park.*}
  "bank arbiter"          {u_arbiter.*}
  "boundary links"        {*}
}
set class_rules(menorca_pbe) {
  "scan ports"            {scan_in* scan_out* scan_en}
  "cfg_clk"               {u_csr.* csr_*}
  "SRAM paths"            {*u_copy* *u_stage.*u_ram*}
  "top ports"             {disp_* ret_* ord_* l2_*}
  "partition links"       {u_part*}
  "top logic"             {*}
}

proc path_class {start end} {
  foreach {name patterns} $::class_rules($::level) {
    foreach pattern $patterns {
      if {[string match $pattern $start] || [string match $pattern $end]} {
        return $name
      }
    }
  }
  return "unclassified"
}

estimate_parasitics -placement
set count $::env(PATH_COUNT)
set to_ps [expr {[sta::unit_scale time] * 1e12}]
set report [open $report_dir/$stage.classes.rpt w]
puts $report [format "%-10s %-22s %-60s %s" slack_ps class startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [expr {[get_property $path slack] * $to_ps}]
  set class [path_class $start $end]
  dict lappend slacks $class $slack
  puts $report [format "%-10.1f %-22s %-60s %s" $slack $class $start $end]
}
close $report

set summary [open $report_dir/$stage.classes.summary w]
puts $summary [format "%-22s %6s %10s" class ends worst_ps]
dict for {class values} $slacks {
  puts $summary [format "%-22s %6d %10.1f" $class [llength $values] [tcl::mathfunc::min {*}$values]]
}
close $summary
puts [exec cat $report_dir/$stage.classes.summary]
