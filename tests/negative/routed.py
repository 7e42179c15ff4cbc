#!/usr/bin/env python3
"""Own checks of a routed database, each run on bad copies that it must fail."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
SDC = "flow/constraints/prc_func.sdc"
TIMEOUT = 1800

BROKEN_CHAINS = (0, 1)
DELAY_BUFFERS = ("BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL")
DELAY_STAGES = 16
STRAP_LAYER = "M5"
STRAP_KEPT_EVERY = 4
UNRESET_FILE = "prc_stream_out.sv"
UNRESET_REGISTER = "prec_valid"


# Bad databases, written under OpenROAD's Python

def read_block(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"no block in {path}")
    return database, database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def stage_kind(master):
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return None


def scan_loads(net):
    loads = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if re.match(r"scan_out\\?\[\d+\\?\]$", bterm.getName()):
                loads.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                loads.append(("flop", inst))
            elif stage_kind(master) and pin == "A":
                queue.append(inst.findITerm("Y").getNet())
    return loads


def trace_chain(block, chain):
    ports = [bterm for bterm in block.getBTerms()
             if re.match(rf"scan_in\\?\[{chain}\\?\]$", bterm.getName())]
    if len(ports) != 1:
        raise RuntimeError(f"no port scan_in[{chain}]")
    net = ports[0].getNet()
    flops = []
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            raise RuntimeError(f"chain {chain} of the unmodified database has {len(loads)} scan loads "
                               f"after {len(flops)} flops")
        kind, target = loads[0]
        if kind == "port":
            return flops
        flops.append(target)
        net = target.findITerm("QN").getNet()


def break_chain(block):
    first, second = (trace_chain(block, chain) for chain in BROKEN_CHAINS)
    moved = first[len(first) // 2]
    before = first[len(first) // 2 - 1]
    joined = second[len(second) // 2]
    pin = moved.findITerm("SI")
    pin.disconnect()
    pin.connect(joined.findITerm("SI").getNet())
    return {
        "moved": plain(moved.getName()),
        "joined": plain(joined.getName()),
        "finding": f"FAIL: chain {BROKEN_CHAINS[0]}: 0 scan loads after {plain(before.getName())}",
    }


def delay_master(block):
    for name in DELAY_BUFFERS:
        master = block.getDataBase().findMaster(name)
        if master is not None:
            return master
    raise RuntimeError(f"none of {', '.join(DELAY_BUFFERS)} in the database")


def delay_leaf(block):
    import odb
    master = delay_master(block)
    flop = None
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getName().startswith("lane_gen") and inst.getMaster().getName().startswith("SDFH"):
            flop = inst
            break
    if flop is None:
        raise RuntimeError("no lane register")
    clock_pin = flop.findITerm("CLK")
    net = clock_pin.getNet()
    drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].startswith("BUF"):
        raise RuntimeError(f"{plain(flop.getName())} is not clocked by a buffer: {drivers}")

    x, y = flop.getLocation()
    for stage in range(DELAY_STAGES):
        buffer = odb.dbInst.create(block, master, f"negative_clock_delay_{stage}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        output = odb.dbNet.create(block, f"negative_clock_delay_{stage}_net")
        output.setSigType("CLOCK")
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(output)
        net = output
    clock_pin.disconnect()
    clock_pin.connect(net)
    return {"register": plain(flop.getName()), "buffers": DELAY_STAGES}


def clock_port(block):
    flops = sorted((inst for inst in block.getInsts()
                    if inst.findITerm("CLK") is not None and not inst.getMaster().getName().startswith("ICG")),
                   key=lambda inst: inst.getName())
    if not flops:
        raise RuntimeError("no register with a CLK pin")
    net = flops[0].findITerm("CLK").getNet()
    for _ in range(100):
        if net is None:
            break
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            break
        net = source.getNet()
    raise RuntimeError(f"no clock port found from {plain(flops[0].getName())}")


def delay_root(block):
    import odb
    master = delay_master(block)
    port = clock_port(block)
    net = port.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads:
        raise RuntimeError(f"nothing on {port.getName()}")
    x, y = loads[0].getInst().getLocation()
    for load in loads:
        load.disconnect()
    for stage in range(DELAY_STAGES):
        buffer = odb.dbInst.create(block, master, f"negative_root_delay_{stage}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        output = odb.dbNet.create(block, f"negative_root_delay_{stage}_net")
        output.setSigType("CLOCK")
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(output)
        net = output
    for load in loads:
        load.connect(net)
    return {"port": port.getName(), "loads": [plain(load.getInst().getName()) for load in loads],
            "buffers": DELAY_STAGES}


def thin_straps(block):
    import odb
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    margin = 2 * block.getDefUnits()

    def over_macro(box):
        return any(box.xMin() >= macro.xMin() and box.xMax() <= macro.xMax()
                   and box.yMin() >= macro.yMin() - margin and box.yMax() <= macro.yMax() + margin
                   for macro in macros)

    def lower_layer(box):
        if box.isVia():
            via = box.getTechVia() or box.getBlockVia()
            return via.getBottomLayer().getName() in ("M2", "M3", "M4", STRAP_LAYER)
        return box.getTechLayer().getName() == "M3"

    removed = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            raise RuntimeError(f"no net {name}")
        boxes = [box for wire in net.getSWires() for box in wire.getWires()]
        straps = sorted((box for box in boxes if not box.isVia() and box.getTechLayer().getName() == STRAP_LAYER
                         and not over_macro(box)), key=lambda box: (box.xMin(), box.yMin()))
        columns = sorted({box.xMin() for box in straps})
        dropped = [box for box in straps if columns.index(box.xMin()) % STRAP_KEPT_EVERY]
        if not dropped:
            raise RuntimeError(f"no {STRAP_LAYER} straps of {name} outside the macros")

        # Via stacks and fill under a removed strap would still join the rails to M6
        stacked = []
        for box in boxes:
            if box.isVia() or box.getTechLayer().getName() != STRAP_LAYER:
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                if lower_layer(box) and any(strap.xMin() <= x <= strap.xMax() and strap.yMin() <= y <= strap.yMax()
                                            for strap in dropped):
                    stacked.append(box)
        for box in dropped + stacked:
            odb.dbSBox.destroy(box)
        removed[name] = {"straps": len(dropped), "kept": len(straps) - len(dropped), "vias and fill": len(stacked)}
    return removed


EDITS = {
    "scan_broken_chain": break_chain,
    "clock_delayed_leaf": delay_leaf,
    "clock_delayed_root": delay_root,
    "ir_thinned_straps": thin_straps,
}


def write_inputs(database, folder, cases):
    import odb
    folder.mkdir(parents=True, exist_ok=True)
    facts = {}
    for case in cases:
        edit = EDITS[case]
        target = folder / f"{case}.odb"
        target.unlink(missing_ok=True)
        db, block = read_block(database)
        facts[case] = edit(block)
        odb.write_db(db, str(target))
        odb.dbDatabase.destroy(db)
        if not target.exists():
            raise RuntimeError(f"{target} was not written")
    (folder / "facts.json").write_text(json.dumps(facts, indent=1))
    return 0


# Checks, called as in Makefile and flow/checks.mk

def run(command, log, environment=None):
    with open(log, "w") as handle:
        handle.write(" ".join(map(str, command)) + "\n")
        handle.flush()
        try:
            result = subprocess.run(list(map(str, command)), cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **(environment or {})), timeout=TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    text = log.read_text(errors="replace")
    if code is None:
        text += f"\ntimed out after {TIMEOUT} s\n"
    return code, text


def first_line(text, pattern):
    match = re.search(pattern, text, re.M)
    return match.group(0).strip() if match else None


def scan_check(settings, database, name):
    return run(["make", "--no-print-directory", "check-scan", f"DB={database}",
                f"SCAN_WORK={settings.work / name}", f"CHECK_THREADS={settings.scan_threads}"],
               settings.work / f"{name}.log")


def xprop_check(settings, name, rtl=None):
    command = ["python3", "tests/xprop/run.py", "--out", settings.work / name]
    if rtl is not None:
        command += ["--rtl", rtl]
    return run(command, settings.work / f"{name}.log")


def clock_check(settings, database, name, spef=True, corners=("slow", "fast")):
    reports = {}
    for corner in corners:
        environment = {"DATABASE": str(database), "SDC": settings.sdc, "CORNER": corner, "FLOW_HOME": settings.flow_home,
                       "SPEF": str(settings.spef) if spef and settings.spef else ""}
        reports[corner] = run(["openroad", "-no_init", "-no_splash", "-threads", 1, "-exit",
                               "flow/scripts/clock_report.tcl"], settings.work / f"{name}_{corner}.log", environment)
    return reports


def ir_check(settings, database, name):
    environment = {"DATABASE": str(database), "SDC": settings.sdc, "FLOW_HOME": settings.flow_home,
                   "PLATFORM_DIR": f"{settings.flow_home}/platforms/asap7", "ACTIVITY": settings.activity,
                   "OUTPUT": str(settings.work / name)}
    if settings.scope:
        environment["SCOPE"] = settings.scope
    return run(["openroad", "-no_init", "-no_splash", "-threads", 1, "-exit", "flow/scripts/check_ir.tcl"],
               settings.work / f"{name}.log", environment)


def clock_figures(text):
    figures = {}
    for match in re.finditer(r"^(Insertion delay|Skew|Skew, registers only|Port registers from mean)"
                             r"\s+([0-9.]+) ps\s*(.*)$", text, re.M):
        figures[match.group(1)] = (float(match.group(2)), "over the limit" in match.group(3), " ".join(match.group(0).split()))
    return figures if len(figures) == 4 and re.search(r"^Corner \w+, \d+ registers", text, re.M) else None


# Case verdicts: (passed, message)

def facts_of(settings, case):
    path = settings.work / "inputs" / "facts.json"
    if not path.exists():
        return None
    return json.loads(path.read_text()).get(case)


def scan_unmodified(settings):
    code, text = scan_check(settings, settings.database, "scan_unmodified")
    verdict = first_line(text, r"^scan: PASS$")
    shift = first_line(text, r"^SCAN PASS.*$")
    if code == 0 and verdict and shift and first_line(text, r"^chains: clean$"):
        return True, f"check passed as expected ({shift})"
    return False, f"the unmodified database does not pass (exit {code}, {first_line(text, r'FAIL.*') or 'no verdict'})"


def scan_broken_chain(settings):
    facts = facts_of(settings, "scan_broken_chain")
    if facts is None:
        return False, "no bad database"
    code, text = scan_check(settings, settings.work / "inputs" / "scan_broken_chain.odb", "scan_broken_chain")
    shift = first_line(text, r"SCAN FAIL: \d+ mismatches.*$")
    if code and facts["finding"] in text and shift and first_line(text, r"^scan: FAIL$"):
        return True, f"check failed as expected ({facts['finding']}; {shift})"
    return False, (f"SI of {facts['moved']} moved onto the chain of {facts['joined']}, but exit {code} "
                   f"without '{facts['finding']}' and a shift mismatch")


def xprop_unmodified(settings):
    code, text = xprop_check(settings, "xprop_unmodified")
    verdict = first_line(text, r"^XPROP PASS.*$")
    if code == 0 and verdict:
        return True, f"check passed as expected ({verdict})"
    return False, f"the unmodified RTL does not pass (exit {code}, {first_line(text, r'XPROP FAIL.*') or 'no verdict'})"


def xprop_unreset_output(settings):
    rtl = settings.work / "xprop_rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    source = rtl / UNRESET_FILE
    text = source.read_text()
    reset = re.compile(rf"(if \(rst\) begin\n)(\s*{UNRESET_REGISTER} <= 1'b0;\n)")
    if len(reset.findall(text)) != 1:
        return False, f"no single reset of {UNRESET_REGISTER} in {UNRESET_FILE} to remove"
    source.write_text(reset.sub(r"\1", text))

    code, text = xprop_check(settings, "xprop_unreset_output", rtl)
    cycle = first_line(text, rf"^XPROP FAIL cycle \d+ after reset:.* {UNRESET_REGISTER} x .*$")
    if code and cycle:
        return True, f"check failed as expected ({cycle})"
    return False, f"{UNRESET_REGISTER} without reset, but exit {code} and no unknown {UNRESET_REGISTER} reported"


def clock_unmodified(settings):
    reports = clock_check(settings, settings.database, "clock_unmodified")
    notes = []
    for corner, (code, text) in reports.items():
        figures = clock_figures(text)
        verdict = first_line(text, r"^(PASS|FAIL):.*$")
        if figures is None:
            return False, f"no clock figures at the {corner} corner (exit {code}, {verdict or 'no verdict'})"
        over = [item for item, (_, missed, _) in figures.items() if missed]
        if code != 0 or over or not (verdict or "").startswith("PASS"):
            return False, f"{corner}: exit {code}, {verdict or 'no verdict'}"
        notes.append(f"{corner}: {figures['Insertion delay'][2]}; {figures['Skew'][2]}")
    parasitics = first_line(reports["slow"][1], r"^Parasitics: (extracted|placement estimate)") or "no parasitics line"
    return True, "check passed as expected (" + "; ".join(notes) + f"; {parasitics})"


def clock_delayed_leaf(settings):
    facts = facts_of(settings, "clock_delayed_leaf")
    if facts is None:
        return False, "no bad database"
    reports = clock_check(settings, settings.work / "inputs" / "clock_delayed_leaf.odb", "clock_delayed_leaf")
    lines = []
    for corner, (code, text) in reports.items():
        figures = clock_figures(text)
        if figures is None:
            return False, f"no clock figures at the {corner} corner (exit {code})"
        if code != 2 or not figures["Skew"][1]:
            return False, (f"{facts['register']} behind {facts['buffers']} buffers, but at the {corner} corner "
                           f"exit {code} and '{figures['Skew'][2]}'")
        lines.append(f"{corner}: {figures['Skew'][2]}")
    return True, f"check failed as expected ({facts['register']} behind {facts['buffers']} buffers; {'; '.join(lines)})"


def clock_delayed_root(settings):
    facts = facts_of(settings, "clock_delayed_root")
    if facts is None:
        return False, "no bad database"
    reports = clock_check(settings, settings.work / "inputs" / "clock_delayed_root.odb", "clock_delayed_root")
    lines = []
    for corner, (code, text) in reports.items():
        figures = clock_figures(text)
        if figures is None:
            return False, f"no clock figures at the {corner} corner (exit {code})"
        if corner == "slow" and (code != 2 or not figures["Insertion delay"][1]):
            return False, (f"{facts['buffers']} buffers after {facts['port']}, but at the slow corner exit {code} "
                           f"and '{figures['Insertion delay'][2]}'")
        lines.append(f"{corner}: exit {code}, {figures['Insertion delay'][2]}; {figures['Skew'][2]}")
    verdict = first_line(reports["slow"][1], r"^FAIL:.*$")
    return True, f"check failed as expected ({facts['buffers']} buffers after {facts['port']}; {verdict}; {'; '.join(lines)})"


def clock_unextracted(settings):
    code, text = clock_check(settings, settings.database, "clock_unextracted", spef=False, corners=("slow",))["slow"]
    verdict = first_line(text, r"^FAIL: .* is routed but no SPEF was given.*$")
    if code == 1 and verdict:
        return True, f"check failed as expected ({verdict})"
    return False, (f"the routed database without its SPEF, but exit {code} and "
                   f"{first_line(text, r'^(PASS|FAIL|Parasitics):.*$') or 'no verdict'}")


def ir_unmodified(settings):
    code, text = ir_check(settings, settings.database, "ir_unmodified")
    verdict = first_line(text, r"^PASS: static drop within.*$")
    worst = re.findall(r"^(VDD|VSS): worst ([0-9.]+%)", text, re.M)
    if code == 0 and verdict and len(worst) == 2:
        return True, f"check passed as expected ({verdict}, worst {', '.join(' '.join(item) for item in worst)})"
    return False, f"the unmodified database does not pass (exit {code}, {first_line(text, r'^(FAIL|ERROR).*$')})"


def ir_thinned_straps(settings):
    facts = facts_of(settings, "ir_thinned_straps")
    if facts is None:
        return False, "no bad database"
    code, text = ir_check(settings, settings.work / "inputs" / "ir_thinned_straps.odb", "ir_thinned_straps")
    verdict = first_line(text, r"^FAIL: static drop over.*$")
    worst = re.findall(r"^(VDD|VSS): worst ([0-9.]+%)", text, re.M)
    straps = (f"{facts['VDD']['straps']} of {facts['VDD']['straps'] + facts['VDD']['kept']} {STRAP_LAYER} straps "
              f"removed from VDD and VSS")
    if code == 1 and verdict:
        return True, f"check failed as expected ({verdict}, worst {', '.join(' '.join(item) for item in worst)}; {straps})"
    return False, f"{straps}, but exit {code} and {first_line(text, r'^(PASS|FAIL|ERROR).*$')}"


# Cases: verdict, bad input needed, memory in GB and threads, longest first.
# The memory is the peak of each check on the routed database of about
# 160,000 cells, and the jobs started together stay within --memory.
CASES = {
    "ir_unmodified": (ir_unmodified, False, 3.6, 1),
    "ir_thinned_straps": (ir_thinned_straps, True, 3.6, 1),
    "xprop_unmodified": (xprop_unmodified, False, 0.4, 1),
    "xprop_unreset_output": (xprop_unreset_output, False, 0.4, 1),
    "scan_unmodified": (scan_unmodified, False, 2.9, 2),
    "scan_broken_chain": (scan_broken_chain, True, 2.9, 2),
    "clock_unmodified": (clock_unmodified, False, 2.3, 1),
    "clock_delayed_leaf": (clock_delayed_leaf, True, 2.3, 1),
    "clock_delayed_root": (clock_delayed_root, True, 2.3, 1),
    "clock_unextracted": (clock_unextracted, False, 1.0, 1),
}
INPUTS_MEMORY = 0.7


def write_inputs_job(settings, cases):
    folder = settings.work / "inputs"
    shutil.rmtree(folder, ignore_errors=True)
    code, text = run(["openroad", "-no_init", "-python", "-exit", pathlib.Path(__file__).resolve(),
                      "--write-inputs", ",".join(cases), "--work", folder, settings.database],
                     settings.work / "inputs.log")
    if code != 0 or not (folder / "facts.json").exists():
        return False, f"bad databases not written (exit {code}), see {settings.work / 'inputs.log'}"
    return True, "written"


def schedule(settings, names):
    results = {}
    jobs = []
    edited = [name for name in names if CASES[name][1]]
    if edited:
        jobs.append(("inputs", lambda settings: write_inputs_job(settings, edited), (),
                     min(INPUTS_MEMORY, settings.memory), 1))
    for name in names:
        verdict, needs_inputs, memory, threads = CASES[name]
        jobs.append((name, verdict, ("inputs",) if needs_inputs else (), min(memory, settings.memory),
                     min(threads, settings.threads)))

    def work(name, verdict):
        try:
            results[name] = verdict(settings)
        except Exception as error:
            results[name] = (False, f"{type(error).__name__}: {error}")
        if name in CASES:
            report(name, *results[name])

    running = {}
    while jobs or running:
        for job in list(jobs):
            name, verdict, needs, memory, threads = job
            if any(need not in results for need in needs):
                continue
            if any(not results[need][0] for need in needs):
                jobs.remove(job)
                results[name] = (False, results[needs[0]][1])
                report(name, *results[name])
                continue
            used_memory = sum(item[1] for item in running.values())
            used_threads = sum(item[2] for item in running.values())
            if running and (used_memory + memory > settings.memory or used_threads + threads > settings.threads):
                continue
            jobs.remove(job)
            thread = threading.Thread(target=work, args=(name, verdict))
            running[name] = (thread, memory, threads)
            thread.start()
        time.sleep(1)
        for name in [name for name, item in running.items() if not item[0].is_alive()]:
            del running[name]
    return {name: results[name] for name in names}


def report(name, passed, message):
    if passed:
        print(f"NEGATIVE {name}: {message}", flush=True)
    else:
        print(f"NEGATIVE {name}: FAIL, {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed database, for example 6_final.odb (a clock-tree database such as "
                        "4_cts.odb fails clock_unextracted)")
    parser.add_argument("--spef", help="extracted parasitics of the database; default: its name with .spef, if present")
    parser.add_argument("--sdc", default=SDC, help="constraints of the clock and static drop checks")
    parser.add_argument("--work", default=str(ROOT / "build" / "negative" / "routed"), help="scratch folder")
    parser.add_argument("--only", help="comma-separated cases: " + ", ".join(CASES))
    parser.add_argument("--threads", type=int, default=3, help="threads for all checks together")
    parser.add_argument("--memory", type=float, default=6.0, help="memory in GB for all checks together")
    parser.add_argument("--activity", default="global=0.2", help="ACTIVITY of check_ir.tcl: a SAIF or VCD, "
                        "or input=A or global=A")
    parser.add_argument("--scope", default="", help="SCOPE of check_ir.tcl for a SAIF or VCD")
    parser.add_argument("--write-inputs", help=argparse.SUPPRESS)
    settings = parser.parse_args()
    settings.database = pathlib.Path(settings.database).resolve()
    settings.work = pathlib.Path(settings.work).resolve()

    if settings.write_inputs:
        return write_inputs(settings.database, settings.work, settings.write_inputs.split(","))

    names = list(CASES)
    if settings.only:
        names = [name.strip() for name in settings.only.split(",") if name.strip()]
        unknown = [name for name in names if name not in CASES]
        if unknown or not names:
            print(f"NEGATIVE FAIL: unknown cases {' '.join(unknown)}; cases are {', '.join(CASES)}")
            return 1
    if not settings.database.is_file():
        print(f"NEGATIVE FAIL: no database {settings.database}")
        return 1
    if settings.spef:
        settings.spef = pathlib.Path(settings.spef).resolve()
        if not settings.spef.is_file():
            print(f"NEGATIVE FAIL: no SPEF {settings.spef}")
            return 1
    elif settings.database.with_suffix(".spef").is_file():
        settings.spef = settings.database.with_suffix(".spef")
    settings.work.mkdir(parents=True, exist_ok=True)
    settings.flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    settings.scan_threads = min(2, settings.threads)

    start = time.time()
    results = schedule(settings, names)
    failed = [name for name, (passed, _) in results.items() if not passed]
    elapsed = time.time() - start
    if failed:
        print(f"NEGATIVE FAIL {len(failed)} of {len(results)} cases: {' '.join(failed)} ({elapsed:.0f} s, "
              f"logs in {settings.work})")
        return 1
    print(f"NEGATIVE PASS {len(results)} cases ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
