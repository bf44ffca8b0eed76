# ROWS UNDER BLOCKAGES
# Hard placement blockages close areas to cells, so the rows under them go before the
# taps do; otherwise taps would sit under the blockages and fail the legalizer.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
        [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left [expr {([$area xMin] - [$box xMin]) / $step}]
    set right_x [expr {[$box xMin] + int(ceil(double([$area xMax] - [$box xMin]) / $step)) * $step}]
    set right [expr {([$box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_left $site [$box xMin] $y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_right $site $right_x $y $orient HORIZONTAL $right $step
    }
  }
}

# TAPS
# The kit asks for a tap within 30 um of every cell along both of its wells. Taps
# every 25 um in each row, staggered from row to row, leave the farthest cell well
# inside that, and the tap master also closes each row end. Row pieces under 14 um
# between macros would get no tap and are dropped.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
