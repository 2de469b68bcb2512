#!/usr/bin/env python3
"""Hold-buffer area and worst hold at TT of each level, from its final database and SPEF."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from targets import HOLD_BUFFER_MAX_PCT, corner_libs  # noqa: E402

TCL = ROOT / "scripts" / "hold_report.tcl"
LEVELS = ("enc_lane", "enc_top")
MODES = ("func", "shift")
HOLD_MIN_PS = 0.0


def build_results(level):
    short = "lane" if level == "enc_lane" else "top"
    return ROOT / "build" / short / "results" / "asap7" / level / "base"


def session(level, mode, inputs, out_dir, sdc_dir, timeout):
    """Runs one level in one mode; gives the figures it printed, and an error if it did not finish."""
    name = f"{level}_{mode}"
    environment = dict(os.environ, HOLD_MODE=mode, HOLD_ODB=str(inputs["odb"]), HOLD_SPEF=str(inputs["spef"]),
                       HOLD_SDC=str(inputs["sdc"][mode]), HOLD_LIBS=" ".join(map(str, inputs["libs"])),
                       HOLD_AREA="1" if mode == "func" else "0")
    if sdc_dir:
        (sdc_dir / level).mkdir(parents=True, exist_ok=True)
        environment["HOLD_SDC_OUT"] = str(sdc_dir / level / f"{level}.{mode}.sdc")
    log = out_dir / f"{name}.log"
    try:
        with open(log, "w") as stream:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(TCL)],
                                  stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return name, {"lines": []}, f"timed out after {timeout} s"
    text = log.read_text()
    found = {"lines": text.splitlines()}
    for line in found["lines"]:
        match = re.match(r"HOLD FIGURE (\S+) (\S+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if code != 0 or "HOLD DONE" not in text:
        reason = re.findall(r"^HOLD FAIL: (.*)$", text, re.M)
        return name, found, reason[0] if reason else f"openroad exited {code} (see {log})"
    return name, found, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    for level in LEVELS:
        short = level.split("_")[1]
        parser.add_argument(f"--{short}-odb", help=f"final database of {level}")
        parser.add_argument(f"--{short}-spef", help="SPEF of that database, default its 6_final.spef")
    parser.add_argument("--lane-views", default=str(ROOT / "build" / "lane" / "views"),
                        help="the lane's timing views, which time the lanes at the top")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--out", default=str(ROOT / "build" / "hold_report"))
    parser.add_argument("--write-sdc", help="also write each mode's SDC as read on the database, as DIR/LEVEL/LEVEL.MODE.sdc")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()

    out_dir = Path(args.out)
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    rows = []
    errors = {}
    plan = {}

    # Inputs of each level; a missing one fails that level's rows
    for level in args.levels:
        short = level.split("_")[1]
        odb = Path(getattr(args, f"{short}_odb") or build_results(level) / "6_final.odb")
        spef = Path(getattr(args, f"{short}_spef") or odb.parent / "6_final.spef")
        libs = corner_libs("TT")
        if level == "enc_top":
            libs.append(Path(args.lane_views) / "enc_lane_typical.lib")
        sdc = {mode: Path(args.constraints) / f"{level}.{mode}.sdc" for mode in MODES}
        missing = [path for path in [odb, spef, *libs, *sdc.values()] if not path.is_file()]
        if shutil.which("openroad") is None:
            errors[level] = "openroad is not on PATH"
        elif missing:
            errors[level] = f"{missing[0]} is missing"
        else:
            plan[level] = {"odb": odb, "spef": spef, "libs": libs, "sdc": sdc}
        print(f"hold_report {level}: {odb}, SPEF {spef}")

    # One session for each level and mode, at TT
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sdc_dir = Path(args.write_sdc) if args.write_sdc else None
        futures = [pool.submit(session, level, mode, inputs, out_dir, sdc_dir, args.timeout)
                   for level, inputs in plan.items() for mode in MODES]
        for future in futures:
            name, found, error = future.result()
            results[name] = (found, error)

    for level in args.levels:
        failure = errors.get(level)
        func, func_error = results.get(f"{level}_func", ({}, failure))
        area_note = func_error
        share = None
        if "cell_area_um2" in func and "hold_buffer_area_um2" in func:
            share = 100.0 * func["hold_buffer_area_um2"] / func["cell_area_um2"]
            area_note = (f"{int(func['hold_buffers'])} hold<N> buffers in {func['hold_buffer_area_um2']:.1f} of "
                         f"{func['cell_area_um2']:.1f} um2; {int(func['other_hold_names'])} other instances "
                         f"named hold* left out")
        rows.append((level, "hold_buffer_area", f"< {HOLD_BUFFER_MAX_PCT:g} % of cells", share,
                     share is not None and share < HOLD_BUFFER_MAX_PCT, area_note))
        for mode in MODES:
            found, error = results.get(f"{level}_{mode}", ({}, failure))
            value = None if error else found.get("hold_ps")
            note = error or "the session printed no hold figure"
            if value is not None:
                path = next((line[len("HOLD PATH "):] for line in found["lines"] if line.startswith("HOLD PATH ")), "")
                note = f"{int(found.get('hold_violations', 0))} endpoints below 0; worst {path}"
                unclocked = int(found.get("unclocked_registers", -1))
                if unclocked != 0:
                    first = next((line.split()[-1] for line in found["lines"] if line.startswith("HOLD UNCLOCKED ")), "")
                    note = (f"{unclocked} flops get no rising clock edge ({first} first), so their paths are "
                            f"untimed; {value:.2f} ps over the rest")
                    value = None
            rows.append((level, f"hold_tt_{mode}", f">= {HOLD_MIN_PS:g} ps", value,
                         value is not None and value >= HOLD_MIN_PS, note))

    lines = [f"{'level':<9} {'figure':<17} {'limit':<16} {'measured':>9}  {'result':<13} note"]
    for level, key, limit, value, ok, note in rows:
        shown = "-" if value is None else f"{value:.2f}"
        state = "not computed" if value is None else ("met" if ok else "MISSED")
        lines.append(f"{level:<9} {key:<17} {limit:<16} {shown:>9}  {state:<13} {note}")
    met = sum(1 for row in rows if row[3] is not None and row[4])
    missed = sum(1 for row in rows if row[3] is not None and not row[4])
    unknown = sum(1 for row in rows if row[3] is None)
    verdict = "PASS" if met == len(rows) else "FAIL"
    lines.append(f"hold_report: {verdict} ({met} met, {missed} missed, {unknown} not computed)")

    # Masters of the counted buffers and the shift budgets' reference, for the record
    for level in args.levels:
        found, _ = results.get(f"{level}_func", ({}, ""))
        for line in found.get("lines", []):
            match = re.match(r"HOLD (MASTER|OTHER) (.*)$", line)
            if match:
                lines.append(f"{level} {match.group(1).lower()} {match.group(2)}")
        found, _ = results.get(f"{level}_shift", ({}, ""))
        for line in found.get("lines", []):
            match = re.match(r"HOLD REFERENCE (.*)$", line)
            if match:
                lines.append(f"{level} shift reference {match.group(1)}")

    text = "\n".join(lines) + "\n"
    (out_dir / "hold_report.txt").write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
