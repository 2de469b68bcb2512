#!/usr/bin/env python3
"""Targets of the plan that signoff does not measure, for one level."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"

# Targets
UTILIZATION = {"enc_lane": 58.0, "enc_top": 52.0}
UTILIZATION_TOLERANCE = 0.5  # a whole-percent figure, rounded, as the floorplan check
CHANNEL_MAX_UM = 10.0
KEEP_OUT_UM = (40.0, 30.0)
SLVT_MAX_PCT = 32.0
HOLD_BUFFER_MAX_PCT = 8.0
LANE_SKEW_MAX_PS = 80.0
TX_SKEW_MAX_PS = 100.0
RX_INSERTION_MAX_PS = 350.0
TX_INSERTION_MAX_PS = 595.0

# Stages, newest first; the clock tree exists from 4_cts on
STAGES = ["6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "3_place", "3_5_place_dp",
          "3_4_place_resized", "3_3_place_gp", "2_floorplan"]
TREE_STAGES = STAGES[:STAGES.index("4_cts") + 1]

# Instances that repair_timing -hold inserts are named hold<N> by the resizer
HOLD_BUFFER = r"(^|/)hold[0-9]+$"

STRUCTURE_TCL = r"""
read_db {odb}
set block [ord::get_db_block]
proc um {{value}} {{ return [ord::dbu_to_microns $value] }}
proc area {{master}} {{ return [expr {{[um [$master getWidth]] * [um [$master getHeight]]}}] }}

set core [$block getCoreArea]
set free [expr {{([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - [um [$core yMin]])}}]
set used 0.0
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set lanes {{}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set name [$master getName]
  if {{$name eq "enc_lane"}} {{
    lappend lanes $inst
    continue
  }}
  if {{$name eq "fakeregfile_32x46"}} {{
    set used [expr {{$used + [area $master]}}]
    continue
  }}
  if {{![$master isCore] || [$master isFiller]}} {{
    continue
  }}
  set used [expr {{$used + [area $master]}}]
  if {{[regexp {{^(TAPCELL|FILLER|DECAP)}} $name]}} {{
    continue
  }}
  incr cells
  set cell_area [expr {{$cell_area + [area $master]}}]
  if {{[string match *_ASAP7_75t_SL $name]}} {{
    incr slvt
  }}
  if {{[regexp {{{hold}}} [$inst getName]]}} {{
    incr hold_count
    set hold_area [expr {{$hold_area + [area $master]}}]
  }}
}}

# The top's share leaves out the lanes and the keep-out, as the floorplan check does
set die [$block getDieArea]
set middle [expr {{([um [$die xMin]] + [um [$die xMax]]) / 2.0}}]
set boxes {{}}
foreach inst $lanes {{
  set box [$inst getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
}}
set keep_out [list [expr {{$middle - {keep_width} / 2.0}}] [um [$die yMin]] [expr {{$middle + {keep_width} / 2.0}}] [expr {{[um [$die yMin]] + {keep_depth}}}]]
set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]
set cy1 [um [$core yMax]]
foreach box [concat $boxes [expr {{[llength $lanes] ? [list $keep_out] : {{}}}}]] {{
  lassign $box x0 y0 x1 y1
  set w [expr {{max(0.0, min($x1, $cx1) - max($x0, $cx0))}}]
  set h [expr {{max(0.0, min($y1, $cy1) - max($y0, $cy0))}}]
  set free [expr {{$free - $w * $h}}]
}}

puts "FIGURE utilization_pct [expr {{100.0 * $used / $free}}]"
puts "FIGURE cells $cells"
puts "FIGURE slvt_pct [expr {{$cells ? 100.0 * $slvt / $cells : 0}}]"
puts "FIGURE hold_buffers $hold_count"
puts "FIGURE hold_buffer_pct [expr {{$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0}}]"

# Channels: the gap between the two lanes on each side
foreach side {{west east}} {{
  set pair {{}}
  foreach box $boxes {{
    lassign $box x0 y0 x1 y1 name
    if {{($side eq "west") == (($x0 + $x1) / 2.0 < $middle)}} {{
      lappend pair $box
    }}
  }}
  if {{[llength $pair] == 2}} {{
    set pair [lsort -real -index 1 $pair]
    set gap [expr {{[lindex $pair 1 1] - [lindex $pair 0 3]}}]
    puts "FIGURE channel_${{side}}_um $gap"
  }}
}}
"""

TIMING_TCL = r"""
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {odb}
{parasitics}

# Timing is read only once the tree is built, so port budgets follow it
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source {shift_gates}

set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {{[llength $paths] > 0}} {{
  puts "FIGURE hold_ps [get_property [lindex $paths 0] slack]"
}}
report_checks -path_delay min -group_path_count 3 -digits 1

