#!/usr/bin/env python3
"""Holds a placed level of Conilurus-ENC and its flow settings to the floorplan and scan plan."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parent.parent

# Targets of the plan
UTILIZATION = {"enc_lane": 58.0, "enc_top": 52.0}
UTILIZATION_TOLERANCE = 0.5  # a whole-percent figure, rounded
TOP_LAYER = {"enc_lane": "M6", "enc_top": "M7"}
TOP_SUPPLY_LAYER = {"enc_lane": "M6", "enc_top": "M9"}
CHANNEL_MAX_UM = 10.0
KEEP_OUT_UM = (40.0, 30.0)  # width along the south edge, depth into the die
TX_CLK_BESIDE_UM = 10.0
CHAIN_BALANCE = 0.05  # longest chain at most 5% over the shortest
EDGE_SLACK_UM = 0.5

LANE_CHAINS = 4
TOP_OWN_CHAINS = range(16, 20)
LANES = {
    "u_lane0": ("north", "west", "MX"),
    "u_lane1": ("south", "west", "R0"),
    "u_lane2": ("north", "east", "R180"),
    "u_lane3": ("south", "east", "MY"),
}
RAM_MASTER = "fakeregfile_32x46"
RAM_COUNT = 6

# Lane pin edges in the lane's own frame (R0, the south-west placement)
LANE_INNER = ["tx_clk", "tx_rst_n", "tx_por_n", "tx_sym", "tx_side", "rtn_data", "rtn_valid",
              "scan_en", "scan_in", "scan_out"]
LANE_CHANNEL = ["rx_clk", "rx_rst_n", "rx_por_n", "afe_data", "afe_valid", "cancel_data", "cancel_valid"]
LANE_EDGES = {"inner": "east", "channel": "north"}

# Settings read from the flow, by level
SETTINGS = ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "LANE_UTILIZATION", "CORE_UTILIZATION", "TOP_UTILIZATION"]


class Findings:
    """Items that passed, failed or stand open on the pending list."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.rows = []

    def item(self, name, ok, text):
        key = f"check_floorplan/{self.level}/{name}"
        state = "PASS" if ok else "OPEN" if key in self.pending else "FAIL"
        self.rows.append((state, key, text))
        print(f"{state:4}  {key}  {text}", flush=True)

    def note(self, name, text):
        key = f"check_floorplan/{self.level}/{name}"
        self.rows.append(("SKIP", key, text))
        print(f"SKIP  {key}  {text}", flush=True)

    def close(self):
        listed = {key for key in self.pending if key.startswith(f"check_floorplan/{self.level}/")}
        stale = sorted(listed - {key for state, key, _ in self.rows if state == "OPEN"})
        for key in stale:
            self.rows.append(("FAIL", key, "listed in signoff/pending, but nothing fails under it"))
            print(f"FAIL  {key}  listed in signoff/pending, but nothing fails under it")
        counts = collections.Counter(state for state, _, _ in self.rows)
        print(f"check_floorplan {self.level}: {counts['PASS']} passed, {counts['FAIL']} failed"
              + (f", {counts['OPEN']} open" if counts["OPEN"] else "")
              + (f", {counts['SKIP']} not judged at this stage" if counts["SKIP"] else ""))
        return 1 if counts["FAIL"] else 0


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def flow_settings(config, overrides):
    """The flow's variables as make sees them, with command-line overrides as the flow gets them."""
    printer = "".join(f"$(info {name}=$({name}))" for name in SETTINGS) + "\nsettings:\n\t@:\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as file:
        file.write(printer)
    environment = dict(os.environ, ROOT=str(ROOT), PROJECT_ROOT=str(ROOT))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("WORK_HOME", tempfile.gettempdir())
    done = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(config), "-f", file.name, *overrides, "settings"],
                          capture_output=True, text=True, env=environment, cwd=ROOT)
    os.unlink(file.name)
    if done.returncode:
        raise SystemExit(f"check_floorplan: make could not read {config}: {done.stderr.strip()[:300]}")
    return dict(line.split("=", 1) for line in done.stdout.splitlines() if "=" in line)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def edge_of(die, box):
    """The die edge that a pin shape touches, or None."""
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge, distance = min(distances.items(), key=lambda pair: pair[1])
    return edge if distance <= EDGE_SLACK_UM else None


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_boxes(block, bterm):
    return [(rect_um(block, box), box.getTechLayer().getName()) for pin in bterm.getBPins() for box in pin.getBoxes()]


# Settings

