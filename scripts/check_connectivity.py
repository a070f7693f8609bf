"""Fails when the clock-tree stage changed what drives a logic pin.

Every input of a cell that is not a buffer, and every output port, is traced
back through buffers to the first other driver, in the placed and in the
clock-tree database. Scan, scan-enable and clock pins are left out, since the
tree stage restitches the chains and builds the clock nets.
"""
import re
import sys

import odb

SKIPPED_PINS = ("SI", "SE", "CLK", "clk")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB)")


def sources(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    def origin(net):
        for _ in range(500):
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                ports = [bterm.getName() for bterm in net.getBTerms()]
                return "port " + (ports[0] if ports else net.getName())
            driver = drivers[0].getInst()
            if not BUFFER.match(driver.getMaster().getName()):
                return driver.getName() + "/" + drivers[0].getMTerm().getName()
            net = driver.findITerm("A").getNet()
            if net is None:
                return "open " + driver.getName()
        raise RuntimeError(f"buffer loop behind {net.getName()}")

    by_inst = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if BUFFER.match(master) or PHYSICAL.match(master):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() == "CLOCK":
                continue
            if iterm.getMTerm().getName() in SKIPPED_PINS:
                continue
            by_inst.setdefault(inst.getName(), []).append(origin(net))
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith("scan_out"):
            by_inst["port " + bterm.getName()] = [origin(bterm.getNet())]
    return {name: sorted(found) for name, found in by_inst.items()}


def cloned(before, after):
    # Repair may clone a gate, and a load then takes the clone of its driver.
    gone = [name for name in before if name not in after]
    added = [name for name in after if name not in before]
    return len(gone) == len(added) and all(name.startswith("clone") for name in added)


def main(placed, built):
    before = sources(placed)
    after = sources(built)
    common = [name for name in before if name in after]
    changed = [name for name in common if before[name] != after[name] and not cloned(before[name], after[name])]
    removed = [name for name in before if name not in after]
    print(f"{len(common)} cells and ports compared, {len(after) - len(common)} new, "
          f"{len(removed)} removed, {len(changed)} with other drivers")
    for name in changed[:20]:
        print(f"  {name}: {before[name]} -> {after[name]}")
    for name in removed[:20]:
        print(f"  removed {name}")
    if not common or changed or removed:
        print("FAIL logic connectivity changed in the clock-tree stage")
        return 1
    print("PASS logic connectivity kept through the clock-tree stage")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
