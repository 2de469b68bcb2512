# rx port registers in the channels, beside the pins of their lanes
# The registers are every top-level sink of a lane's rx clock, whose driver
# is that lane's clock mux. Each one takes the free sites nearest the x of
# the lane pin that it drives or reads, in the channel rows closest to its
# lane, and stays there.

source $::env(TOP_FLOW)/util.tcl
set block [ord::get_db_block]
set channel_y0 [[[$block findInst u_lane1] getBBox] yMax]
set channel_y1 [[[$block findInst u_lane0] getBBox] yMin]

# Free sites of the channel rows, one list per row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1} {
    lappend rows $row
  }
}
set occupied [dict create]
foreach row $rows {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set sites [lrepeat [$row getSiteCount] 0]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set taken [$inst getBBox]
    if {[$taken yMin] >= [$box yMax] || [$taken yMax] <= [$box yMin] \
        || [$taken xMin] >= [$box xMax] || [$taken xMax] <= [$box xMin]} {
      continue
    }
    set first [expr {max(0, ([$taken xMin] - [$box xMin]) / $site)}]
    set last [expr {min([$row getSiteCount], ([$taken xMax] - [$box xMin] + $site - 1) / $site) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      lset sites $index 1
    }
  }
  dict set occupied $row $sites
}

# First free run of sites nearest a site, within a reach
proc free_run {sites width target reach} {
  set count [llength $sites]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach start [list [expr {$target - $step}] [expr {$target + $step}]] {
      if {$start < 0 || $start + $width > $count} {
        continue
      }
      if {[lsearch -exact [lrange $sites $start [expr {$start + $width - 1}]] 1] < 0} {
        return $start
      }
    }
  }
  return -1
}

foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  set clock_pin [$inst findITerm rx_clk]
  set mux [pin_driver $clock_pin]

  # Target x of each register: its lane pin, or the middle of the lane's
  # channel-edge pins for registers that meet no pin
  set pin_x [dict create]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![regexp {^(rx_|afe_|cancel_)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend xs $x
    foreach other [[$iterm getNet] getITerms] {
      dict set pin_x [[$other getInst] getName] $x
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set registers {}
  foreach iterm [[$clock_pin getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink ne $inst && $sink ne $mux && [$iterm isInputSignal]} {
      set x [expr {[dict exists $pin_x [$sink getName]] ? [dict get $pin_x [$sink getName]] : $middle}]
      lappend registers [list $sink $x]
    }
  }

  # Rows from the lane's own edge of the channel inwards
  set near_rows [lsort -command [list apply {{north a b} {
    set ya [[$a getBBox] yMin]
    set yb [[$b getBBox] yMin]
    expr {$north ? $yb - $ya : $ya - $yb}
  }} [expr {[$inst getOrient] in {MX R180}}]] $rows]

  foreach item [lsort -integer -index 1 $registers] {
    lassign $item register x
    set width [[$register getMaster] getWidth]
    set done 0
    foreach row $near_rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set sites [dict get $occupied $row]
      set start [free_run $sites [expr {($width + $site - 1) / $site}] [expr {($x - [$box xMin]) / $site}] 400]
      if {$start < 0} {
        continue
      }
      for {set index $start} {$index < $start + ($width + $site - 1) / $site} {incr index} {
        lset sites $index 1
      }
      dict set occupied $row $sites
      $register setOrient [$row getOrient]
      $register setLocation [expr {[$box xMin] + $start * $site}] [$box yMin]
      $register setPlacementStatus FIRM
      set done 1
      break
    }
    if {!$done} {
      utl::error FLW 927 "No room in the channel for [$register getName]"
    }
  }
  utl::info FLW 928 "u_lane$lane: [llength $registers] rx registers placed in the channel"
}
