# Power grid of enc_top

source $::env(TOP_FLOW)/util.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own rows, under an M8 and M9 mesh that
# covers the whole die but the keep-out
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0

# Default via arrays above M5 break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their grid ends in M6 pins, and M7 stubs join them to the mesh
define_pdn_grid -name lanes -macro -cells enc_lane -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Register files: M4 pins under the M5 straps
define_pdn_grid -name rams -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}
