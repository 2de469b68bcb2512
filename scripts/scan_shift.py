#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched lane or top."""

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fourstate import kit_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODEL = ROOT / "tb" / "models" / "fakeregfile_32x46.sv"

# Netlist from the database, with each chain traced from scan_in to scan_out.
# A chain steps through SI pins of SDFH flops, D pins of the lockup latches
# and the scan pins of lanes, across any buffers and inverters that repair put
# between them.
WRITE_TCL = r"""
read_db {odb}
set block [ord::get_db_block]

{damage}

proc next_elements {{net}} {{
  set found {{}}
  set waiting [list [list $net 0]]
  set seen [dict create]
  while {{[llength $waiting] > 0}} {{
    set waiting [lassign $waiting item]
    lassign $item current inverted
    if {{$current eq "NULL" || [dict exists $seen [$current getId]]}} {{
      continue
    }}
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {{
      if {{[string match scan_out* [$bterm getName]]}} {{
        lappend found [list [$bterm getName] port "" $inverted]
      }}
    }}
    foreach term [$current getITerms] {{
      if {{![$term isInputSignal]}} {{
        continue
      }}
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {{[string match SDFH* $master] && $pin eq "SI"}} {{
        lappend found [list $inst flop QN $inverted]
      }} elseif {{[string match scan_lockup_* [$inst getName]] && $pin eq "D"}} {{
        lappend found [list $inst latch Q $inverted]
      }} elseif {{$master eq "enc_lane" && [string match scan_in* $pin]}} {{
        lappend found [list $inst lane $pin $inverted]
      }} elseif {{[regexp {{^(BUF|HB)}} $master]}} {{
        lappend waiting [list [[$inst findITerm Y] getNet] $inverted]
      }} elseif {{[regexp {{^INV}} $master]}} {{
        lappend waiting [list [[$inst findITerm Y] getNet] [expr {{!$inverted}}]]
      }}
    }}
  }}
  return $found
}}

set trace [open {trace} w]
foreach chain {{{chains}}} {{
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {{$bterm eq "NULL" ? "NULL" : [$bterm getNet]}}]
  set flops 0
  set latches 0
  set inverters 0
  set through -
  set end open
  for {{set step 0}} {{$step < 100000 && $net ne "NULL"}} {{incr step}} {{
    set next [next_elements $net]
    if {{[llength $next] != 1}} {{
      set end [expr {{[llength $next] ? "fork" : "open"}}]
      break
    }}
    lassign [lindex $next 0] element kind pin inverted
    incr inverters $inverted
    if {{$kind eq "port"}} {{
      set end $element
      break
    }}
    if {{$kind eq "lane"}} {{
      set through "[$element getName]/$pin"
      set net [[$element findITerm [string map {{scan_in scan_out}} $pin]] getNet]
      continue
    }}
    if {{$kind eq "flop"}} {{ incr flops }} else {{ incr latches }}
    set net [[$element findITerm $pin] getNet]
  }}
  puts $trace "chain $chain flops $flops latches $latches inverters $inverters through $through end $end"
}}
close $trace

set scan_flops 0
foreach inst [$block getInsts] {{
  if {{[string match SDFH* [[$inst getMaster] getName]]}} {{
    incr scan_flops
  }}
}}
set stream [open {trace} a]
puts $stream "scan_flops $scan_flops"
close $stream

write_verilog {netlist}
"""

