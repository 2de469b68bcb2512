# Rows and taps of enc_top

source $::env(TOP_FLOW)/util.tcl
set block [ord::get_db_block]

# Rows give way to the lanes and the register files
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# and stop at the keep-out, which cut_rows does not see
set keepout [keepout_box]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$keepout xMin] || [$keepout xMax] <= [$box xMin] \
      || [$box yMax] <= [$keepout yMin] || [$keepout yMax] <= [$box yMin]} {
    continue
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set left_sites [expr {([$keepout xMin] - [$box xMin]) / $pitch}]
  set right_x [expr {[$box xMin] + int(ceil(([$keepout xMax] - [$box xMin]) / double($pitch))) * $pitch}]
  set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $pitch
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x [$box yMin] $orient HORIZONTAL $right_sites $pitch
  }
}

# Rows on the die's edge lose the vias of their outer rail, which pdngen
# keeps inside the die, so the column starts one row in
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
