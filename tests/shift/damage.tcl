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

# The same instance as a plain flop of its Vt, on its D, CLK and QN nets
proc make_plain {block pattern} {
  set inst [find_inst $block $pattern]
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
    # One read register of the tx FIFO back to a plain flop
    make_plain $block {u_tx_fifo.u_fifo.read_data\[0\]*}
  }
  top_plain {
    # One port register of tx_ref_data back to a plain flop
    make_plain $block {u_port_regs/tx_word\[0\]*}
  }
  top_tied {
    # SE of one request register on a tie cell of its own, high as in shift
    # but no longer on scan_en
    set inst [find_inst $block {u_port_regs/request_word\[0\]*}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] shift_damage_tie]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block shift_damage_high]
    [$tie findITerm H] connect $net
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $net
    puts "damage: SE of [$inst getName] now on [$net getName], driven by [$tie getName]"
  }
  top_si {
    # The mgmt_in_valid port takes over the SI of a tx_ref_data port register
    set net [[$block findBTerm mgmt_in_valid] getNet]
    set target [find_inst $block {u_port_regs/tx_word\[2\]*}]
    [$target findITerm SI] disconnect
    [$target findITerm SI] connect $net
    puts "damage: SI of [$target getName] now on [$net getName], the net of port mgmt_in_valid"
  }
  default {
    error "unknown damage $::env(SHIFT_DAMAGE)"
  }
}

write_db $::env(SHIFT_DAMAGED)
