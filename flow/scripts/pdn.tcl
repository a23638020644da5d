# Power grid: VDD over the always-on part, VDD_SW over the heap fence, VSS common
#
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 whose strap pairs lie
# under the 40 um bump grid. Bump columns are counted from the fence edge, which falls midway
# between two columns, so that the fence holds whole columns (two at its narrowest). The mesh
# alternates power and ground straps, seven pairs to a bump pitch, with one pair centred on every
# bump column and row, so every bump of a checkerboard covers two straps of its own net.

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion heap_fence] getBoundaries] 0]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_pitch $::env(TWS_BUMP_PITCH)

# Supply nets: the heap's cells and the fence's own cells on VDD_SW, the rest on VDD
source $::env(TWS_ROOT)/flow/scripts/domain.tcl
set claimed [claim_fence_cells]
add_global_connection -net VDD_SW -inst_pattern {^u_heap/.*|^(.*/)?fence_[^/]*$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_heap/)(?!(.*/)?fence_[^/]*$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set on_vdd_sw 0
foreach iterm [[$block findNet VDD_SW] getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if { [$inst isFixed] && ([$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax]) } {
    utl::error FLW 940 "[$inst getName] is on VDD_SW outside the fence."
  }
  incr on_vdd_sw
}
puts "VDD_SW supplies $on_vdd_sw instances, $claimed of them taps and endcaps in the fence"

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name HEAP -region heap_fence -power VDD_SW -ground VSS

# Strap offsets count from the lower left of each grid's area to the centre of its first strap.
# This one centres a power and ground pair on a bump line.
proc pair_offset { line area_start pitch width spacing } {
  set first [expr {$line - ($width + $spacing) / 2}]
  set offset [expr {fmod($first - $area_start, $pitch)}]
  if { $offset < 0 } {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

# M8 and M9 carry only power, so the mesh takes as much of them as the rules allow. Straps of
# 1.8 um stay under the 1.805 um width at which the kit wants two cuts a via, and seven pairs
# to a bump pitch keep the 1 um spacing that wide straps need.
set mesh_width 1.8
set mesh_pitch [expr {$bump_pitch / 7.0}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set bump_column [expr {[ord::dbu_to_microns [$fence xMin]] + $bump_pitch / 2.0}]
set bump_row [expr {$die_height / 2.0 + $bump_pitch / 2.0}]

# Bumps: a checkerboard of power and ground on the bump pitch. Each is fed at the M9 strap of its
# net next to its centre, west of it for power and east of it for ground.
set fence_x [ord::dbu_to_microns [$fence xMin]]
set first_column [expr {$bump_column - $bump_pitch * floor(($bump_column - $bump_pitch / 4.0) / $bump_pitch)}]
set first_row [expr {$bump_row - $bump_pitch * floor(($bump_row - $bump_pitch / 4.0) / $bump_pitch)}]
set ::tws_bumps {}
for { set x $first_column } { $x <= $die_width - $bump_pitch / 4.0 } { set x [expr {$x + $bump_pitch}] } {
  for { set y $first_row } { $y <= $die_height - $bump_pitch / 4.0 } { set y [expr {$y + $bump_pitch}] } {
    set parity [expr {(round(($x - $bump_column) / $bump_pitch) + round(($y - $bump_row) / $bump_pitch)) % 2}]
    if { $parity == 0 } {
      set net [expr {$x > $fence_x ? "VDD_SW" : "VDD"}]
      set feed_x [expr {$x - ($mesh_width + $mesh_spacing) / 2}]
    } else {
      set net VSS
      set feed_x [expr {$x + ($mesh_width + $mesh_spacing) / 2}]
    }
    lappend ::tws_bumps [list $net $x $y $feed_x]
  }
}

proc add_grid { name domain area m5_pitch m6_pitch } {
  upvar mesh_width mesh_width mesh_spacing mesh_spacing mesh_pitch mesh_pitch
  upvar bump_column bump_column bump_row bump_row
  set x0 [ord::dbu_to_microns [$area xMin]]
  set y0 [ord::dbu_to_microns [$area yMin]]

  define_pdn_grid -name $name -voltage_domains $domain -pins {M9} -starts_with POWER
  add_pdn_stripe -grid $name -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $name -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid $name -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [pair_offset $bump_row $y0 $mesh_pitch $mesh_width $mesh_spacing]
  add_pdn_stripe -grid $name -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [pair_offset $bump_column $x0 $mesh_pitch $mesh_width $mesh_spacing]

  add_pdn_connect -grid $name -layers {M1 M2}
  add_pdn_connect -grid $name -layers {M2 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  # V6 cuts 78 nm apart: the default array puts them 34 nm apart, and the deck wants 45
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
  # V8 cuts 114 nm apart, since the default array fails the GDS wire check
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# M5 straps at 2.7 um halve the run along the macros' M4 supply pins and the rails to a strap.
# The fence draws almost half of the block's current from its eight bumps, with its macros on the
# east edge beyond the last bump column, so it also doubles its M6 straps.
add_grid core_grid CORE $core 2.7 5.4
add_grid heap_grid HEAP $fence 2.7 2.7

# Macro supply pins are M4 stripes: the M5 straps above them take vias down. The grid takes
# regular expressions for instances, and the macros' names hold brackets.
proc macro_names { unit } {
  set patterns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "$unit/*" [$inst getName]] } {
      lappend patterns "^[regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&}]\$"
    }
  }
  return $patterns
}
define_pdn_grid -name wheel_macros -macro -voltage_domains CORE \
  -instances [concat [macro_names u_pool] [macro_names u_heads]] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid wheel_macros -layers {M4 M5}
define_pdn_grid -name heap_macros -macro -voltage_domains HEAP \
  -instances [macro_names u_heap] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid heap_macros -layers {M4 M5}
