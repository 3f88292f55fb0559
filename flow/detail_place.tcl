source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# PORT BUFFERS
# A port that meets logic before its register, or is driven from logic, gets a buffer of its
# own, kept under dont_touch so that repair leaves it at the port.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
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
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"

# REPAIR
# Slew, capacitance and fanout first, then setup. The SDC holds scan_en by case analysis, so
# its net is buffered only when asked for.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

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
