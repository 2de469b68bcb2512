# Lane outline from the measured cell area, before the floorplan is made

# Scan shift paths get hold repair only while scan_en is free.
unset_case_analysis [get_ports scan_en]

# Cell area, scan flops included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Outline. Heights are whole multiples of 8 rows (2.16 um), so rows stay
# even and M4 pins stay on track in a mirrored copy; widths are multiples of
# 8 sites (0.432 um), the common pitch of the sites and the M5 tracks.
set row 0.27
set height_step [expr { 8 * $row }]
set width_step 0.432
set margin_x $width_step
set margin_y [expr { 2 * $row }]
set tap_area [expr { 0.108 * $row }]

if { [env_var_exists_and_non_empty LANE_OUTLINE] } {
  lassign $::env(LANE_OUTLINE) die_width die_height
} else {
  # Timing repair, the clock tree, hold buffers and the routed fixes grow
  # the cells after synthesis; the outline is sized for the routed area.
  set utilization [expr { $::env(LANE_UTILIZATION) / 100.0 }]
  set cell_area [expr { $cell_area * $::env(LANE_GROWTH) }]
  set core_area [expr { $cell_area / $utilization }]
  set core_height [expr { sqrt($core_area / $::env(LANE_ASPECT)) }]
  set die_height [expr { $height_step * round(($core_height + 2 * $margin_y) / $height_step) }]
  set core_height [expr { $die_height - 2 * $margin_y }]

  # Taps: an endcap at each row end and one every 25 um
  set rows [expr { round($core_height / $row) }]
  set core_width [expr { $core_area / $core_height }]
  set taps [expr { $rows * (2 + ceil($core_width / 25.0)) }]
  set core_width [expr { ($cell_area + $taps * $tap_area) / $utilization / $core_height }]
  set die_width [expr { $width_step * ceil(($core_width + 2 * $margin_x) / $width_step) }]
}

foreach {size step} [list $die_width $width_step $die_height $height_step] {
  set steps [expr { $size / $step }]
  if { abs($steps - round($steps)) > 1e-6 } {
    error "floorplan: outline $die_width x $die_height um is off the $step um grid"
  }
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y \
  [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

set core [expr { ($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) }]
set stream [open $::env(REPORTS_DIR)/lane_outline.txt w]
puts $stream [format "cell area        %10.1f um2 expected when routed (x %s)" $cell_area $::env(LANE_GROWTH)]
puts $stream [format "die              %10.3f x %.3f um" $die_width $die_height]
puts $stream [format "core             %10.3f x %.3f um, %d rows" \
  [expr { $die_width - 2 * $margin_x }] [expr { $die_height - 2 * $margin_y }] \
  [expr { round(($die_height - 2 * $margin_y) / $row) }]]
puts $stream [format "utilization      %10.1f %% expected when routed, before taps" [expr { 100 * $cell_area / $core }]]
close $stream
puts "floorplan: lane die $die_width x $die_height um"
