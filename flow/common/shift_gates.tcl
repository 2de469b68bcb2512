# Clock gates in shift: scan_en held at its buffers' loads, not its port
#
# With scan_en held at 1 on its port, OpenSTA disables the clock gates'
# unconditional CLK to GCLK arc, and the conditional arc that stays carries
# the falling edge alone, so every flop behind a gate goes untimed. A gate
# is open in shift either way, so the constant moves from the port onto
# every other pin that scan_en reaches through buffers, and the gates' SE
# pins are left free. Source after the shift SDC.
set shift_nets [list [get_nets scan_en]]
set shift_held {}
set shift_gates {}
while {[llength $shift_nets] > 0} {
  set net [lindex $shift_nets 0]
  set shift_nets [lrange $shift_nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master]} {
      lappend shift_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    } elseif {[string match ICG* $master]} {
      lappend shift_gates $pin
    } else {
      lappend shift_held $pin
    }
  }
}
if {[llength $shift_gates] > 0 && [sta::pin_sim_logic_value [lindex $shift_gates 0]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $shift_held
  puts "shift_gates: scan_en held at 1 on [llength $shift_held] pins, [llength $shift_gates] clock gate SE pins left free"
}
