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
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# Sign-off runs write their netlist as layout/final.v
TREE_STAGES = ("4_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_final", "final")


def fail(message):
    print(f"flat_timing: {message}")
    sys.exit(1)


def current(path):
    """Stops on a missing file, or on one that a later synthesis left behind."""
    if not path.is_file():
        fail(f"{path} is missing")
    synthesized = path.parent / "1_synth.odb"
    if synthesized.is_file() and path.stat().st_mtime < synthesized.stat().st_mtime:
        fail(f"{path} is older than {synthesized}, so it was left by an earlier run")
    return path


def database_of(top):
    """The top's database: the file itself, or the database of the same name beside a netlist."""
    path = Path(top)
    if path.suffix == ".v":
        path = path.with_suffix(".odb")
        if not path.is_file():
            fail(f"{path} is missing; the top's port budgets are resolved on its database")
    return current(path).resolve()


def netlist_of(odb, out_dir, name, timeout):
    """A Verilog netlist of a database, or the file itself if it is one."""
    path = current(Path(odb))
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


def corner_spef(pattern, corner):
    """A SPEF path, where {corner} stands for SS, TT or FF."""
    return pattern.replace("{corner}", CORNER_TAGS[corner])


def run_step(command, environment, log, timeout):
    """Runs one step of a session; gives its output, and an error if it did not finish."""
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "", f"timed out after {timeout} s"
    text = log.read_text()
    if code != 0 or "FLAT DONE" not in text:
        reason = re.findall(r"^FLAT FAIL: (.*)$", text, re.M)
        return text, reason[0] if reason else f"{command[0]} exited {code} (see {log})"
    return text, ""


