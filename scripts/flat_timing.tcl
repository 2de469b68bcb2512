# Flat timing of the die in OpenSTA, one corner and mode per session, set by
# scripts/flat_timing.py through the FLAT_* variables; FLAT_STEP=budgets runs
# in openroad on the top's own database and writes its port budgets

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

# Flops that no rising clock edge reaches. Every flop of both levels is
# rising-edge, and such a flop would drop out of every figure unseen.
proc unclocked_flops {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match -nocase *inf* [get_property $pin arrival_max_rise]]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

set root [file dirname [file dirname [file normalize [info script]]]]
set step [flat_setting FLAT_STEP flat]
set corner [flat_setting FLAT_CORNER]
set mode [flat_setting FLAT_MODE]
set clock_tree [flat_setting FLAT_CLOCK_TREE 0]
set constraints [flat_setting FLAT_CONSTRAINTS $root/constraints]
set shift_gates_tcl [flat_file $root/flow/common/shift_gates.tcl]
if {$step ni {budgets flat}} {
  flat_fail "FLAT_STEP $step is neither budgets nor flat"
}
if {$step eq "flat"} {
  set figures [flat_setting FLAT_FIGURES none]
  set top_netlist [flat_file [flat_setting FLAT_TOP_NETLIST]]
  set lane_netlist [flat_file [flat_setting FLAT_LANE_NETLIST]]
  set budgets [flat_file [flat_setting FLAT_BUDGETS]]
  set lane_sdc [flat_file $constraints/enc_lane.$mode.sdc]
} else {
  set top_db [flat_file [flat_setting FLAT_TOP_DB]]
  set lane_lib [flat_file [flat_setting FLAT_LANE_LIB]]
  set budgets [flat_setting FLAT_BUDGETS]
}
set top_sdc [flat_file $constraints/enc_top.$mode.sdc]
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

# Port budgets of the top's own view
# The top's SDC takes each port budget from the register nearest the mean
# clock arrival over all registers it sees. Read flat, that mean would take
# in every lane flop, so the SDC is resolved here on the top's database, with
# the lanes as macros of their Liberty view, and written out for the flat
# step. write_sdc keeps every exception, as the pins it matched here.
if {$step eq "budgets"} {
  read_liberty $lane_lib
  read_db $top_db
  if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
    read_spef [flat_file $::env(FLAT_TOP_SPEF)]
  }
  if {$clock_tree} {
    set ::clock_tree_built 1
  }
  read_sdc $top_sdc
  write_sdc -digits 4 $budgets

  source $shift_gates_tcl
  set unclocked [unclocked_flops]
  if {[llength $unclocked] > 0} {
    flat_fail "[llength $unclocked] flops of the top get no rising clock edge, [lindex $unclocked 0] first"
  }

  # The SDC picks its references while scan_en still holds the clock gates,
  # so the flops behind them, which get no rising edge then, are left out of
  # the mean. The top's sign-off passes the clock through the gates and
  # counts them, so each reference is picked again once every flop is clocked.
  set stream [open $budgets r]
  set text [read $stream]
  close $stream
  set references [dict create]
  set pattern {-clock \[get_clocks \{([^\}]*)\}\][^\n]* -reference_pin \[get_pins \{([^\}]*)\}\]}
  foreach {- clock pin} [regexp -all -inline -- $pattern $text] {
    dict set references $clock $pin 1
  }
  set renames {}
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      flat_fail "$clock has [dict size $pins] reference registers in [file tail $top_sdc]: [join [dict keys $pins] {, }]"
    }
    set first [lindex [dict keys $pins] 0]
    set words [at_mean_arrival $clock]
    if {[lindex $words end-1] ne "-reference_pin"} {
      flat_fail "at_mean_arrival $clock gives no reference register with every flop clocked"
    }
    set chosen [get_full_name [lindex $words end]]
    puts "FLAT reference $clock $chosen (read with the gates held: $first)"
    lappend renames "-reference_pin \[get_pins {$first}\]" "-reference_pin \[get_pins {$chosen}\]"
  }
  set stream [open $budgets w]
  puts -nonewline $stream [string map $renames $text]
  close $stream
  puts "flat: $top_db"
  puts "flat: $top_sdc"
  puts "flat: $budgets"
  puts "FLAT DONE"
  exit
}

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

# Top constraints, as the budgets step wrote them
# A reference register or an exception's pin that the flat netlist lacks
# would drop its budget or exception with a warning only, so any object that
# is not found stops the session.
sta::redirect_string_begin
set failed [catch {read_sdc $budgets} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
  flat_fail "[file tail $budgets] does not read: $message"
}
foreach line [split $warnings "\n"] {
  if {[string match -nocase "*not found*" $line]} {
    flat_fail "[file tail $budgets]: $line"
  }
}

