# Timing view of a hardened block for one corner, and its LEF

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
if { [llength $::env(CORNERS)] != 1 } {
  error "abstract: load exactly one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The level's view constraints, which leave out set_driving_cell because
# write_timing_model would count it into every arc. scan_en stays free, so
# that one set of views carries the scan paths for both modes.
set design_stage [lindex [find_sdc_file $stage.odb] 0]
if { $design_stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

if { $design_stage >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif { $design_stage >= 3 } {
  estimate_parasitics -placement
}
if { $design_stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
set folder $::env(ABSTRACT_DIR)
file mkdir $folder
write_timing_model -library_name ${name}_$view_corner -cell_name $name \
  $folder/${name}_$view_corner.lib
if { [env_var_equals ABSTRACT_LEF 1] } {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
