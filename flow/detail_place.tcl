source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# PORT BUFFERS
# A port that meets logic before its register, or is driven from logic, gets a buffer of its
# own, kept under dont_touch so that repair leaves it at the port. The pass runs again after
# repair, which can fold an inverter behind a port into the gate that follows it.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
proc buffer_ports_at_logic {clock_ports} {
  set count 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat scan_en $clock_ports]} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential] || [regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
        set logic 1
      }
    }
    if {$logic} {
      set buffer [insert_buffer -buffer_cell $::port_buffer -net [$net getName] \
        -buffer_name port_buffer -net_name port_net]
      [$::block findInst [get_full_name $buffer]] setDoNotTouch 1
      incr count
    }
  }
  return $count
}
puts "port buffers: [buffer_ports_at_logic $clock_ports]"

# REPAIR
# Slew, capacitance and fanout first, then setup. The SDC holds scan_en at 0, under which the
# timer sees no transition on its tree, while sign-off holds the tree to the slew limit. The
# case analysis is therefore lifted while slew is repaired. Extracted wires load the tree more
# than the placement estimate, so a level may keep part of the slew limit in hand.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin [expr {[info exists slew_margin] ? $slew_margin : 0}]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
puts "port buffers after repair: [buffer_ports_at_logic $clock_ports]"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
report_stage
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/$stage.$net.grid.rpt
}
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set report [open $report_dir/$stage.scan_en.rpt w]
puts $report "scan_en port net [get_full_name $scan_enable] drives [llength [get_pins -of_objects $scan_enable -filter direction==input]] pins"
close $report

write_def $::env(BUILD_DIR)/$stage.def
write_stage
