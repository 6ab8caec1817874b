import argparse
import json
import os
import re
import sys
import tomllib

import odb

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPLY_V = 1.08
TOTAL_LIMIT_PCT = 3.0
PIN_LAYER = "TopMetal1"
STRAP_LAYER = "TopMetal2"
NETS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def project_path(path):
    return path if os.path.isabs(path) else os.path.join(PROJECT, path)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--top-db", default="build/cll_top/6_final.odb")
parser.add_argument("--carrier-lef", default="build/cll_carrier/views/cll_carrier.lef")
parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--carrier-report", default="build/signoff/cll_carrier/report.json")
parser.add_argument("--top-report", default="build/signoff/cll_top/report.json")
parser.add_argument("--carrier-mw", type=float, help="carrier power in mW, instead of its sign-off report")
args = parser.parse_args(sys.argv[1:])

top_db = need(project_path(args.top_db))
carrier_lef = need(project_path(args.carrier_lef))
tech_lef = need(project_path(args.tech_lef))
level_limits = {}
for level in ("cll_carrier", "cll_top"):
    with open(need(os.path.join(PROJECT, "signoff", f"{level}.limits.toml")), "rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail(f"signoff/{level}.limits.toml has no ir_drop_pct")
    level_limits[level] = float(limit)

# SHEET RESISTANCE
with open(tech_lef) as handle:
    tech = handle.read()
layer = re.search(rf"^LAYER {PIN_LAYER}\s*$(.*?)^END {PIN_LAYER}", tech, re.M | re.S)
sheet = re.search(r"RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)", layer.group(1)) if layer else None
if not sheet:
    fail(f"no RESISTANCE RPERSQ for {PIN_LAYER} in {tech_lef}")
sheet_ohm = float(sheet.group(1))

# CARRIER PINS
with open(carrier_lef) as handle:
    lef = handle.read()
macro = re.search(r"^MACRO cll_carrier\s*$(.*?)^END cll_carrier", lef, re.M | re.S)
if not macro:
    fail(f"no MACRO cll_carrier in {carrier_lef}")
size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", macro.group(1))
lef_size = (float(size.group(1)), float(size.group(2)))
pin_rects = {}
for net in NETS:
    pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", macro.group(1), re.M | re.S)
    if not pin:
        fail(f"no PIN {net} in {carrier_lef}")
    rects = []
    for block in re.split(r"\bLAYER\s+", pin.group(1))[1:]:
        name = block.split()[0]
        if name != PIN_LAYER:
            continue
        for numbers in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", block):
            rects.append(tuple(float(value) for value in numbers))
    if not rects:
        fail(f"PIN {net} of {carrier_lef} has no {PIN_LAYER} shape")
    pin_rects[net] = rects

# TOP GEOMETRY
database = odb.dbDatabase.create()
odb.read_db(database, top_db)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{top_db} holds no design")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
carriers = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "cll_carrier"), key=lambda inst: inst.getName())
if [inst.getName() for inst in carriers] != [f"u_carrier{index}" for index in range(4)]:
    fail(f"carrier instances in {top_db} are {[inst.getName() for inst in carriers]}, expected u_carrier0 to u_carrier3")
master = carriers[0].getMaster()
if (master.getWidth() / dbu, master.getHeight() / dbu) != lef_size:
    fail(f"{carrier_lef} gives {lef_size[0]} x {lef_size[1]} um, the top's cll_carrier is {master.getWidth() / dbu} x {master.getHeight() / dbu} um")


def placed(inst, rect):
    """A LEF rectangle of the carrier in the top's coordinates, in um."""
    orient = inst.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        fail(f"{inst.getName()} is placed in {orient}, which this script does not map")
    left = inst.getBBox().xMin() / dbu
    bottom = inst.getBBox().yMin() / dbu
    x_low, y_low, x_high, y_high = rect
    if orient in ("MY", "R180"):
        x_low, x_high = lef_size[0] - x_high, lef_size[0] - x_low
    if orient in ("MX", "R180"):
        y_low, y_high = lef_size[1] - y_high, lef_size[1] - y_low
    return (left + x_low, bottom + y_low, left + x_high, bottom + y_high)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


