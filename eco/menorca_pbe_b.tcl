source [file join [file dirname [info script]] spare_eco.tcl]
global_route -start_incremental

# REGISTERS OF THE BASE
# Registers keep their RTL names with a suffix from synthesis, and are read through QN. The
# database escapes the brackets of a name.
proc register_named {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc register_qn {name} {
  return [pin_net [register_named $name] QN]
}

# Nets that a net's gates read, back to the registers, up to a depth.
proc cone_nets {net depth} {
  set nets [list $net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$depth == 0 || $driver eq "" || [[$driver getMaster] isSequential]} {
    return $nets
  }
  foreach iterm [signal_iterms $driver] {
    if {[$iterm isInputSignal]} {
      lappend nets {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

# The nets of a cone that decode word 1 (STATUS) from ten word registers, as a list of net and
# the value that it takes for that word. One net or two whose AND is the decode are returned.
proc status_decode {cone word_register} {
  set leaves [lmap bit {0 1 2 3 4 5 6 7 8 9} {[register_qn "$word_register\[$bit\]"] getName}]
  set vectors {}
  foreach net $cone {
    set vector ""
    foreach word [lsort -integer [concat 1 [lmap bit {0 1 2 3 4 5 6 7 8 9} {expr {1 << $bit}}] 0 3 1023]] {
      append vector [word_value $net $leaves $word]
    }
    if {[string match *ERROR* $vector]} {
      continue
    }
    set full ""
    for {set word 0} {$word < 1024} {incr word} {
      append full [word_value $net $leaves $word]
    }
    dict set vectors $net $full
  }
  set target [string repeat 0 1024]
  set target [string replace $target 1 1 1]
  dict for {net vector} $vectors {
    if {$vector eq $target} {
      return [list $net 1]
    }
    if {$vector eq [string map {0 1 1 0} $target]} {
      return [list $net 0]
    }
  }
  dict for {first first_vector} $vectors {
    dict for {second second_vector} $vectors {
      foreach {first_value second_value} {1 1 1 0 0 1 0 0} {
        set product ""
        for {set word 0} {$word < 1024} {incr word} {
          append product [expr {[string index $first_vector $word] == $first_value &&
                                [string index $second_vector $word] == $second_value}]
        }
        if {$product eq $target} {
          return [list $first $first_value $second $second_value]
        }
      }
    }
  }
  error "no decode of STATUS from $word_register in the cone"
}

proc word_value {net leaves word} {
  set inputs {}
  foreach leaf $leaves bit {0 1 2 3 4 5 6 7 8 9} {
    dict set inputs $leaf [expr {!(($word >> $bit) & 1)}]
  }
  if {[catch {net_value $net $inputs} value]} {
    return ERROR
  }
  return $value
}

# STATUS NETS
# park_full_any is kept by name, but the layout removed its unloaded OR gate, so the change
# drives it again from the partitions' park_full outputs. Each is tapped on its repeaters
# nearest the spares, since a partition's output pin drives a long wire to the status read.
set park_full_any [net_named park_full_any]
set part_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbe_part"} {
    lappend part_names [$inst getName]
  }
}
if {[llength $part_names] != 4} {
  error "[llength $part_names] partitions found, not four"
}

# The write registers of the register slave, and the decode of STATUS that the base's clear of
# L2_ERROR reads.
dict set base_signals csr_bvalid_n [register_qn u_csr.csr_bvalid]
dict set base_signals write_strobe_n[1] [register_qn {u_csr.write_strobe[1]}]
dict set base_signals write_data_n[9] [register_qn {u_csr.write_data[9]}]
set clear_register [register_named u_csr.status_clear_request]
set decode [status_decode [cone_nets [pin_net $clear_register D] 6] u_csr.write_word]
if {[llength $decode] == 2} {
  lappend decode {*}$decode
}
foreach {net value} $decode name {write_status_a write_status_b} {
  dict set base_signals [expr {$value ? $name : "${name}_n"}] $net
}

# READ DATA BIT 9
# Its register takes either the read value or its own value. The gate that chooses drives the
# register's D alone, and the change drives that net again with the same choice, whose read
# value also carries PARK_FULL_SEEN under the read select of STATUS.
set read_register [register_named {u_csr.csr_rdata[9]}]
set read_next [pin_net $read_register D]
set chooser [net_driver $read_next]
set groups {}
foreach iterm [signal_iterms $chooser] {
  if {[$iterm isInputSignal]} {
    dict lappend groups [string index [[$iterm getMTerm] getName] 0] [$iterm getNet]
  }
}
set hold {}
set take {}
dict for {group nets} $groups {
  set nets [lsort -unique $nets]
  if {[llength $nets] != 2} {
    error "the chooser of read data bit 9 has [llength $nets] nets in input group $group"
  }
  if {[pin_net $read_register QN] in [concat {*}[lmap net $nets {cone_nets $net 3}]]} {
    set hold $nets
  } else {
    set take $nets
  }
}
if {[llength $hold] != 2 || [llength $take] != 2} {
  error "the chooser of read data bit 9 is not a choice between the read value and its own value"
}

# The read value is the net of the two that only the chooser reads.
set read_value ""
foreach net $take {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : {}}}]
  if {[lsort -unique [lsearch -all -inline -not -exact $loads {}]] eq [list $chooser]} {
    set read_value $net
  }
}
if {$read_value eq ""} {
  error "no read value of bit 9 on a net of its own"
}
set read_go [lsearch -inline -not -exact $take $read_value]
lassign $hold hold_a hold_b
set names [lmap net [list $read_go $read_value $hold_a $hold_b] {$net getName}]
expect_function $read_next $names {{go value a b} {expr {($go && $value) || ($a && $b)}}}
foreach name {read_go read_value hold_a hold_b} net [list $read_go $read_value $hold_a $hold_b] {
  dict set base_signals $name $net
}

