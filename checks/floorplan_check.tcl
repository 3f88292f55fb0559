# TARGETS
# pbe_part utilization is cells, spares, taps and macros over the core, held within two points
# because only port buffers, spares and placement repair are added after the outline is sized.
set targets {
  pbe_part {
    utilization 0.53
    utilization_tolerance 0.02
    aspect_ratio 1.5
    aspect_tolerance 0.01
    top_layer M5
    chains 16
    chain_setting 16
    chain_flops 1000
    resets {}
    sides {south *}
    orientations {fakeram7_64x256 MY fakeregfile_128x64 R0}
    edges {fakeram7_64x256 west fakeregfile_128x64 east}
  }
  menorca_pbe {
    utilization {}
    utilization_tolerance {}
    aspect_ratio {}
    aspect_tolerance {}
    top_layer M7
    chains 75
    chain_setting {}
    chain_flops 1000
    resets {core_rst_n cfg_rst_n}
    sides {south {disp_* ord_* ret_* l2_* core_clk} west {csr_* scan_*}}
    orientations {}
    edges {}
    clock_site middle
  }
}
# The derivative in two rows is held to the top's targets, with its clock under the middle channel.
dict set targets menorca_pbe_2x2 [dict merge [dict get $targets menorca_pbe] {clock_site channel}]
# The derivative with register-file park stores keeps the base's targets at both levels, with the
# park files in place of the park SRAM on the partition's west edge.
dict set targets pbe_part_rf [dict merge [dict get $targets pbe_part] {
  orientations {fakeregfile_64x64 MY fakeregfile_128x64 R0}
  edges {fakeregfile_64x64 west fakeregfile_128x64 east}
}]
dict set targets menorca_pbe_rf [dict get $targets menorca_pbe]

set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  error "no targets for $level"
}
set target [dict get $targets $level]
source $::env(SETTINGS)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RESULTS
set passed 0
set failed {}

proc rule {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
    incr ::passed
  } else {
    puts "FAIL $name: $text"
    lappend ::failed $name
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_index {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc first_lines {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# CELL CLASSES
# Names follow the kit: DFF* and SDF* are flops, SDF* the scan ones, BUF*, INV* and HB* repeaters.
proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^SDF} [$master getName]]
}

# Buffers and inverters by their pins, since repair also sizes inverters to CKINVDC cells.
proc is_repeater {master} {
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return NULL
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set figures [format "%.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.3f x %.3f um)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height]
if {[dict get $target utilization] eq ""} {
  puts "NOTE utilization: $figures, no target at this level"
} else {
  set goal [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  rule utilization [expr {abs($utilization - $goal) <= $tolerance && abs($core_utilization - $goal) < 1e-6}] \
    "$figures against [expr {100 * $goal}]% +- [expr {100 * $tolerance}], flow setting $core_utilization"
}

# ASPECT RATIO
set ratio [expr {$core_height / $core_width}]
if {[dict get $target aspect_ratio] ne ""} {
  set goal [dict get $target aspect_ratio]
  set tolerance [dict get $target aspect_tolerance]
  rule aspect [expr {abs($ratio / $goal - 1) <= $tolerance && abs($aspect_ratio - $goal) < 1e-6}] \
    [format "core height over width %.4f against %.2f +- %.0f%%, flow setting %s" $ratio $goal [expr {100 * $tolerance}] $aspect_ratio]
}

# MACRO KEEP-OUTS
# Rows under a macro or its halo would let cells in, so rows and placed cells are both held.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set intrusions {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      lappend intrusions "row [$row getName] in [$macro getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set area [$inst getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      lappend intrusions "[$inst getName] in [$macro getName]"
    }
  }
}
rule halos [expr {$macro_halo > 0 && [llength $macros] > 0 && [llength $intrusions] == 0}] \
  "halo $macro_halo um around [llength $macros] macros, [llength $intrusions] intrusions [first_lines $intrusions]"

# MACRO ORIENTATION
set wrong {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lappend wrong "[$macro getName] turned $orient"
  } elseif {[dict exists $target orientations $master] && $orient ne [dict get $target orientations $master]} {
    lappend wrong "[$macro getName] $orient, not [dict get $target orientations $master]"
  }
  if {[dict exists $target edges $master]} {
    set box [$macro getBBox]
    switch [dict get $target edges $master] {
      west {set gap [expr {[$box xMin] - [$core xMin]}]}
      east {set gap [expr {[$core xMax] - [$box xMax]}]}
    }
    if {$gap < 0 || $gap > $halo} {
      lappend wrong "[$macro getName] [microns $gap] um off the [dict get $target edges $master] edge"
    }
  }
}
set expected_masters [dict keys [dict get $target orientations]]
foreach master $expected_masters {
  if {[lsearch -exact [lmap macro $macros {[$macro getMaster] getName}] $master] < 0} {
    lappend wrong "no $master"
  }
}
rule orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] wrong [first_lines $wrong]"

