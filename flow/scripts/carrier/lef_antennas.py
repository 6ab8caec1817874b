import argparse
import os
import re
import sys

import odb

TECH_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


def fail(message):
    print(f"FAIL lef_antennas: {message}")
    sys.exit(1)


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("lef")
arguments = parser.parse_args()

for path in (arguments.odb, arguments.lef, TECH_LEF):
    if not os.path.isfile(path):
        fail(f"missing input {path}")

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()

# AREAS PER PIN
# Every cell pin on the net of a carrier pin counts: gate area for inputs, diffusion area for
# drivers and the antenna diodes. A reached pin with neither in its LEF stops the script,
# because leaving it out would understate the load that the top's check sees.
areas = {}
unloaded = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    gate = 0.0
    diffusion = 0.0
    reached = 0
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_gate = gate_area(mterm) if mterm.getIoType() in ("INPUT", "INOUT") else 0.0
        pin_diffusion = largest(mterm.getDiffArea())
        if pin_gate == 0.0 and pin_diffusion == 0.0:
            fail(f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()}) on pin {name} has no antenna area")
        gate += pin_gate
        diffusion += pin_diffusion
        reached += 1
    if not reached:
        unloaded.append(name)
    areas[name] = (bterm.getIoType(), gate, diffusion)

if not areas:
    fail(f"{arguments.odb} has no signal pins")

# LEF
# Antenna lines already in a pin are dropped first, so the script can run again on its own output.
with open(arguments.lef) as source:
    lines = source.read().splitlines()

written = []
current = None
seen = set()
for line in lines:
    opening = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
    if opening:
        current = opening.group(1)
    elif current and re.match(rf"^\s*END\s+{re.escape(current)}\s*$", line):
        current = None
    elif current and re.match(r"^\s*ANTENNA", line):
        continue
    written.append(line)
    if current and re.match(r"^\s*USE\s+SIGNAL\s*;", line):
        if current not in areas:
            fail(f"LEF pin {current} is not a signal pin of the database")
        seen.add(current)
        _, gate, diffusion = areas[current]
        if diffusion > 0:
            written.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        if gate > 0:
            written.append("    ANTENNAMODEL OXIDE1 ;")
            written.append(f"      ANTENNAGATEAREA {gate:.4f} ;")

if seen != set(areas):
    fail(f"pins without a LEF entry: {' '.join(sorted(set(areas) - seen))}")

text = "\n".join(written) + "\n"
with open(arguments.lef) as source:
    changed = source.read() != text
if changed:
    with open(arguments.lef, "w") as target:
        target.write(text)

# READ BACK
# The written LEF goes through OpenROAD's own reader, and each pin must come back with its areas.
check = odb.dbDatabase.create()
odb.read_lef(check, TECH_LEF)
library = odb.read_lef(check, arguments.lef)
master = library.findMaster(block.getName()) if library else None
if not master:
    fail(f"{arguments.lef} gives no macro {block.getName()} when read back")
for name, (_, gate, diffusion) in areas.items():
    mterm = master.findMTerm(name)
    if not mterm:
        fail(f"pin {name} missing after read back")
    if abs(gate_area(mterm) - round(gate, 4)) > 1e-4 or abs(largest(mterm.getDiffArea()) - round(diffusion, 4)) > 1e-4:
        fail(f"pin {name} reads back {gate_area(mterm)} / {largest(mterm.getDiffArea())}, written {gate:.4f} / {diffusion:.4f}")

inputs = [area for area in areas.values() if area[0] == "INPUT"]
outputs = [area for area in areas.values() if area[0] == "OUTPUT"]
print(f"lef_antennas: {len(inputs)} inputs, gate area {min(a[1] for a in inputs):.4f} to {max(a[1] for a in inputs):.4f} um2, "
      f"{sum(1 for a in inputs if a[2] > 0)} with diode diffusion")
print(f"lef_antennas: {len(outputs)} outputs, diffusion {min(a[2] for a in outputs):.4f} to {max(a[2] for a in outputs):.4f} um2, "
      f"{sum(1 for a in outputs if a[1] > 0)} with gate loads inside")
if unloaded:
    print(f"lef_antennas: {len(unloaded)} pins reach no cell: {' '.join(sorted(unloaded))}")
print(f"lef_antennas: {arguments.lef} {'written' if changed else 'unchanged'}, read back in OpenROAD")
