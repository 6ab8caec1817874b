#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = ["bb_ready", "cfg_ack", "cfg_rdata", "cfg_irq", "adc_phase", "dac_data", "scan_out"]


def fail(message):
    print(f"FAIL {message}")
    print("four-state: FAIL")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--work", type=Path, default=ROOT / "build/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # SOURCES
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for replacement in args.replace:
        original, _, copy = replacement.partition("=")
        original = (ROOT / original).resolve()
        if original not in files or not Path(copy).is_file():
            fail(f"cannot replace {original} by {copy}")
        files[files.index(original)] = Path(copy).resolve()
        print(f"{original.relative_to(ROOT)} replaced by {copy}")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [library / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              library / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              library / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              library / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for source in files + models:
        if not source.is_file():
            fail(f"no source {source}")

    # SIMULATION
    # FUNCTIONAL selects the SRAM model's branch without timing checks.
    image = args.work / "four_state_sim.vvp"
    includes = [f"-I{ROOT / folder}" for folder in design.get("inc", [])]
    run(["iverilog", "-g2012", "-DFUNCTIONAL", *includes, "-s", "four_state_sim", "-o", str(image),
         str(ROOT / "scripts/four_state_sim.sv"), *map(str, files), *map(str, models)],
        args.work / "compile.log", 600)
    output = run(["vvp", "-n", str(image)], args.work / "simulation.log", args.timeout)

    # RESULT
    states = dict(re.findall(r"^OUTPUT (\S+)\s+(KNOWN|UNKNOWN.*)$", output, re.MULTILINE))
    done = re.search(r"^DONE (\d+) cycles after release", output, re.MULTILINE)
    released = re.search(r"^RELEASED (\S+) ns", output, re.MULTILINE)
    if sorted(states) != sorted(OUTPUTS) or not done or not released:
        print(output[-3000:])
        fail(f"simulation ended without a state for every output, see {args.work / 'simulation.log'}")

    print(f"resets released by {released.group(1)} ns, watched for {done.group(1)} clk_dsp cycles")
    for name in OUTPUTS:
        print(f"{name:<10} {states[name].lower()}")
    final = re.search(r"^FINAL (.*)$", output, re.MULTILINE)
    if final:
        print(f"last values: {final.group(1)}")
    activity = re.search(r"^ACTIVITY adc_phase changes (\d+) bb_ready (\S+)$", output, re.MULTILINE)
    if not activity:
        fail(f"simulation ended without its activity line, see {args.work / 'simulation.log'}")
    changes, ready = int(activity.group(1)), activity.group(2)
    print(f"adc_phase changed {changes} times, bb_ready is {ready} at the end")
    unknown = [name for name in OUTPUTS if states[name] != "KNOWN"]
    if unknown:
        print(f"X or Z on: {' '.join(unknown)}")
    # adc_phase is high in every second clk_dsp cycle once the DSP logic runs.
    stuck = changes < int(done.group(1)) // 2 or ready != "1"
    if stuck:
        print("the DSP logic did not leave reset: adc_phase did not toggle or bb_ready stayed low")
    print(f"four-state: {'FAIL' if unknown or stuck else 'PASS'}")
    sys.exit(1 if unknown or stuck else 0)


if __name__ == "__main__":
    main()