straps = {}
vias = {}
for net in NETS:
    supply = block.findNet(net)
    if supply is None:
        fail(f"{top_db} has no net {net}")
    straps[net] = []
    vias[net] = []
    for swire in supply.getSWires():
        for wire in swire.getWires():
            box = tuple(value / dbu for value in (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
            if wire.isVia():
                via = wire.getBlockVia() or wire.getTechVia()
                if {via.getBottomLayer().getName(), via.getTopLayer().getName()} == {PIN_LAYER, STRAP_LAYER}:
                    vias[net].append(box)
            elif wire.getTechLayer().getName() == STRAP_LAYER:
                straps[net].append(box)
    if not straps[net]:
        fail(f"{top_db} has no {STRAP_LAYER} strap on {net}")

# CARRIER CURRENT
# The current is taken at the lowest supply, which gives the most current for the power, and is
# spread over each net's pins by their length.
def figure(report, name):
    if not os.path.isfile(report):
        return None
    try:
        with open(report) as handle:
            return json.load(handle).get("figures", {}).get(name)
    except (OSError, ValueError, AttributeError) as error:
        fail(f"unreadable report {report}: {error}")


# Vectorless report_power of the placed carrier (typical corner, input activity 0.1, placement
# parasitics), used only until the carrier's sign-off run gives its workload power.
estimate_mw = 214.0
if args.carrier_mw is not None:
    carrier_mw = args.carrier_mw
    power_source = "given on the command line"
elif figure(project_path(args.carrier_report), "power_mw") is not None:
    carrier_mw = float(figure(project_path(args.carrier_report), "power_mw"))
    power_source = f"power_mw of {args.carrier_report}"
else:
    carrier_mw = estimate_mw
    power_source = f"estimate, no power_mw in {args.carrier_report}"
carrier_amps = carrier_mw / 1000 / SUPPLY_V

# DROP BETWEEN CROSSINGS
# A pin stretch fed at both ends by vias drops most at its middle, i r L^2 / 8. The stretch from
# a pin's end to its first via is fed from one side and drops i r L^2 / 2 at the end.
print(f"{PIN_LAYER} {sheet_ohm} ohm/sq from {tech_lef}")
print(f"carrier pins from {carrier_lef}, straps and placement from {top_db}")
print(f"carrier power {carrier_mw:.1f} mW ({power_source}), {carrier_amps * 1000:.1f} mA at {SUPPLY_V} V")
print()
print(f"{'carrier':<11} {'net':<4} {'pins':>4} {'vias':>5} {'unjoined':>8} {'gap_um':>7} {'end_um':>7} {'drop_mV':>8} {'drop_pct':>8}  worst at")
worst = (0.0, "")
misses = []
for inst in carriers:
    for net in NETS:
        rects = [placed(inst, rect) for rect in pin_rects[net]]
        lengths = [max(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects]
        amps_per_um = carrier_amps / sum(lengths)
        net_worst = (0.0, "")
        via_count = 0
        unjoined = 0
        longest_gap = 0.0
        longest_end = 0.0
        for rect, length in zip(rects, lengths):
            vertical = rect[3] - rect[1] >= rect[2] - rect[0]
            width = rect[2] - rect[0] if vertical else rect[3] - rect[1]
            ohm_per_um = sheet_ohm / width
            start, end = (rect[1], rect[3]) if vertical else (rect[0], rect[2])
            feeds = sorted({round(((box[1] + box[3]) if vertical else (box[0] + box[2])) / 2, 3) for box in vias[net] if overlaps(box, rect)})
            via_count += len(feeds)
            for strap in straps[net]:
                if overlaps(strap, rect) and not any(overlaps(strap, box) and overlaps(box, rect) for box in vias[net]):
                    unjoined += 1
            if not feeds:
                misses.append(f"{inst.getName()} {net} pin at x {rect[0]:.2f} um has no {STRAP_LAYER} via")
                continue
            gaps = [later - earlier for earlier, later in zip(feeds, feeds[1:])]
            ends = [feeds[0] - start, end - feeds[-1]]
            longest_gap = max([longest_gap] + gaps)
            longest_end = max([longest_end] + ends)
            for gap, at in zip(gaps, feeds):
                drop = amps_per_um * ohm_per_um * gap ** 2 / 8
                if drop > net_worst[0]:
                    net_worst = (drop, f"x {rect[0]:.2f}, y {at + gap / 2:.2f} um")
            for stub, at in zip(ends, (start, end)):
                drop = amps_per_um * ohm_per_um * stub ** 2 / 2
                if drop > net_worst[0]:
                    net_worst = (drop, f"x {rect[0]:.2f}, y {at:.2f} um (pin end)")
        drop_pct = net_worst[0] / SUPPLY_V * 100
        print(f"{inst.getName():<11} {net:<4} {len(rects):>4} {via_count:>5} {unjoined:>8} {longest_gap:>7.2f} {longest_end:>7.2f} "
              f"{net_worst[0] * 1000:>8.4f} {drop_pct:>8.4f}  {net_worst[1]}")
        if unjoined:
            misses.append(f"{inst.getName()} {net}: {unjoined} {STRAP_LAYER} crossings of its pins have no via")
        if drop_pct > worst[0]:
            worst = (drop_pct, f"{inst.getName()} {net} {net_worst[1]}")

# BUDGET
# A level without a sign-off figure yet is counted at its own limit.
print()
print(f"{'part':<12} {'ir_drop_pct':>11}  source")
total = worst[0]
for level, report in (("cll_carrier", args.carrier_report), ("cll_top", args.top_report)):
    value = figure(project_path(report), "ir_drop_pct")
    if value is None:
        value = level_limits[level]
        source = f"its limit, no ir_drop_pct in {report}"
    else:
        value = float(value)
        source = f"ir_drop_pct of {report}"
        if value > level_limits[level]:
            misses.append(f"{level} IR drop {value:.3f}% over its limit {level_limits[level]}%")
    print(f"{level:<12} {value:>11.4f}  {source}")
    total += value
print(f"{'straps':<12} {worst[0]:>11.4f}  worst {worst[1]}")
print(f"{'total':<12} {total:>11.4f}  limit {TOTAL_LIMIT_PCT}")
if total > TOTAL_LIMIT_PCT:
    misses.append(f"static IR drop {total:.4f}% in all, limit {TOTAL_LIMIT_PCT}% of {SUPPLY_V} V")

print()
for miss in misses:
    print(f"FAIL {miss}")
if misses:
    sys.exit(1)
print(f"PASS IR drop along the carriers' {PIN_LAYER} pins")
