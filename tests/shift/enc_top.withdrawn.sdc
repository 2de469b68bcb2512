# Hold cut on the functional inputs, as it stood before sign-off refused it.
# Appended to the top's shift SDC, it must fail for want of a claim.
set functional_inputs [get_ports {tx_ref_data[*] mgmt_in_data[*] mgmt_in_valid mgmt_out_ready}]
set_false_path -hold -from $functional_inputs -to [get_pins {*/D}]
