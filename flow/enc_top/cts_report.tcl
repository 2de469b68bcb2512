# Clock trees and slack of one stage, one corner per session, in the
# functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_FLOW)/cts_measure.tcl
source_env_var_if_exists PLATFORM_TCL

# Several corners in one session mix their clock latencies
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 970 "clock report: load exactly one corner, not '$::env(CORNERS)'"
}
set report_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![file exists $::env(LANE_CLOCK_TCL)]} {
  utl::error FLW 971 "The lane's clock view $::env(LANE_CLOCK_TCL) is missing"
}
source $::env(LANE_CLOCK_TCL)

set stage $::env(TOP_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# Parasitics for the stage
proc load_parasitics {stage} {
  switch -glob $stage {
    4_* {
      estimate_parasitics -placement
      return "placement estimate, clock wires on M5"
    }
    5_1_* {
      if {![grt::have_routes]} {
        utl::error FLW 972 "$stage holds no global routes"
      }
      estimate_parasitics -global_routing
      return "global routes"
    }
    default {
      set spef $::env(RESULTS_DIR)/6_final.spef
      if {[string match 6_* $stage] && [file exists $spef]} {
        read_spef $spef
        return "6_final.spef"
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      return "extracted"
    }
  }
}
set source [load_parasitics $stage]

# Functional constraints, with the port budgets on the built tree. The
# parasitics are loaded again because set_load in the SDC comes later.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
load_parasitics $stage

set lines [list "enc_top $stage at $report_corner, functional mode, parasitics: $source" ""]
lappend lines "Clock arrivals (ps): top registers, lane pins, and lane registers from the lane's own insertion"
lappend lines {*}[clock_report $report_corner]
lappend lines ""

# Hold buffers against the standard-cell area, taps and fill left out
set hold_buffers 0
set hold_area 0.0
set clock_cells 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]+$} $name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|clock_root|clock_leaf|lane_tx_clk|top_tx_clk|top_rx_clk)} $name]} {
    incr clock_cells
  }
}
lappend lines [format "Hold buffers: %d in %.1f um2, %.1f%% of %.1f um2 of standard cells" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
lappend lines "Clock tree cells: $clock_cells"
lappend lines [format "Setup: WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "Hold:  WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

set report $::env(REPORTS_DIR)/clock_${stage}_$report_corner.rpt
set stream [open $report.new w]
puts $stream [join $lines \n]
close $stream
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report.new
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.new
file rename -force $report.new $report
puts [join $lines \n]