# Faults for the check's own test, made in the session and never saved
DAMAGE = {
    # The flop at position 100 of the chain loses its SI
    "open": """
set net [[$block findBTerm "scan_in\\[{chain}\\]"] getNet]
for {{set step 0}} {{$step < 100}} {{incr step}} {{
  foreach term [$net getITerms] {{
    if {{[[$term getMTerm] getName] eq "SI"}} {{ set inst [$term getInst] }}
  }}
  set net [[$inst findITerm QN] getNet]
}}
[$inst findITerm SI] disconnect
puts "damage: SI of [$inst getName] disconnected"
""",
    # The flop at position 100 is bypassed: the next element takes its SI net
    "bypass": """
set net [[$block findBTerm "scan_in\\[{chain}\\]"] getNet]
for {{set step 0}} {{$step < 100}} {{incr step}} {{
  foreach term [$net getITerms] {{
    if {{[[$term getMTerm] getName] eq "SI"}} {{ set inst [$term getInst] }}
  }}
  set net [[$inst findITerm QN] getNet]
}}
set before [[$inst findITerm SI] getNet]
foreach term [$net getITerms] {{
  if {{[[$term getMTerm] getName] eq "SI"}} {{
    $term disconnect
    $term connect $before
  }}
}}
puts "damage: [$inst getName] bypassed"
""",
}


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def read_chain_report(path, offset=0):
    """Chain lengths from the stitch report: chain, first clock, second, lockup, length."""
    lengths = {}
    if not Path(path).is_file():
        fail(f"chain report {path} is missing")
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and all(field.isdigit() for field in fields):
            chain, head, tail, lockups, length = map(int, fields)
            if head + tail != length:
                fail(f"{path}: chain {chain} lists {head} + {tail} flops but length {length}")
            lengths[chain + offset] = length
    if not lengths:
        fail(f"{path} lists no chain")
    return lengths


def write_netlist(name, odb, chains, out_dir, damage, damage_chain, timeout):
    if not Path(odb).is_file():
        fail(f"database {odb} is missing")
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    netlist = out_dir / f"{name}.v"
    trace = out_dir / f"{name}_trace.txt"
    damage_tcl = DAMAGE[damage].format(chain=damage_chain) if damage else ""
    script = out_dir / f"{name}_write.tcl"
    script.write_text(WRITE_TCL.format(odb=odb, damage=damage_tcl, trace=trace, netlist=netlist,
                                       chains=" ".join(map(str, chains))))
    code = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out_dir / f"{name}_write.log", timeout)
    if code != 0 or not netlist.is_file() or not trace.is_file():
        fail(f"openroad could not write the netlist of {odb} (see {out_dir}/{name}_write.log)")
    traced = {}
    scan_flops = None
    for line in trace.read_text().splitlines():
        fields = line.split()
        if fields[0] == "chain":
            values = dict(zip(fields[2::2], fields[3::2]))
            traced[int(fields[1])] = {"flops": int(values["flops"]), "latches": int(values["latches"]),
                                      "inverters": int(values["inverters"]), "through": values["through"],
                                      "end": values["end"]}
        elif fields[0] == "scan_flops":
            scan_flops = int(fields[1])
    return netlist, traced, scan_flops


