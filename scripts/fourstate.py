#!/usr/bin/env python3
"""Four-state Icarus run of enc_top after reset, on RTL or netlists."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate" / "enc_fourstate_tb.v"
MACRO_MODEL = ROOT / "tb" / "models" / "fakeregfile_32x46.sv"

# The kit ships RVT models only; LVT and SLVT cells behave the same
KIT_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
VT_SUFFIXES = ["R", "L", "SL"]


def fail(message):
    print(f"fourstate: {message}")
    sys.exit(1)


def kit_cell_models(out_dir):
    """One file with every kit cell in all three Vt flavours.

    The user-defined primitives appear once per kit file; the L and SL
    copies leave them out, since the R copy already defines them.
    """
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = [kit_dir / name for name in KIT_MODELS]
    for source in sources:
        if not source.is_file():
            fail(f"kit model {source} is missing")

    target = Path(out_dir) / "asap7_cells.v"
    newest = max(path.stat().st_mtime for path in sources + [Path(__file__)])
    if target.is_file() and target.stat().st_mtime >= newest:
        return target

    target.parent.mkdir(parents=True, exist_ok=True)
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    parts = []
    for source in sources:
        text = source.read_text()
        # Flop and latch outputs get 50 ps. With zero delay, a flop behind a
        # deeper clock buffer chain sees its edge a delta later and takes the
        # neighbour's new value, which skips bits in a shift register.
        text = re.sub(r"^(\s*)buf \((QN?), int_fwire_(IQN?)\);",
                      r"\1buf #(0.05) (\2, int_fwire_\3);", text, flags=re.M)
        for suffix in VT_SUFFIXES:
            copy = text if suffix == "R" else primitive.sub("", text)
            if suffix != "R":
                copy = copy.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            parts.append(f"// {source.name}, {suffix} flavour\n{copy}\n")
    temporary = target.with_suffix(f".{os.getpid()}.tmp")
    temporary.write_text("".join(parts))
    temporary.replace(target)
    return target


def rtl_files(level, replace):
    files = [ROOT / "rtl" / "common" / "enc_pkg.sv"]
    files += sorted(p for p in (ROOT / "rtl" / "common").glob("*.sv") if p.name != "enc_pkg.sv")
    files += sorted((ROOT / "rtl" / level).glob("*.sv"))
    for original, patched in replace.items():
        matches = [i for i, path in enumerate(files) if path.name == original]
        if not matches:
            fail(f"--replace names {original}, which is no RTL file of {level}")
        files[matches[0]] = Path(patched)
    return files


def run(command, log, timeout):
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="run name, used for its folder")
    parser.add_argument("--top", required=True, help="'rtl' or the top's netlist")
    parser.add_argument("--lane", required=True, help="the lane's netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=PATCHED",
                        help="use PATCHED in place of the top's RTL file FILE")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "fourstate"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    replace = {}
    for item in args.replace:
        original, _, patched = item.partition("=")
        if not patched or not Path(patched).is_file():
            fail(f"--replace {item}: no patched file")
        replace[original] = patched

    # Sources
    if args.top == "rtl":
        top_files = rtl_files("top", replace)
    else:
        if replace:
            fail("--replace applies to RTL only")
        top_files = [Path(args.top)]
    lane_netlist = Path(args.lane)
    for path in top_files + [lane_netlist, BENCH, MACRO_MODEL]:
        if not path.is_file():
            fail(f"{path} is missing")

    out_dir = Path(args.out)
    run_dir = out_dir / args.name
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    cells = kit_cell_models(out_dir)

    # Compile
    image = run_dir / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "enc_fourstate_tb",
               str(BENCH), *map(str, top_files), str(lane_netlist), str(MACRO_MODEL), str(cells)]
    code = run(command, run_dir / "compile.log", args.timeout)
    if code is None:
        fail(f"{args.name}: compile timed out after {args.timeout} s (see {run_dir}/compile.log)")
    if code != 0 or not image.is_file():
        errors = [line for line in (run_dir / "compile.log").read_text().splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(f"  {line}")
        fail(f"{args.name}: compile failed (see {run_dir}/compile.log)")

    # Simulate
    code = run(["vvp", "-n", str(image)], run_dir / "sim.log", args.timeout)
    if code is None:
        fail(f"{args.name}: simulation timed out after {args.timeout} s (see {run_dir}/sim.log)")
    lines = (run_dir / "sim.log").read_text().splitlines()
    for line in lines:
        if line.startswith(("unknown:", "unchecked:", "note:", "FOURSTATE")):
            print(f"  {line}")
    verdicts = [line for line in lines if line.startswith("FOURSTATE")]
    if code != 0 or len(verdicts) != 1:
        fail(f"{args.name}: the bench ended without a verdict (exit {code}, see {run_dir}/sim.log)")
    if not verdicts[0].startswith("FOURSTATE PASS"):
        fail(f"{args.name}: FAIL")
    print(f"fourstate: {args.name}: PASS")


if __name__ == "__main__":
    main()
