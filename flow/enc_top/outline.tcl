# Die outline of enc_top from the synthesized areas

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Targets and margins
set utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]
set keepout_width 40.0
set keepout_depth 30.0
set channel_min 7.0
set channel_max 10.0
set strip_min 13.0

# The netlist already has its scan flops. Port buffers, the clock trees,
# timing and hold repair grow the top's own cells after synthesis: in run
# top-25 its routed cells and taps came to 1.175 times the synthesized
# cell area (52.57% of the top's area, for 51.9% expected at 1.160).
set growth 1.176

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]

# Lanes and memories
set lane_master [[ord::get_db] findMaster enc_lane]
set ram_master [[ord::get_db] findMaster fakeregfile_32x46]
if {$lane_master eq "NULL" || $ram_master eq "NULL"} {
  utl::error FLW 910 "enc_lane or fakeregfile_32x46 is missing from the netlist"
}
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_rows [expr {round($lane_height / $row_height)}]
if {abs($lane_rows * $row_height - $lane_height) > 1e-6 || $lane_rows % 2} {
  utl::error FLW 911 "Lane height $lane_height um is not an even number of rows"
}

set cell_area 0.0
set ram_area 0.0
set rams 0
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$master eq $lane_master} {
    incr lanes
  } elseif {$master eq $ram_master} {
    incr rams
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$lanes != 4 || $rams != 6} {
  utl::error FLW 912 "Expected 4 lanes and 6 register files, found $lanes and $rams"
}

# Track phases of the lane's signal pins
# A mirrored lane keeps its pins on the top's tracks only where twice the
# lane's size plus the channel (or the column) is a whole number of track
# pitches from twice the track offset.
initialize_floorplan -die_area {0 0 400 200} -core_area {0 0 400 200} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set phases [dict create]
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set axis y
      } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set axis x
      }
      if {($centre - $origin) % $step} {
        utl::error FLW 913 "Lane pin [$mterm getName] is off the [$layer getName] tracks"
      }
      dict set phases "$axis [$layer getName]" [list $origin $step]
    }
  }
}
proc on_tracks {phases axis span} {
  dict for {key phase} $phases {
    lassign $phase origin step
    if {[lindex $key 0] eq $axis && ($span - 2 * $origin) % $step} {
      return 0
    }
  }
  return 1
}

# Channel: the fewest even rows from channel_min that keep the north lanes
# on rows and tracks
set channel_rows [expr {2 * int(ceil($channel_min / $row_height / 2))}]
while {![on_tracks $phases y [expr {2 * [$lane_master getHeight] + $channel_rows * [$site getHeight]}]]} {
  incr channel_rows 2
  if {$channel_rows * $row_height > $channel_max} {
    utl::error FLW 914 "No channel up to $channel_max um keeps the mirrored lanes on tracks"
  }
}
set channel_height [expr {$channel_rows * $row_height}]

# The top owns the column, less the keep-out, and both channels
set die_height [expr {2 * $lane_height + $channel_height}]
set top_area [expr {($growth * $cell_area + $ram_area) / $utilization}]
set keepout_area [expr {$keepout_width * $keepout_depth}]
set channel_area [expr {2 * $lane_width * $channel_height}]
set column_util [expr {($top_area + $keepout_area - $channel_area) / $die_height}]

# The strips beside the keep-out hold the tx clock mux and the tx reset
# synchronizers. Tapcell put taps on rows there down to 2.6 um long, so
# taps do not bound them.
set column_strips [expr {$keepout_width + 2 * $strip_min}]
set column_width [expr {max($column_util, $column_strips)}]

# Column: whole sites, with the east lanes on tracks
set site_width [$site getWidth]
set column_sites [expr {int(ceil($column_width * $dbu / $site_width))}]
set limit [expr {$column_sites + 200}]
while {![on_tracks $phases x [expr {2 * [$lane_master getWidth] + $column_sites * $site_width}]]} {
  incr column_sites
  if {$column_sites > $limit} {
    utl::error FLW 915 "No column keeps the east lanes on tracks"
  }
}
set column_width [expr {$column_sites * [microns $site_width]}]
set die_width [expr {2 * $lane_width + $column_width}]
set util_placed [expr {($growth * $cell_area + $ram_area) \
  / ($column_width * $die_height - $keepout_area + $channel_area)}]

set lines {}
lappend lines "Outline of enc_top"
lappend lines ""
lappend lines [format "lane                 %8.3f x %.3f um (%d rows)" \
  $lane_width $lane_height $lane_rows]
lappend lines [format "channel height       %8.3f um (%d rows)" $channel_height $channel_rows]
lappend lines [format "top cells            %8.1f um2 synthesized, x %.3f routed" $cell_area $growth]
lappend lines [format "register files       %8.1f um2 (%d)" $ram_area $rams]
lappend lines [format "top area at %.0f%%     %8.1f um2" [expr {100 * $utilization}] $top_area]
lappend lines [format "column for area      %8.3f um" $column_util]
lappend lines [format "column for strips    %8.3f um" $column_strips]
lappend lines [format "column               %8.3f um" $column_width]
lappend lines [format "die                  %8.3f x %.3f um, aspect %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}]]
lappend lines [format "top utilization      %8.1f%% expected when routed" [expr {100 * $util_placed}]]
lappend lines [format "die area             %8.1f um2" [expr {$die_width * $die_height}]]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

set outline [open $::env(WORK_HOME)/outline.mk w]
puts $outline "# Generated by flow/enc_top/outline.tcl from 1_synth.odb"
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $outline [format "export CORE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $outline
