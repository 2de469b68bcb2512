#!/usr/bin/env python3
"""Workload power of one level's database by group and by unit."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().parent / "power_breakdown.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
PERIOD_NS = 0.9375

# Typical Liberty of each Vt flavour, as the platform's TC_NLDM_LIB_FILES lists them
TYPICAL_LIBS = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_LIB = LIB_DIR / "fakeregfile_32x46.lib"
MACRO_MODEL = "tb/models/fakeregfile_32x46.sv"

LEVELS = {
    "enc_lane": {
        "sdc": "constraints/enc_lane.func.sdc",
        "scope": "enc_tb/dut/u_lane0",
        "trace": "enc_tb.dut.u_lane0",
        "rtl": ["rtl/common", "rtl/top"],
        "clocks": ["tx_clk", "rx_clk"],
    },
    "enc_top": {
        "sdc": "constraints/enc_top.func.sdc",
        "scope": "enc_tb/dut",
        "trace": "enc_tb.dut",
        "rtl": ["rtl/common", "rtl/lane"],
        "clocks": ["tx_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"],
    },
}

# Units by instance name, first match wins. The top's flat names keep the
# hierarchy with '/', which the netlist written for the simulation turns into
# '.', so both separators are accepted.
UNIT_RULES = {
    "enc_lane": [
        (r"u_tx_fifo\b", "TX FIFO"),
        (r"u_symbol_window\b", "symbol window"),
        (r"u_short_fir\b", "short FIR"),
        (r"u_short_lms\b", "LMS"),
        (r"u_recombine\b", "recombination"),
        (r"u_decimate\b", "decimator"),
        (r"u_return_fifo\b|u_return_aligned_sync\b", "return FIFO"),
        (r"u_lane_regs\b", "lane registers"),
    ],
    "enc_top": [
        (r"u_port_regs[./]u_rx(\d)\b", r"rx port registers \1"),
        (r"u_port_regs\b", "tx port registers"),
        (r"u_tx_dist\b", "TX distribution"),
        (r"u_tx_decimate\b", "TX decimation"),
        (r"u_block_timer\b", "block timer"),
        (r"u_tail_engine[./]u_column(\d)\b", r"tail column \1"),
        (r"u_tail_engine[./]u_history[./]g_column\[(\d)\]", r"tail column \1"),
        (r"u_tail_engine[./]g_(?:rows|override)\[(\d)\]", r"tail column \1"),
        (r"u_tail_engine\b", "tail engine, shared"),
        (r"u_mgmt\b", "management"),
        (r"u_return_capture\b", "return capture"),
        (r"u_(?:tx|rx)_clock_mux\d?\b", "clock muxes"),
        (r"u_lane\d\b", "lanes"),
    ],
}
OWN_UNIT = {"enc_lane": "lane, own registers", "enc_top": "top, own registers"}

# Groups by name, for cells that are not sequential, clock gates or macros
HOLD_NAME = re.compile(r"^hold")
REPAIR_NAME = re.compile(r"^(place|rebuffer|clone|input|output|wire|split|load_slew|scan_\w*buffer)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|clock_|top_rx_clk)|_clk_input")
HOLD_MASTER = re.compile(r"^(BUF|HB|DLY|INV)")

GROUPS = [
    ("clock_buffers", "clock buffers and inverters"),
    ("clock_gates", "clock gates"),
    ("clock_pins", "flop clock pins"),
    ("registers", "registers"),
    ("combinational", "combinational logic"),
    ("hold_buffers", "hold buffers"),
    ("repair_buffers", "other repair buffers"),
    ("macros", "macros (register files)"),
    ("lanes", "lanes (hardened, Liberty view)"),
    ("physical", "decaps and fill"),
]


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def need_file(path, what):
    if not path or not Path(path).is_file():
        fail(f"{what} {path} is missing")
    return Path(path).resolve()


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} timed out after {timeout} s (see {log})")
    if result.returncode < 0:
        fail(f"{Path(command[0]).name} crashed with signal {-result.returncode} (see {log})")
    return result.returncode


def openroad(step, settings, out_dir, timeout):
    env = dict(os.environ)
    env.update({f"POWER_{key.upper()}": str(value) for key, value in settings.items()})
    env["POWER_STEP"] = step
    log = out_dir / f"{step}.log"
    code = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", TCL], log, timeout, env=env)
    text = log.read_text(errors="replace")
    stops = [line for line in text.splitlines() if line.startswith("POWER FAIL")]
    errors = [line for line in text.splitlines() if "ERROR" in line]
    if stops:
        fail(stops[0][len("POWER FAIL "):] + (f", {errors[0]}" if errors else "") + f" (see {log})")
    if code != 0 or f"POWER DONE {step}" not in text:
        errors += [line for line in text.splitlines() if line.startswith("Error")]
        fail(f"openroad step {step} exited with {code}: {errors[0] if errors else 'no error line'} (see {log})")
    return text


# Liberty

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


BRACES = re.compile(r"[{}]")


def liberty_groups(text, kind):
    opening = re.compile(r"\b%s\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{" % kind)
    position = 0
    while True:
        match = opening.search(text, position)
        if not match:
            return
        depth = 1
        for brace in BRACES.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        else:
            fail(f"unbalanced braces after {kind} {match.group(1)}")
        yield match.group(1), text[match.end():brace.start()]
        position = brace.end()


def attribute(body, name):
    match = re.search(r"(?<![\w])%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def top_level(body):
    """The body with every nested group removed."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def read_cells(lib_files, wanted):
    cells = {}
    for path in lib_files:
        for name, body in liberty_groups(liberty_text(path), "cell"):
            if name not in wanted:
                continue
            pins = []
            for pin_name, pin_body in liberty_groups(body, "pin"):
                head = top_level(pin_body)
                pins.append({"name": pin_name, "direction": attribute(head, "direction"),
                             "function": attribute(head, "function") or attribute(head, "state_function"),
                             "clock": attribute(head, "clock") == "true"})
            cell = {"pins": pins, "icg": attribute(top_level(body), "clock_gating_integrated_cell")}
            for kind in ("ff", "latch"):
                for variables, group in liberty_groups(body, kind):
                    head = top_level(group)
                    cell[kind] = {"variables": [v.strip() for v in variables.split(",")],
                                  **{key: attribute(head, key) for key in
                                     ("clocked_on", "next_state", "clear", "preset", "enable", "data_in")}}
            cells[name] = cell
    return cells


