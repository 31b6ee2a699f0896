#!/usr/bin/env python3
"""Activity of one bench run on a gate netlist, as SAIF over a window of the run."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/kollam_tdoa/base"

# Cells without a signal pin that may stand in a final netlist
PHYSICAL = re.compile(r"(bondpad|Corner|Filler|fill|decap|tap|antenna)", re.IGNORECASE)

# The bench's own main has no way to start and stop a trace, so the run
# gets this one. SAIF times count from the start of the window.
MAIN = r"""
#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vkollam_tdoa_tb.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Vkollam_tdoa_tb>(context.get());
    const std::string file = plusarg(context.get(), "power_saif=");
    const double per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t from = std::atof(plusarg(context.get(), "power_from_ns=").c_str()) * per_ns;
    const std::string until = plusarg(context.get(), "power_to_ns=");
    const uint64_t to = until.empty() ? UINT64_MAX : std::atof(until.c_str()) * per_ns;
    VerilatedSaifC saif;
    bool open = false;
    bool done = file.empty();
    if (!done) top->trace(&saif, 99);
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!done && !open && now >= from) {
            saif.open(file.c_str());
            open = true;
        }
        if (open) saif.dump(now - from);
        if (open && now >= to) {
            saif.close();
            open = false;
            done = true;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (open) saif.close();
    top->final();
    return 0;
}
"""


def stop(message):
    print(f"power_activity: {message}", file=sys.stderr)
    sys.exit(2)


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        stop(f"{' '.join(map(str, command))} failed, see {log}")


def models(work, netlist_text):
    """Cell models from the kit's Liberty, and empty modules for physical cells."""
    cells = work / "cells.v"
    pads = work / "pads.v"
    liberty = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    pad_liberty = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; proc; write_verilog -noattr {cells}"], work / "cells.log")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {pad_liberty}; write_verilog -noattr {pads}"], work / "pads.log")
    modelled = set()
    for path in (cells, pads, ROOT / "tests/scan/clock_gate_cells.v"):
        modelled.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))
    modelled.update(re.findall(r"^\s*module\s+(\w+)", "".join(p.read_text() for p in (ROOT / "tests/models").glob("*.sv")), re.MULTILINE))

    # Bond pads sit on the pad nets, which the bench drives, so their pin is an input
    used = {}
    for cell, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.MULTILINE | re.DOTALL):
        if cell in ("module", "input", "output", "inout", "wire", "assign") or cell in modelled:
            continue
        used.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", body))
    lines = []
    for cell, pins in sorted(used.items()):
        if not PHYSICAL.search(cell):
            stop(f"no model for cell {cell}")
        lines.append(f"module {cell} ({', '.join(sorted(pins))});")
        lines.extend(f"  input {pin};" for pin in sorted(pins))
        lines.append("endmodule")
    physical = work / "physical.v"
    physical.write_text("\n".join(lines) + "\n")
    return [cells, pads, ROOT / "tests/scan/clock_gate_cells.v", physical]


def simulation_netlist(text):
    """Verilator refuses an instance named like a net, as the repair buffers often are."""
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.MULTILINE))

    def rename(match):
        if match[2] in nets:
            return f"{match[1]}{match[2]}_cell{match[3]}"
        return match[0]

    return re.sub(r"^(\s*\w+\s+)(\w+)(\s*\()", rename, text, flags=re.MULTILINE)


