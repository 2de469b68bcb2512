# Clock gates to SLVT x2 before the tree is built
#
# The RTL instantiates every clock gate as ICGx1_ASAP7_75t_R
# (rtl/common/enc_clock_gate.sv). The tree builder balances the flops
# that no gate drives against the gated ones, so a gate's delay adds to
# the insertion of the whole domain. With the nine rx gates of release 1.3 (25 in the lane) the
# rx insertion at SS came to 233.8 ps after the tree (trial pt-8, lane-16's
# tree settings), and 217.6 ps with the gates as ICGx2_ASAP7_75t_SL (pt-9),
# against lane-16's 211.9 ps without them. The function is the same cell's.

set new_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
if { $new_master == "NULL" } {
  error "clock_gate_vt: ICGx2_ASAP7_75t_SL is not in the libraries"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "ICGx1_ASAP7_75t_R" } {
    if { ![$inst swapMaster $new_master] } {
      error "clock_gate_vt: [$inst getName] could not take ICGx2_ASAP7_75t_SL"
    }
    incr swapped
  }
}
if { $swapped == 0 } {
  error "clock_gate_vt: no ICGx1_ASAP7_75t_R clock gate found"
}
puts "clock_gate_vt: $swapped clock gates to ICGx2_ASAP7_75t_SL"
