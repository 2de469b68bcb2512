# Lane scan flops, swapped in the synthesized database before any SDC is
# read. Constraints that name a flop would lose it when its instance is
# replaced, and write_sdc then prints them as blanket exceptions.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(COMMON_FLOW)/scan.tcl

read_db $::env(RESULTS_DIR)/1_synth.odb

set sync_paths [scan_module_paths $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil \
  $::env(DESIGN_NAME) {enc_sync enc_reset_sync}]
if { [llength $sync_paths] == 0 } {
  error "scan: no enc_sync or enc_reset_sync instance in the lane"
}
scan_swap_flops $sync_paths scan_en $::env(REPORTS_DIR)/scan_flops.txt

write_db $::env(RESULTS_DIR)/1_synth.odb
