# Heap fence on VDD_SW at the east end, clamp column just west of it

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fence edge on the site grid, rounded west so that the fence is never narrower than planned
set fence_west [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu $::env(TWS_FENCE_WIDTH)]}]
set fence_west [expr {[$core xMin] + $site_width * int(floor(double($fence_west - [$core xMin]) / $site_width))}]

# Instances of one unit, found by their hierarchical name
proc unit_instances { unit } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "$unit/*" [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Fence: only heap cells inside, every heap cell inside
set heap_region [odb::dbRegion_create $block heap_fence]
$heap_region setRegionType EXCLUSIVE
odb::dbBox_create $heap_region $fence_west [$core yMin] [$core xMax] [$core yMax]
set heap_group [odb::dbGroup_create $heap_region heap_fence]
set heap_cells [unit_instances u_heap]
foreach inst $heap_cells {
  $heap_group addInst $inst
}

# The supplies differ across the fence edge, so rows stop short of it on the always-on side:
# no cell abuts the edge from outside, and each side of the gap gets its own endcaps
set gap [expr {10 * $site_width}]
set gap_west [expr {$fence_west - $gap}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $gap_west || [$box xMax] <= $fence_west } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_on $site [$box xMin] [$box yMin] $orient HORIZONTAL \
    [expr {($gap_west - [$box xMin]) / $spacing}] $spacing
  odb::dbRow_create $block ${name}_switched $site $fence_west [$box yMin] $orient HORIZONTAL \
    [expr {([$box xMax] - $fence_west) / $spacing}] $spacing
}

# Clamp column: clamp cells must stay in it, other cells may share it
set clamp_width [ord::microns_to_dbu 4.32]
set clamp_east $gap_west
set clamp_region [odb::dbRegion_create $block clamp_column]
$clamp_region setRegionType INCLUSIVE
odb::dbBox_create $clamp_region [expr {$clamp_east - $clamp_width}] [$core yMin] $clamp_east [$core yMax]
set clamp_group [odb::dbGroup_create $clamp_region clamp_column]
set clamp_cells [unit_instances u_clamp]
foreach inst $clamp_cells {
  $clamp_group addInst $inst
}

if { [llength $heap_cells] == 0 || [llength $clamp_cells] == 0 } {
  utl::error FLW 920 "Fence or clamp column is empty: the heap and clamp hierarchy was lost in synthesis."
}
puts [format "Heap fence x %.3f to %.3f um: %d cells" \
  [ord::dbu_to_microns $fence_west] [ord::dbu_to_microns [$core xMax]] [llength $heap_cells]]
puts [format "Clamp column x %.3f to %.3f um: %d cells" \
  [ord::dbu_to_microns [expr {$clamp_east - $clamp_width}]] [ord::dbu_to_microns $clamp_east] \
  [llength $clamp_cells]]