# Lane constraints, read in an interpreter of their own
# The lane's clocks, port budgets and boundary model the top around it, and
# the top's constraints replace them here. Its exceptions are applied to
# every lane instance, with their patterns matched from inside that
# instance, and its case analysis must hold on every lane's pins. Any other
# command stops the session, so that nothing of the lane's SDC is dropped
# unseen.
set lane_queries {get_pins get_cells get_nets get_ports get_clocks all_inputs all_outputs all_clocks all_registers}
set lane_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay}
set lane_boundary {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load
  set_input_delay set_output_delay}

proc lane_query {command args} {
  return [list lane_object $command $args]
}

proc lane_record {command args} {
  lappend ::lane_commands [list $command $args $::lane_line $::lane_reason]
  return ""
}

proc lane_unknown {args} {
  flat_fail "[file tail $::lane_sdc] line $::lane_line: [lindex $args 0] is not handled by the flat session"
}

set lane_interp [interp create]
foreach command $lane_queries {
  interp alias $lane_interp $command {} lane_query $command
}
foreach command $lane_exceptions {
  interp alias $lane_interp $command {} lane_record $command
}
interp alias $lane_interp set_case_analysis {} lane_record set_case_analysis
foreach command $lane_boundary {
  interp alias $lane_interp $command {} lane_record boundary
}
# The helper that the SDC sources sets port delays only.
$lane_interp eval {rename source {}}
interp alias $lane_interp source {} lane_record boundary
interp alias $lane_interp at_mean_arrival {} lane_record boundary
interp alias $lane_interp unknown {} lane_unknown

# The comment block above a command, in the same paragraph, is its reason.
set lane_commands {}
set stream [open $lane_sdc r]
set text ""
set number 0
set comment {}
set after_command 0
foreach line [split [read $stream] "\n"] {
  incr number
  set trimmed [string trim $line]
  if {$text eq "" && $trimmed eq ""} {
    set comment {}
    continue
  }
  if {$text eq "" && [string index $trimmed 0] eq "#"} {
    if {$after_command} {
      set comment {}
      set after_command 0
    }
    lappend comment [string trim [string range $trimmed 1 end]]
    continue
  }
  if {$text eq ""} {
    set lane_line $number
  }
  append text $line "\n"
  if {![info complete $text]} {
    continue
  }
  set lane_reason [join $comment]
  if {[catch {$lane_interp eval $text} message]} {
    flat_fail "[file tail $lane_sdc] line $lane_line does not read: $message"
  }
  set after_command 1
  set text ""
}
close $stream
interp delete $lane_interp
if {[string trim $text] ne ""} {
  flat_fail "[file tail $lane_sdc] ends inside a command from line $lane_line"
}

proc is_lane_object {word} {
  return [expr {[string is list $word] && [llength $word] == 3 && [lindex $word 0] eq "lane_object"}]
}

proc is_lane_objects {word} {
  if {![string is list $word] || [llength $word] == 0} {
    return 0
  }
  if {[is_lane_object $word]} {
    return 1
  }
  foreach part $word {
    if {![is_lane_object $part]} {
      return 0
    }
  }
  return 1
}

# Words of a lane command with its queries resolved inside one lane
proc lane_words {words lane where} {
  set resolved {}
  foreach word $words {
    if {![is_lane_objects $word]} {
      lappend resolved $word
      continue
    }
    set objects {}
    foreach query [expr {[is_lane_object $word] ? [list $word] : $word}] {
      lappend objects {*}[lane_objects $query $lane $where]
    }
    lappend resolved $objects
  }
  return $resolved
}

# Lane ports and clocks have no single counterpart in the flat design, so
# only cell, pin and net queries are carried. An empty set stops the
# session, because the exception would otherwise vanish without a word.
proc lane_objects {query lane where} {
  lassign $query - command words
  if {$command ni {get_pins get_cells get_nets}} {
    flat_fail "$where: $command [join $words] has no counterpart inside $lane"
  }
  set words [lane_words $words $lane $where]
  if {"-quiet" ni $words} {
    set words [linsert $words 0 -quiet]
  }
  # current_instance does the same but prints a line at every call
  sta::set_current_instance [get_cells $lane]
  set objects [$command {*}$words]
  sta::set_current_instance [sta::top_instance]
  if {[llength $objects] == 0} {
    flat_fail "$where: $command [join [lrange $words 1 end]] matches nothing in $lane"
  }
  lappend ::lane_found [llength $objects]
  return $objects
}

proc describe {words} {
  set parts {}
  foreach word $words {
    if {[is_lane_objects $word]} {
      set queries [expr {[is_lane_object $word] ? [list $word] : $word}]
      lappend parts "\[[join [lmap query $queries { join [lrange $query 1 end] }] {, }]\]"
    } else {
      lappend parts $word
    }
  }
  return [join $parts]
}

