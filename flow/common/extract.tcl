# Extracted parasitics of a routed database, for the ECO
#
# Reads EXTRACT_INPUT, extracts it with the kit's rules and writes
# EXTRACT_SPEF. The database is not written: extract_parasitics drops the
# detailed router's patches from the database it runs on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_INPUT) $::env(EXTRACT_INPUT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