# PIN SIDES
proc side_of {box} {
  set die [$::block getDieArea]
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}

set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set wanted ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set wanted $side
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend wrong "[$bterm getName] unplaced"
    continue
  }
  foreach box $boxes {
    set side [side_of $box]
    if {$wanted ne "" && $side ne $wanted} {
      lappend wrong "[$bterm getName] $side, not $wanted"
    }
  }
}
if {$level in {menorca_pbe menorca_pbe_2x2 menorca_pbe_rf}} {
  # The L2 pins sit at the east end of the south edge, east of every shader pin.
  set shader_east 0
  set l2_west [$die xMax]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[regexp {^(disp|ord|ret)_} [$bterm getName]]} {
          set shader_east [expr {max($shader_east, [$box xMax])}]
        } elseif {[string match l2_* [$bterm getName]]} {
          set l2_west [expr {min($l2_west, [$box xMin])}]
        }
      }
    }
  }
  if {$l2_west < $shader_east} {
    lappend wrong "l2_ pins start west of the last shader pin"
  }

  # The clock enters at the middle of the south edge, or under the channel between the first two
  # columns of partitions, within a twentieth of the die's width.
  set clock_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set clock_site "the middle"
  if {[dict get $target clock_site] eq "channel"} {
    set parts [lsort -real -index 0 [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "pbe_part"} continue
      list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }]]
    set edges [lsort -real -unique [lmap part $parts {lindex $part 1}]]
    set starts [lsort -real -unique [lmap part $parts {lindex $part 0}]]
    set clock_x [expr {([lindex $edges 0] + [lindex $starts 1]) / 2.0}]
    set clock_site "the middle channel"
  }
  foreach bpin [[$block findBTerm core_clk] getBPins] {
    foreach box [$bpin getBoxes] {
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $clock_x)}]
      if {$offset > 0.05 * [$die dx]} {
        lappend wrong "core_clk [format %.1f [microns $offset]] um from $clock_site"
      }
    }
  }
}
rule pins [expr {$ports > 0 && [llength $wrong] == 0}] \
  "$ports signal ports, [llength $wrong] misplaced [first_lines $wrong]"

# ROUTING LAYERS
# Signal pins, supply pins and every wire and via stay at or below the level's top layer, and the
# supply pins are on that layer.
set top_layer [dict get $target top_layer]
set top_index [layer_index $top_layer]
set wrong {}
foreach {name value} [list max_routing_layer $max_routing_layer pin_layer $pin_layer] {
  if {$name eq "max_routing_layer" && $value ne $top_layer} {
    lappend wrong "flow setting $name $value"
  } elseif {[layer_index $value] > $top_index} {
    lappend wrong "flow setting $name $value"
  }
}
foreach layer $strap_layers {
  if {[layer_index $layer] > $top_index} {
    lappend wrong "flow strap layer $layer"
  }
}

proc above {layer} {
  return [expr {[$layer getRoutingLevel] > $::top_index}]
}

set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[above $layer]} {
        lappend wrong "pin [$bterm getName] on [$layer getName]"
      }
      if {$supply} {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
if {$top_layer ni $supply_layers} {
  lappend wrong "no supply pin on $top_layer"
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[above $layer]} {
        lappend wrong "supply [$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[above $layer]} {
      lappend wrong "net [$net getName] on [$layer getName]"
      break
    }
  }
}
rule layers [expr {[llength $wrong] == 0}] \
  "top layer $top_layer, supply pins on [lsort -unique $supply_layers], [llength $wrong] wrong [first_lines $wrong]"

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin reaches back through repeaters and clock gates.
proc domain_of {net} {
  if {[info exists ::domains($net)]} {
    return $::domains($net)
  }
  set domain unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set domain [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set domain [domain_of [$input getNet]]
        }
      }
    } elseif {[is_clock_gate $master]} {
      set domain [domain_of [[input_iterm $inst CLK] getNet]]
    }
  }
  set ::domains($net) $domain
  return $domain
}

proc flop_domain {inst} {
  set clock [input_iterm $inst CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return unclocked
  }
  return [domain_of [$clock getNet]]
}

# Everything that a net reaches through repeaters: {kind object} pairs of flop D and SI pins,
# block inputs and output ports.
proc reached {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master]} {
        lappend queue [output_net $inst]
      } elseif {[is_flop $master] && $pin in {D SI}} {
        lappend found [list $pin $iterm]
      } elseif {[$master isBlock]} {
        lappend found [list block $iterm]
      }
    }
  }
  return $found
}

