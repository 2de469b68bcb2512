# Functional ECO on the routed lane: the symbol window and the late AFE row
#
# The ECO adds, to release 1.1's routed lane and without moving any of its
# cells, the logic of the window patch (eco/rtl.patch): the AFE-minus-tail
# row, its valid and the block start and tag wait one more rx cycle, the
# symbols reach the FIR through a window of two more TX words, and
# lane_ctrl gains window_shift. Every new flop is a scan flop on the clock
# net of the nearest rx flop, and joins the scan chain in front of it.
# Fill cells make room for the new cells and are put back afterwards,
# repair sizes and buffers the new cells only, and the block is routed
# again with the flow's routing settings.
#
# Reads ECO_INPUT (the lane's 6_final.odb) with ECO_INPUT_SDC, ECO_SDC
# and ECO_SPEF; writes ECO_OUTPUT and ECO_REPORT. ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN are the repair's margins in ps, ECO_ROUTE_ITERATIONS
# the detailed router's limit.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_INPUT ECO_INPUT_SDC ECO_SDC ECO_SPEF ECO_OUTPUT ECO_REPORT ECO_SETUP_MARGIN
              ECO_HOLD_MARGIN ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1100 "The window ECO needs $name"
  }
}

# load_design takes names inside RESULTS_DIR, so the start is copied there
file copy -force $::env(ECO_INPUT) $::env(RESULTS_DIR)/5_4_eco_input.odb
file copy -force $::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/5_4_eco_input.sdc
load_design 5_4_eco_input.odb 5_4_eco_input.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set report {}
set start_count [llength [$block getInsts]]

read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