def bench_text(level, width, cycles, pattern):
    """The generated testbench: shift mode, one random bit per chain per cycle."""
    if level == "lane":
        dut = """
  enc_lane dut (
    .tx_clk(scan_clk), .rx_clk(scan_clk),
    .tx_rst_n(1'b1), .tx_por_n(1'b1), .rx_rst_n(1'b1), .rx_por_n(1'b1),
    .tx_sym(48'h0), .tx_side(28'h0), .rtn_data(), .rtn_valid(),
    .afe_data(30'h0), .afe_valid(1'b0), .cancel_data(), .cancel_valid(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );"""
    else:
        # Functional clocks keep running, so that a mux which lets one
        # through shows as a broken chain.
        dut = """
  reg func_clk = 1'b0;
  always #0.47 func_clk = ~func_clk;

  enc_top dut (
    .tx_clk(func_clk), .rx_clk0(func_clk), .rx_clk1(func_clk), .rx_clk2(func_clk), .rx_clk3(func_clk),
    .scan_clk(scan_clk), .por_n(1'b1), .tx_rst_n(1'b1),
    .rx_rst_n0(1'b1), .rx_rst_n1(1'b1), .rx_rst_n2(1'b1), .rx_rst_n3(1'b1),
    .tx_ref_data(48'h0), .mgmt_in_data(32'h0), .mgmt_in_valid(1'b0), .mgmt_in_ready(),
    .mgmt_out_data(), .mgmt_out_valid(), .mgmt_out_ready(1'b1),
    .afe0_data(30'h0), .afe0_valid(1'b0), .afe1_data(30'h0), .afe1_valid(1'b0),
    .afe2_data(30'h0), .afe2_valid(1'b0), .afe3_data(30'h0), .afe3_valid(1'b0),
    .cancel0_data(), .cancel0_valid(), .cancel1_data(), .cancel1_valid(),
    .cancel2_data(), .cancel2_valid(), .cancel3_data(), .cancel3_valid(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );"""
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  reg scan_clk = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'h0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
{dut}

  always #5.0 scan_clk = ~scan_clk;

  // Each line: the cycle, the bits at scan_out after the edges so far, and
  // the bits that the next edge takes in
  initial begin
    $readmemb("{pattern}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge scan_clk);
      scan_in = pattern[cycle];
      $display("shift %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""


def measure(inputs, outputs, longest):
    """The delay and inversion that carry scan_in to scan_out, if any."""
    cycles = len(inputs)
    for delay in range(1, min(longest, cycles - 16) + 1):
        for inverted in (0, 1):
            if all(outputs[c] in "01" and int(outputs[c]) == int(inputs[c - delay]) ^ inverted
                   for c in range(delay, cycles)):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--lane-odb", required=True, help="the lane's database after stitching")
    parser.add_argument("--lane-chains", required=True, help="the lane's scan_chains.txt")
    parser.add_argument("--top-odb", help="the top's database after stitching")
    parser.add_argument("--top-chains", help="the top's scan_chains.txt")
    parser.add_argument("--damage", choices=sorted(DAMAGE), help="break a chain, to test this check")
    parser.add_argument("--damage-chain", type=int, default=2)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if args.level == "top" and not (args.top_odb and args.top_chains):
        fail("the top needs --top-odb and --top-chains")

    out_dir = Path(args.out) / args.name
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    # Expected lengths: lane N's chain c is the top's chain 4N + c
    lane_lengths = read_chain_report(args.lane_chains)
    if sorted(lane_lengths) != [0, 1, 2, 3]:
        fail(f"{args.lane_chains} lists chains {sorted(lane_lengths)}, not 0 to 3")
    expected = {}
    if args.level == "lane":
        expected = dict(lane_lengths)
    else:
        for lane in range(4):
            for chain, length in lane_lengths.items():
                expected[4 * lane + chain] = length
        top_lengths = read_chain_report(args.top_chains)
        if sorted(top_lengths) != [16, 17, 18, 19]:
            fail(f"{args.top_chains} lists chains {sorted(top_lengths)}, not 16 to 19")
        expected.update(top_lengths)

    # Netlists, with the damage in the level that is under test
    lane_damage = args.damage if args.level == "lane" else None
    top_damage = args.damage if args.level == "top" else None
    lane_netlist, lane_traced, lane_flops = write_netlist(
        "lane", args.lane_odb, range(4), out_dir, lane_damage, args.damage_chain, args.timeout)
    netlists = [lane_netlist]
    traced = {}
    if args.level == "lane":
        traced = lane_traced
    else:
        top_netlist, top_traced, top_flops = write_netlist(
            "top", args.top_odb, range(20), out_dir, top_damage, args.damage_chain, args.timeout)
        netlists.append(top_netlist)
        for chain, found in top_traced.items():
            found = dict(found)
            if chain < 16:
                lane, pin = divmod(chain, 4)
                inside = lane_traced[pin]
                if found["through"] != f"u_lane{lane}/scan_in[{pin}]":
                    found["end"] = f"{found['end']} through {found['through']}, not u_lane{lane}"
                elif inside["end"] != f"scan_out[{pin}]":
                    found["end"] = f"{inside['end']} inside the lane"
                for key in ("flops", "latches", "inverters"):
                    found[key] += inside[key]
            traced[chain] = found

    # Every scan flop of the level sits on a chain
    findings = []
    level_flops = lane_flops if args.level == "lane" else top_flops
    own_chains = range(4) if args.level == "lane" else range(16, 20)
    chained = sum(traced[chain]["flops"] for chain in own_chains if chain in traced)
    if level_flops != chained:
        findings.append(f"{level_flops} scan flops in the {args.level}, {chained} on its chains")

    # Pattern and bench
    width = 4 if args.level == "lane" else 20
    longest = max(expected.values()) + 64
    cycles = longest + 200
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = out_dir / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = out_dir / "scan_shift_tb.v"
    bench.write_text(bench_text(args.level, width, cycles, pattern_file))

    cells = kit_cell_models(Path(args.out))
    image = out_dir / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench),
               *map(str, netlists), str(MACRO_MODEL), str(cells)]
    code = run(command, out_dir / "compile.log", args.timeout)
    if code != 0 or not image.is_file():
        fail(f"{args.name}: compile failed or timed out (see {out_dir}/compile.log)")
    code = run(["vvp", "-n", str(image)], out_dir / "sim.log", args.timeout)
    if code is None:
        fail(f"{args.name}: simulation timed out after {args.timeout} s")

    inputs = {chain: [] for chain in expected}
    outputs = {chain: [] for chain in expected}
    done = False
    for line in (out_dir / "sim.log").read_text().splitlines():
        match = re.match(r"shift (\d+) (\S+) (\S+)$", line)
        if match:
            out_bits, in_bits = match.group(2)[::-1], match.group(3)[::-1]
            for chain in expected:
                outputs[chain].append(out_bits[chain])
                inputs[chain].append(in_bits[chain])
        elif line.startswith("SHIFT DONE"):
            done = True
    if code != 0 or not done or any(len(bits) != cycles for bits in inputs.values()):
        fail(f"{args.name}: the simulation did not finish its {cycles} cycles (see {out_dir}/sim.log)")

    # One row per chain
    print(f"{'chain':>5}  {'expected':>8}  {'traced':>6}  {'latches':>7}  {'measured':>8}  {'polarity':>9}  result")
    for chain in sorted(expected):
        length = expected[chain]
        found = traced.get(chain, {"flops": 0, "latches": 0, "inverters": 0, "end": "missing"})
        flops = found["flops"]
        want_inverted = (length + found["inverters"]) % 2
        port = f"scan_out[{chain}]"
        result = measure(inputs[chain], outputs[chain], longest)
        problems = []
        if flops != length or found["end"] != port:
            problems.append(f"traced {flops} flops to {found['end']}")
        if result is None:
            problems.append("no shifted pattern at scan_out")
            measured, polarity = "none", "-"
        else:
            delay, inverted = result
            measured = str(delay)
            polarity = "inverted" if inverted else "true"
            if delay != length:
                problems.append(f"came out after {delay} cycles")
            if inverted != want_inverted:
                problems.append(f"polarity {polarity}, expected {'inverted' if want_inverted else 'true'}")
        verdict = "ok" if not problems else "FAIL " + "; ".join(problems)
        print(f"{chain:>5}  {length:>8}  {flops:>6}  {found['latches']:>7}  {measured:>8}  {polarity:>9}  {verdict}")
        if problems:
            findings.append(f"chain {chain}: " + "; ".join(problems))

    for finding in findings:
        print(f"scan_shift: {finding}")
    if findings:
        fail(f"{args.name}: FAIL, {len(findings)} findings")
    print(f"scan_shift: {args.name}: PASS, {len(expected)} chains")


if __name__ == "__main__":
    main()
