#!/usr/bin/env python3
"""Hand-off margins of the closed and recovered databases that sign-off does not bound."""
import argparse
import json
import re
import sys
from pathlib import Path

SLEW_MAX_PS = 288.0
PORT_SKEW_MAX_PS = 37.5
HOLD_BUFFER_SHARE_MAX = 0.05
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


class Missing(Exception):
    pass


def report(level):
    path = level / "report.json"
    if not path.is_file():
        raise Missing(f"no sign-off report at {path}")
    return json.loads(path.read_text())


def figures(level):
    return report(level)["figures"]


def figure(values, name, level):
    if name not in values:
        raise Missing(f"{level} has no figure {name}")
    return float(values[name])


# WORST SLEW
# Each mode and corner's max_slew.rpt lists its worst pin first.
def worst_slew(level):
    worst = None
    for mode in MODES:
        for corner in CORNERS:
            path = level / "timing" / mode / corner / "max_slew.rpt"
            if not path.is_file():
                raise Missing(f"no slew report at {path}")
            rows = [line.split() for line in path.read_text().splitlines()
                    if re.match(r"^\S+\s+\d+\.\d+\s+\d+\.\d+\s+-?\d+\.\d+", line)]
            if not rows:
                raise Missing(f"no pin line in {path}")
            pin, slew = rows[0][0], float(rows[0][2]) * 1000.0
            if worst is None or slew > worst[0]:
                worst = (slew, pin, mode, corner)
    return worst


# PORT REGISTERS IN FUNC
# The clocks check gives each mode, corner and clock its port registers'
# largest distance from the mean arrival, as "0.023085 ns (at most ...".
def port_skew(level):
    items = {item["name"]: item["text"] for item in report(level)["checks"].get("clocks", {}).get("items", [])}
    worst = None
    for corner in CORNERS:
        for clock in ("clk", "ring_clk"):
            name = f"port_skew/func/{corner}/{clock}"
            if name not in items:
                raise Missing(f"{level} has no clocks item {name}")
            match = re.match(r"^(\d+\.\d+) ns ", items[name])
            if not match:
                raise Missing(f"unread clocks item {name}: {items[name]}")
            skew = float(match.group(1)) * 1000.0
            if worst is None or skew > worst[0]:
                worst = (skew, corner, clock)
    return worst


# HOLD BUFFERS
# The resizer names its hold buffers holdN, the ECO eco_holdN.
def hold_buffers(level):
    path = level / "layout" / "final.v"
    if not path.is_file():
        raise Missing(f"no netlist at {path}")
    pattern = re.compile(r"^\s*BUF\w+\s+(eco_)?hold\d+\s*\(", re.MULTILINE)
    return len(pattern.findall(path.read_text()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--closed", type=Path, required=True)
    parser.add_argument("--recovered", type=Path, required=True)
    args = parser.parse_args()

    misses = []
    rows = []
    try:
        closed = figures(args.closed)
        recovered = figures(args.recovered)
        for label, level, values in (("closed", args.closed, closed), ("recovered", args.recovered, recovered)):
            slew, pin, mode, corner = worst_slew(level)
            rows.append((f"worst slew, {label}", f"{slew:.1f} ps at {pin} ({mode} {corner})", f"<= {SLEW_MAX_PS:.0f} ps"))
            if slew > SLEW_MAX_PS:
                misses.append(f"{label} slew {slew:.1f} ps")
            skew, corner, clock = port_skew(level)
            rows.append((f"port registers in func, {label}", f"{skew:.1f} ps from the mean ({clock} {corner})",
                         f"<= {PORT_SKEW_MAX_PS:.1f} ps"))
            if skew > PORT_SKEW_MAX_PS:
                misses.append(f"{label} port registers {skew:.1f} ps from the mean in func")
            buffers = hold_buffers(level)
            placed = figure(values, "placed_cells", label)
            share = buffers / placed
            rows.append((f"hold buffers, {label}", f"{buffers} of {placed:.0f} placed cells ({100 * share:.2f}%)",
                         f"<= {100 * HOLD_BUFFER_SHARE_MAX:.0f}%"))
            if buffers == 0 or share > HOLD_BUFFER_SHARE_MAX:
                misses.append(f"{label} hold buffers {buffers}")
        closed_power = figure(closed, "clock_power_mw", "closed")
        recovered_power = figure(recovered, "clock_power_mw", "recovered")
        rows.append(("clock power, recovered against closed",
                     f"{recovered_power:.10f} against {closed_power:.10f} mW", "no higher"))
        if recovered_power > closed_power:
            misses.append(f"clock power {1e9 * (recovered_power - closed_power):.1f} pW above the closed database")
        for name in ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns"):
            rows.append((name, f"closed {figure(closed, name, 'closed'):.4f}, recovered {figure(recovered, name, 'recovered'):.4f}",
                         "sign-off goal"))
    except Missing as error:
        print(f"FAIL {error}")
        return 1

    width = max(len(row[0]) for row in rows)
    for name, value, target in rows:
        print(f"{name:<{width}}  {value}  ({target})")
    if misses:
        for miss in misses:
            print(f"FAIL {miss}")
        return 1
    print("PASS hand-off margins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