proc slack_line {when} {
  set line [format "%-9s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  utl::info FLW 1101 $line
  lappend ::report $line
}

estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
slack_line start

# Names as the database holds them, with escaped brackets
proc bit_name {base index suffix} {
  return [format {%s\[%d\]%s} $base $index $suffix]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1102 "The window ECO needs $name, which the database lacks"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1103 "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells and nets
set added {}
set cell_count 0
set net_count 0

proc new_net {} {
  global net_count
  set net [odb::dbNet_create [ord::get_db_block] "eco_net_$net_count"]
  incr net_count
  return $net
}

proc new_cell {master name connections} {
  global added
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 1104 "Cell $master is not in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1105 "Could not make $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

# A gate with a new output net, named eco_<n>
proc gate {master connections} {
  global cell_count
  set net [new_net]
  new_cell $master "eco_$cell_count" [concat $connections [list Y $net]]
  incr cell_count
  return $net
}

# Input pins of a net's functional loads. Scan inputs stay, and so does a
# buffer that also drives a scan input or a port (a chain's scan_out
# buffer drives the FIR's loads too), whose own functional loads are taken
# instead.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      set scan [llength [$out getBTerms]]
      foreach other [$out getITerms] {
        if {[[$other getMTerm] getName] eq "SI"} {
          incr scan
        }
      }
      if {$scan > 0} {
        lappend loads {*}[functional_loads $out]
        continue
      }
    }
    lappend loads $iterm
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Start nets. Every flop of the kit's scan library has only an inverted
# output, so each source below is the complement of its register.
set run_n [pin_net [find_inst {rx_run$_DFF_P_}] QN]
set flop_master SDFHx1_ASAP7_75t_L
set new_flops {}

# A flop whose D is given, returning its QN net. Clock and scan come later.
proc flop {name d} {
  global flop_master new_flops
  set qn [new_net]
  set inst [new_cell $flop_master $name [list D $d QN $qn]]
  lappend new_flops $inst
  return $qn
}

# Buffered copies of run_n, one for each group of new loads
proc run_copy {} {
  global run_n
  return [gate BUFx4_ASAP7_75t_R [list A $run_n]]
}

# Late row: the 63 bits of AFE minus tail, plain
for {set bit 0} {$bit < 63} {incr bit} {
  set source [pin_net [find_inst [bit_name u_recombine.afe_minus_tail $bit {$_DFF_P_}]] QN]
  set loads [functional_loads $source]
  set late [flop [bit_name row_late $bit {$_DFF_P_}] [gate INVx1_ASAP7_75t_R [list A $source]]]
  move_loads $loads $late
}

# Late valid and block start, cleared in reset like their sources
set run_control [run_copy]
foreach {source_name late_name} {
  {u_recombine.cycle_valid$_SDFF_PN0_} {row_valid_late$_SDFF_PN0_}
  {u_recombine.block_start$_SDFF_PN0_} {block_start_late$_SDFF_PN0_}
} {
  set source [pin_net [find_inst $source_name] QN]
  set loads [functional_loads $source]
  set late [flop $late_name [gate NOR2x1_ASAP7_75t_R [list A $source B $run_control]]]
  move_loads $loads $late
}

# Late block tag. Synthesis merged the tag register with the request data
# bits 2:0, which other logic reads too, so only the first tag stage of
# the decimator moves to the late tag.
for {set bit 0} {$bit < 3} {incr bit} {
  set source [pin_net [find_inst [bit_name u_lane_regs.write_data $bit {$_SDFF_PN0_}]] QN]
  set late [flop [bit_name block_tag_late $bit {$_SDFF_PN0_}] \
              [gate NOR2x1_ASAP7_75t_R [list A $source B $run_control]]]
  set stage [find_inst [bit_name u_decimate.tag_delay $bit {$_SDFF_PN0_}]]
  move_loads [list [$stage findITerm D]] [gate NOR2x1_ASAP7_75t_R [list A $late B $run_control]]
}

# window_shift: loaded from request data bits 8:6 by a lane_ctrl write,
# cleared in reset
set write_n [pin_net [find_inst {u_lane_regs.ctrl_write$_SDFF_PN0_}] QN]
set write [gate INVx1_ASAP7_75t_R [list A $write_n]]
set shift_n {}
set shift_next {}
for {set bit 0} {$bit < 3} {incr bit} {
  set data_n [pin_net [find_inst [bit_name u_lane_regs.write_data [expr {$bit + 6}] {$_SDFF_PN0_}]] QN]
  set hold_net [new_net]
  set chosen_n [gate AO22x1_ASAP7_75t_R [list A1 $write A2 $data_n B1 $write_n B2 $hold_net]]
  set next [gate NOR2x1_ASAP7_75t_R [list A $chosen_n B $run_control]]
  lappend shift_next $next
  set qn [flop [bit_name u_lane_regs.window_shift $bit {$_SDFF_PP0_}] $next]
  # The flop's output is its own hold input
  foreach iterm [$hold_net getITerms] {
    $iterm disconnect
    $iterm connect $qn
  }
  odb::dbNet_destroy $hold_net
  lappend shift_n $qn
}

# lane_ctrl read-back: a read of lane_ctrl loads the shift into response
# bits 8:6, which the released logic leaves at 0 for that address. Each
# bit's final gate is an OA21, (A1 | A2) & B, and synthesis folded the
# address's zero into B, so the term joins both A2 and B:
# (A1 | A2 | T) & (B | T) = (A1 | A2) & B | T. An OR after the OA21 missed
# setup by 3 ps on the tap-read path into A1.
set valid_n [pin_net [find_inst {u_lane_regs.request_valid$_SDFF_PN0_}] QN]
set hit_n [pin_net [find_inst {u_lane_regs.ctrl_hit$_SDFF_PN0_}] QN]
set status_n [pin_net [find_inst {u_lane_regs.status_hit$_SDFF_PN0_}] QN]
set read [pin_net [find_inst {u_lane_regs.request_write$_SDFF_PN0_}] QN]
# The RTL gives lane_status the last word when both hit flags are set, so
# the term is off then too, and the response matches in every state
set ctrl_read_n [gate NAND3x1_ASAP7_75t_R [list A $read B $status_n C \
                   [gate NOR3x1_ASAP7_75t_R [list A $valid_n B $hit_n C $run_control]]]]
for {set bit 0} {$bit < 3} {incr bit} {
  set response [find_inst [bit_name u_lane_regs.response_data [expr {$bit + 6}] {$_SDFFE_PN0P_}]]
  set final ""
  foreach iterm [[[$response findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set final [$iterm getInst]
    }
  }
  if {$final eq "" || ![string match OA21x* [[$final getMaster] getName]]} {
    utl::error FLW 1112 "Response bit [expr {$bit + 6}] is not driven by an OA21"
  }
  set loaded [gate NOR2x1_ASAP7_75t_R [list A $ctrl_read_n B [lindex $shift_n $bit]]]
  foreach pin {A2 B} {
    set branch_pin [$final findITerm $pin]
    move_loads [list $branch_pin] [gate OR2x2_ASAP7_75t_R [list A [$branch_pin getNet] B $loaded]]
  }
}

# Window select, one-hot over the delay 3 + window_shift (0 to 6),
# registered from the value that window_shift loads; the unused code -4
# acts as -3. Each select flop holds its select line, as the RTL's
# register does, and its inverted output is buffered for each pair.
set s0 [lindex $shift_next 0]
set s1 [lindex $shift_next 1]
set s2 [lindex $shift_next 2]
set n0 [gate INVx1_ASAP7_75t_R [list A $s0]]
set n1 [gate INVx1_ASAP7_75t_R [list A $s1]]
set n2 [gate INVx1_ASAP7_75t_R [list A $s2]]
set selects_next [list \
  [gate NOR2x1_ASAP7_75t_R [list A $n2 B $s1]] \
  [gate NOR3x1_ASAP7_75t_R [list A $n2 B $n1 C $s0]] \
  [gate NOR3x1_ASAP7_75t_R [list A $n2 B $n1 C $n0]] \
  [gate NOR3x1_ASAP7_75t_R [list A $s2 B $s1 C $s0]] \
  [gate NOR3x1_ASAP7_75t_R [list A $s2 B $s1 C $n0]] \
  [gate NOR3x1_ASAP7_75t_R [list A $s2 B $n1 C $s0]] \
  [gate NOR3x1_ASAP7_75t_R [list A $s2 B $n1 C $n0]]]
set selects_n {}
for {set delay 0} {$delay < 7} {incr delay} {
  lappend selects_n [flop [bit_name u_symbol_window.select $delay {$_DFF_P_}] [lindex $selects_next $delay]]
}

# Symbol history, two TX words, cleared in reset; all nets complemented
# like the read register's outputs
set symbols_n {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend symbols_n [pin_net [find_inst [bit_name u_tx_fifo.u_fifo.read_data [expr {$bit + 28}] {$_SDFF_PP0_}]] QN]
}
set previous_n {}
set earlier_n {}
for {set pair 0} {$pair < 4} {incr pair} {
  set run_pair [run_copy]
  for {set index 0} {$index < 12} {incr index} {
    set bit [expr {12 * $pair + $index}]
    lappend previous_n [flop [bit_name u_symbol_window.previous $bit {$_SDFF_PN0_}] \
                          [gate NOR2x1_ASAP7_75t_R [list A [lindex $symbols_n $bit] B $run_pair]]]
  }
  for {set index 0} {$index < 12} {incr index} {
    set bit [expr {12 * $pair + $index}]
    lappend earlier_n [flop [bit_name u_symbol_window.earlier $bit {$_SDFF_PN0_}] \
                         [gate NOR2x1_ASAP7_75t_R [list A [lindex $previous_n $bit] B $run_pair]]]
  }
}

# Window: entry d of a pair (0 newest) is entry d + delay of its nine
# newest symbols, bit b = 12 pair + 4 (2 - d) + j. The RTL's AND-OR over
# the selects is formed in the complement, as the AND over every delay of
# (not selected or not set), so that it matches in every state of the
# selects, not only one-hot ones: an AND-OR of the complements, which a
# first version used, differs when no select is set.
proc source_bit {pair entry j} {
  global symbols_n previous_n earlier_n
  set word [expr {$entry / 3}]
  set bit [expr {12 * $pair + 4 * (2 - $entry % 3) + $j}]
  return [lindex [lindex [list $symbols_n $previous_n $earlier_n] $word] $bit]
}

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_selects {}
  foreach select_n $selects_n {
    lappend pair_selects [gate BUFx2_ASAP7_75t_R [list A $select_n]]
  }
  for {set index 0} {$index < 12} {incr index} {
    set bit [expr {12 * $pair + $index}]
    set entry [expr {2 - $index / 4}]
    set j [expr {$index % 4}]
    set inputs {}
    for {set delay 0} {$delay < 7} {incr delay} {
      lappend inputs [lindex $pair_selects $delay] [source_bit $pair [expr {$entry + $delay}] $j]
    }
    set low [gate OA222x2_ASAP7_75t_R [list A1 [lindex $inputs 0] A2 [lindex $inputs 1] \
               B1 [lindex $inputs 2] B2 [lindex $inputs 3] C1 [lindex $inputs 4] C2 [lindex $inputs 5]]]
    set high [gate OA222x2_ASAP7_75t_R [list A1 [lindex $inputs 6] A2 [lindex $inputs 7] \
                B1 [lindex $inputs 8] B2 [lindex $inputs 9] C1 [lindex $inputs 10] C2 [lindex $inputs 11]]]
    set window [gate OA211x2_ASAP7_75t_R [list A1 [lindex $inputs 12] A2 [lindex $inputs 13] B $low C $high]]
    # The read register keeps its scan successor and its own history
    # flop; the FIR's loads move to the window
    set source [lindex $symbols_n $bit]
    set loads {}
    foreach iterm [functional_loads $source] {
      set name [[$iterm getInst] getName]
      if {![string match eco_* $name] && ![string match u_symbol_window.* $name]} {
        lappend loads $iterm
      }
    }
    move_loads $loads $window
  }
}
utl::info FLW 1106 "[llength $added] cells added, [llength $new_flops] of them flops"
lappend report "cells added: [llength $added], flops [llength $new_flops]"

foreach inst $added {
  set new_cell([$inst getName]) 1
}

# Supplies of the new cells
global_connect

# Starting places: each new cell at the mean of the pins it connects to,
# placed cells first, then new ones as they settle
proc place_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [pin_center $other] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    place_mean $inst
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 1107 "[$inst getName] connects to no placed cell"
  }
}