foreach clock {{{clocks}}} {{
  set times {{}}
  foreach pin [all_registers -clock $clock -clock_pins] {{
    if {{[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]}} {{
      continue
    }}
    set arrival [get_property $pin arrival_max_rise]
    if {{[string is double -strict $arrival]}} {{
      lappend times $arrival
    }}
  }}
  if {{[llength $times] > 0}} {{
    set low [tcl::mathfunc::min {{*}}$times]
    set high [tcl::mathfunc::max {{*}}$times]
    puts "FIGURE ${{clock}}_skew_ps [expr {{$high - $low}}]"
    puts "FIGURE ${{clock}}_insertion_ps $high"
  }}
}}
"""


# Library releases as the flow's platform reads them
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}


def corner_libs(tag):
    libs = []
    for vt in ("L", "R", "SL"):
        for group, release in RELEASES.items():
            libs.append(LIB_DIR / f"asap7sc7p5t_{group}_{vt}VT_{tag}_nldm_{release}.lib.gz")
        libs.append(LIB_DIR / f"asap7sc7p5t_SEQ_{vt}VT_{tag}_nldm_220123.lib")
    libs.append(LIB_DIR / "fakeregfile_32x46.lib")
    return libs


def run_session(script_text, work, name, timeout):
    script = work / f"{name}.tcl"
    script.write_text(script_text)
    log = work / f"{name}.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    figures = {}
    for line in log.read_text().splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if result.returncode != 0:
        return None, f"openroad exited {result.returncode} (see {log})"
    return figures, ""


class Table:
    def __init__(self, level):
        self.level = level
        self.rows = []

    def add(self, key, limit, value, ok, note=""):
        """value None means not measured, which fails."""
        if value is None:
            state = "not measured"
        else:
            state = "met" if ok else "MISSED"
        self.rows.append((key, limit, value, state, note))

    def show(self):
        print(f"{'target':<28} {'limit':<16} {'measured':>10}  {'result':<13} note")
        for key, limit, value, state, note in self.rows:
            shown = "-" if value is None else f"{value:.1f}"
            print(f"{key:<28} {limit:<16} {shown:>10}  {state:<13} {note}")

    def pending_rows(self):
        lines = []
        for key, limit, value, state, note in self.rows:
            if state == "met":
                continue
            figure = "not measured" if value is None else f"{value:.1f} against {limit}"
            lines.append(f"{self.level}-{key}  {figure}" + (f"; {note}" if note else ""))
        return lines

    def close(self):
        met = sum(1 for row in self.rows if row[3] == "met")
        missed = sum(1 for row in self.rows if row[3] == "MISSED")
        unmeasured = sum(1 for row in self.rows if row[3] == "not measured")
        verdict = "PASS" if met == len(self.rows) else "FAIL"
        print(f"targets {self.level}: {verdict} ({met} met, {missed} missed, {unmeasured} not measured)")
        return 0 if verdict == "PASS" else 1


def latest_stage(results, wanted):
    if wanted != "auto":
        path = results / f"{wanted}.odb"
        return (wanted, path) if path.is_file() else (wanted, None)
    # A stage older than the synthesized database was left by an earlier run
    synthesized = results / "1_synth.odb"
    since = synthesized.stat().st_mtime if synthesized.is_file() else 0
    for stage in STAGES:
        path = results / f"{stage}.odb"
        if path.is_file() and path.stat().st_mtime >= since:
            return stage, path
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["enc_lane", "enc_top"])
    parser.add_argument("--results", help="the level's ORFS results folder")
    parser.add_argument("--stage", default="auto", help="database stage, default the newest")
    parser.add_argument("--flat", help="figures written by scripts/flat_timing.tcl at the slow corner (top)")
    parser.add_argument("--lane-views", default=str(ROOT / "build" / "lane" / "views"))
    parser.add_argument("--pending", help="write the rows that are not met here, as signoff/pending rows")
    parser.add_argument("--trial-timing", action="store_true",
                        help="time a database without a clock tree too, to try the sessions; such figures never pass")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "targets"))
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()

    level = args.level
    short = "lane" if level == "enc_lane" else "top"
    results = Path(args.results or ROOT / "build" / short / "results" / "asap7" / level / "base")
    work = Path(args.out) / level
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    table = Table(level)

    if shutil.which("openroad") is None:
        print("targets: openroad is not on PATH")
        return 1
    stage, odb = latest_stage(results, args.stage)
    if odb is None:
        print(f"targets: no database in {results}")
        table.add("database", "exists", None, False, f"no {args.stage} database in {results}")
        table.show()
        return table.close()
    has_tree = stage in TREE_STAGES
    print(f"targets {level}: {odb} (stage {stage}, clock tree {'yes' if has_tree else 'no'})")

    # Structure
    structure, error = run_session(STRUCTURE_TCL.format(odb=odb, hold=HOLD_BUFFER, keep_width=KEEP_OUT_UM[0],
                                                        keep_depth=KEEP_OUT_UM[1]), work, "structure", args.timeout)
    structure = structure or {}
    target = UTILIZATION[level]
    value = structure.get("utilization_pct")
    table.add("utilization", f"{target:g} +/- {UTILIZATION_TOLERANCE:g} %", value,
              value is not None and abs(value - target) <= UTILIZATION_TOLERANCE, error)
    if level == "enc_top":
        for side in ("west", "east"):
            value = structure.get(f"channel_{side}_um")
            table.add(f"channel_{side}", f"<= {CHANNEL_MAX_UM:g} um", value,
                      value is not None and 0 < value <= CHANNEL_MAX_UM, error or ("" if value is not None else "lanes not found"))
    value = structure.get("slvt_pct")
    table.add("slvt_share", f"<= {SLVT_MAX_PCT:g} % of cells", value,
              value is not None and value <= SLVT_MAX_PCT, error or f"{int(structure.get('cells', 0))} cells of the level")
    value = structure.get("hold_buffer_pct") if has_tree else None
    note = f"{int(structure.get('hold_buffers', 0))} hold<N> instances" if has_tree else "hold repair runs from 4_cts on"
    table.add("hold_buffer_area", f"< {HOLD_BUFFER_MAX_PCT:g} % of cells", value,
              value is not None and value < HOLD_BUFFER_MAX_PCT, error or note)

    # Timing sessions: the lane's own clocks at SS, hold at TT in both modes
    spef = results / "6_final.spef"
    if spef.is_file():
        parasitics = f"read_spef {spef}"
    else:
        parasitics = f"source {FLOW_HOME}/platforms/asap7/setRC.tcl\nestimate_parasitics -placement"
    timed = has_tree or args.trial_timing
    trial_note = "" if has_tree else "trial on a database without a clock tree"
    lane_libs = {}
    if level == "enc_top":
        for corner in ("slow", "typical"):
            lane_libs[corner] = Path(args.lane_views) / f"enc_lane_{corner}.lib"

    def timing(corner, mode, clocks):
        if not timed:
            return {}, "no clock tree before 4_cts"
        libs = corner_libs({"slow": "SS", "typical": "TT"}[corner])
        if level == "enc_top":
            if not lane_libs[corner].is_file():
                return {}, f"no lane view {lane_libs[corner]}"
            libs.append(lane_libs[corner])
        missing = [str(lib) for lib in libs if not lib.is_file()]
        if missing:
            return {}, f"missing {missing[0]}"
        sdc = ROOT / "constraints" / f"{level}.{mode}.sdc"
        text = TIMING_TCL.format(libs=" ".join(map(str, libs)), odb=odb, parasitics=parasitics, sdc=sdc,
                                 clocks=" ".join(clocks), shift_gates=ROOT / "flow" / "common" / "shift_gates.tcl")
        figures, error = run_session(text, work, f"{corner}_{mode}", args.timeout)
        return figures or {}, error or trial_note

    if level == "enc_lane":
        figures, note = timing("slow", "func", ["tx_clk", "rx_clk"])
        for clock in ("tx_clk", "rx_clk"):
            value = figures.get(f"{clock}_skew_ps")
            table.add(f"{clock}_skew", f"<= {LANE_SKEW_MAX_PS:g} ps", value,
                      has_tree and value is not None and value <= LANE_SKEW_MAX_PS, note or "SS, within the lane")
    else:
        flat = {}
        note = "no flat timing figures"
        if args.flat and Path(args.flat).is_file():
            for line in Path(args.flat).read_text().splitlines():
                name, _, value = line.partition(" ")
                flat[name] = value
            note = "" if flat.get("clock_tree") == "1" else "flat timing ran without a clock tree"
            if flat.get("parasitics") != "SPEF" and not note:
                note = "flat timing without parasitics"
        usable = flat.get("clock_tree") == "1"

        def flat_value(name):
            return float(flat[name]) if usable and name in flat else None

        value = flat_value("tx_clk_skew_ps")
        table.add("tx_clk_skew", f"<= {TX_SKEW_MAX_PS:g} ps", value,
                  value is not None and value <= TX_SKEW_MAX_PS, note or "flat, SS, across the hierarchy")
        value = flat_value("tx_clk_insertion_lane_ps")
        table.add("tx_clk_insertion", f"<= {TX_INSERTION_MAX_PS:g} ps", value,
                  value is not None and value <= TX_INSERTION_MAX_PS, note or "flat, SS, to lane flops")
        for lane in range(4):
            value = flat_value(f"rx_clk{lane}_skew_ps")
            table.add(f"rx_clk{lane}_skew", f"<= {LANE_SKEW_MAX_PS:g} ps", value,
                      value is not None and value <= LANE_SKEW_MAX_PS, note or "flat, SS, lane and port registers")
            value = flat_value(f"rx_clk{lane}_insertion_ps")
            table.add(f"rx_clk{lane}_insertion", f"<= {RX_INSERTION_MAX_PS:g} ps", value,
                      value is not None and value <= RX_INSERTION_MAX_PS, note or "flat, SS")

    for mode in ("func", "shift"):
        clocks = []
        figures, note = timing("typical", mode, clocks)
        value = figures.get("hold_ps")
        table.add(f"hold_tt_{mode}", ">= 0 ps", value, has_tree and value is not None and value >= 0,
                  note or f"TT, {'SPEF' if spef.is_file() else 'placement estimate'}")

    table.show()
    if args.pending:
        Path(args.pending).write_text("".join(line + "\n" for line in table.pending_rows()))
        print(f"targets: {len(table.pending_rows())} rows written to {args.pending}")
    return table.close()


if __name__ == "__main__":
    sys.exit(main())
