# Input port nets keep their port buffer alone during hold repair
#
# The hold repair after the second global route of top-17 put a BUFx2 on
# four AFE input nets ahead of their port buffers, at the channel end of
# the pin's 68 um crossing of a lane. The port then drove that crossing
# into the new buffer, six pins read up to 429 ps of slew at SS against
# the 320 ps limit, and with a port as the driver the routed ECO had no
# cell to swap. An input port net whose one load is a buffer is therefore
# held (dont_touch) while hold is repaired, so that the delay goes behind
# the port buffer, on a net that a cell drives.

# Holds the nets and returns them
proc hold_port_nets {} {
  set block [ord::get_db_block]
  set held {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
      continue
    }
    if {![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  utl::info FLW 1030 "[llength $held] input port nets held during hold repair"
  return $held
}

# Frees the nets again, and stops if the repair changed one of them
proc release_port_nets {held} {
  foreach net $held {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 \
        || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      utl::error FLW 1031 "Hold repair changed the held port net [$net getName]"
    }
    $net setDoNotTouch 0
  }
}
