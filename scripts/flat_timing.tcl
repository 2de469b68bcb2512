# Flat timing of the die in OpenSTA, one corner and mode per session, set by
# scripts/flat_timing.py through the FLAT_* variables

proc flat_fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    flat_fail "$name is not set"
  }
  return $default
}

proc flat_file {path} {
  if {![file isfile $path]} {
    flat_fail "$path is missing"
  }
  return $path
}

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [flat_setting FLAT_CORNER]
set mode [flat_setting FLAT_MODE]
set clock_tree [flat_setting FLAT_CLOCK_TREE 0]
set figures [flat_setting FLAT_FIGURES none]
set top_netlist [flat_file [flat_setting FLAT_TOP_NETLIST]]
set lane_netlist [flat_file [flat_setting FLAT_LANE_NETLIST]]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Libraries of the corner
# The register file has a typical view only, so it stands in at every corner
# and its figures are estimates.
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  flat_fail "corner $corner is none of slow, typical, fast"
}
set tag [dict get $corner_tags $corner]
set lib_dir [flat_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
# The releases are those that the flow's platform reads.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {L R SL} {
  dict for {group release} $releases {
    read_liberty [flat_file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz]
  }
  read_liberty [flat_file $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
}
read_liberty [flat_file $lib_dir/fakeregfile_32x46.lib]

# Netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design enc_top

set missing {}
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq "" || [llength [get_cells -quiet $lane/*]] == 0} {
    lappend missing $lane
  }
}
if {[llength $missing] > 0} {
  flat_fail "no lane netlist under [join $missing {, }]"
}

# Parasitics
# Each lane's SPEF is read once for each placed copy.
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef [flat_file $::env(FLAT_TOP_SPEF)]
  set lane_spef [flat_file [flat_setting FLAT_LANE_SPEF]]
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  set parasitics "SPEF"
} else {
  puts "note: no parasitics; wires count as zero, so these figures are optimistic"
  set parasitics "none"
}

# Constraints of the top, then the lanes' FIFO crossings in every copy.
# Once the trees are built, the port budgets count from them.
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc [flat_file $root/constraints/enc_top.$mode.sdc]

proc lane_objects {kind pattern} {
  set found [get_$kind -quiet -hierarchical $pattern]
  if {[llength $found] == 0} {
    flat_fail "no $kind match $pattern inside the lanes"
  }
  return $found
}

# Same exceptions and reasons as constraints/enc_lane.func.sdc. Only func
# times tx_clk against the rx clocks; in shift every flop is on scan_clk.
if {$mode eq "func"} {
  set pointer_syncs [lane_objects pins *u_write_pointer_sync*sync_stage1*/D]
  set stored_words [lane_objects cells *u_fifo*stored_word*]
  set read_inputs [lane_objects pins *u_fifo*read_data*/D]
  set aligned_sync [lane_objects pins *u_return_aligned_sync*sync_stage1*/D]
  set_max_delay 937.5 -ignore_clock_latency -to $pointer_syncs
  set_false_path -hold -to $pointer_syncs
  set_max_delay 937.5 -ignore_clock_latency -from $stored_words -to $read_inputs
  set_false_path -hold -from $stored_words -to $read_inputs
  set_max_delay 937.5 -ignore_clock_latency -to $aligned_sync
  set_false_path -hold -to $aligned_sync
}

if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: no clock tree yet; clocks are ideal and no clock figure is measured"
}

puts "flat: corner $corner, mode $mode, parasitics $parasitics, clock tree $clock_tree"
puts "flat: $top_netlist"
puts "flat: $lane_netlist"

# Slack
set results {}
proc record {name value} {
  global results
  lappend results $name $value
  puts [format "FLAT %-28s %s" $name $value]
}

set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach check $checks {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    flat_fail "no $label path is constrained"
  }
  set slack [get_property [lindex $paths 0] slack]
  record "${label}_${corner}_${mode}_ps" [format %.1f $slack]
  report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -digits 1
}

# Clock figures
# Latency of every flop's clock pin, split between the top's own flops and
# each lane's. Macros are left out: their pins hang on the register tree.
proc latencies {clock} {
  set by_owner [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set owner [expr {[regexp {^(u_lane[0-3])/} $name -> lane] ? $lane : "top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    dict lappend by_owner $owner $arrival
  }
  return $by_owner
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high]
}

if {$clock_tree && $mode eq "func" && $corner eq "slow"} {
  set tx [latencies tx_clk]
  if {[dict size $tx] == 0} {
    flat_fail "no flop on tx_clk"
  }
  set all {}
  set lane_values {}
  dict for {owner values} $tx {
    lappend all {*}$values
    if {$owner ne "top"} {
      lappend lane_values {*}$values
    }
  }
  lassign [spread $all] low high
  record tx_clk_skew_ps [format %.1f [expr {$high - $low}]]
  if {[llength $lane_values] == 0} {
    flat_fail "no lane flop on tx_clk"
  }
  lassign [spread $lane_values] low high
  record tx_clk_insertion_lane_ps [format %.1f $high]

  foreach lane {0 1 2 3} {
    set rx [latencies rx_clk$lane]
    set values {}
    dict for {owner times} $rx {
      lappend values {*}$times
    }
    if {[llength $values] == 0} {
      flat_fail "no flop on rx_clk$lane"
    }
    lassign [spread $values] low high
    record rx_clk${lane}_skew_ps [format %.1f [expr {$high - $low}]]
    record rx_clk${lane}_insertion_ps [format %.1f $high]
  }
}

if {$figures ne "none"} {
  set stream [open $figures w]
  foreach {name value} $results {
    puts $stream "$name $value"
  }
  puts $stream "parasitics $parasitics"
  puts $stream "clock_tree $clock_tree"
  close $stream
}
puts "FLAT DONE"