def verilog_expression(function):
    if function in ("0", "1"):
        return f"1'b{function}"
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+&|^]+", function):
        fail(f"Liberty function '{function}' has an operator that the cell models do not handle")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    ports = [pin for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin['name'] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin['direction']} {pin['name']};")
    # Internal state stays out of the trace, which lists pins only
    if cell.get("icg"):
        if not cell["icg"].startswith("latch_posedge"):
            fail(f"{name}: clock gate type {cell['icg']} has no model")
        enables = [pin["name"] for pin in ports if pin["direction"] == "input" and not pin["clock"]]
        lines += ["  /* verilator tracing_off */", "  reg IQ;", "  /* verilator tracing_on */",
                  f"  always_latch if (!CLK) IQ = {' | '.join(enables)};"]
    elif "ff" in cell:
        ff = cell["ff"]
        first, second = ff["variables"]
        clock = ff["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        events = [f"{edge} {clock.lstrip('!')}"]
        body = [f"{first} <= {verilog_expression(ff['next_state'])};"]
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if ff[key]:
                lines.append(f"  wire {key}_active = {verilog_expression(ff[key])};")
                events.append(f"posedge {key}_active")
                body.insert(0, f"if ({key}_active) {first} <= {value}; else")
        lines += ["  /* verilator tracing_off */", f"  reg {first};", f"  wire {second} = ~{first};",
                  "  /* verilator tracing_on */",
                  f"  always @({' or '.join(events)}) {' '.join(body)}"]
    elif "latch" in cell:
        latch = cell["latch"]
        first, second = latch["variables"]
        lines += ["  /* verilator tracing_off */", f"  reg {first};", f"  wire {second} = ~{first};",
                  "  /* verilator tracing_on */",
                  f"  always_latch if ({verilog_expression(latch['enable'])}) "
                  f"{first} = {verilog_expression(latch['data_in'])};"]
    for pin in ports:
        if pin["direction"] == "output":
            if not pin["function"]:
                fail(f"{name}: output {pin['name']} has no function")
            lines.append(f"  assign {pin['name']} = {verilog_expression(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist

def used_masters(netlist):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))


def rtl_masters(files):
    found = set()
    for path in files:
        found |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", path.read_text()))
    return found


def lib_files_for(masters):
    flavours = sorted({match.group(1) for master in masters
                       for match in [re.search(r"_ASAP7_75t_(R|L|SL)$", master)] if match})
    files = [LIB_DIR / template.format(vt=VT_TAGS[flavour]) for flavour in flavours for template in TYPICAL_LIBS]
    for path in files:
        need_file(path, "Liberty")
    return files


# Simulation

def rtl_sources(level, source):
    rtl = []
    for folder in LEVELS[level]["rtl"]:
        found = sorted((source / folder).glob("*.sv"))
        if not found:
            fail(f"{source / folder} holds no RTL")
        rtl += found
    package = [path for path in rtl if path.name == "enc_pkg.sv"]
    return package + [path for path in rtl if path.name != "enc_pkg.sv"]


