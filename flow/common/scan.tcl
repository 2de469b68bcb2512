# Scan flops and chains by odb, for ASAP7 (DFFHQN to SDFH)

# Instance paths of every instance of the named modules, from the RTLIL that
# synthesis writes before flattening. Paths use '/', as OpenROAD names them.
proc scan_module_paths { rtlil top modules } {
  set cells [dict create]
  set stream [open $rtlil r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^module (\S+)} $line -> module] } {
      set module [string trimleft $module "\\"]
      dict set cells $module {}
    } elseif { [regexp {^  cell (\S+) (\S+)} $line -> type name] } {
      dict lappend cells $module [list $type [string trimleft $name "\\"]]
    }
  }
  close $stream

  set paths {}
  set pending [list [list $top ""]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item module prefix
    if { ![dict exists $cells $module] } {
      continue
    }
    foreach cell [dict get $cells $module] {
      lassign $cell type name
      set path [expr { $prefix eq "" ? $name : "$prefix/$name" }]
      if { [lsearch -exact $modules [scan_base_module $type]] >= 0 } {
        lappend paths $path
      } else {
        lappend pending [list [string trimleft $type "\\"] $path]
      }
    }
  }
  return $paths
}

# enc_sync from \enc_sync, $paramod\enc_sync\WIDTH=3 or \enc_sync$enc_lane.u_sync
proc scan_base_module { type } {
  regsub {^\$paramod(\$[0-9a-f]+)?} $type "" type
  foreach part [split $type "\\"] {
    if { $part ne "" } {
      return [lindex [split $part "$"] 0]
    }
  }
  return ""
}

# Flat synthesis joins the levels of a name with '.', hierarchical synthesis
# with '/', and odb escapes brackets, so both sides are compared without them.
proc scan_under_path { name paths } {
  set name [string map {\\ "" / .} $name]
  foreach path $paths {
    if { [string first "[string map {/ .} $path]." $name] == 0 } {
      return 1
    }
  }
  return 0
}

# Replace every DFFHQNx<n> outside the excluded instance paths by SDFHx<n> of
# the same Vt. SE goes to the enable port, SI stays open until stitching.
proc scan_swap_flops { excluded_paths enable_port report } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if { $enable_net eq "NULL" } {
    error "scan: port $enable_port has no net"
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
      continue
    }
    set name [$inst getName]
    if { [scan_under_path $name $excluded_paths] } {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master eq "NULL" } {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  # The RTL names every synchronizer stage sync_stage<n>: cross-check
  foreach inst [$block getInsts] {
    if { [string match *sync_stage* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
      error "scan: synchronizer stage [$inst getName] lies outside the excluded instances"
    }
  }

  set stream [open $report w]
  puts $stream "scan flops: $swapped"
  puts $stream "synchronizer flops kept out of the chains: [llength $kept]"
  foreach name [lsort $kept] {
    puts $stream "  $name"
  }
  close $stream
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"
  return $swapped
}

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates
proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        lappend inputs $term
      }
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set inputs [list [$inst findITerm CLK]]
    }
    if { [llength $inputs] != 1 } {
      error "scan: clock of [[$iterm getInst] getName] passes [$inst getName], which is no buffer or gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: clock of [[$iterm getInst] getName] is more than 64 cells deep"
}

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Split flops into equal bands by y, from north to south, each sorted along
# x: all westward, or alternately westward and eastward
proc scan_bands { flops count alternate } {
  set by_y {}
  foreach inst $flops {
    lassign [scan_location $inst] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -integer -decreasing -index 2 $by_y]
  set total [llength $by_y]
  set bands {}
  set westward 1
  for { set band 0 } { $band < $count } { incr band } {
    set first [expr { $band * $total / $count }]
    set last [expr { ($band + 1) * $total / $count - 1 }]
    set members [lrange $by_y $first $last]
    if { $westward } {
      set members [lsort -integer -decreasing -index 1 $members]
    } else {
      set members [lsort -integer -increasing -index 1 $members]
    }
    set order {}
    foreach member $members {
      lappend order [lindex $member 0]
    }
    lappend bands $order
    if { $alternate } {
      set westward [expr { !$westward }]
    }
  }
  return $bands
}

proc scan_connect_si { inst net } {
  set si [$inst findITerm SI]
  if { [$si getNet] ne "NULL" } {
    $si disconnect
  }
  $si connect $net
}

proc scan_output_net { inst name } {
  set net [[$inst findITerm QN] getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Free a port's net from its tie cell and return a net for the port
proc scan_release_output { bterm } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if { $net ne "NULL" } {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        lappend drivers [$term getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
      foreach inst $drivers {
        if { [string match TIE* [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $net
    }
  }
}

# Stitch all SDFH flops into chains scan_in[k] to scan_out[k]. Each chain
# takes an equal share of the flops of the first clock port (near the pins),
# then a lockup latch on that flop's clock, then an equal share of the rest.
# A clock port's share is cut into bands by y, taken westward and back east,
# so that every chain starts and ends near the east edge.
proc scan_stitch_chains { chains in_bus out_bus first_clock lockup_master report } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_master [$db findMaster $lockup_master]
  if { $latch_master eq "NULL" } {
    error "scan: no master $lockup_master"
  }

  set domains [dict create]
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set port [scan_clock_port [$inst findITerm CLK]]
      if { $port eq "" } {
        error "scan: no clock port reaches [$inst getName]"
      }
      dict lappend domains $port $inst
    }
  }
  set first {}
  if { [dict exists $domains $first_clock] } {
    set first [dict get $domains $first_clock]
    dict unset domains $first_clock
  }
  if { [dict size $domains] > 1 } {
    error "scan: flops on more than two clock ports: [dict keys $domains] and $first_clock"
  }
  set second {}
  set second_clock ""
  if { [dict size $domains] == 1 } {
    set second_clock [lindex [dict keys $domains] 0]
    set second [dict get $domains $second_clock]
  }

  set first_bands [scan_bands $first $chains 0]
  set second_bands [scan_bands $second [expr { 2 * $chains }] 1]

  set stream [open $report w]
  puts $stream "chain  $first_clock  $second_clock  lockup  length"
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set head [lindex $first_bands $chain]
    set tail [concat [lindex $second_bands [expr { 2 * $chain }]] \
      [lindex $second_bands [expr { 2 * $chain + 1 }]]]

    set in_bterm [$block findBTerm "$in_bus\[$chain\]"]
    set out_bterm [$block findBTerm "$out_bus\[$chain\]"]
    if { $in_bterm eq "NULL" || $out_bterm eq "NULL" } {
      error "scan: no port $in_bus\[$chain\] or $out_bus\[$chain\]"
    }
    set net [$in_bterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "${in_bus}_$chain"]
      $in_bterm connect $net
    }

    set previous ""
    foreach inst $head {
      scan_connect_si $inst $net
      set net [scan_output_net $inst "scan_${chain}_[incr serial]"]
      set previous $inst
    }

    set lockups 0
    if { [llength $head] > 0 && [llength $tail] > 0 } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      lassign [scan_location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }

    foreach inst $tail {
      scan_connect_si $inst $net
      set net [scan_output_net $inst "scan_${chain}_[incr serial]"]
    }

    scan_release_output $out_bterm
    $out_bterm connect $net
    puts $stream [format "%5d  %6d  %6d  %6d  %6d" $chain [llength $head] [llength $tail] \
      $lockups [expr { [llength $head] + [llength $tail] }]]
  }
  close $stream
  puts "scan: [llength $first] $first_clock and [llength $second] $second_clock flops in $chains chains"
}