# Clock and scan: each new flop takes the clock net of the nearest rx
# flop whose leaf still has room, and enters that flop's chain just in
# front of it. A leaf takes no more sinks than the fullest leaf of the
# released tree (27): in a first run the nearest flops put 63 sinks on one
# leaf, whose clock slew then missed 60 ps at TT.
set rx_flops {}
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  if {[info exists new_cell([$inst getName])]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set leaf [[$clock getNet] getName]
  if {![string match clknet_leaf_*rx_clk* $leaf]} {
    continue
  }
  dict incr leaf_sinks $leaf
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [pin_center $clock] x y
    lappend rx_flops [list $inst $x $y $leaf]
  }
}
set leaf_limit [tcl::mathfunc::max {*}[dict values $leaf_sinks]]
utl::info FLW 1108 "[llength $rx_flops] rx flops to take clock and scan from, leaves of at most $leaf_limit sinks"

set scan_enables [dict create]
set clock_nets {}
foreach inst $new_flops {
  set location [$inst getLocation]
  set x [lindex $location 0]
  set y [lindex $location 1]
  set best ""
  set best_distance -1
  foreach entry $rx_flops {
    lassign $entry other other_x other_y leaf
    if {[dict get $leaf_sinks $leaf] >= $leaf_limit} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $other
      set best_leaf $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1114 "No rx leaf has room for [$inst getName]"
  }
  dict incr leaf_sinks $best_leaf
  set clock [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  set successor_scan [$best findITerm SI]
  set chain [$successor_scan getNet]
  [$inst findITerm SI] connect $chain
  $successor_scan disconnect
  $successor_scan connect [[$inst findITerm QN] getNet]
  dict lappend scan_enables [[[$best findITerm SE] getNet] getName] $inst
  lappend clock_nets $clock
}
set clock_nets [lsort -unique $clock_nets]

# Scan enable: the new flops on one scan-enable net hang on a buffer of
# their own, so that the net gains one load. Taking the net itself put up
# to 400 ps of slew on the released flops beside them.
dict for {name flops} $scan_enables {
  set enable [gate BUFx4_ASAP7_75t_R [list A [$block findNet $name]]]
  foreach inst $flops {
    [$inst findITerm SE] connect $enable
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    place_mean $inst
  }
  set new_cell([$inst getName]) 1
}
global_connect
utl::info FLW 1109 "[llength $new_flops] flops on [llength $clock_nets] rx leaf nets"
lappend report "new flops on [llength $clock_nets] leaf nets of the rx tree, each in front of its nearest rx flop in the scan chain"

# Room: the fill cells go, and the new cells are legalised with every
# start cell locked
set fill_masters $::env(FILL_CELLS)
set fill_before 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_before
  }
}

