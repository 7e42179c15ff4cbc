#!/usr/bin/env python3
"""Cycles of POWER's T branch in testbench runs, from a probe bound into prc_sequencer."""

import argparse
import pathlib
import re
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
HERE = pathlib.Path(__file__).resolve().parent
RTL = ["prc_recip_table", "prc_recip", "prc_scalar", "prc_lane", "prc_factor_rf", "prc_sequencer", "prc_stream_in",
       "prc_stream_out", "prc_slot_ctrl", "prc_sram_256x64", "prc_sram_128x64", "prc_clock_gate", "prc_reset_sync",
       "prc"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=["singular", "hard", "full"], help="testbench +test names")
    parser.add_argument("--work", default="build/cycles")
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / "tb/models/fakeram_256x64.sv", ROOT / "tb/models/fakeram7_128x64.sv"]
    sources += [ROOT / "rtl" / f"{name}.sv" for name in RTL] + [ROOT / "tb/prc_tb.sv", HERE / "power_probe.sv"]
    build = ["verilator", "--timing", "--binary", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
             "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "--top-module", "prc_tb",
             "--Mdir", str(work / "obj"), "-o", "bench", *map(str, sources)]
    subprocess.run(build, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    counts = []
    for test in args.tests:
        run = subprocess.run([str(work / "obj" / "bench"), f"+test={test}", "+period_ns=0.889"], cwd=ROOT,
                             capture_output=True, text=True, check=False)
        found = [int(value) for value in re.findall(r"PROBE power_t_cycles (\d+)", run.stdout)]
        passed = "BENCH PASS" in run.stdout
        print(f"{test}: {len(found)} T branches, cycles {sorted(set(found))}, bench {'PASS' if passed else 'FAIL'}")
        if not passed:
            print(run.stdout[-2000:])
            return 1
        counts += found
    if not counts:
        print("FAIL: no T branch was taken")
        return 1
    print(f"T branch: {len(counts)} in all, {min(counts)} to {max(counts)} cycles, median {statistics.median(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
