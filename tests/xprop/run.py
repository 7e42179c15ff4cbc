#!/usr/bin/env python3
"""Four-state reset simulation of prc in Icarus Verilog; exits non-zero on a failure."""

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MACROS = ["fakeram_256x64", "fakeram7_128x64"]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return 1
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder that takes the place of rtl/ (default rtl)")
    parser.add_argument("--out", default="build/xprop", help="folder for the netlist, logs and the compiled bench")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    rtl = (ROOT / args.rtl).resolve()
    sources = [str(rtl / pathlib.Path(name).name) for name in design["files"]]
    models = [str(ROOT / name) for name in design["bench"]["files"] if name.startswith("tb/models/")]
    bench = str(ROOT / "tests" / "xprop" / "prc_xprop_tb.sv")

    # Icarus does not take the RTL as written (unpacked array parameters,
    # subroutine ports with unpacked dimensions, members of unpacked struct
    # arrays), so it runs on the design as Yosys elaborates it, read with the
    # slang options of the synthesis flow.
    netlist = out / "prc_elaborated.v"
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    script = (f"read_slang --compat=vcs {' '.join(sources)} {' '.join(models)} --top prc {blackboxes}; "
              f"hierarchy -top prc; proc; opt_clean; pmuxtree; bwmuxmap; write_verilog -noattr {netlist}")
    if run(["yosys", "-p", script], out / "yosys.log", 900) != 0 or not netlist.exists():
        print(f"XPROP FAIL: Yosys could not elaborate the RTL, see {out / 'yosys.log'}")
        return 1

    compiled = out / "prc_xprop.vvp"
    if run(["iverilog", "-g2012", "-o", str(compiled), "-s", "prc_xprop_tb", str(netlist)] + models + [bench],
           out / "iverilog.log", 600) != 0:
        print(f"XPROP FAIL: Icarus could not compile the bench, see {out / 'iverilog.log'}")
        return 1

    log = out / "simulation.log"
    code = run(["vvp", "-n", str(compiled)], log, 900)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("XPROP"):
            print(line)
    passed = code == 0 and any(line.startswith("XPROP PASS") for line in lines) and not any(
        line.startswith("XPROP FAIL") for line in lines)
    if not passed:
        print(f"XPROP FAIL: see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