def register_monitor(path, changes, scope, registers):
    """A module that counts, for each register, the time steps in which any of its bits changes.

    The cell models have no delays, so all bits that a clock edge loads change
    in one time step, whatever their clock gate or tree leaf. Time is counted
    in fs, since the bench's 1 ns unit would merge neighbouring cycles.
    """
    lines = ["module power_registers;", "  timeunit 1fs;", "  timeprecision 1fs;"]
    for index, (register, bits) in enumerate(sorted(registers.items())):
        outputs = ", ".join(f"{scope}.\\{instance} .{pin}" for instance, pin in bits)
        lines += [f"  wire [{len(bits) - 1}:0] value_{index} = {{{outputs}}};",
                  f"  time changed_{index} = 0;",
                  f"  longint changes_{index} = 0;",
                  f"  always @(value_{index}) if ($time != changed_{index}) begin",
                  f"    changes_{index} = changes_{index} + 1;",
                  f"    changed_{index} = $time;",
                  "  end"]
    lines += ["  integer stream;", "  final begin", f"    stream = $fopen(\"{changes}\", \"w\");"]
    for index, register in enumerate(sorted(registers)):
        lines.append(f"    $fwrite(stream, \"{register}\\t%0d\\n\", changes_{index});")
    lines += ["    $fclose(stream);", "  end", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def simulate(level, netlist, rtl, source, out_dir, cells, masters, registers, jobs, timeout):
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    sim_dir = out_dir / "sim"
    sim_dir.mkdir(exist_ok=True)

    bench = need_file(source / "tb" / "enc_tb.sv", "bench")
    macro = need_file(source / MACRO_MODEL, "register-file model")
    need_file(source / "tests" / "cases" / "workload" / "tx.hex", "workload vectors")

    models = sim_dir / "cells.v"
    parts = []
    for master in sorted(masters):
        if master not in cells:
            fail(f"cell {master} of the netlist has no Liberty model")
        parts.append(cell_model(master, cells[master]))
    models.write_text("".join(parts))

    # The trace is limited to the level's instance: the whole bench would
    # slow the run and fill the SAIF with names that the database lacks. At
    # the top the lanes are blocks, so their submodules are left out.
    trace_scope = LEVELS[level]["trace"]
    config = sim_dir / "trace.vlt"
    config.write_text("`verilator_config\n"
                      "tracing_off -scope \"*\"\n"
                      f"tracing_on -scope \"{trace_scope}\"\n"
                      f"tracing_on -scope \"{trace_scope}.*\"\n"
                      + (f"tracing_off -scope \"{trace_scope}.u_lane*.u_*\"\n" if level == "enc_top" else ""))
    saif = sim_dir / "workload.saif"
    dump = sim_dir / "power_dump.sv"
    dump.write_text("module power_dump;\n"
                    f"  initial begin\n    $dumpfile(\"{saif}\");\n    $dumpvars(0, {trace_scope});\n  end\n"
                    "endmodule\n")
    monitor = sim_dir / "register_monitor.sv"
    changes = sim_dir / "register_changes.tsv"
    changes.unlink(missing_ok=True)
    register_monitor(monitor, changes, trace_scope, registers)

    # power_dump has no instance, so Verilator takes it as a second top. The
    # C++ is built at -O1 and its slow parts at -O0: the default -Os took
    # 10 minutes for the lane's netlist.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "--trace-saif", "--trace-underscore", "--timescale", "1ns/1fs",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-Mdir", sim_dir / "obj", "-o", "power_sim",
               config, *rtl, bench, netlist, models, macro, dump, monitor]
    if run(command, sim_dir / "build.log", timeout) != 0:
        fail(f"verilator could not build the bench (see {sim_dir / 'build.log'})")
    binary = sim_dir / "obj" / "power_sim"
    if not binary.is_file():
        fail(f"verilator wrote no binary (see {sim_dir / 'build.log'})")

    # The bench finds its vectors below cases_root, so it runs from the source tree
    log = sim_dir / "run.log"
    code = run([binary, "+test=workload", f"+period_ns={PERIOD_NS}",
                f"+cases_root={source / 'tests' / 'cases'}"], log, timeout, cwd=source)
    text = log.read_text(errors="replace")
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if code != 0 or verdicts != ["BENCH PASS"] or "ERROR" in text:
        shown = [line for line in text.splitlines() if "ERROR" in line or "BENCH" in line][:3]
        fail(f"the workload bench did not pass on the netlist (exit {code}, {'; '.join(shown) or 'no verdict'}; "
             f"see {log})")
    if not saif.is_file() or saif.stat().st_size == 0:
        fail(f"the simulation wrote no SAIF at {saif}")
    if not changes.is_file():
        fail(f"the simulation wrote no register changes at {changes}")
    cycles = re.search(r"^FIGURE cycles (\d+)", text, re.M)
    return saif, f"bench passed after {cycles.group(1) if cycles else 'an unreported number of'} tx cycles"


