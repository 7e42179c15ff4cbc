#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed prc database through all eight chains."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
HERE = pathlib.Path(__file__).resolve().parent
LIBERTY = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CHAINS = 8

# read_liberty leaves out the integrated clock gates, so they get this model
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def run(command, log, **options):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode


def trace(database, work, threads):
    environment = dict(os.environ, DATABASE=str(database), NETLIST=str(work / "prc.v"),
                       CHAINS=str(work / "chains.tsv"), MASTERS=str(work / "masters.tsv"))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(HERE / "chains.tcl")]
    code = run(command, work / "chains.log", env=environment)
    for line in (work / "chains.log").read_text().splitlines():
        if not line.startswith("[INFO"):
            print(line)
    return code


def read_table(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def write_models(work, masters):
    logic = [row["master"] for row in masters if row["kind"] == "logic"]
    physical = [row["master"] for row in masters if row["kind"] == "physical"]
    gates = [name for name in logic if name.startswith("ICG")]
    macros = [name for name in logic if name.startswith("fakeram")]
    cells = [name for name in logic if name not in gates and name not in macros]

    flavours = set()
    for name in cells:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if not match or match.group(1) not in FLAVOURS:
            print(f"FAIL: no Liberty flavour for {name}")
            return None
        flavours.add(FLAVOURS[match.group(1)])
    libraries = [LIBERTY / group.format(vt=vt) for vt in sorted(flavours) for group in LIBERTY_GROUPS]
    missing = [str(path) for path in libraries if not path.exists()]
    if missing:
        print("FAIL: Liberty files missing:", " ".join(missing))
        return None

    models = work / "cells.v"
    script = (f"read_liberty -ignore_miss_func {' '.join(map(str, libraries))}; "
              f"select {' '.join(cells)}; write_verilog -noattr -selected {models}")
    if run(["yosys", "-q", "-p", script], work / "yosys.log"):
        print(f"FAIL: yosys could not write the cell models, see {work / 'yosys.log'}")
        return None

    extra = work / "extra_cells.sv"
    with open(extra, "w") as handle:
        for name in gates:
            handle.write(CLOCK_GATE.format(name=name))
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
    sources = [models, extra]
    for name in macros:
        model = ROOT / "tb" / "models" / f"{name}.sv"
        if not model.exists():
            print(f"FAIL: no model for macro {name}")
            return None
        sources.append(model)

    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M))
    absent = [name for name in cells if name not in defined]
    if absent:
        print("FAIL: no cell model for", " ".join(absent))
        return None
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan"))
    parser.add_argument("--netlist", help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    database = pathlib.Path(arguments.database).resolve()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("prc.v", "chains.tsv", "masters.tsv"):
        (work / stale).unlink(missing_ok=True)
    if not database.exists():
        print(f"FAIL: no database {database}")
        return 1
    start = time.time()

    # Chains traced on the database
    structure_code = trace(database, work, arguments.threads)
    if not (work / "chains.tsv").exists() or not (work / "masters.tsv").exists():
        print("FAIL: the trace wrote no chain table")
        return 1
    chains = read_table(work / "chains.tsv")
    masters = read_table(work / "masters.tsv")
    if len(chains) != CHAINS:
        print(f"FAIL: {len(chains)} chains traced, {CHAINS} planned")
        return 1

    # Expected length and polarity: the traced ones, or the balanced share
    # where a chain does not reach its own port
    flops = sum(int(row["count"]) for row in masters if row["master"].startswith("SDFH"))
    expected = []
    for index, row in enumerate(chains):
        if int(row["end"]) == index:
            expected.append((int(row["length"]), int(row["inversions"])))
        else:
            share = flops // CHAINS + (index < flops % CHAINS)
            expected.append((share, share % 2))

    # Cell models and build
    sources = write_models(work, masters)
    if sources is None:
        return 1
    netlist = pathlib.Path(arguments.netlist).resolve() if arguments.netlist else work / "prc.v"
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--Mdir", str(build),
               "--top-module", "prc_scan_tb", "-o", "prc_scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--output-split", "20000", "-CFLAGS", "-O1",
               str(netlist), *map(str, sources), str(HERE / "prc_scan_tb.sv")]
    if run(command, work / "verilator.log"):
        print(f"FAIL: Verilator build failed, see {work / 'verilator.log'}")
        return 1
    built = time.time()

    # Shift
    plusargs = [f"+length{c}={length}" for c, (length, _) in enumerate(expected)]
    plusargs += [f"+inverted{c}={inverted}" for c, (_, inverted) in enumerate(expected)]
    code = run([str(build / "prc_scan_tb"), *plusargs], work / "shift.log")
    shift_log = (work / "shift.log").read_text()
    print(shift_log, end="")
    passed = code == 0 and "SCAN PASS" in shift_log
    finished = time.time()

    print(f"Times: trace and build {built - start:.0f} s, shift {finished - built:.0f} s")
    if structure_code or not passed:
        print("scan: FAIL")
        return 1
    print("scan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