def check_settings(found, level, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    found.item("settings/top_layer", top == TOP_LAYER[level], f"MAX_ROUTING_LAYER is {top or 'unset'} (plan {TOP_LAYER[level]})")
    name = "LANE_UTILIZATION" if level == "enc_lane" else "TOP_UTILIZATION"
    given = settings.get(name, "")
    try:
        ok = float(given) == UTILIZATION[level]
    except ValueError:
        ok = False
    found.item("settings/utilization", ok, f"{name} is {given or 'unset'} (plan {UTILIZATION[level]:g}%)")


# Layers

def check_layers(found, block, level):
    limit, supply = layer_number(TOP_LAYER[level]), layer_number(TOP_SUPPLY_LAYER[level])
    high_pins = sorted({f"{bterm.getName()} on {layer}" for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                        for _, layer in pin_boxes(block, bterm) if (layer_number(layer) or 0) > limit})
    found.item("layers/pins", not high_pins, f"{len(high_pins)} pins above {TOP_LAYER[level]}" + (f": {', '.join(high_pins[:4])}" if high_pins else ""))
    high_wires = collections.Counter()
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        bound = supply if special else limit
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and (layer_number(layer.getName()) or 0) > bound:
                    high_wires[(net.getName(), layer.getName())] += 1
        wire = net.getWire()
        if wire and not special:
            for layer in wire_layers(wire):
                if (layer_number(layer) or 0) > bound:
                    high_wires[(net.getName(), layer)] += 1
    found.item("layers/wires", not high_wires, f"{sum(high_wires.values())} wire shapes above the level's layers"
               + (f", first {sorted(high_wires)[0]}" if high_wires else f" (signal {TOP_LAYER[level]}, supply {TOP_SUPPLY_LAYER[level]})"))


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
        opcode = decoder.next()
    return layers


def wire_boxes(block, wire):
    """Shapes of a routed signal net, in microns."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, item = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            if not item.shape.isVia():
                boxes.append((rect_um(block, item.shape.getBox()), item.shape.getTechLayer().getName()))
    return boxes


# Utilization

def cell_area(block, instances):
    return sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight()) for inst in instances)


def check_utilization(found, block, level, stage, keep_out=None, lanes=()):
    core = rect_um(block, block.getCoreArea())
    free = (core[2] - core[0]) * (core[3] - core[1])
    cells = [inst for inst in block.getInsts() if inst.getMaster().isCore() and not inst.getMaster().isFiller()]
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == RAM_MASTER]
    for box in [rect_um(block, lane.getBBox()) for lane in lanes] + ([keep_out] if keep_out else []):
        free -= max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
    used = cell_area(block, cells) + cell_area(block, rams)
    share = 100.0 * used / free if free > 0 else 0.0
    target = UTILIZATION[level]
    what = "cells, taps and register files over the core less the lanes and the keep-out" if level == "enc_top" else "cells and taps over the core"
    text = f"{share:.2f}% of {free:.0f} um2 ({what}; plan {target:g} +/- {UTILIZATION_TOLERANCE:g})"
    if stage != "final":
        # Repair, the trees and hold buffers are still to come
        found.note("utilization", f"not judged at the {stage} stage: {text}")
        return
    found.item("utilization", abs(share - target) <= UTILIZATION_TOLERANCE, text)


# Pins

def check_lane_pins(found, block):
    die = rect_um(block, block.getDieArea())
    wrong, missing = [], []
    edges = {name: LANE_EDGES["inner"] for name in LANE_INNER} | {name: LANE_EDGES["channel"] for name in LANE_CHANNEL}
    seen = set()
    for bterm in block.getBTerms():
        base = port_base(bterm.getName())
        if base not in edges:
            continue
        seen.add(base)
        boxes = pin_boxes(block, bterm)
        if not boxes:
            missing.append(bterm.getName())
        elif any(edge_of(die, box) != edges[base] for box, _ in boxes):
            wrong.append(f"{bterm.getName()} on {edge_of(die, boxes[0][0]) or 'no edge'}")
    missing += sorted(set(edges) - seen)
    found.item("pins/placed", not missing, f"{len(missing)} lane pins without a placed shape" + (f": {', '.join(missing[:4])}" if missing else ""))
    found.item("pins/edges", not wrong, f"{len(wrong)} pins off their edge (inner {LANE_EDGES['inner']}, channel {LANE_EDGES['channel']})"
               + (f": {', '.join(wrong[:4])}" if wrong else ""))


def top_pin_plan(name, die, lanes, keep_out):
    """The edge a top port belongs on, and the span along it in microns (None where the plan gives none)."""
    west = [box for lane, box in lanes.items() if LANES[lane][1] == "west"]
    east = [box for lane, box in lanes.items() if LANES[lane][1] == "east"]
    column = (max(box[2] for box in west), min(box[0] for box in east)) if west and east else None

    def over(lane):
        box = lanes.get(lane)
        return (box[0], box[2]) if box else None

    match = re.match(r"(cancel|afe|rx_clk|rx_rst_n)(\d)", name)
    if match and match[1] == "cancel":
        return "north", over("u_lane0" if int(match[2]) < 2 else "u_lane2")
    if match and match[1] in ("afe", "rx_clk"):
        return "south", over("u_lane1" if int(match[2]) < 2 else "u_lane3")
    if name == "tx_clk":
        return "south", (keep_out[0] - TX_CLK_BESIDE_UM, keep_out[2] + TX_CLK_BESIDE_UM)
    if name in ("por_n", "tx_rst_n") or (match and match[1] == "rx_rst_n"):
        return "south", None
    if name.startswith(("tx_ref", "mgmt", "scan")):
        return "north", column
    return None, None


def check_top_pins(found, block, lanes, keep_out):
    die = rect_um(block, block.getDieArea())
    wrong, unplanned = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, span = top_pin_plan(name, die, lanes, keep_out)
        if edge is None:
            unplanned.append(name)
            continue
        for box, _ in pin_boxes(block, bterm) or [((0, 0, 0, 0), "")]:
            centre = (box[0] + box[2]) / 2
            inside_keep_out = overlaps(box, keep_out)
            if edge_of(die, box) != edge or span and not span[0] <= centre <= span[1] or inside_keep_out:
                wrong.append(f"{name} at ({box[0]:.1f}, {box[1]:.1f})")
                break
    found.item("pins/planned", not unplanned, f"{len(unplanned)} ports that the plan gives no edge" + (f": {', '.join(unplanned[:4])}" if unplanned else ""))
    found.item("pins/edges", not wrong, f"{len(wrong)} ports off their planned edge or span" + (f": {', '.join(wrong[:4])}" if wrong else ""))


# Top floorplan

def check_lanes(found, block):
    die = rect_um(block, block.getDieArea())
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    boxes, wrong = {}, []
    for name, (row, side, orient) in LANES.items():
        inst = block.findInst(name)
        if inst is None:
            wrong.append(f"{name} missing")
            continue
        box = rect_um(block, inst.getBBox())
        boxes[name] = box
        at = ("north" if (box[1] + box[3]) / 2 > middle[1] else "south", "west" if (box[0] + box[2]) / 2 < middle[0] else "east")
        if at != (row, side) or inst.getOrient() != orient or not inst.isFixed():
            wrong.append(f"{name} {at[0]}-{at[1]} {inst.getOrient()} {inst.getPlacementStatus()} (plan {row}-{side} {orient}, fixed)")
    found.item("lanes", not wrong, "four lanes placed as planned" if not wrong else "; ".join(wrong))
    for side in ("west", "east"):
        pair = [boxes.get(name) for name, plan in LANES.items() if plan[1] == side]
        if None in pair:
            continue
        north, south = sorted(pair, key=lambda box: -box[1])
        gap = north[1] - south[3]
        found.item(f"channel/{side}", 0 < gap <= CHANNEL_MAX_UM, f"{gap:.2f} um between the {side} lanes (at most {CHANNEL_MAX_UM:g})")
    return boxes


def keep_out_box(block):
    die = rect_um(block, block.getDieArea())
    middle = (die[0] + die[2]) / 2
    return (middle - KEEP_OUT_UM[0] / 2, die[1], middle + KEEP_OUT_UM[0] / 2, die[1] + KEEP_OUT_UM[1])


def check_keep_out(found, block, keep_out):
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(rect_um(block, inst.getBBox()), keep_out)]
    found.item("keep_out/cells", not cells, f"{len(cells)} instances in the keep-out {keep_out_text(keep_out)}" + (f": {', '.join(cells[:3])}" if cells else ""))
    straps, wires = collections.Counter(), collections.Counter()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(rect_um(block, box), keep_out):
                    straps[net.getName()] += 1
        # dbWire.getBBox returns an optional that the Python binding cannot
        # read, so the shapes of every routed net are walked
        wire = net.getWire()
        if wire:
            for box, _ in wire_boxes(block, wire):
                if overlaps(box, keep_out):
                    wires[net.getName()] += 1
    found.item("keep_out/straps", not straps, f"{sum(straps.values())} supply shapes in the keep-out" + (f" ({', '.join(straps)})" if straps else ""))
    found.item("keep_out/wires", not wires, f"{sum(wires.values())} signal wire shapes in the keep-out" + (f" ({', '.join(list(wires)[:3])})" if wires else ""))


def keep_out_text(box):
    return f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"


def check_macros(found, block, lanes):
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == RAM_MASTER]
    found.item("macros/count", len(rams) == RAM_COUNT, f"{len(rams)} {RAM_MASTER} (plan {RAM_COUNT})")
    west = max((box[2] for name, box in lanes.items() if LANES[name][1] == "west"), default=None)
    east = min((box[0] for name, box in lanes.items() if LANES[name][1] == "east"), default=None)
    wrong = []
    for inst in rams:
        box = rect_um(block, inst.getBBox())
        pins = [rect_um(block, geometry) for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")
                for geometry in [iterm.getBBox()]]
        left = sum(1 for pin in pins if pin[0] - box[0] < box[2] - pin[2])
        pin_side = "west" if left * 2 > len(pins) else "east"
        centre = (box[0] + box[2]) / 2
        # The engine's logic fills the column around the macro stack, so the
        # pins must face the column's middle, away from the nearer lane.
        column_middle = (west + east) / 2 if west is not None and east is not None else centre
        facing = "east" if centre < column_middle else "west"
        in_column = west is None or west <= box[0] and box[2] <= east
        if pin_side != facing or not inst.isFixed() or not in_column or inst.getOrient() not in ("R0", "MX", "MY", "R180"):
            wrong.append(f"{inst.getName()} {inst.getOrient()} pins {pin_side}" + ("" if in_column else ", outside the column"))
    found.item("macros/orientation", not wrong, f"{len(rams) - len(wrong)} of {len(rams)} face the column with their pins"
               + (f": {'; '.join(wrong[:3])}" if wrong else ""))


# Scan chains

def is_scan_flop(master):
    return master.findMTerm("SI") is not None


def is_latch(master):
    return re.match(r"DLL|DHL", master.getName()) is not None


def is_repeater(master):
    return re.match(r"(BUF|INV|HB\d)", master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def chain_steps(net, block, lane_pins):
    """The scan elements that a net feeds, through repeaters: (kind, object)."""
    found, waiting, seen = [], [net], set()
    while waiting:
        current = waiting.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin, master = iterm.getInst(), iterm.getMTerm().getName(), iterm.getInst().getMaster()
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", inst))
            elif is_latch(master) and pin == "D":
                found.append(("latch", inst))
            elif inst.getName() in lane_pins and pin.startswith("scan_in"):
                found.append(("lane", (inst, pin)))
            elif is_repeater(master):
                waiting.append(output_net(inst))
    return found


def clock_root(inst, cache):
    """The clock port that reaches a register in functional mode, through repeaters, gates and muxes."""
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if net.getId() in cache:
            return cache[net.getId()]
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            cache[net.getId()] = ports[0]
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inputs = [one for one in driver.getInst().getITerms() if one.isInputSignal() and one.getNet() is not None]
        # At a scan mux the functional clock is the one that is not scan_clk
        clocks = [one for one in inputs if one.getMTerm().getName() in ("CLK", "A", "A1")] or inputs
        net = clocks[0].getNet() if clocks else None
    return None


def trace_chain(block, start, lane_pins, cache):
    """Walks one chain from a scan_in port: its flops, latches, domain changes, lanes and end."""
    flops, latches, lanes, crossings, unguarded = [], [], [], 0, 0
    net, last_domain, latch_since = block.findBTerm(start).getNet(), None, False
    for _ in range(100000):
        steps = chain_steps(net, block, lane_pins)
        if len(steps) != 1:
            return flops, latches, lanes, crossings, unguarded, f"forks into {len(steps)}" if steps else "ends nowhere"
        kind, thing = steps[0]
        if kind == "port":
            return flops, latches, lanes, crossings, unguarded, thing
        if kind == "lane":
            inst, pin = thing
            lanes.append(f"{inst.getName()}/{pin}")
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
            last_domain = None
            continue
        if kind == "latch":
            latches.append(thing)
            latch_since = True
        else:
            domain = clock_root(thing, cache)
            if last_domain is not None and domain != last_domain:
                crossings += 1
                unguarded += 0 if latch_since else 1
            last_domain, latch_since = domain, False
            flops.append(thing)
        net = output_net(thing)
    return flops, latches, lanes, crossings, unguarded, "too long"


def check_chains(found, block, level):
    lane_pins = set(LANES) if level == "enc_top" else set()
    if level == "enc_lane":
        plan = {f"scan_in[{index}]": f"scan_out[{index}]" for index in range(LANE_CHAINS)}
    else:
        plan = {f"scan_in[{index}]": f"scan_out[{index}]" for index in range(20)}
    cache, lengths, in_chains = {}, {}, set()
    for start, end in plan.items():
        if block.findBTerm(start) is None:
            found.item(f"chains/{start}", False, f"no port {start}")
            continue
        flops, latches, lanes, crossings, unguarded, reached = trace_chain(block, start, lane_pins, cache)
        in_chains |= {inst.getName() for inst in flops}
        lengths[start] = len(flops)
        index = int(re.search(r"\d+", start)[0])
        expected_lane = [] if level == "enc_lane" or index in TOP_OWN_CHAINS else [f"u_lane{index // 4}/scan_in[{index % 4}]"]
        ok = reached == end and unguarded == 0 and lanes == expected_lane and (flops or lanes)
        found.item(f"chains/{start}", ok, f"{len(flops)} flops, {len(latches)} lockup latches for {crossings} clock changes"
                   + (f", {unguarded} without one" if unguarded else "") + (f", through {', '.join(lanes)}" if lanes else "")
                   + (f", ends at {reached}" if reached.startswith("scan_out") else f", then {reached}")
                   + f" (plan {end}" + (f" through {expected_lane[0]}" if expected_lane else "") + ")")
    scan_flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster())}
    outside = sorted(scan_flops - in_chains)
    found.item("chains/coverage", not outside, f"{len(scan_flops) - len(outside)} of {len(scan_flops)} scan flops on a chain"
               + (f", not {', '.join(outside[:3])}" if outside else ""))
    synchronizers = sorted(name for name in in_chains if "sync_stage" in name)
    found.item("chains/synchronizers", not synchronizers, f"{len(synchronizers)} synchronizer stages on a chain" + (f": {', '.join(synchronizers[:3])}" if synchronizers else ""))
    own = [length for start, length in lengths.items() if length and (level == "enc_lane" or int(re.search(r"\d+", start)[0]) in TOP_OWN_CHAINS)]
    if own:
        balanced = max(own) <= min(own) * (1 + CHAIN_BALANCE) + 1
        found.item("chains/balance", balanced, f"own chains of {min(own)} to {max(own)} flops (within {100 * CHAIN_BALANCE:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["enc_lane", "enc_top"])
    parser.add_argument("--odb", type=Path, help="the level's database; without it only the settings are checked")
    parser.add_argument("--stage", choices=["floorplan", "placed", "final"], default="placed",
                        help="utilization is judged on the final database only, the chains from global placement on")
    parser.add_argument("--config", required=True, type=Path, help="the level's ORFS config.mk")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="a flow variable as given on make's command line")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    arguments = parser.parse_args()

    found = Findings(arguments.level, read_pending(arguments.pending))
    check_settings(found, arguments.level, flow_settings(arguments.config, arguments.set))
    if arguments.odb is None:
        found.note("database", "no database given: the settings alone are checked")
        return found.close()
    if not arguments.odb.is_file():
        found.item("database", False, f"there is no database {arguments.odb}")
        return found.close()
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    found.item("placed", not unplaced, f"{len(unplaced)} unplaced instances in {arguments.odb.name}")
    check_layers(found, block, arguments.level)
    if arguments.level == "enc_lane":
        check_utilization(found, block, arguments.level, arguments.stage)
        check_lane_pins(found, block)
    else:
        lanes = check_lanes(found, block)
        keep_out = keep_out_box(block)
        check_keep_out(found, block, keep_out)
        check_utilization(found, block, arguments.level, arguments.stage, keep_out, [block.findInst(name) for name in lanes])
        check_top_pins(found, block, lanes, keep_out)
        check_macros(found, block, lanes)
    if arguments.stage == "floorplan":
        found.note("chains", "not judged at the floorplan stage: the chains are stitched at global placement")
    else:
        check_chains(found, block, arguments.level)
    return found.close()


if __name__ == "__main__":
    if odb is None:
        # The database API comes with OpenROAD's own Python
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])
    sys.exit(main())
