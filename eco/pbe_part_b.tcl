source [file join [file dirname [info script]] spare_eco.tcl]
global_route -start_incremental

# ARBITER OF THE BASE
# The arbiter is kept as a module, and its cells keep its instance's name as a prefix, the
# slot register too, which scan swapping took out of the module. The slot register is its only
# flop, its grants are the nets that its gates drive for the select and drain stages, and the
# nets that those gates read from outside are its inputs. Each is then held to the base
# arbiter's function before it is used.
set arbiter_name ""
foreach module_inst [$block getModInsts] {
  if {[[$module_inst getMaster] getName] eq "bank_arbiter"} {
    set arbiter_name [$module_inst getName]
  }
}
if {$arbiter_name eq ""} {
  error "no bank_arbiter instance"
}
set arbiter_cells [instances_named $arbiter_name/*]
set slot_register {}
foreach inst $arbiter_cells {
  if {[[$inst getMaster] isSequential]} {
    lappend slot_register $inst
  }
}
if {[llength $slot_register] != 1} {
  error "the arbiter holds [llength $slot_register] flops, not one"
}
set slot_end_n [pin_net $slot_register QN]

proc in_arbiter {inst} {
  return [expr {[lsearch -exact $::arbiter_cells $inst] >= 0}]
}

# Nets outside the arbiter's gates that a net's value depends on.
proc cone_leaves {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![in_arbiter $driver] || [[$driver getMaster] isSequential]} {
    return [list $net]
  }
  set leaves {}
  foreach iterm [signal_iterms $driver] {
    if {[$iterm isInputSignal]} {
      lappend leaves {*}[cone_leaves [$iterm getNet]]
    }
  }
  return [lsort -unique $leaves]
}

set grants {}
foreach inst $arbiter_cells {
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || $slot_end_n ni [cone_leaves $net]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![in_arbiter [$load getInst]]} {
        dict set grants [llength [cone_leaves $net]] $net
      }
    }
  }
}
if {[lsort [dict keys $grants]] ne {2 3}} {
  error "the arbiter's grants were not found: [dict keys $grants] inputs"
}

# The blend grant reads the slot and the ready signal, the drain grant also the request.
set blend_grant [dict get $grants 2]
set drain_grant [dict get $grants 3]
set ready_leaf [lsearch -inline -not -exact [cone_leaves $blend_grant] $slot_end_n]
set request_leaf [lsearch -inline -all -not -exact [cone_leaves $drain_grant] $slot_end_n]
set request_leaf [lsearch -inline -not -exact $request_leaf $ready_leaf]
set reset_leaf [lsearch -inline -not -exact [cone_leaves [pin_net $slot_register D]] $slot_end_n]

# POLARITIES
set slot_high [dict create [$slot_end_n getName] 0]
set ready_true [net_value $blend_grant [dict merge $slot_high [list [$ready_leaf getName] 1]]]
set request_true [net_value $drain_grant [dict merge $slot_high \
  [list [$ready_leaf getName] [expr {!$ready_true}] [$request_leaf getName] 1]]]
set reset_true [net_value [pin_net $slot_register D] [list [$slot_end_n getName] 1 [$reset_leaf getName] 1]]
set names [list [$slot_end_n getName] [$ready_leaf getName] [$request_leaf getName] [$reset_leaf getName]]
set arguments {slot_n ready request reset}
expect_function $blend_grant $names [list $arguments \
  [format {expr {!$slot_n && $ready == %d}} $ready_true]]
expect_function $drain_grant $names [list $arguments \
  [format {expr {!$slot_n && $request == %d && $ready != %d}} $request_true $ready_true]]
expect_function [pin_net $slot_register D] $names [list $arguments \
  [format {expr {$slot_n && $reset == %d}} $reset_true]]

foreach {name net true} [list ready_any $ready_leaf $ready_true drain_request $request_leaf $request_true] {
  dict set base_signals [expr {$true ? $name : [complement_name $name]}] $net
}
dict set base_signals slot_end_n $slot_end_n
dict set base_signals blend_grant $blend_grant

# The gate that drives blend_grant reads the ready signal on a net of its own, which the change
# drives anew so that the select stage's path keeps its gates. The slot input keeps slot_end.
set blend_driver [net_driver $blend_grant]
set ready_input ""
foreach iterm [signal_iterms $blend_driver] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set values [lmap inputs [assignments $names] {net_value $net $inputs}]
  set ready_values [lmap inputs [assignments $names] {expr {[dict get $inputs [$ready_leaf getName]] == $ready_true}}]
  set slot_values [lmap inputs [assignments $names] {expr {![dict get $inputs [$slot_end_n getName]]}}]
  if {$values eq $ready_values} {
    set ready_input $net
  } elseif {$values eq $slot_values} {
    dict set base_signals slot_end $net
  }
}
if {$ready_input eq "" || ![dict exists $base_signals slot_end]} {
  error "the gate of blend_grant reads no net of ready_any alone or of slot_end alone"
}
foreach iterm [$ready_input getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $blend_driver} {
    error "[$ready_input getName] has loads besides the gate of blend_grant"
  }
}

# Spares are taken nearest the middle of the slot register and the gates of both grants, and
# the partition's reset tree is tapped there in each polarity.
lassign [center_of [list $slot_register $blend_driver [net_driver $drain_grant]]] arbiter_x arbiter_y
tree_signals [pin_net [lindex [instances_named {rst_n$*}] 0] QN] rst_n_n $arbiter_x $arbiter_y

dict for {name net} $base_signals {
  puts [format "base signal %-16s %s" $name [$net getName]]
}

# DRAIN TURN
# The patched arbiter as built from spares. refusal_count is read from QN, and each bit's next
# value is an OAI21 of its QN, the hold term and a NAND2 of the refusal and its increment. The
# ready input of the base gate of blend_grant becomes ready_any & ~drain_turn, and drain_grant
# is driven anew. A refusal needs bit 2 low, so bit 2's increment is c1 & c0.
set register_prefix $arbiter_name/
dict set redriven ready_any&~drain_turn $ready_input
dict set redriven drain_grant $drain_grant
set drain_turn {
  refusal_count_n[0]      SDFHx1_ASAP7_75t_R  QN {D count_next[0]}
  refusal_count_n[1]      SDFHx1_ASAP7_75t_R  QN {D count_next[1]}
  refusal_count_n[2]      SDFHx1_ASAP7_75t_R  QN {D count_next[2]}
  increment[1]            XOR2x1_ASAP7_75t_R  Y  {A refusal_count_n[1] B refusal_count_n[0]}
  increment[2]            NOR2x1_ASAP7_75t_R  Y  {A refusal_count_n[1] B refusal_count_n[0]}
  refused_n               NAND2x1_ASAP7_75t_R Y  {A blend_grant B drain_request}
  refused&rst_n           NOR2x1_ASAP7_75t_R  Y  {A refused_n B rst_n_n}
  ~(rst_n&~slot_end)      NAND2x1_ASAP7_75t_R Y  {A rst_n B slot_end_n}
  step_n[0]               NAND2x1_ASAP7_75t_R Y  {A refused&rst_n B refusal_count_n[0]}
  step_n[1]               NAND2x1_ASAP7_75t_R Y  {A refused&rst_n B increment[1]}
  step_n[2]               NAND2x1_ASAP7_75t_R Y  {A refused&rst_n B increment[2]}
  count_next[0]           OAI21x1_ASAP7_75t_R Y  {A1 refusal_count_n[0] A2 ~(rst_n&~slot_end) B step_n[0]}
  count_next[1]           OAI21x1_ASAP7_75t_R Y  {A1 refusal_count_n[1] A2 ~(rst_n&~slot_end) B step_n[1]}
  count_next[2]           OAI21x1_ASAP7_75t_R Y  {A1 refusal_count_n[2] A2 ~(rst_n&~slot_end) B step_n[2]}
  refusal_count[2]        INVx1_ASAP7_75t_R   Y  {A refusal_count_n[2]}
  ready_any&~drain_turn   AOI21x1_ASAP7_75t_R Y  {A1 refusal_count[2] A2 drain_request B ready_any_n}
  ~(slot_end&drain_request) NAND2x1_ASAP7_75t_R Y {A slot_end B drain_request}
  drain_grant             AOI21x1_ASAP7_75t_R Y  {A1 ready_any&~drain_turn A2 refusal_count_n[2] B ~(slot_end&drain_request)}
}
build_change drain_turn $drain_turn $arbiter_x $arbiter_y

route_changes
check_against_base
write_results