# SYNCHRONIZER STAGES
# First stages take a reset port through repeaters alone, second stages take a first stage.
set synchronizers {}
foreach port [dict get $target resets] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no reset port $port"
  }
  foreach item [reached [$bterm getNet]] {
    lassign $item kind object
    if {$kind ne "D"} {
      continue
    }
    set first [$object getInst]
    lappend synchronizers $first
    foreach next [reached [output_net $first]] {
      lassign $next kind object
      if {$kind eq "D"} {
        lappend synchronizers [$object getInst]
      }
    }
  }
}
set synchronizers [lsort -unique $synchronizers]

# SCAN CHAINS
# A chain runs from scan_in[N] to scan_out[N] through SI pins, each flop's output reaching the next
# SI through repeaters alone. A hardened block's chain is passed from its scan_in pin to the
# scan_out pin of the same index.
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set chains $index $bterm
  }
}
set faults {}
set sizes {}
array set chain_of {}
foreach index [lsort -integer [dict keys $chains]] {
  set net [[dict get $chains $index] getNet]
  set count 0
  set last ""
  set chain_domains {}
  while {1} {
    set next {}
    foreach item [reached $net] {
      lassign $item kind object
      if {$kind eq "SI"} {
        lappend next $item
      } elseif {$kind eq "port" && [string match scan_out* [$object getName]]} {
        lappend next $item
      } elseif {$kind eq "block" && [regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName]]} {
        lappend next $item
      }
    }
    if {[llength $next] != 1} {
      lappend faults "chain $index splits or stops after [expr {$last eq {} ? {its input} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        lappend faults "chain $index ends at [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    if {$kind eq "block"} {
      regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> inner
      set exit [input_iterm $inst "scan_out\[$inner\]"]
      if {$exit eq "NULL"} {
        lappend faults "chain $index enters [$inst getName] and has no way out"
        break
      }
      set net [$exit getNet]
      continue
    }
    if {[info exists chain_of($inst)]} {
      lappend faults "chain $index meets [$inst getName] again"
      break
    }
    set chain_of($inst) $index
    incr count
    set last $inst
    lappend chain_domains [flop_domain $inst]
    set net [output_net $inst]
  }
  set chain_domains [lsort -unique $chain_domains]
  if {[llength $chain_domains] > 1} {
    lappend faults "chain $index mixes clocks [join $chain_domains {, }]"
  }
  set chain_clock($index) [lindex $chain_domains 0]
  if {$count > [dict get $target chain_flops]} {
    lappend faults "chain $index holds $count flops"
  }
  if {$last ne "" && $last in $synchronizers} {
    lappend faults "chain $index ends on synchronizer stage [$last getName]"
  }
  lappend sizes $count
}

set loose {}
set plain {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  incr flops
  if {$inst in $synchronizers} {
    continue
  }
  if {![is_scan_flop $master]} {
    lappend plain [$inst getName]
  }
  if {![info exists chain_of($inst)]} {
    lappend loose [$inst getName]
  }
}
if {[llength $plain] > 0} {
  lappend faults "[llength $plain] flops without scan: [first_lines $plain]"
}
if {[llength $loose] > 0} {
  lappend faults "[llength $loose] flops in no chain: [first_lines $loose]"
}
if {[dict size $chains] != [dict get $target chains]} {
  lappend faults "[dict size $chains] chains against [dict get $target chains]"
}
# The flow's settings give each clock its chains, and each of those chains must hold that clock's
# flops alone.
set listed 0
foreach {clock indexes} $scan_chain_ports {
  foreach index $indexes {
    incr listed
    if {![info exists chain_clock($index)]} {
      lappend faults "flow chain $index on $clock was not found"
    } elseif {$chain_clock($index) ni [list $clock {}]} {
      lappend faults "chain $index runs on $chain_clock($index), flow setting $clock"
    }
  }
}
if {[dict get $target chain_setting] ne "" && $listed != [dict get $target chain_setting]} {
  lappend faults "flow settings list $listed chains"
}
if {$scan_max_flops > [dict get $target chain_flops]} {
  lappend faults "flow setting of $scan_max_flops flops a chain"
}
set longest [expr {[llength $sizes] ? [tcl::mathfunc::max {*}$sizes] : 0}]
rule chains [expr {$flops > 0 && [llength $faults] == 0}] \
  "$flops flops, [llength $synchronizers] synchronizer stages, [dict size $chains] chains of at most $longest flops, [llength $faults] faults [first_lines $faults]"

# SUMMARY
puts "floorplan check of $level: $passed passed, [llength $failed] failed"
if {[llength $failed] > 0} {
  exit 1
}
