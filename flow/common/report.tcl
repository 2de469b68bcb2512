# Stage summary: cells, Vt share, utilization, slack per corner, worst paths

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
lassign [find_sdc_file $stage.odb] design_stage sdc_file
if { $sdc_file eq "" } {
  error "report: no SDC for $stage"
}
load_design $stage.odb [file tail $sdc_file]
if { $design_stage >= 4 } {
  set_propagated_clock [all_clocks]
}
if { $design_stage >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif { $design_stage >= 5 } {
  estimate_parasitics -global_routing
} elseif { $design_stage >= 3 } {
  estimate_parasitics -placement
}

# Cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 scan_flops 0 latches 0 clock_gates 0 \
  buffers 0 inverters 0 ties 0 taps 0 LVT 0 RVT 0 SLVT 0]
set area [dict create cells 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    dict set area taps [expr { [dict get $area taps] + $cell_area }]
    continue
  }
  if { [string match FILLER* $name] || [string match DECAP* $name] } {
    continue
  }
  dict incr counts cells
  dict set area cells [expr { [dict get $area cells] + $cell_area }]
  switch -glob -- $name {
    SDF* { dict incr counts flops; dict incr counts scan_flops }
    DFF* { dict incr counts flops }
    DLL* - DHL* { dict incr counts latches }
    ICG* { dict incr counts clock_gates }
    BUF* - HB* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    TIE* { dict incr counts ties }
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts SLVT }
    {_R$} { dict incr counts RVT }
    {_L$} { dict incr counts LVT }
  }
}

set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr { $core_area + double([$box dx]) * [$box dy] / $dbu / $dbu }]
}

# Slack in ps, setup and hold at every corner
set slack [dict create]
foreach scene $::env(CORNERS) {
  foreach {check min_max} {setup max hold min} {
    dict set slack $scene $check wns [expr { 1e12 * [sta::worst_slack_scene $scene $min_max] }]
    dict set slack $scene $check tns [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene $min_max] }]
  }
}

set file $::env(REPORTS_DIR)/summary_$stage.txt
set stream [open $file w]
puts $stream "$::env(DESIGN_NAME) at $stage"
puts $stream ""
puts $stream [format "%-22s %10d" "cells" [dict get $counts cells]]
puts $stream [format "%-22s %10.1f um2" "cell area" [dict get $area cells]]
foreach vt {LVT RVT SLVT} {
  puts $stream [format "%-22s %10d  %5.1f %%" $vt [dict get $counts $vt] \
    [expr { 100.0 * [dict get $counts $vt] / max(1, [dict get $counts cells]) }]]
}
foreach kind {flops scan_flops latches clock_gates buffers inverters ties taps} {
  puts $stream [format "%-22s %10d" [string map {_ " "} $kind] [dict get $counts $kind]]
}
if { $core_area > 0 } {
  puts $stream [format "%-22s %10.1f um2" "core area" $core_area]
  puts $stream [format "%-22s %10.1f %%" "utilization" \
    [expr { 100 * ([dict get $area cells] + [dict get $area taps]) / $core_area }]]
}
puts $stream ""
puts $stream [format "%-8s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
dict for {scene checks} $slack {
  dict for {check figures} $checks {
    puts $stream [format "%-8s %-6s %10.1f %12.1f" $scene $check \
      [dict get $figures wns] [dict get $figures tns]]
  }
}
close $stream
puts [exec cat $file]

# Worst paths: setup at the slow corner, hold at the fast one
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
report_checks -path_delay max -scenes $slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/paths_${stage}_setup.txt
report_checks -path_delay min -scenes $fast -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/paths_${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/electrical_$stage.txt
