# Runs in OpenROAD's Python, which takes no arguments of its own, so they come in
# FLOORPLAN_CHECK_ARGS.

import argparse
import fnmatch
import os
import re
import shlex
import sys
import tomllib

import odb

BUFFERS = ("BUF", "HB", "INV", "CKINV")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(lefs, def_file):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    return odb.read_def(db.getTech(), def_file).getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def inside(box, area):
    return (box.xMin() >= area.xMin() and box.yMin() >= area.yMin()
            and box.xMax() <= area.xMax() and box.yMax() <= area.yMax())


def overlap(box, area):
    return (box.xMin() < area.xMax() and area.xMin() < box.xMax()
            and box.yMin() < area.yMax() and area.yMin() < box.yMax())


def utilization(block):
    core = block.getCoreArea()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if inst.getMaster().isCore())
    return cells / (core.dx() * core.dy())


def pin_side(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                    "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
            return min(gaps, key=gaps.get), box
    return None, None


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return layers
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer())


def next_scan_pins(net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found, ports, seen, queue = [], [], set(), [net]
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif inst.getMaster().getName().startswith(BUFFERS):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        queue.append(output.getNet())
    return found, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed layout")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args(shlex.split(os.environ["FLOORPLAN_CHECK_ARGS"]))

    targets = tomllib.load(open(args.targets, "rb"))
    settings = read_settings(args.settings)
    failures = []

    def check(condition, message):
        print(("ok   " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    # utilization and outline
    start = load(args.lef, args.start)
    block = load(args.lef, args.placed)
    target = targets["utilization"]
    check(abs(float(settings["CORE_UTILIZATION"]) / 100 - target) < 1e-6,
          f"flow setting CORE_UTILIZATION {settings['CORE_UTILIZATION']} against {target:.0%}")
    starting = utilization(start)
    check(abs(starting - target) <= targets["utilization_tolerance"],
          f"starting utilization {starting:.1%} against {target:.0%}")
    print(f"     placed utilization {utilization(block):.1%}")
    die = block.getDieArea()
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    low, high = targets["aspect"]
    check(low <= aspect <= high,
          f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, aspect {aspect:.2f}")

    # keep-outs
    core = block.getCoreArea()
    outside = [inst.getName() for inst in block.getInsts()
               if inst.getMaster().isCore() and not inside(inst.getBBox(), core)]
    check(not outside, f"cells outside the core: {len(outside)} {outside[:3]}")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"unplaced instances: {len(unplaced)} {unplaced[:3]}")
    blocked = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        blocked += [inst.getName() for inst in block.getInsts()
                    if inst.getMaster().isCore() and overlap(inst.getBBox(), box)]
    check(not blocked, f"cells on placement blockages: {len(blocked)}")
    keepout = targets["pin_corner_keepout_um"] * block.getDbUnitsPerMicron()
    corners = []
    for bterm in block.getBTerms():
        side, box = pin_side(block, bterm)
        if side in ("west", "east"):
            span = (box.yMin() - die.yMin(), die.yMax() - box.yMax())
        elif side:
            span = (box.xMin() - die.xMin(), die.xMax() - box.xMax())
        if side and bterm.getSigType() not in ("POWER", "GROUND") and min(span) < keepout:
            corners.append(bterm.getName())
    check(not corners, f"signal pins within {targets['pin_corner_keepout_um']} um of a corner: {corners[:5]}")

    # pin sides
    sides = {}
    for side, patterns in targets["pins"].items():
        for pattern in patterns:
            sides[pattern] = side
    wrong, unlisted = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = [side for pattern, side in sides.items() if fnmatch.fnmatchcase(bterm.getName(), pattern)]
        side, _ = pin_side(block, bterm)
        if not wanted:
            unlisted.append(bterm.getName())
        elif side != wanted[0]:
            wrong.append(f"{bterm.getName()} on {side}")
    check(not unlisted, f"ports with no target side: {unlisted[:5]}")
    check(not wrong, f"ports off their side: {len(wrong)} {wrong[:5]}")

    # routing layers
    tech = block.getTech()
    top = tech.findLayer(targets["max_routing_layer"]).getRoutingLevel()
    check(settings.get("MIN_ROUTING_LAYER") == targets["min_routing_layer"]
          and settings.get("MAX_ROUTING_LAYER") == targets["max_routing_layer"],
          f"flow routing layers {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}")
    high_pins, supply_layers = [], set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer.getName())
                elif layer.getRoutingLevel() > top:
                    high_pins.append(bterm.getName())
    check(not high_pins, f"signal pins above {targets['max_routing_layer']}: {high_pins[:5]}")
    check(supply_layers == {targets["supply_pin_layer"]}, f"supply pins on {sorted(supply_layers)}")
    high_wires = [net.getName() for net in block.getNets()
                  if any(layer.getRoutingLevel() > top for layer in wire_layers(net))]
    check(not high_wires, f"signal wires above {targets['max_routing_layer']}: {high_wires[:5]}")

    # scan chains
    def is_scan(inst):
        return any(fnmatch.fnmatchcase(inst.getMaster().getName(), pattern) for pattern in targets["scan_cells"])

    flops = {inst.getName() for inst in block.getInsts() if is_scan(inst)}
    def is_spare(inst):
        return inst.getName().startswith(targets["spare_prefix"])

    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF") and not is_scan(inst) and not is_spare(inst)]
    check(not plain, f"flops without scan: {plain[:5]}")
    spare_scan = [inst.getName() for inst in block.getInsts() if is_spare(inst) and is_scan(inst)]
    check(not spare_scan, f"spare scan flops: {spare_scan[:5]}")

    # spare inputs on their tie net, spare clocks on the clock
    loose = []
    for inst in block.getInsts():
        if not is_spare(inst):
            continue
        for iterm in inst.getITerms():
            if iterm.getIoType() != "INPUT" or iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            if iterm.getSigType() == "CLOCK":
                held = net is not None and not net.getName().startswith(targets["spare_prefix"])
            else:
                held = net is not None and net.getName().startswith(targets["spare_prefix"]) and net.getName().endswith("_low")
            if not held:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not loose, f"spare inputs off their tie net or clock: {len(loose)} {loose[:3]}")
    chained = {}
    chain_count = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")])
    check(chain_count == targets["chains"], f"{chain_count} scan inputs against {targets['chains']} chains")
    for chain in range(chain_count):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length, end, error = 0, None, None
        while net is not None:
            found, ports = next_scan_pins(net)
            if len(found) > 1 or (found and ports):
                error = f"forks at {net.getName()}"
                break
            if ports:
                end = ports[0]
                break
            if not found:
                error = f"ends open at {net.getName()}"
                break
            inst = found[0]
            if inst.getName() in chained:
                error = f"meets {inst.getName()} again"
                break
            chained[inst.getName()] = chain
            length += 1
            net = inst.findITerm("QN").getNet()
        check(error is None and end == f"scan_out[{chain}]"
              and 0 < length <= targets["max_chain_length"],
              f"chain {chain}: scan_in[{chain}] to {end}, {length} flops" + (f", {error}" if error else ""))
    missing = flops - set(chained)
    check(not missing, f"scan flops on no chain: {len(missing)} {sorted(missing)[:3]}")

    # scan enable
    enable = block.findBTerm("scan_en").getNet()
    reached, queue, seen = set(), [enable], set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SE":
                reached.add(inst.getName())
            elif iterm.isInputSignal() and inst.getMaster().getName().startswith(BUFFERS):
                queue += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    check(flops <= reached, f"scan flops whose SE is not on scan_en: {len(flops - reached)}")

    print(f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