# Exceptions, once in every lane
foreach record $lane_commands {
  lassign $record command words line reason
  if {$command ni $lane_exceptions} {
    continue
  }
  set where "[file tail $lane_sdc] line $line"
  set found {}
  foreach lane $lanes {
    set lane_found {}
    set resolved [lane_words $words $lane $where]
    $command {*}$resolved
    lappend found "$lane [join $lane_found /]"
  }
  puts "flat: $where: $command [describe $words]"
  puts "flat:   objects [join $found {, }]"
  puts "flat:   reason: [expr {$reason eq "" ? "none above it in the lane's SDC" : $reason}]"
}

# Cells that a lane pin drives inside its lane
proc inner_loads {pin where} {
  set name [get_full_name $pin]
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $net] == 0} {
    flat_fail "$where: no net inside the lane on $name"
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {![get_property $load is_hierarchical]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} {
    flat_fail "$where: $name drives no cell inside the lane"
  }
  return $loads
}

# Case analysis of the lane, checked on the logic that each lane pin drives
foreach record $lane_commands {
  lassign $record command words line reason
  if {$command ne "set_case_analysis"} {
    continue
  }
  set where "[file tail $lane_sdc] line $line"
  lassign $words value query
  set constants {0 0 zero 0 1 1 one 1}
  if {[llength $words] != 2 || ![dict exists $constants $value] || ![is_lane_object $query]
      || [lindex $query 1] ne "get_ports"} {
    flat_fail "$where: set_case_analysis [describe $words] is not a constant on lane ports"
  }
  set expected [dict get $constants $value]
  foreach lane $lanes {
    set pins [get_pins -quiet $lane/[lindex $query 2 0]]
    if {[llength $pins] == 0} {
      flat_fail "$where: no pin of $lane matches [lindex $query 2 0]"
    }
    foreach pin $pins {
      foreach load [inner_loads $pin $where] {
        set actual [sta::pin_sim_logic_value $load]
        if {$actual ne $expected} {
          flat_fail "$where: the lane's mode sets [get_full_name $pin] to $expected, but [get_full_name $load] is at $actual"
        }
      }
    }
  }
  puts "flat: $where: set_case_analysis [describe $words] holds in every lane"
}

if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: no clock tree yet; clocks are ideal and no clock figure is measured"
}

puts "flat: corner $corner, mode $mode, parasitics $parasitics, clock tree $clock_tree"
puts "flat: $top_netlist"
puts "flat: $lane_netlist"
puts "flat: $top_sdc, resolved as $budgets"
puts "flat: $lane_sdc"

set results {}
proc record {name value} {
  global results
  lappend results $name $value
  puts [format "FLAT %-28s %s" $name $value]
}

# Clock gates in shift
# shift_gates.tcl follows scan_en through the buffers of one level only. At
# the top it holds each lane's scan_en pin, which keeps the lane's own gates
# shut, so it runs again inside every lane, and the lane pin is then let go.
set held [unclocked_flops]
source $shift_gates_tcl
foreach lane $lanes {
  set lane_pin [get_pins $lane/scan_en]
  if {[sta::pin_sim_logic_value [lindex [inner_loads $lane_pin "clock gates"] 0]] ne "1"} {
    continue
  }
  sta::set_current_instance [get_cells $lane]
  source $shift_gates_tcl
  sta::set_current_instance [sta::top_instance]
  unset_case_analysis $lane_pin
}
set unclocked [unclocked_flops]
record unclocked_held_${corner}_$mode [llength $held]
record unclocked_${corner}_$mode [llength $unclocked]
foreach name [lrange $unclocked 0 4] {
  puts "UNCLOCKED $name"
}
if {[llength $unclocked] > 0} {
  flat_fail "[llength $unclocked] flops get no rising clock edge, [lindex $unclocked 0] first"
}

# Slack
# The worst path of the die, then the worst that ends inside a lane.
proc worst {name paths} {
  if {[llength $paths] == 0} {
    flat_fail "no path is constrained for $name"
  }
  set path [lindex $paths 0]
  record ${name}_ps [format %.1f [get_property $path slack]]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts "PATH $name $from -> $to"
}

set lane_cells {}
foreach lane $lanes {
  lappend lane_cells {*}[get_cells $lane/*]
}
foreach check {max min} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  worst ${label}_${corner}_$mode [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -digits 1
  worst lanes_${label}_${corner}_$mode \
    [find_timing_paths -path_delay $check -to $lane_cells -group_path_count 1 -sort_by_slack]
  report_checks -path_delay $check -to $lane_cells -group_path_count 3 -format full_clock_expanded -digits 1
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
