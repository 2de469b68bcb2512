# Pins over the slew limit, as the timer reports them into FILE, for the
# ECOs on routed databases (eco.tcl, enc_top/hold_eco.tcl)
proc slew_pins {file} {
  report_check_types -max_slew -violators > $file
  set stream [open $file r]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $stream
  return [lsort -unique $pins]
}