def damage_saif(path, scope, damage, out_dir):
    """A broken copy of a SAIF, for the check's own test."""
    lines = Path(path).read_text().splitlines(keepends=True)
    target = out_dir / f"{damage}.saif"
    if damage == "truncated":
        target.write_text("".join(lines[:len(lines) // 2]))
        return target
    # sparse: every fourth instance directly below the scope is left out
    depth = len(scope.split("/"))
    stack = []
    in_net = False
    skipping = None
    count = 0
    kept = []
    for line in lines:
        text = line.strip()
        if in_net:
            in_net = text != ")"
        elif text.startswith("(INSTANCE"):
            stack.append(text)
            if len(stack) == depth + 1 and skipping is None:
                count += 1
                if count % 4 == 0:
                    skipping = len(stack)
        elif text == "(NET":
            in_net = True
        elif text == ")" and stack:
            stack.pop()
            if skipping is not None and len(stack) < skipping:
                skipping = None
                continue
        if skipping is None:
            kept.append(line)
    target.write_text("".join(kept))
    return target


def read_saif(path, scope):
    """Duration in ns, and the toggles of each pin of the instances directly below the scope."""
    duration = None
    scale = None
    stack = []
    in_net = False
    toggles = defaultdict(dict)
    ports = {}
    target = scope.split("/")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if in_net:
                if text == ")":
                    in_net = False
                    continue
                match = re.match(r"\((\S+) .*\(TC (\d+)\)", text)
                if not match:
                    fail(f"{path}: unparsed line '{text[:80]}'")
                if stack[:len(target)] == target:
                    below = stack[len(target):]
                    if len(below) == 1:
                        toggles[below[0].replace("\\", "")][match.group(1)] = int(match.group(2))
                    elif not below:
                        ports[match.group(1).replace("\\", "")] = int(match.group(2))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].strip())
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                scale = text.split()[1].rstrip(")")
    units = {"1fs": 1e-6, "1ps": 1e-3, "1ns": 1.0}
    if duration is None or scale not in units:
        fail(f"{path} has no DURATION or a TIMESCALE other than 1fs, 1ps or 1ns")
    return duration * units[scale], toggles, ports


# Attribution

def register_name(instance):
    """The instance name without the synthesized cell's suffix and the bit indices."""
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", instance))


def unit_by_name(level, name):
    for pattern, unit in UNIT_RULES[level]:
        match = re.match(pattern, name)
        if match:
            return match.expand(unit)
    return None


def attribute_units(level, instances, loads, sequential):
    """Unit of each instance: by name, else by the registers that its output cone reaches.

    A cell without a unit of its own takes the mean of the unit shares of its
    loads, a register counting whole for its own unit, and the largest share,
    ties to the first name. A cell whose cone reaches no register takes the
    shares of its drivers instead.
    """
    units = {}
    for name, record in instances.items():
        unit = unit_by_name(level, name)
        if unit is None and (record["master"] in sequential or record["macro"]):
            unit = OWN_UNIT[level]
        units[name] = unit
    drivers = defaultdict(list)
    for name, record in instances.items():
        for net in record["outputs"]:
            drivers[net].append(name)

    def shares(name, neighbours, memo, path):
        if units[name] is not None:
            return {units[name]: 1.0}
        if name in memo:
            return memo[name]
        if name in path:
            return {}
        path.add(name)
        total = defaultdict(float)
        count = 0
        for other in neighbours(name):
            count += 1
            for unit, weight in shares(other, neighbours, memo, path).items():
                total[unit] += weight
        path.discard(name)
        memo[name] = {unit: weight / count for unit, weight in total.items()} if count else {}
        return memo[name]

    def fanout(name):
        return [load for net in instances[name]["outputs"] for load in loads.get(net, [])]

    def fanin(name):
        return [driver for net in instances[name]["inputs"] for driver in drivers.get(net, [])]

    sys.setrecursionlimit(100000)
    forward = {}
    backward = {}
    for name in instances:
        if units[name] is None:
            found = shares(name, fanout, forward, set()) or shares(name, fanin, backward, set())
            units[name] = min(found, key=lambda unit: (-found[unit], unit)) if found else "ports"
    return units


def cone_kinds(name, step, memo, path):
    """The kinds of the pins that end a cell's cone, through every cell that does not end it."""
    if name in memo:
        return memo[name]
    if name in path:
        return frozenset()
    path.add(name)
    found = set()
    for kind, other in step(name):
        found |= {kind} if kind else cone_kinds(other, step, memo, path)
    path.discard(name)
    memo[name] = frozenset(found)
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True, help="3_place.odb, 5_1_grt.odb, 6_final.odb or any stage's")
    parser.add_argument("--spef", help="extracted parasitics of a routed database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default=str(ROOT), help="tree with rtl/, tb/, constraints/ and tests/cases/")
    parser.add_argument("--lane-views", help="the lane's views folder, for the top (default: beside its build)")
    parser.add_argument("--lane-figures", help="figures.json of the lane's own breakdown, for the top's total")
    parser.add_argument("--saif", help="use this SAIF instead of simulating")
    parser.add_argument("--damage", choices=["truncated", "sparse"], help="break the given SAIF, to test this check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each tool run")
    args = parser.parse_args()

    level = args.level
    settings = LEVELS[level]
    source = Path(args.source).resolve()
    odb = need_file(args.odb, "database")
    spef = need_file(args.spef, "SPEF") if args.spef else None
    sdc = need_file(source / settings["sdc"], "constraints")
    lane_figures = json.loads(need_file(args.lane_figures, "lane figures").read_text()) if args.lane_figures else None
    if args.damage and not args.saif:
        fail("--damage needs --saif")
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    extra_libs = []
    if level == "enc_top":
        views = Path(args.lane_views) if args.lane_views else odb.parents[5] / "lane" / "views"
        extra_libs = [need_file(MACRO_LIB, "register-file Liberty"),
                      need_file(views / "enc_lane_typical.lib", "lane Liberty")]

    # Netlist and connectivity
    netlist = out_dir / f"{level}.v"
    connectivity = out_dir / "connectivity.txt"
    openroad("netlist", {"odb": odb, "netlist": netlist, "connectivity": connectivity}, out_dir, args.timeout)
    rtl = rtl_sources(level, source)
    masters = used_masters(netlist) | rtl_masters(rtl)
    lib_files = lib_files_for(masters)
    cells = read_cells(lib_files, masters)
    sequential = {name: cell for name, cell in cells.items() if "ff" in cell or "latch" in cell}

    instances = {}
    loads = defaultdict(list)
    load_pins = defaultdict(list)
    output_ports = defaultdict(list)
    input_ports = {}
    # The database escapes brackets in names, the timer and the SAIF do not
    for line in connectivity.read_text().replace("\\", "").splitlines():
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] == "port" and fields[2] in ("INPUT", "OUTPUT", "INOUT"):
            _, port, direction, net = fields
            if direction != "INPUT":
                output_ports[net].append(port)
            if direction != "OUTPUT":
                input_ports[net] = port
            continue
        if len(fields) != 8 or fields[0] != "inst" or len(fields[5].split()) != len(fields[6].split()):
            fail(f"{connectivity}: unparsed line '{line[:80]}'")
        _, name, master, macro, outputs, inputs, input_names, area = fields
        instances[name] = {"master": master, "macro": macro == "1", "outputs": outputs.split(),
                           "inputs": inputs.split(), "area": float(area)}
        for net, pin in zip(inputs.split(), input_names.split()):
            loads[net].append(name)
            load_pins[net].append((name, pin))
    if not instances or not input_ports or not output_ports:
        fail(f"{connectivity} lists no instances, no input ports or no output ports")

    # Flops and latches by register
    registers = defaultdict(list)
    for name, record in instances.items():
        cell = sequential.get(record["master"])
        if cell:
            output = next((pin["name"] for pin in cell["pins"] if pin["direction"] == "output"), None)
            if output is None:
                fail(f"{record['master']} has no output pin")
            registers[register_name(name)].append((name, output))

    # Activity
    bench = None
    if args.saif:
        saif = need_file(args.saif, "SAIF")
        changes = Path(args.saif).resolve().parent / "register_changes.tsv"
        if args.damage:
            saif = damage_saif(saif, settings["scope"], args.damage, out_dir)
    else:
        saif, bench = simulate(level, netlist, rtl, source, out_dir, cells, masters, registers, args.jobs,
                               args.timeout)
        changes = out_dir / "sim" / "register_changes.tsv"

    # Power, twice: as simulated, then with every register's data pins still
    clock_pins = out_dir / "clock_pins.txt"
    clock_pins.write_text("".join(
        f"{name} {' '.join(pin['name'] for pin in cell['pins'] if pin['clock'])}\n"
        for name, cell in sorted(sequential.items())))
    log = openroad("power", {
        "odb": odb, "spef": spef or "", "sdc": sdc, "saif": saif, "scope": settings["scope"],
        "libs": " ".join(str(path) for path in lib_files + extra_libs), "sequential": clock_pins, "out": out_dir,
    }, out_dir, args.timeout)
    if spef:
        mismatches = [line for line in log.splitlines() if "WARNING" in line and str(spef) in line]
        if mismatches:
            fail(f"read_spef warned {len(mismatches)} times, first: {mismatches[0]}")

    # Instances, their power and their units
    power = read_table(out_dir / "instances.tsv", ["internal", "switching", "leakage", "clock_out", "clock"])
    still = read_table(out_dir / "still.tsv", ["internal", "switching", "leakage"])
    totals = json.loads((out_dir / "totals.json").read_text())
    units = attribute_units(level, instances, loads, sequential)

    findings = []
    annotated = totals["annotation"]["annotated"]
    pins = annotated + totals["annotation"]["unannotated"]
    if annotated < 0.95 * pins:
        findings.append(f"the SAIF annotates {annotated} of {pins} pins ({100 * annotated / pins:.1f}%), "
                        f"fewer than 95%")

    # Groups
    group_of = {}
    for name in power:
        record = instances.get(name)
        leaf = re.split(r"[./]", name)[-1]
        if record is None:
            group_of[name] = "physical"
            units[name] = "decaps and fill"
        elif record["macro"]:
            group_of[name] = "lanes" if record["master"] == "enc_lane" else "macros"
        elif record["master"] in sequential:
            group_of[name] = "registers"
        elif cells[record["master"]].get("icg"):
            group_of[name] = "clock_gates"
        elif power[name]["clock_out"] == "1" or CLOCK_NAME.search(name):
            group_of[name] = "clock_buffers"
            clock = power[name]["clock"]
            units[name] = f"{clock} tree" if clock != "-" else "clock trees"
        elif HOLD_NAME.match(leaf) and HOLD_MASTER.match(record["master"]) or record["master"].startswith("HB"):
            group_of[name] = "hold_buffers"
        elif REPAIR_NAME.match(leaf):
            group_of[name] = "repair_buffers"
        else:
            group_of[name] = "combinational"

    milliwatt = 1e3
    groups = {key: dict.fromkeys(("internal", "switching", "leakage"), 0.0) for key, _ in GROUPS}
    unit_rows = defaultdict(lambda: defaultdict(float))
    rows = []
    for name, group in sorted(group_of.items()):
        internal, switching, leakage = (float(power[name][key]) * milliwatt
                                        for key in ("internal", "switching", "leakage"))
        unit = units[name]
        pin_internal = 0.0
        if group == "registers":
            pin_internal = float(still[name]["internal"]) * milliwatt
            groups["clock_pins"]["internal"] += pin_internal
            unit_rows[unit]["clock_pins"] += pin_internal
            unit_rows[unit]["flops"] += "ff" in sequential[instances[name]["master"]]
        groups[group]["internal"] += internal - pin_internal
        groups[group]["switching"] += switching
        groups[group]["leakage"] += leakage
        unit_rows[unit][group] += internal - pin_internal + switching
        unit_rows[unit]["leakage"] += leakage
        unit_rows[unit]["total"] += internal + switching + leakage
        rows.append([name, group, unit, f"{internal:.6g}", f"{switching:.6g}", f"{leakage:.6g}", f"{pin_internal:.6g}"])
    write_tsv(out_dir / "instances_mw.tsv",
              ["instance", "group", "unit", "internal_mw", "switching_mw", "leakage_mw", "clock_pin_mw"], rows)

    group_total = sum(sum(row.values()) for row in groups.values())
    total = totals["total"] * milliwatt
    if total <= 0:
        findings.append("report_power gives no total")
    elif abs(group_total - total) > 0.01 * total:
        findings.append(f"the groups add up to {group_total:.4f} mW and report_power's total is {total:.4f} mW "
                        f"({100 * (group_total / total - 1):+.2f}%)")

    # Q toggles per clock cycle
    workload_ns, toggles, ports = read_saif(saif, settings["scope"])
    cycles = {}
    for clock in settings["clocks"]:
        if ports.get(clock):
            cycles[clock] = ports[clock] / 2
        else:
            findings.append(f"the SAIF has no toggles of clock port {clock}")
    toggle_rates = defaultdict(list)
    for name, record in instances.items():
        cell = sequential.get(record["master"])
        if cell is None or "ff" not in cell:
            continue
        outputs = [toggles.get(name, {}).get(pin["name"]) for pin in cell["pins"] if pin["direction"] == "output"]
        outputs = [count for count in outputs if count is not None]
        clock = power.get(name, {}).get("clock")
        if not outputs or clock not in cycles:
            findings.append(f"flop {name} has no output toggles or no clock in the SAIF")
            continue
        toggle_rates[units[name]].append(max(outputs) / cycles[clock])

    # Tables
    title = f"{level} workload power, {odb.name}"
    parasitics = f"{spef.name}" if spef else f"estimated from the {totals['parasitics'].replace('_', ' ')}"
    text = [title, "=" * len(title), "",
            f"Database {odb}, parasitics {parasitics}, TT Liberty of every Vt flavour used, "
            f"{settings['sdc']}, clocks {'propagated' if totals['propagated'] else 'ideal'}.",
            f"Activity from {saif}: {workload_ns:,.1f} ns of +test=workload on the database's netlist, "
            f"{annotated} of {pins} pins annotated ({100 * annotated / pins:.1f}%)"
            + (f", {bench}." if bench else "."), ""]

    rows = []
    for key, label in GROUPS:
        if key in ("macros", "lanes") and level != "enc_top" or key == "physical" and not any(groups[key].values()):
            continue
        row = groups[key]
        rows.append([label, *(f"{row[field]:.3f}" for field in ("internal", "switching", "leakage")),
                     f"{sum(row.values()):.3f}", f"{100 * sum(row.values()) / total:.1f}"])
    rows.append(["sum of the groups", *(f"{sum(groups[key][field] for key in groups):.3f}"
                                        for field in ("internal", "switching", "leakage")),
                 f"{group_total:.3f}", f"{100 * group_total / total:.1f}"])
    rows.append(["report_power total", f"{totals['internal'] * milliwatt:.3f}",
                 f"{totals['switching'] * milliwatt:.3f}", f"{totals['leakage'] * milliwatt:.3f}",
                 f"{total:.3f}", "100.0"])
    header = ["group", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    text += table(header, rows) + [""]
    write_tsv(out_dir / "groups.tsv", header, rows)
    clock_network = sum(sum(groups[key].values()) for key in ("clock_buffers", "clock_gates", "clock_pins"))
    text.append(f"The clock network (buffers, gates and flop clock pins) takes {clock_network:.3f} mW, "
                f"{100 * clock_network / total:.1f}% of the total.")
    if lane_figures:
        lanes = 4 * lane_figures["total_mw"]
        die = total - sum(groups["lanes"].values()) + lanes
        text.append(f"The four lanes draw 4 x {lane_figures['total_mw']:.3f} mW = {lanes:.3f} mW by the lane's own "
                    f"breakdown ({lane_figures['odb']}), so the die takes {die:.3f} mW.")
        # Sign-off adds the specification's figure for each register file to its Liberty power
        limits = source / "signoff" / f"{level}.limits.toml"
        if limits.is_file():
            added = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
            for macro, milliwatts in added.items():
                count = sum(1 for record in instances.values() if record["master"] == macro)
                die += count * milliwatts
                text.append(f"With the {milliwatts} mW that {limits.name} adds for each of the {count} {macro}, "
                            f"the die takes {die:.3f} mW, as sign-off counts it.")
    text.append("")

    rows = []
    for unit in sorted(unit_rows, key=lambda unit: -unit_rows[unit]["total"]):
        row = unit_rows[unit]
        if unit == "decaps and fill" and not row["total"]:
            continue
        rates = toggle_rates.get(unit)
        rows.append([unit, str(int(row["flops"])), f"{sum(rates) / len(rates):.3f}" if rates else "-",
                     *(f"{value:.3f}" for value in (
                         row["registers"], row["clock_pins"], row["clock_gates"] + row["clock_buffers"],
                         row["combinational"], row["hold_buffers"] + row["repair_buffers"],
                         row["macros"] + row["lanes"], row["leakage"], row["total"]))])
    header = ["unit", "flops", "Q toggle", "registers", "clock pins", "clock cells", "logic", "buffers",
              "macros", "leakage", "total mW"]
    text += table(header, rows) + [""]
    write_tsv(out_dir / "units.tsv", header, rows)
    text += [
        "Flops, latches and macros are placed by name, and so are the top's other cells where their names keep "
        "the hierarchy. Every other cell takes the unit of the registers that its output cone reaches: the "
        "shares of its loads are averaged, a register counting whole for its own unit, and the largest share "
        "wins. A cell whose cone reaches only ports takes its drivers' shares instead. Clock buffers and "
        "inverters go to the tree of the clock they carry.",
        "Unit columns are dynamic power in mW, leakage apart. Flop clock pins are the internal power of every "
        "flop and latch in a second pass in which all its pins but the clock keep their duty and get no "
        "toggles. Q toggle is the mean over a unit's flops of the output's changes per cycle of its clock.", "",
    ]

    # Registers by name
    if not changes.is_file():
        fail(f"{changes} is missing, which the simulation writes beside its SAIF")
    change_counts = {}
    for line in changes.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"{changes}: unparsed line '{line[:80]}'")
        change_counts[fields[0]] = int(fields[1])
    if set(change_counts) != set(registers):
        missing = sorted(set(registers) - set(change_counts))
        unknown = sorted(set(change_counts) - set(registers))
        fail(f"{changes} is not of this netlist: {len(missing)} of its registers missing "
             f"({', '.join(missing[:2])}), {len(unknown)} unknown ({', '.join(unknown[:2])})")
    register_rows = []
    for register, bits in registers.items():
        clocks = sorted({power.get(name, {}).get("clock", "-") for name, _ in bits})
        counts = [toggles.get(name, {}).get(pin) for name, pin in bits]
        if len(clocks) != 1 or clocks[0] not in cycles or None in counts:
            findings.append(f"register {register} is on clocks {', '.join(clocks)} or lacks toggles in the SAIF")
            continue
        clock_cycles = cycles[clocks[0]]
        changed = change_counts[register]
        # The monitor leaves out time 0, which the SAIF may count as a toggle
        if not max(counts) - 1 <= changed <= min(sum(counts), clock_cycles + 1):
            findings.append(f"register {register} changes in {changed} of {clock_cycles:.0f} cycles, but its "
                            f"bits toggle {max(counts)} times at most and {sum(counts)} in all")
        unit = Counter(units[name] for name, _ in bits).most_common(1)[0][0]
        clock_pin_mw = sum(float(still[name]["internal"]) for name, _ in bits) * milliwatt
        data_mw = sum(float(power[name]["internal"]) + float(power[name]["switching"])
                      for name, _ in bits) * milliwatt - clock_pin_mw
        register_rows.append((clock_pin_mw, register, unit, clocks[0], len(bits),
                              sum(counts) / len(counts) / clock_cycles, max(counts) / clock_cycles,
                              changed / clock_cycles, data_mw))
    register_rows.sort(key=lambda row: (-row[0], row[1]))
    pin_sum = sum(row[0] for row in register_rows)
    data_sum = sum(row[8] for row in register_rows)
    if abs(pin_sum - groups["clock_pins"]["internal"]) > 0.001 * total or \
            abs(data_sum - groups["registers"]["internal"] - groups["registers"]["switching"]) > 0.001 * total:
        findings.append(f"the registers add up to {pin_sum:.4f} mW of clock pins and {data_sum:.4f} mW of data, "
                        f"the groups to {groups['clock_pins']['internal']:.4f} and "
                        f"{groups['registers']['internal'] + groups['registers']['switching']:.4f} mW")
    rows = [[register, unit, clock, str(bits), f"{mean:.3f}", f"{highest:.3f}", f"{any_bit:.3f}",
             f"{clock_pin_mw:.4f}", f"{data_mw:.4f}"]
            for clock_pin_mw, register, unit, clock, bits, mean, highest, any_bit, data_mw in register_rows]
    header = ["register", "unit", "clock", "bits", "Q toggle", "max bit", "any bit", "clock pins mW", "data mW"]
    write_tsv(out_dir / "registers.tsv", header, rows)
    shown = rows[:40]
    shown.append([f"all {len(rows)} registers", "", "", str(sum(row[4] for row in register_rows)), "", "", "",
                  f"{pin_sum:.4f}", f"{data_sum:.4f}"])
    text += [f"Registers by clock-pin power, the first 40 of {len(rows)} (all in registers.tsv):", ""]
    text += table(header, shown, names=3) + [""]
    text += [
        "A register is the flops and latches of one name once the synthesized cell's suffix and the bit indices "
        "are dropped; '/' in the database's names reads '.'. Q toggle is the mean over its bits of the "
        "output's changes per cycle of its clock and max bit that of its busiest bit, both from the SAIF. "
        "Any bit is the share of its clock's cycles in which at least one bit changes, which the SAIF cannot "
        "give: the simulation counts the time steps in which any output of the register changes "
        f"({changes.name}). Clock pins and data are dynamic power; data is the register's own power less its "
        "clock pins.", ""]

    # Hold buffers by unit and by the ends of their cones
    drivers = defaultdict(list)
    for name, record in instances.items():
        for net in record["outputs"]:
            drivers[net].append(name)

    def end_kind(name, pin):
        record = instances[name]
        if record["macro"]:
            return "lane input" if record["master"] == "enc_lane" else "register-file input"
        if record["master"] in sequential:
            return f"{'flop' if 'ff' in sequential[record['master']] else 'latch'} {pin}"
        if cells.get(record["master"], {}).get("icg"):
            return f"clock-gate {pin}"
        return None

    def start_kind(name):
        record = instances[name]
        if record["macro"]:
            return "lane output" if record["master"] == "enc_lane" else "register-file output"
        if record["master"] in sequential:
            return "flop" if "ff" in sequential[record["master"]] else "latch"
        if cells.get(record["master"], {}).get("icg"):
            return "clock gate"
        return None

    def forward(name):
        for net in instances[name]["outputs"]:
            if not load_pins.get(net) and not output_ports.get(net):
                yield "no load", None
            if output_ports.get(net):
                yield "output port", None
            for load, pin in load_pins.get(net, []):
                kind = end_kind(load, pin)
                yield kind, None if kind else load

    def backward(name):
        if not instances[name]["inputs"]:
            yield "tie cell", None
        for net in instances[name]["inputs"]:
            if net in input_ports:
                yield "input port", None
            for driver in drivers.get(net, []):
                kind = start_kind(driver)
                yield kind, None if kind else driver

    ends_memo = {}
    starts_memo = {}
    hold_paths = defaultdict(lambda: [0, 0.0, 0.0])
    hold_units = defaultdict(lambda: [0, 0.0, 0.0])
    for name, group in group_of.items():
        if group != "hold_buffers":
            continue
        ends = ", ".join(sorted(cone_kinds(name, forward, ends_memo, set()))) or "nothing"
        starts = ", ".join(sorted(cone_kinds(name, backward, starts_memo, set()))) or "nothing"
        milliwatts = sum(float(power[name][key]) for key in ("internal", "switching", "leakage")) * milliwatt
        for row in (hold_paths[(starts, ends)], hold_units[(units[name], ends)]):
            row[0] += 1
            row[1] += instances[name]["area"]
            row[2] += milliwatts
    hold_count = sum(row[0] for row in hold_units.values())
    hold_area = sum(row[1] for row in hold_units.values())
    hold_mw = sum(row[2] for row in hold_units.values())
    if abs(hold_mw - sum(groups["hold_buffers"].values())) > 0.001 * total:
        findings.append(f"the hold buffers add up to {hold_mw:.4f} mW by their ends, the group to "
                        f"{sum(groups['hold_buffers'].values()):.4f} mW")
    for label, path, rows_by_key in (("from", "hold_paths.tsv", hold_paths), ("unit", "hold_units.tsv", hold_units)):
        rows = [[first, ends, str(count), f"{area:.2f}", f"{milliwatts:.4f}"]
                for (first, ends), (count, area, milliwatts) in
                sorted(rows_by_key.items(), key=lambda item: (-item[1][0], item[0]))]
        header = [label, "cone ends on", "cells", "area um2", "mW"]
        write_tsv(out_dir / path, header, rows)
        rows.append(["all hold buffers", "", str(hold_count), f"{hold_area:.2f}", f"{hold_mw:.4f}"])
        text += [f"Hold buffers by {'what drives them' if label == 'from' else 'unit'} and the pins that their "
                 f"cone ends on ({path}):", ""]
        text += table(header, rows, names=2) + [""]
    text += [
        "Each hold buffer is followed forward through every cell that is not a flop, latch, clock gate or macro "
        "to the pins that end its cone, and backward the same way to what drives it; a buffer whose cone ends "
        "on more than one kind of pin lists them all. mW is its total power, leakage included.", ""]

    # Clock cells by clock and master
    clock_nets = read_table(out_dir / "clock_nets.tsv", ["clock", "wire", "pin"])
    if not clock_nets:
        fail(f"{out_dir / 'clock_nets.tsv'} lists no clock net")
    net_rows = defaultdict(lambda: [0, 0.0, 0.0])
    for net, record in clock_nets.items():
        row = net_rows[record["clock"]]
        row[0] += 1
        row[1] += float(record["wire"]) * 1e15
        row[2] += float(record["pin"]) * 1e15
    cell_rows = defaultdict(lambda: [0, 0.0, 0.0, 0])
    clock_rows = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, group in group_of.items():
        if group not in ("clock_buffers", "clock_gates"):
            continue
        clock = power[name]["clock"]
        fanout = sum(len(load_pins.get(net, [])) + len(output_ports.get(net, []))
                     for net in instances[name]["outputs"])
        for row in (cell_rows[(clock, instances[name]["master"])], clock_rows[clock]):
            row[0] += 1
            row[1] += float(power[name]["internal"]) * milliwatt
            row[2] += float(power[name]["switching"]) * milliwatt
            row[3] += fanout
    clock_mw = sum(row[1] + row[2] for row in clock_rows.values())
    group_mw = sum(groups[key][field] for key in ("clock_buffers", "clock_gates") for field in ("internal", "switching"))
    if abs(clock_mw - group_mw) > 0.001 * total:
        findings.append(f"the clock cells add up to {clock_mw:.4f} mW, their groups to {group_mw:.4f} mW")
    rows = []
    for clock in sorted(set(clock_rows) | set(net_rows)):
        count, internal, switching, fanout = clock_rows[clock]
        nets, wire, pin = net_rows[clock]
        rows.append([clock, str(count), f"{internal:.4f}", f"{switching:.4f}",
                     f"{fanout / count:.1f}" if count else "-", str(nets), f"{wire:.1f}", f"{pin:.1f}"])
    rows.append(["all clocks", str(sum(row[0] for row in clock_rows.values())),
                 f"{sum(row[1] for row in clock_rows.values()):.4f}",
                 f"{sum(row[2] for row in clock_rows.values()):.4f}", "",
                 str(len(clock_nets)), f"{sum(row[1] for row in net_rows.values()):.1f}",
                 f"{sum(row[2] for row in net_rows.values()):.1f}"])
    header = ["clock", "cells", "internal mW", "switching mW", "fan-out", "clock nets", "wire fF", "pin fF"]
    write_tsv(out_dir / "clocks.tsv", header, rows)
    text += ["Clock cells and nets by clock (clocks.tsv):", ""] + table(header, rows) + [""]
    rows = [[clock, master, str(count), f"{internal:.4f}", f"{switching:.4f}", f"{fanout / count:.1f}"]
            for (clock, master), (count, internal, switching, fanout) in
            sorted(cell_rows.items(), key=lambda item: (item[0][0], -item[1][1] - item[1][2], item[0][1]))]
    header = ["clock", "master", "cells", "internal mW", "switching mW", "fan-out"]
    write_tsv(out_dir / "clock_cells.tsv", header, rows)
    text += ["Clock cells by clock and master (clock_cells.tsv):", ""] + table(header, rows, names=2) + [""]
    text += [
        "Clock cells are the clock buffers, inverters and gates, under the first clock on their output. Fan-out "
        "is the mean count of load pins and ports on their output nets. Wire and pin capacitance are the "
        "timer's maximum on every net of the clock network, the nets from the clock ports included, from the "
        f"{'SPEF' if spef else 'estimated parasitics'}.",
    ]

    for finding in findings:
        text.append(f"FAIL {finding}")
    (out_dir / "report.rst").write_text("\n".join(text) + "\n")
    print("\n".join(text))

    figures = {
        "level": level, "odb": str(odb), "spef": str(spef) if spef else None, "saif": str(saif),
        "total_mw": total, "groups_mw": group_total, "annotated_pins": annotated, "pins": pins,
        "workload_ns": workload_ns, "clock_cycles": cycles,
        "groups": groups,
        "units": {unit: {**row, "toggle_rate": (sum(toggle_rates[unit]) / len(toggle_rates[unit])
                                                if toggle_rates.get(unit) else None)}
                  for unit, row in unit_rows.items()},
        "hold_buffers": {"cells": hold_count, "area_um2": hold_area, "mw": hold_mw},
        "clock_nets": {clock: {"nets": nets, "wire_ff": wire, "pin_ff": pin}
                       for clock, (nets, wire, pin) in net_rows.items()},
        "findings": findings,
    }
    (out_dir / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")

    if findings:
        for finding in findings[:10]:
            print(f"power_breakdown: FAIL {finding}")
        fail(f"{level}: {len(findings)} findings")
    print(f"power_breakdown: {level}: PASS, {total:.3f} mW")


def read_table(path, fields):
    rows = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().replace("\\", "").splitlines():
        parts = line.split("\t")
        if len(parts) != len(fields) + 1:
            fail(f"{path}: unparsed line '{line[:80]}'")
        rows[parts[0]] = dict(zip(fields, parts[1:]))
    return rows


def write_tsv(path, header, rows):
    path.write_text("".join("\t".join(row) + "\n" for row in [header, *rows]))


def table(header, rows, names=1):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) if i < names else row[i].rjust(widths[i])
                               for i in range(len(row))))
    lines.append(rule)
    return lines


if __name__ == "__main__":
    main()
