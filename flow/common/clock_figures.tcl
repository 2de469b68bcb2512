# Clock arrival at the register clock pins, one corner per session

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

if { [llength $::env(CORNERS)] != 1 } {
  error "clock figures: load exactly one corner, not '$::env(CORNERS)'"
}
set figures_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(FIGURES_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Figures in ps from the clock pin of the level, flops and latches only
set stream [open $::env(FIGURES_OUT) w]
puts $stream "# $::env(DESIGN_NAME) clock arrival at register clock pins (ps), $figures_corner corner, $stage,\
  written by flow/common/clock_figures.tcl"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || [string is double -strict $arrival] == 0 } {
      error "clock figures: no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if { [llength $arrivals] == 0 } {
    error "clock figures: no register on $name"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals] }]
  foreach {figure value} [list min $low mean $mean max $high] {
    puts $stream [format "set lane_insertion(%s,%s,%s) %.1f" $name $figures_corner $figure $value]
  }
  puts $stream [format "set lane_insertion(%s,%s,registers) %d" $name $figures_corner [llength $arrivals]]
  puts [format "clock %-8s %-8s registers %5d  min %6.1f  mean %6.1f  max %6.1f ps" \
    $name $figures_corner [llength $arrivals] $low $mean $high]
}
close $stream