def session(corner, mode, settings, spefs, out_dir, timeout):
    """The top's port budgets on its own database, then the flat timing that reads them."""
    name = f"{corner}_{mode}"
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_FIGURES=str(out_dir / f"{name}.txt"),
                       FLAT_BUDGETS=str(out_dir / f"{name}_budgets.sdc"),
                       FLAT_LANE_LIB=str(Path(settings["FLAT_LANE_VIEWS"]) / f"enc_lane_{corner}.lib"), **settings)
    if spefs:
        environment.update(FLAT_TOP_SPEF=corner_spef(spefs[0], corner),
                           FLAT_LANE_SPEF=corner_spef(spefs[1], corner))
    text, error = run_step(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(TCL)],
                           dict(environment, FLAT_STEP="budgets"), out_dir / f"{name}_budgets.log", timeout)
    if error:
        return name, None, f"port budgets: {error}"
    references = re.findall(r"^FLAT reference (\S+) (\S+)", text, re.M)
    text, error = run_step(["sta", "-no_splash", "-exit", str(TCL)], dict(environment, FLAT_STEP="flat"),
                           out_dir / f"{name}.log", timeout)
    if error:
        return name, None, error
    figures = dict(re.findall(r"^FLAT (\S+)\s+(\S+)$", text, re.M))
    paths = dict(re.findall(r"^PATH (\S+) (.*)$", text, re.M))
    return name, (figures, paths, references), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's database or netlist")
    parser.add_argument("--lane", required=True, help="the lane's database or netlist")
    parser.add_argument("--top-spef", help="the top's SPEF; {corner} in it stands for SS, TT or FF")
    parser.add_argument("--lane-spef", help="the lane's SPEF, read once for each lane; {corner} as for the top")
    parser.add_argument("--lane-views", default=str(ROOT / "build" / "lane" / "views"),
                        help="folder with the lane's enc_lane_CORNER.lib, which stand for the lanes at the top")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"),
                        help="folder with enc_top.MODE.sdc and enc_lane.MODE.sdc")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "flat"))
    parser.add_argument("--only", help="sessions to run, such as slow_shift,fast_func; default all six")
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
    sessions = SESSIONS
    if args.only:
        sessions = [item for item in SESSIONS if f"{item[0]}_{item[1]}" in args.only.split(",")]
        if len(sessions) != len(args.only.split(",")):
            fail(f"--only {args.only} names a session that is none of "
                 + ", ".join(f"{corner}_{mode}" for corner, mode in SESSIONS))
    constraints = Path(args.constraints).resolve()
    for mode in sorted({mode for _, mode in sessions}):
        for level in ("enc_top", "enc_lane"):
            if not (constraints / f"{level}.{mode}.sdc").is_file():
                fail(f"{constraints / f'{level}.{mode}.sdc'} is missing")
    lane_views = Path(args.lane_views).resolve()
    for corner in sorted({corner for corner, _ in sessions}):
        if not (lane_views / f"enc_lane_{corner}.lib").is_file():
            fail(f"{lane_views / f'enc_lane_{corner}.lib'} is missing")
    settings = {"FLAT_CLOCK_TREE": "1" if clock_tree else "0", "FLAT_CONSTRAINTS": str(constraints),
                "FLAT_LANE_VIEWS": str(lane_views), "FLAT_TOP_DB": str(database_of(args.top))}
    if bool(args.top_spef) != bool(args.lane_spef):
        fail("give the SPEF of both levels or of neither")
    spefs = ()
    if args.top_spef:
        spefs = (str(Path(args.top_spef).resolve()), str(Path(args.lane_spef).resolve()))
        for pattern in spefs:
            for corner in sorted({corner for corner, _ in sessions}):
                if not Path(corner_spef(pattern, corner)).is_file():
                    fail(f"{corner_spef(pattern, corner)} is missing")
    with ThreadPoolExecutor(max_workers=2) as pool:
        top_job = pool.submit(netlist_of, args.top, out_dir, "top", args.timeout)
        lane_job = pool.submit(netlist_of, args.lane, out_dir, "lane", args.timeout)
        settings.update(FLAT_TOP_NETLIST=str(top_job.result()), FLAT_LANE_NETLIST=str(lane_job.result()))

    print(f"flat_timing: top {args.top}")
    print(f"flat_timing: lane {args.lane}")
    print(f"flat_timing: parasitics {' and '.join(spefs) if spefs else 'none'}, "
          f"clock tree {'yes' if clock_tree else 'no (stages ' + ', '.join(stages) + ')'}")
    print(f"flat_timing: constraints {constraints}, port budgets resolved on {settings['FLAT_TOP_DB']} "
          f"with {lane_views}")

    # One corner and mode per session
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        done = list(pool.map(lambda item: session(*item, settings, spefs, out_dir, args.timeout), sessions))

    problems = []
    print(f"{'session':<15} {'figure':<28} {'value':>10}")
    for name, found, error in done:
        if found is None:
            print(f"{name:<15} {'-':<28} {'-':>10}  FAIL {error}")
            problems.append(f"{name}: {error}")
            continue
        for figure, value in found[0].items():
            mark = ""
            if figure.startswith(("setup_", "hold_", "lanes_")) and float(value) < 0:
                mark = "  VIOLATED"
                if not figure.startswith("lanes_"):
                    problems.append(f"{figure} {value} ps")
            print(f"{name:<15} {figure:<28} {value:>10}{mark}")

    # Figures of every session in one file, then the worst paths by mode and corner
    finished = {name: found for name, found, _ in done if found is not None}
    lines = [f"{figure} {value}" for figures, _, _ in finished.values() for figure, value in figures.items()]
    lines += [f"parasitics {'SPEF' if spefs else 'none'}", f"clock_tree {'1' if clock_tree else '0'}"]
    (out_dir / "figures.txt").write_text("".join(line + "\n" for line in lines))
    rows = [f"{'mode':<6} {'corner':<7} {'check':<6} {'scope':<6} {'slack_ps':>9}  worst path"]
    for mode in ("func", "shift"):
        for corner, tag in CORNER_TAGS.items():
            if f"{corner}_{mode}" not in finished:
                continue
            figures, paths, _ = finished[f"{corner}_{mode}"]
            for check in ("setup", "hold"):
                for scope, prefix in (("die", ""), ("lanes", "lanes_")):
                    key = f"{prefix}{check}_{corner}_{mode}"
                    rows.append(f"{mode:<6} {tag:<7} {check:<6} {scope:<6} {figures.get(key + '_ps', '-'):>9}  "
                                f"{paths.get(key, '-')}")
    rows += ["", f"{'mode':<6} {'corner':<7} {'clock':<9} port budget reference"]
    for mode in ("func", "shift"):
        for corner, tag in CORNER_TAGS.items():
            for clock, pin in finished.get(f"{corner}_{mode}", ({}, {}, []))[2]:
                rows.append(f"{mode:<6} {tag:<7} {clock:<9} {pin}")
    (out_dir / "timing.txt").write_text("".join(row + "\n" for row in rows))
    print("\n".join(rows))
    if not spefs:
        problems.append("no parasitics, so the figures are estimates")
    if not clock_tree:
        problems.append("no clock tree, so the clocks were ideal")
    for problem in problems:
        print(f"flat_timing: {problem}")
    print(f"flat_timing: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
