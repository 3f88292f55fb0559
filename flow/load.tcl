set level $::env(LEVEL)
set stage $::env(STAGE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source $::env(SETTINGS)

# LIBRARIES AND DESIGN
# Stages from the clock tree on time the slow and the fast corner together, the others the slow
# corner alone. The netlist stage starts from LEF; later stages carry the cells in the database.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
if {[file extension $::env(IN_DB)] eq ".odb"} {
  read_db $::env(IN_DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(IN_DB)
  link_design $level
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The read is kept in its own report, where a constraint that matches nothing shows.
sta::redirect_file_begin $report_dir/$stage.sdc.log
read_sdc $::env(SDC)
sta::redirect_file_end
puts [exec cat $report_dir/$stage.sdc.log]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_dont_use $::env(DONT_USE)
if {[info exists repair_dont_use]} {
  set_dont_use $repair_dont_use
}

# Routing layers need tracks, which the floorplan makes.
proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}
if {[file extension $::env(IN_DB)] eq ".odb"} {
  set_layers
}

# LONG LINKS
# The nets from a port through its repeaters to a hardened block's pin. A port that reaches
# another cell first is no link.
proc link_nets {port_patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    set matched 0
    foreach pattern $port_patterns {
      set matched [expr {$matched || [string match $pattern [$bterm getName]]}]
    }
    if {$net eq "NULL" || !$matched} {
      continue
    }
    set chain {}
    set queue [list $net]
    set block_pin 0
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[dict exists $chain [$net getName]]} {
        continue
      }
      dict set chain [$net getName] $net
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          set block_pin 1
        }
        if {![regexp {^(BUF|INV)} [$master getName]]} {
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend queue [$other getNet]
          }
        }
      }
    }
    if {$block_pin} {
      set found [dict merge $found $chain]
    }
  }
  return [dict values $found]
}

# TOOL SETTINGS
# Settings that only the layout tool reads stand in its own folder.
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc instances_of {masters} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc write_stage {} {
  write_db $::env(OUT_DB)
}
