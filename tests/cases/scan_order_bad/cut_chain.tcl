read_db $::env(IN_DB)
set block [ord::get_db_block]

# The scan input of one flop in the middle of the placed design moves to a net of its own, so
# that the flop before it leads nowhere and the rest of its chain lies on no chain.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block scan_chain_cut]
puts "scan input of [$flop getName] cut from its chain"

write_db $::env(OUT_DB)
