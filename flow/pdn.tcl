source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on the layers of the settings, pins on the top one.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $strap_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# A layer named in strap_over_partition_middle takes its offset from the placed partitions. The IR
# drop analysis feeds each partition at the row through its middle and joins each strap of the
# nearest pair at the strap's lower edge, so the pair is set with that row halfway between the
# lower edges of its two straps, which gives both nets the same run on the partition's straps.
proc partition_middle_offset {width spacing pitch} {
  set middles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "pbe_part"} {
      set box [$inst getBBox]
      lappend middles [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $middles] == 0} {
    error "no placed partition to align the straps with"
  }
  set core_lly [microns [[$::block getCoreArea] yMin]]
  set pair_centre [expr {($width + $spacing) / 2.0}]
  set middle [tcl::mathfunc::min {*}$middles]
  set offset [expr {fmod($middle - $core_lly - $pair_centre, $pitch)}]
  set offset [expr {round($offset / 0.004) * 0.004}]
  foreach middle [lsort -real -unique $middles] {
    set distance [expr {fmod($middle - $core_lly - $offset - $pair_centre, $pitch)}]
    set distance [expr {min($distance, $pitch - $distance)}]
    puts [format "partition middle %.3f um: %.3f um from the point halfway between a pair's lower edges" $middle $distance]
  }
  return $offset
}

foreach layer $strap_layers {
  lassign [dict get $straps $layer] width spacing pitch offset
  if {[info exists strap_over_partition_middle] && $layer in $strap_over_partition_middle} {
    set offset [partition_middle_offset $width $spacing $pitch]
    puts [format "%s straps: offset %.3f um from the partitions' middle" $layer $offset]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    {*}[expr {$layer in $boundary_strap_layers ? "-extend_to_boundary" : ""}]
}
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach layer $strap_layers {
  set cut_pitch [expr {[dict exists $cut_pitches $lower-$layer] ? [list -cut_pitch [dict get $cut_pitches $lower-$layer]] : ""}]
  add_pdn_connect -grid core -layers [list $lower $layer] {*}$cut_pitch
  set lower $layer
}

# MACRO GRIDS
# SRAMs carry their supply on M4 rails, which the core's M5 straps pick up over them. A
# hardened partition brings M5 straps, which the top's M6 straps join.
set srams {}
foreach name $::env(MACROS) {
  lappend srams "^$name\$"
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
if {"M6" in $strap_layers} {
  add_pdn_connect -grid sram -layers {M5 M6}
}
if {$level eq "menorca_pbe"} {
  define_pdn_grid -name partition -macro -cells {^pbe_part$} -voltage_domains CORE -halo 0
  add_pdn_connect -grid partition -layers {M5 M6}
}

pdngen

# CHECKS
foreach net {VDD VSS} {
  file delete $report_dir/$stage.$net.rpt
  check_power_grid -net $net -floorplanning -error_file $report_dir/$stage.$net.rpt
}

write_stage