def build(work, netlist):
    """The bench around the netlist, rebuilt only when an input changes."""
    text = Path(netlist).read_text()
    sources = [*models(work, text)]
    flat = work / "netlist.v"
    flat.write_text(simulation_netlist(text))
    main = work / "power_main.cpp"
    main.write_text(MAIN)
    sources += [flat, ROOT / "tb/kollam_tdoa_tb.sv"]
    inputs = sources + sorted((ROOT / "tb").glob("*")) + sorted((ROOT / "tests/models").glob("*")) + [main]
    digest = hashlib.sha1(b"".join(Path(path).read_bytes() for path in inputs)).hexdigest()
    program = work / "obj/Vpower"
    stamp = work / "obj/inputs.sha"
    if program.exists() and stamp.exists() and stamp.read_text() == digest:
        return program
    # Synthesis names most nets with a leading underscore, which Verilator leaves out of a trace unless told
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "--timescale", "1ns/1ps", "--top-module", "kollam_tdoa_tb", "--output-split", "20000", "--output-groups", "4",
               "-Mdir", str(work / "obj"), "-j", "2", *map(str, sources), str(main), "-o", "Vpower"]
    run(command, work / "build.log")
    stamp.write_text(digest)
    return program


def net_table(saif, table):
    """Density (per second) and duty of each net of the netlist's top module.

    OpenSTA's read_saif annotates only the pins of instances that the SAIF names,
    and Verilator inlines the cells, so the nets are handed over as a table."""
    text = Path(saif).read_text()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    seconds = int(timescale[1]) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[timescale[2]]
    duration = int(re.search(r"\(DURATION (\d+)\)", text)[1])
    top = re.search(r"\(INSTANCE dut\s*\(NET\s*(.*?)\n\s*\)", text, re.DOTALL)
    if not top:
        stop(f"{saif} has no nets of the instance dut")
    rows = []
    for name, high, toggles in re.findall(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*?\(TC (\d+)\)\)", top[1], re.MULTILINE):
        name = name.replace("\\", "")
        rows.append(f"{name} {int(toggles) / (duration * seconds):.6g} {int(high) / duration:.6g}")
    Path(table).write_text("\n".join(rows) + "\n")
    return len(rows), duration * seconds * 1e9


def figures(log):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", Path(log).read_text(), re.MULTILINE)}


def simulate(program, plusargs, log, extra=()):
    with open(log, "w") as out:
        subprocess.run([str(program), *plusargs, *extra], stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = Path(log).read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        stop(f"the run {' '.join(plusargs)} does not pass on the netlist, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--run", default="+test=workload", help="the run's plusargs, as in design.json")
    parser.add_argument("--from", dest="start", required=True, help="window start: ns, or a FIGURE that the run prints")
    parser.add_argument("--to", dest="end", required=True, help="window end: ns, or a FIGURE that the run prints")
    parser.add_argument("--figures", help="log of the same run to read the window's figures from")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/power/sim"))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    program = build(work, args.netlist)
    plusargs = [*args.run.split(), "+period_ns=7.142"]
    name = re.sub(r"\W+", "_", args.run).strip("_")

    # The window from the run's own FIGURE lines where it names them
    window = {}
    for key, value in (("from", args.start), ("to", args.end)):
        if re.fullmatch(r"[\d.]+", value):
            window[key] = float(value)
            continue
        if not args.figures:
            args.figures = str(work / f"{name}.figures.log")
            simulate(program, plusargs, args.figures)
        found = figures(args.figures)
        if value not in found:
            stop(f"the run prints no FIGURE {value} in {args.figures}")
        window[key] = found[value]
    if window["to"] <= window["from"]:
        stop(f"the window {window['from']} to {window['to']} ns is empty")

    log = work / f"{name}.log"
    simulate(program, plusargs, log, [f"+power_saif={Path(args.saif).resolve()}",
                                      f"+power_from_ns={window['from']}", f"+power_to_ns={window['to']}"])
    if not Path(args.saif).exists():
        stop(f"the run ended before {window['from']} ns, see {log}")
    table = Path(args.saif).with_suffix(".nets")
    count, length = net_table(args.saif, table)
    print(f"power_activity: {args.run} from {window['from']:.0f} to {window['to']:.0f} ns, "
          f"{count} nets over {length:g} ns in {table}")
    for figure, value in figures(log).items():
        print(f"FIGURE {figure} {value:.0f}" if value.is_integer() else f"FIGURE {figure} {value}")


if __name__ == "__main__":
    main()
