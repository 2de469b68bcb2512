# Before the tree: root buffers at the muxes, macro clock pins off

set block [ord::get_db_block]

# Root buffer
# The AO22 mux of tx_clk would drive the root net itself, whose first
# buffer the tree builder puts near the middle of the sinks (163 ps of mux
# delay at SS). A BUFx12 beside the mux drives the net instead. The rx
# muxes keep their light loads, the lane pin and one buffer, because every
# ps there counts against the rx insertion limit.
set net [[[$block findInst u_lane0] findITerm tx_clk] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_output $iterm
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_root_tx_clk]
$buffer setLocation {*}[[$mux_output getInst] getLocation]
$buffer setPlacementStatus PLACED
set input_net [odb::dbNet_create $block clock_root_tx_clk_in]
$input_net setSigType CLOCK
$mux_output disconnect
$mux_output connect $input_net
[$buffer findITerm A] connect $input_net
[$buffer findITerm Y] connect $net

# The rx muxes take LVT, because the lane's own tree leaves the top little
# of the rx insertion limit. Function and footprint are those of the RVT
# cell that the RTL names.
foreach lane {0 1 2 3} {
  set net [[[$block findInst u_lane$lane] findITerm rx_clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
    }
  }
}

# Macro clock pins
# The tree builder would put both kinds of macro on a macro tree of their
# own, with the register files early and the lanes late. cts_balance.tcl
# hangs the register files on leaves of the register tree, and drives the
# lanes from branches of their own that allow for the lane's insertion.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { set names {rclk wclk} }
    enc_lane { set names {tx_clk rx_clk} }
    default { continue }
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 962 "[$inst getName]/$name has no clock net"
    }
    lappend ::detached_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 963 "[llength $::detached_clock_pins] macro clock pins taken off their nets"
estimate_parasitics -placement