# The read select of STATUS, from the read data register of L2_ERROR.
set select [status_decode [cone_nets [pin_net [register_named {u_csr.csr_rdata[8]}] D] 6] u_csr.read_word]
if {[llength $select] != 2} {
  error "the read select of STATUS is not one net"
}
lassign $select net value
dict set base_signals [expr {$value ? "read_status" : "read_status_n"}] $net

# Spares are taken nearest the middle of the registers that the change reads, and the core
# logic reset is tapped there in each polarity.
lassign [center_of [list $read_register $clear_register [register_named u_csr.csr_bvalid]]] csr_x csr_y
tree_signals [register_qn core_logic_rst_n] core_logic_rst_n_n $csr_x $csr_y
foreach name [lsort $part_names] index {0 1 2 3} {
  tree_signals [pin_net [$block findInst $name] park_full] park_full\[$index\] $csr_x $csr_y
}

# A park_full net that is driven from far away is read through a spare buffer beside its load
# nearest the register slave. On the routed base of release 1.1, the tap of u_part3's net,
# driven by an INVx4 150 um away, broke its slew limit by a quarter.
set tap_reach 100.0
foreach index {0 1 2 3} {
  set signal park_full\[$index\]_n
  set net [dict get $base_signals $signal]
  set driver [net_driver $net]
  lassign [$driver getLocation] driver_x driver_y
  if {abs([microns $driver_x] - $csr_x) + abs([microns $driver_y] - $csr_y) <= $tap_reach} {
    continue
  }
  set nearest 1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {abs([microns $load_x] - $csr_x) + abs([microns $load_y] - $csr_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set near_x [microns $load_x]
      set near_y [microns $load_y]
    }
  }
  set buffer [take_spare BUFx2_ASAP7_75t_R $near_x $near_y]
  set tapped [new_net [net_name ${signal}_tap]]
  hook $buffer A $net
  hook $buffer Y $tapped
  dict set base_signals $signal $tapped
  puts [format "tap %s of %s through %s beside its load %.0f um from the slave" $signal [$net getName] \
    [$buffer getName] $nearest]
}

dict for {name net} $base_signals {
  puts [format "base signal %-20s %s" $name [$net getName]]
}

# PARK_FULL_SEEN
# The patched RTL as built from spares. Both registers are read from QN. The clear request is
# decoded from the held write registers, and the read value of bit 9 gains
# PARK_FULL_SEEN & read_status. The park_full outputs of u_part2 and u_part3 reach the register
# slave last, about 1 ns after the clock, so they enter the next value of park_full_seen in its
# last gate and the other terms are merged ahead of it. Every park_full is read inverted from
# its repeaters beside the register slave, because a load on a partition's output net itself
# broke its slew limit.
dict set redriven park_full_any $park_full_any
dict set redriven read_next $read_next
set park_full_seen {
  park_clear_seen_n        SDFHx1_ASAP7_75t_R  QN {D clear_seen_next}
  park_full_seen_n         SDFHx1_ASAP7_75t_R  QN {D full_seen_next}
  park_full[0]|[1]         NAND2x1_ASAP7_75t_R Y  {A park_full[0]_n B park_full[1]_n}
  park_full[2]|[3]         NAND2x1_ASAP7_75t_R Y  {A park_full[2]_n B park_full[3]_n}
  ~(park_full[0]|[1])      INVx1_ASAP7_75t_R   Y  {A park_full[0]|[1]}
  ~(park_full[2]|[3])      INVx1_ASAP7_75t_R   Y  {A park_full[2]|[3]}
  park_full_any            NAND2x1_ASAP7_75t_R Y  {A ~(park_full[0]|[1]) B ~(park_full[2]|[3])}
  csr_bvalid&strobe[1]     NOR2x1_ASAP7_75t_R  Y  {A csr_bvalid_n B write_strobe_n[1]}
  ~write_status            NAND2x1_ASAP7_75t_R Y  {A write_status_a B write_status_b}
  write_status&data[9]     NOR2x1_ASAP7_75t_R  Y  {A ~write_status B write_data_n[9]}
  park_clear_request_n     NAND2x1_ASAP7_75t_R Y  {A csr_bvalid&strobe[1] B write_status&data[9]}
  park_clear_request       INVx1_ASAP7_75t_R   Y  {A park_clear_request_n}
  clear_seen_next          NOR2x1_ASAP7_75t_R  Y  {A park_clear_request_n B core_logic_rst_n_n}
  seen&~park_clear_strobe  AOI21x1_ASAP7_75t_R Y  {A1 park_clear_request A2 park_clear_seen_n B park_full_seen_n}
  ~([0]|[1]|seen&~strobe)  NOR2x1_ASAP7_75t_R  Y  {A park_full[0]|[1] B seen&~park_clear_strobe}
  full_seen_next           AOI21x1_ASAP7_75t_R Y  {A1 ~(park_full[2]|[3]) A2 ~([0]|[1]|seen&~strobe) B core_logic_rst_n_n}
  read_value_n             INVx1_ASAP7_75t_R   Y  {A read_value}
  read_value|seen&status   OAI21x1_ASAP7_75t_R Y  {A1 read_status_n A2 park_full_seen_n B read_value_n}
  read_next                AO22x1_ASAP7_75t_R  Y  {A1 read_go A2 read_value|seen&status B1 hold_a B2 hold_b}
}
build_change park_full_seen $park_full_seen $csr_x $csr_y

route_changes
check_against_base
write_results