proc legalise_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# From here on only the ECO's cells may be sized or moved
foreach inst [$block getInsts] {
  if {![info exists new_cell([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
legalise_new_cells

# Repair of the new nets on placement estimates, the others keeping their
# extracted routes. The start cells cannot be touched, so repair sizes the
# new cells and adds buffers only.
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
slack_line placed
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
slack_line repaired
legalise_new_cells

# Fill back into the sites left free
filler_placement $fill_masters
check_placement -verbose
set fill_after 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    incr fill_after
  }
}
lappend report "fill cells: $fill_before removed, $fill_after placed back"

# Routing. Every signal and clock net is routed again from the ECO's
# placement, with the global and detailed routing settings of the lane's
# flow. Incremental routing was tried first and did not converge: with the
# changed nets alone routed again, the third detailed pass still had 1,505
# violations, most of them shorts between the new flops' pins and other
# nets' M2 wires that the router had no guides to move, and giving those
# nets new guides made it route every net again anyway.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed_nets
  }
}
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 5
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 5} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  incr antenna_passes
}
set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {![design_is_routed]} {
  utl::error FLW 1111 "The window ECO left unrouted nets"
}

set cells_added [expr {[llength [$block getInsts]] - $start_count - $fill_after + $fill_before}]
lappend report "nets routed again: $routed_nets (the detailed router's log gives the wire length)"
lappend report "detailed routing violations: $violations"
lappend report "logic cells added: $cells_added"

# The start cells were untouchable for this session only
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set stream [open $::env(ECO_REPORT) w]
puts $stream "Window ECO on $::env(ECO_INPUT)"
puts $stream [join $report \n]
close $stream
write_db $::env(ECO_OUTPUT)
