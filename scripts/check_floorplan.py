#!/usr/bin/env python3
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import odb

ROW_COUNT = 312
SRAM_MASTER = "fakeram_256x128"
SCAN_CHAINS = 8
PLACED_UTILIZATION_GROWTH = 0.10
ASPECT_RANGE = (4.0, 6.0)
NORTH_PORTS = ("clk", "rst_n", "pt_")
SOUTH_PORTS = ("ev_",)
WEST_PORTS = ("ring_", "scan_")
SIGNAL_LAYERS = ("M2", "M7")
STRAP_MIN = 5000
SUPPLY_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def layer_number(name):
    return int(name[1:])


def um(value):
    return value / 1000.0


def chain_loads(net, seen=None):
    """SI pins and output ports reached from a net, through buffers."""
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif master.startswith("BUF"):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    found += chain_loads(out.getNet(), seen)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


def driver(net, seen=None):
    """The cell or port that drives a net, looking back through buffers."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return None
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                return driver(inst.findITerm("A").getNet(), seen)
            return inst
    return None


def clock_domains(block):
    domains = {}
    for clock in ("clk", "ring_clk"):
        nets = [block.findBTerm(clock).getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") or master.startswith("DFF"):
                    domains[inst.getName()] = clock
                elif master.startswith(("ICG", "BUF", "INV", "CKINV", "HB")):
                    nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return domains


def main(odb_path, config_path="flow/config.mk", limits_path="signoff/falcon_sfe.limits.toml"):
    settings = read_settings(config_path)
    limits = tomllib.loads(Path(limits_path).read_text())
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()

    # ROUTING LAYERS
    if settings.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0]:
        fail(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not {SIGNAL_LAYERS[0]}")
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top != limits["routing"]["top_layer"]:
        fail(f"MAX_ROUTING_LAYER is {top}, the specification's top layer is {limits['routing']['top_layer']}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and max(box.getDX(), box.getDY()) > STRAP_MIN:
                    supply_layers.add(box.getTechLayer().getName())
    if not supply_layers or max(supply_layers, key=layer_number) != limits["routing"]["top_supply_layer"]:
        fail(f"supply grid tops out on {sorted(supply_layers, key=layer_number)[-1:]}, "
             f"not {limits['routing']['top_supply_layer']}")
    stray = supply_layers - set(SUPPLY_LAYERS)
    if stray:
        fail(f"supply straps on {sorted(stray)}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                number = layer_number(box.getTechLayer().getName())
                if not layer_number(SIGNAL_LAYERS[0]) <= number <= layer_number(top):
                    fail(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")

    # CORE AND UTILIZATION
    row_height = block.getRows()[0].getSite().getHeight()
    if core.dy() != ROW_COUNT * row_height:
        fail(f"core is {um(core.dy())} um tall, not {ROW_COUNT} rows")
    aspect = core.dx() / core.dy()
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        fail(f"core aspect {aspect:.2f} outside {ASPECT_RANGE}")
    core_area = um(core.dx()) * um(core.dy())
    cell_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cell_area += um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macros.append(inst)
    utilization = cell_area / core_area
    start = float(settings["SFE_START_UTILIZATION"])
    print(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, aspect {aspect:.2f}, "
          f"placed utilization {utilization:.3f} (start {start})")
    if not start - 0.01 <= utilization <= start + PLACED_UTILIZATION_GROWTH:
        fail(f"placed utilization {utilization:.3f} outside {start} to {start + PLACED_UTILIZATION_GROWTH:.2f}")

    # MACROS
    srams = {}
    for inst in macros:
        found = re.search(r"u_way\\?\[(\d+)\\?\]\.u_bank([01])", inst.getName())
        if inst.getMaster().getName() != SRAM_MASTER or not found:
            fail(f"unexpected macro {inst.getName()}")
            continue
        srams[(int(found.group(1)), int(found.group(2)))] = inst
    ways = len(srams) // 2
    if ways < 3 or len(srams) != 2 * ways:
        fail(f"{len(srams)} SRAMs do not make whole ways")
    for (way, bank), inst in sorted(srams.items()):
        box = inst.getBBox()
        orient = inst.getOrient()
        wanted = "MY" if bank == 0 else "R0"
        if orient != wanted:
            fail(f"way {way} bank {bank} is {orient}, not {wanted}")
        if box.yMin() != core.yMin() or core.yMax() - box.yMax() >= row_height:
            fail(f"way {way} bank {bank} is not flush with both long core edges")
    channel_min = float(settings["SFE_CHANNEL_MIN"])
    channels = []
    for way in range(ways):
        if (way, 0) not in srams or (way, 1) not in srams:
            continue
        west = srams[(way, 0)].getBBox().xMax()
        east = srams[(way, 1)].getBBox().xMin()
        channels.append((way, west, east))
        if um(east - west) < channel_min:
            fail(f"channel of way {way} is {um(east - west):.2f} um wide, under {channel_min}")
    order = [srams[(way, 0)].getBBox().xMin() for way in range(ways) if (way, 0) in srams]
    if order != sorted(order):
        fail("ways are not placed west to east in order")
    centre = None
    if len(channels) == ways and ways >= 2:
        centre = (srams[(ways // 2 - 1, 1)].getBBox().xMax(), srams[(ways // 2, 0)].getBBox().xMin())
        if um(centre[1] - centre[0]) < channel_min:
            fail(f"centre column is {um(centre[1] - centre[0]):.2f} um wide")
        if um(srams[(0, 0)].getBBox().xMin() - core.xMin()) < channel_min:
            fail("ring column is narrower than a channel")

    # KEEP-OUTS
    halo = round(float(settings.get("MACRO_ROWS_HALO_X", "2")) * 1000)
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for way, west, east in channels:
        for edge in (core.yMin(), core.yMax()):
            if not any(box.xMin() <= west + halo and box.xMax() >= east - halo
                       and box.yMin() <= edge <= box.yMax() for box in soft):
                fail(f"channel of way {way} has no soft blockage at its mouth at y {um(edge)}")
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for sram in macros:
            keep = sram.getBBox()
            if (box.xMin() < keep.xMax() + halo and box.xMax() > keep.xMin() - halo
                    and box.yMin() < keep.yMax() and box.yMax() > keep.yMin()):
                intruders.append(f"{inst.getName()} at {sram.getName()}")
                break
    if intruders:
        fail(f"{len(intruders)} cells inside an SRAM keep-out, e.g. {intruders[0]}")

    # PIN SIDES
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) // 2
        if name.startswith(NORTH_PORTS) or name.startswith(SOUTH_PORTS):
            edge = die.yMax() if name.startswith(NORTH_PORTS) else die.yMin()
            if edge not in (box.yMin(), box.yMax()):
                fail(f"pin {name} is off its edge")
            elif centre and not centre[0] <= x <= centre[1]:
                fail(f"pin {name} lies outside the centre column")
        elif name.startswith(WEST_PORTS):
            if box.xMin() != die.xMin():
                fail(f"pin {name} is not on the west edge")
        elif bterm.getSigType() not in ("POWER", "GROUND"):
            fail(f"pin {name} has no side")

    # SCAN CHAINS
    domains = clock_domains(block)
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|ASYNC_DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} registers without scan, e.g. {plain[0]}")
    chained = set()
    lengths = {}
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        members = []
        net = scan_in.getNet() if scan_in else None
        while True:
            loads = chain_loads(net)
            if len(loads) != 1:
                fail(f"chain {chain} forks or breaks after {len(members)} flops ({len(loads)} next stages)")
                break
            if isinstance(loads[0], odb.dbBTerm):
                if loads[0].getName() != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {loads[0].getName()}")
                break
            inst = loads[0]
            if inst.getName() in chained:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            chained.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        lengths[chain] = len(members)
        if not members:
            fail(f"chain {chain} is empty")
            continue
        clocks = {domains.get(inst.getName()) for inst in members}
        wanted = "ring_clk" if chain == SCAN_CHAINS - 1 else "clk"
        if clocks != {wanted}:
            fail(f"chain {chain} holds flops of {sorted(str(clock) for clock in clocks)}, not only {wanted}")
        last = members[-1]
        source = driver(last.findITerm("D").getNet())
        if isinstance(source, odb.dbBTerm) or (
                source is not None and source.getName() in domains
                and domains[source.getName()] != domains.get(last.getName())):
            fail(f"chain {chain} ends on the synchronizer first stage {last.getName()}")
        if scan_out is None or driver(scan_out.getNet()) is None:
            fail(f"scan_out[{chain}] is not driven by its chain")
    unchained = scan_flops - chained
    if unchained:
        fail(f"{len(unchained)} scan flops in no chain, e.g. {sorted(unchained)[0]}")
    core_lengths = [lengths[chain] for chain in range(SCAN_CHAINS - 1)]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        fail(f"clk chains are unbalanced: {core_lengths}")
    print("chain lengths " + " ".join(str(lengths[chain]) for chain in sorted(lengths)))

    print(f"{len(failures)} floorplan and scan checks failed" if failures else "floorplan and scan checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
