# Damaged copies of a stitched lane or top for the check-shift-paths bad inputs

# Names are compared without odb's escapes
proc find_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# The SI pin that a chain net reaches through repeaters
proc next_scan_input {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend waiting $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] reaches [llength $found] SI pins"
  }
  return [lindex $found 0]
}

# SI pin of the flop at a position of a chain, counted from 1
proc chain_input {block index position} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set step 1} {$step <= $position} {incr step} {
    set iterm [next_scan_input $net]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  return $iterm
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]

switch -- $::env(SHIFT_DAMAGE) {
  si {
    # Stage 2 of the return FIFO's alignment synchronizer takes over the SI
    # of a read register of the tx FIFO
    set stage {}
    foreach inst [$block getInsts] {
      if {[string match u_return_aligned_sync.* [$inst getName]]
          && ![string match *sync_stage1* [$inst getName]]
          && [string match DFF* [[$inst getMaster] getName]]} {
        lappend stage $inst
      }
    }
    if {[llength $stage] != 1} {
      error "expected one second stage, found [llength $stage]"
    }
    set net [[$stage findITerm QN] getNet]
    set target [find_inst $block {u_tx_fifo.u_fifo.read_data\[1\]*}]
    [$target findITerm SI] disconnect
    [$target findITerm SI] connect $net
    puts "damage: SI of [$target getName] now on [$net getName], the QN of [$stage getName]"
  }
  plain {
    # One read register of the tx FIFO back to a plain flop of its Vt
    set inst [find_inst $block {u_tx_fifo.u_fifo.read_data\[0\]*}]
    set name [$inst getName]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
    set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$vt]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block $master $name]
    $plain setLocation {*}$location
    $plain setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
      }
    }
    puts "damage: $name is now [$master getName]"
  }
  top_moved {
    # Flop 100 of chain 17 is taken out of its chain and stitched in after
    # flop 100 of chain 18
    set moved [chain_input $block 17 100]
    set follower [chain_input $block 17 101]
    set host [chain_input $block 18 101]
    set host_net [$host getNet]
    reconnect $follower [$moved getNet]
    $moved disconnect
    reconnect $host [[[$moved getInst] findITerm QN] getNet]
    $moved connect $host_net
    puts "damage: [[$moved getInst] getName] moved from chain 17 to chain 18, ahead of [[$host getInst] getName]"
  }
  top_swapped {
    # Two scan_out pins of one lane trade their nets
    set lane [$block findInst u_lane1]
    set first [$lane findITerm {scan_out[0]}]
    set second [$lane findITerm {scan_out[1]}]
    set first_net [$first getNet]
    reconnect $first [$second getNet]
    reconnect $second $first_net
    puts "damage: u_lane1/scan_out\[0\] and scan_out\[1\] now drive each other's nets"
  }
  unclaimed {
    # An empty block of another name, in the same technology
    set db [ord::get_db]
    odb::dbChip_destroy [$db getChip]
    set chip [odb::dbChip_create $db [$db getTech] enc_spare]
    set block [odb::dbBlock_create $chip enc_spare]
    puts "damage: the database holds the empty block [$block getName] only"
  }
  default {
    error "unknown damage $::env(SHIFT_DAMAGE)"
  }
}

write_db $::env(SHIFT_DAMAGED)
