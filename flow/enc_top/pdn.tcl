# Power grid of enc_top

source $::env(TOP_FLOW)/util.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh
# Each pitch holds one VDD and one VSS strap. M8 and M9 carry power only, so
# their straps stand at the densest pitch that 1.6 um and 0.8 um allow.
set mesh_width 1.6
set mesh_spacing 0.8
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0

# M6 straps stand clear of the die's north and south edges
# At a fixed offset from the south edge, a VSS and a VDD strap of top-15
# lay within 0.7 um of the north edge, under the M7 port pins there, and
# its detailed router stopped at 261 violations on M6, V6 and M7 along that
# edge. The straps are therefore centred on the core, which leaves as much
# room at either edge (2.9 um on a core 141.48 um high), and the nearest
# M7 pins are at least that far from any M6 supply shape.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_edge 2.0
set core [[ord::get_db_block] getCoreArea]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set m6_count [expr {int(($core_height - $m6_pair - 2 * $m6_edge) / $m6_pitch)}]
set m6_gap [expr {0.004 * floor(($core_height - $m6_pair - $m6_count * $m6_pitch) / 0.008)}]
# pdngen's offset is the first strap's centre line
set m6_offset [expr {$m6_gap + $m6_width / 2}]
utl::info FLW 904 [format "M6 straps: %d pitches, %.3f um from the core's south and north edges" \
  $m6_count $m6_gap]

# Rows and column straps
# Each rail meets an M5 strap through a single-cut V2 to V4 stack, which is
# the largest resistance below M7, so M5 runs at half the M6 pitch.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0

# Default via arrays above M5 break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
# The top routes on M7 over a lane, so the stubs there are as sparse as the
# lane's drop allows. Their V6 arrays are the lane's feed points. The stubs
# are centred on the lane, so that its pins' ends are fed alike in every copy.
set stub_pitch 7.2
set stub_width 0.544
set stub_spacing 0.2
set stub_pair [expr {2 * $stub_width + $stub_spacing}]
set lane_width [microns [[[ord::get_db] findMaster enc_lane] getWidth]]
set stub_count [expr {int(($lane_width - $stub_pair) / $stub_pitch) + 1}]
set stub_offset [expr {0.002 * round(($lane_width - $stub_pair - ($stub_count - 1) * $stub_pitch) / 0.004)}]

define_pdn_grid -name lanes -macro -cells enc_lane -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid lanes -layer M7 -width $stub_width -spacing $stub_spacing -pitch $stub_pitch -offset $stub_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Register files
# The supply pins are M4 bars across the whole macro, 1.536 um apart. Dense
# M5 straps cross each bar many times, and M6 and M7 over the macro carry
# the current up to the mesh. The halo is small so that the column's
# straps end close to a macro.
define_pdn_grid -name rams -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.16 -pitch 0.56 -offset 0.2
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.3
add_pdn_stripe -grid rams -layer M7 -width 0.544 -spacing 0.2 -pitch 2.4 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rams -layers {M7 M8}
