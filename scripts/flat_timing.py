#!/usr/bin/env python3
"""Runs scripts/flat_timing.tcl at every corner and mode on the die's netlists."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "flat_timing.tcl"
SESSIONS = [("slow", "func"), ("slow", "shift"), ("typical", "func"), ("typical", "shift"),
            ("fast", "func"), ("fast", "shift")]
TREE_STAGES = ("4_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_final")


def fail(message):
    print(f"flat_timing: {message}")
    sys.exit(1)


def netlist_of(odb, out_dir, name, timeout):
    """A Verilog netlist of a database, or the file itself if it is one."""
    path = Path(odb)
    if not path.is_file():
        fail(f"{path} is missing")
    synthesized = path.parent / "1_synth.odb"
    if synthesized.is_file() and path.stat().st_mtime < synthesized.stat().st_mtime:
        fail(f"{path} is older than {synthesized}, so it was left by an earlier run")
    if path.suffix == ".v":
        return path
    netlist = out_dir / f"{name}.v"
    script = out_dir / f"{name}_write.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
    with open(out_dir / f"{name}_write.log", "w") as log:
        code = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                              stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    if code != 0 or not netlist.is_file():
        fail(f"openroad could not write {netlist} (see {out_dir}/{name}_write.log)")
    return netlist


def session(corner, mode, settings, out_dir, timeout):
    name = f"{corner}_{mode}"
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_FIGURES=str(out_dir / f"{name}.txt"), **settings)
    log = out_dir / f"{name}.log"
    try:
        with open(log, "w") as stream:
            code = subprocess.run(["sta", "-no_splash", "-exit", str(TCL)], stdout=stream,
                                  stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {timeout} s"
    text = log.read_text()
    if code != 0 or "FLAT DONE" not in text:
        reason = re.findall(r"^FLAT FAIL: (.*)$", text, re.M)
        return name, None, reason[0] if reason else f"sta exited {code} (see {log})"
    figures = dict(re.findall(r"^FLAT (\S+)\s+(\S+)$", text, re.M))
    return name, figures, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's database or netlist")
    parser.add_argument("--lane", required=True, help="the lane's database or netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-spef")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "flat"))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("FLOW_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if shutil.which("sta") is None or shutil.which("openroad") is None:
        fail("sta or openroad is not on PATH")
    out_dir = Path(args.out)
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    # Inputs: a stage from 4_cts on has a clock tree
    stages = [Path(args.top).stem, Path(args.lane).stem]
    clock_tree = all(stage in TREE_STAGES for stage in stages)
    settings = {"FLAT_CLOCK_TREE": "1" if clock_tree else "0"}
    if bool(args.top_spef) != bool(args.lane_spef):
        fail("give the SPEF of both levels or of neither")
    for spef in (args.top_spef, args.lane_spef):
        if spef and not Path(spef).is_file():
            fail(f"{spef} is missing")
    if args.top_spef:
        settings.update(FLAT_TOP_SPEF=str(Path(args.top_spef).resolve()),
                        FLAT_LANE_SPEF=str(Path(args.lane_spef).resolve()))
    with ThreadPoolExecutor(max_workers=2) as pool:
        top_job = pool.submit(netlist_of, args.top, out_dir, "top", args.timeout)
        lane_job = pool.submit(netlist_of, args.lane, out_dir, "lane", args.timeout)
        settings.update(FLAT_TOP_NETLIST=str(top_job.result()), FLAT_LANE_NETLIST=str(lane_job.result()))

    print(f"flat_timing: top {args.top}")
    print(f"flat_timing: lane {args.lane}")
    print(f"flat_timing: parasitics {'SPEF' if args.top_spef else 'none'}, "
          f"clock tree {'yes' if clock_tree else 'no (stages ' + ', '.join(stages) + ')'}")

    # One corner and mode per session
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        done = list(pool.map(lambda item: session(*item, settings, out_dir, args.timeout), SESSIONS))

    problems = []
    print(f"{'session':<15} {'figure':<28} {'value':>10}")
    for name, figures, error in done:
        if figures is None:
            print(f"{name:<15} {'-':<28} {'-':>10}  FAIL {error}")
            problems.append(f"{name}: {error}")
            continue
        for figure, value in figures.items():
            mark = ""
            if figure.startswith(("setup_", "hold_")) and float(value) < 0:
                mark = "  VIOLATED"
                problems.append(f"{figure} {value} ps")
            print(f"{name:<15} {figure:<28} {value:>10}{mark}")
    if (out_dir / "slow_func.txt").is_file():
        shutil.copy(out_dir / "slow_func.txt", out_dir / "figures.txt")
    if not args.top_spef:
        problems.append("no parasitics, so the figures are estimates")
    if not clock_tree:
        problems.append("no clock tree, so the clocks were ideal")
    for problem in problems:
        print(f"flat_timing: {problem}")
    print(f"flat_timing: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
