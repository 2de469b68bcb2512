# Setup timing of the placed top at the slow corner, with estimated wires

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_$stage.rpt
set stream [open $report.new w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $stream [format "%-10s worst setup slack %8.1f ps" $name $worst]
  }
}
puts $stream [format "WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $stream
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report.new
file rename -force $report.new $report
puts [exec head -8 $report]
