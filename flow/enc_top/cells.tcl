# Count of the top's own cells by threshold voltage, with their area

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "1_synth"}]
load_design $stage.odb $stage.sdc

set slvt_limit 32.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Physical-only cells are left out
set count [dict create LVT 0 RVT 0 SLVT 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    dict incr macros $name
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    utl::error FLW 901 "Cell [$inst getName] of $name has no threshold flavour"
  }
  set vt [dict get {SL SLVT L LVT R RVT} $flavour]
  dict incr count $vt
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set area $vt [expr {[dict get $area $vt] + $cell_area}]
}

set total [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
if {$total == 0} {
  utl::error FLW 902 "No standard cells in $stage"
}
set slvt_share [expr {100.0 * [dict get $count SLVT] / $total}]

set lines [list "Own cells of enc_top at $stage" ""]
lappend lines [format "%-6s %8s %8s %12s" Vt cells share area_um2]
foreach vt {LVT RVT SLVT} {
  lappend lines [format "%-6s %8d %7.1f%% %12.1f" $vt [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / $total}] [dict get $area $vt]]
}
lappend lines [format "%-6s %8d %8s %12.1f" total $total "" $total_area]
lappend lines ""
dict for {name number} $macros {
  lappend lines "macro $name: $number"
}
lappend lines [format "SLVT share %.1f%%, limit %.0f%%" $slvt_share $slvt_limit]

puts [join $lines \n]
if {$slvt_share > $slvt_limit} {
  utl::error FLW 903 [format "SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_limit]
}
set report [open $::env(REPORTS_DIR)/cells_$stage.rpt w]
puts $report [join $lines \n]
close $report
