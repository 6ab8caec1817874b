#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 4


def fail(message):
    print(f"FAIL {message}")
    print("scan shift: FAIL")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


# NETLIST
# A net that keeps a port's name after the port has moved to another net (the stitch stage does
# this where a block's chain already reached scan_out) is written without escaping, so in the
# netlist it becomes the port bit itself. Such nets are listed, and the simulation then shows
# what the written netlist does.
WRITE_TCL = """
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && [$port getNet] ne "NULL" && $net ne [$port getNet]} {
        puts "ALIAS [$net getName] [[$port getNet] getName]"
    }
}
write_verilog $::env(SCAN_NETLIST)
"""


def write_netlist(database, netlist, work):
    if not database.is_file():
        fail(f"no database {database}")
    netlist.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_TCL)
    env = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    output = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                 work / f"{netlist.stem}_write.log", 600, env)
    if not netlist.is_file():
        fail(f"openroad wrote no {netlist}")
    for line in output.splitlines():
        if line.startswith("ALIAS "):
            _, net, port_net = line.split()
            print(f"WARNING {netlist.name}: net {net} is not on port {net} (the port is on "
                  f"{port_net}), and the written netlist joins the two")
    return netlist.read_text()


def scan_flops(text):
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.MULTILINE))


def stitch_lengths(log):
    if not log.is_file():
        fail(f"no stitch log {log}")
    lengths = {}
    for match in re.finditer(r"^scan chain (\d+): (\d+) flops", log.read_text(), re.MULTILINE):
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{log} gives chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


# CELL MODELS
# The kit's flop models switch Q in zero time, so a flop whose clock comes a few buffers later
# in the same time step takes its neighbour's new bit. A scratch copy gives every flop primitive
# a 0.1 ns output delay, well inside the 10 ns half period.
def cell_models(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = library / "sg13g2_stdcell" / "verilog"
    memory = library / "sg13g2_sram" / "verilog"
    sources = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v",
               memory / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               memory / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for source in sources:
        if not source.is_file():
            fail(f"no model {source}")
    text, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", r"\1\2 #0.1 (",
                          sources[1].read_text(), flags=re.MULTILINE)
    if count == 0:
        fail(f"no flop primitive found in {sources[1]}")
    delayed = work / "sg13g2_stdcell_qdelay.v"
    delayed.write_text(text)
    return [sources[0], delayed, sources[2], sources[3]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["cll_carrier", "cll_top"])
    parser.add_argument("--db", type=Path)
    parser.add_argument("--carrier-db", type=Path, default=ROOT / "build/cll_carrier/6_final.odb")
    parser.add_argument("--log", type=Path)
    parser.add_argument("--carrier-log", type=Path,
                        default=ROOT / "build/cll_carrier/logs/place.log")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    level = args.level
    database = args.db or ROOT / f"build/{level}/6_final.odb"
    stitch_log = args.log or ROOT / f"build/{level}/logs/place.log"
    work = args.work or ROOT / f"build/{level}/scan_shift"
    work.mkdir(parents=True, exist_ok=True)

    for tool in ["openroad", "iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # LENGTHS
    netlists = [work / f"{level}.v"]
    text = write_netlist(database, netlists[0], work)
    own = stitch_lengths(stitch_log)
    if scan_flops(text) != sum(own):
        fail(f"{stitch_log} puts {sum(own)} flops on chains, {database.name} has "
             f"{scan_flops(text)} scan flops")
    expected = own
    print(f"{database}: {scan_flops(text)} scan flops, chains {own} ({stitch_log})")

    if level == "cll_top":
        copies = len(re.findall(r"^\s*cll_carrier\s", text, re.MULTILINE))
        netlists.append(work / "cll_carrier.v")
        carrier_text = write_netlist(args.carrier_db, netlists[1], work)
        carrier = stitch_lengths(args.carrier_log)
        if scan_flops(carrier_text) != sum(carrier):
            fail(f"{args.carrier_log} puts {sum(carrier)} flops on chains, "
                 f"{args.carrier_db.name} has {scan_flops(carrier_text)} scan flops")
        print(f"{args.carrier_db}: {scan_flops(carrier_text)} scan flops, chains {carrier} "
              f"({args.carrier_log}), {copies} copies")
        if copies != 4:
            fail(f"{database.name} holds {copies} carriers, expected 4")
        expected = [copies * carrier[chain] + own[chain] for chain in range(CHAINS)]

    # SIMULATION
    bench = ROOT / "scripts" / "scan_shift_sim.sv"
    image = work / "scan_shift_sim.vvp"
    defines = ["-DLEVEL_TOP"] if level == "cll_top" else []
    run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", "scan_shift_sim", "-o", str(image),
         str(bench), *map(str, netlists), *map(str, cell_models(work))],
        work / "compile.log", 1200)
    lengths = [f"+length{chain}={expected[chain]}" for chain in range(CHAINS)]
    output = run(["vvp", "-n", str(image), *lengths], work / "simulation.log", args.timeout)

    # RESULT
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) (PASS|FAIL) length (\d+) marker (-?\d+)(.*)$",
                             output, re.MULTILINE):
        results[int(match.group(1))] = match.groups()[1:]
    done = re.search(r"^DONE (\d+) cycles", output, re.MULTILINE)
    if sorted(results) != list(range(CHAINS)) or not done:
        print(output[-3000:])
        fail(f"simulation ended without a result for every chain, see {work / 'simulation.log'}")

    print(f"{'chain':>5} {'expected':>9} {'marker at':>10}  result")
    for chain in range(CHAINS):
        verdict, length, marker, detail = results[chain]
        seen = marker if marker != "-1" else "never"
        print(f"{chain:>5} {length:>9} {seen:>10}  {verdict}{detail}")
    passed = all(results[chain][0] == "PASS" for chain in range(CHAINS))
    print(f"{done.group(1)} shift cycles at 50 MHz, log in {work / 'simulation.log'}")
    print(f"scan shift: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
