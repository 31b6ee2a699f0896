#!/usr/bin/env python3
"""Enable duty and toggle rate of every register bank, and macro accesses, over a window of one bench run."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import power_activity

ROOT = power_activity.ROOT
KIT = power_activity.KIT
PERIOD_NS = 7.142

# Flip-flop cells that opt_dff leaves, and the ports that name their clock and enable
FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre")

# Read use, one probe per access class. A probe is a wire of the simulated netlist that is
# high for exactly one cycle per access, so its T1 over the period counts the accesses.
# The two-cycle read latency of the wrappers sets the delays: a read issued in cycle t has
# its data in the wrapper's output register in cycle t+2.
PROBES = r"""
  reg probe_accumulate_1;
  reg probe_accumulate_2;
  reg probe_accumulate_3;
  reg probe_search_1;
  reg probe_search_2;
  reg probe_scan_word3;
  reg probe_cir0_1;
  reg probe_cir0_2;
  reg probe_cir1_1;
  reg probe_cir1_2;
  wire probe_accumulate_read = \u_core.u_coh_accumulator.acc_a_ren  && \u_core.u_coh_accumulator.state  != 2'd3;
  wire probe_search_read = \u_core.u_coh_accumulator.acc_a_ren  && \u_core.u_coh_accumulator.state  == 2'd3;
  wire probe_acc_enabled = \u_core.u_coh_accumulator.acc_a_ren  || \u_core.u_coh_accumulator.acc_b_wen ;
  wire probe_rpq_enabled = \u_core.u_report_queue.a_ren  || \u_core.u_report_queue.b_wen ;
  wire probe_ctx_enabled = \u_core.u_tracker.ctx_ren  || \u_core.u_tracker.ctx_wen ;
  wire probe_cir0_enabled = \u_core.u_tracker.cir0_ren  || \u_core.u_tracker.cir0_wen ;
  wire probe_cir1_enabled = \u_core.u_tracker.cir1_ren  || \u_core.u_tracker.cir1_wen ;

  always @(posedge clk_core) begin
    probe_accumulate_1 <= probe_accumulate_read;
    probe_accumulate_2 <= probe_accumulate_1;
    probe_accumulate_3 <= probe_accumulate_2;
    probe_search_1 <= probe_search_read;
    probe_search_2 <= probe_search_1;
    probe_scan_word3 <= \u_core.u_tracker.ctx_return_dp  && \u_core.u_tracker.ctx_return_word  == 3'd3
                        && (\u_core.u_tracker.state  == 5'd5 || \u_core.u_tracker.state  == 5'd6);
    probe_cir0_1 <= \u_core.u_tracker.cir0_ren ;
    probe_cir0_2 <= probe_cir0_1;
    probe_cir1_1 <= \u_core.u_tracker.cir1_ren ;
    probe_cir1_2 <= probe_cir1_1;
  end

  // Accumulation: the sum T + y is written back and the sign of T enters the metrics
  wire probe_accumulate_used = probe_accumulate_3 && \u_core.u_coh_accumulator.s3_valid
                               && \u_core.u_coh_accumulator.state  == 2'd2 && !\u_core.u_coh_accumulator.flush
                               && !\u_core.u_coh_accumulator.s3_zero  && !\u_core.u_coh_accumulator.decide_restart ;

  // Search: a row is added only where some quad's code element is nonzero
  wire probe_search_used = probe_search_2 && \u_core.u_lag_array.data_valid  && (SEARCH_NONZERO);

  // Scan words 2 and 3 of a disabled anchor are dropped at the candidate stage
  wire probe_scan_dropped = probe_scan_word3 && !\u_core.u_tracker.candidate_valid ;
  wire probe_ctx_returned = \u_core.u_tracker.ctx_return ;

  wire probe_cir0_used = probe_cir0_2 && \u_core.u_tracker.cir_return ;
  wire probe_cir1_used = probe_cir1_2 && \u_core.u_tracker.cir_return ;
  wire probe_rpq_used = \u_core.u_report_queue.fetch_pending [2] && !\u_core.u_report_queue.clear ;
"""

# Per macro: the nets counted as cycles with an enable, reads, writes and reads used
MACROS = {
    "acc_ram0": ("probe_acc_enabled", "u_core.u_coh_accumulator.acc_a_ren", "u_core.u_coh_accumulator.acc_b_wen", ("probe_accumulate_used", "probe_search_used")),
    "acc_ram1": ("probe_acc_enabled", "u_core.u_coh_accumulator.acc_a_ren", "u_core.u_coh_accumulator.acc_b_wen", ("probe_accumulate_used", "probe_search_used")),
    "acc_ram2": ("probe_acc_enabled", "u_core.u_coh_accumulator.acc_a_ren", "u_core.u_coh_accumulator.acc_b_wen", ("probe_accumulate_used", "probe_search_used")),
    "acc_ram3": ("probe_acc_enabled", "u_core.u_coh_accumulator.acc_a_ren", "u_core.u_coh_accumulator.acc_b_wen", ("probe_accumulate_used", "probe_search_used")),
    "rpq_ram0": ("probe_rpq_enabled", "u_core.u_report_queue.a_ren", "u_core.u_report_queue.b_wen", ("probe_rpq_used",)),
    "rpq_ram1": ("probe_rpq_enabled", "u_core.u_report_queue.a_ren", "u_core.u_report_queue.b_wen", ("probe_rpq_used",)),
    "cir_ram0": ("probe_cir0_enabled", "u_core.u_tracker.cir0_ren", "u_core.u_tracker.cir0_wen", ("probe_cir0_used",)),
    "cir_ram1": ("probe_cir1_enabled", "u_core.u_tracker.cir1_ren", "u_core.u_tracker.cir1_wen", ("probe_cir1_used",)),
    "ctx_ram": ("probe_ctx_enabled", "u_core.u_tracker.ctx_ren", "u_core.u_tracker.ctx_wen", ("probe_ctx_returned",)),
}


def stop(message):
    print(f"register_activity: {message}", file=sys.stderr)
    sys.exit(2)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        stop(f"{' '.join(map(str, command))} failed, see {log}")


def elaborate(work):
    """Flat word-level netlist with every flip-flop's enable as a net and the RTL names kept."""
    design = json.loads((ROOT / "design.json").read_text())
    sources = " ".join(str(ROOT / name) for name in design["files"])
    libraries = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
                 *sorted((KIT / "sg13g2_sram/lib").glob("RM_IHPSG13_*_c2_bm_bist_typ_1p20V_25C.lib"))]
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        *(f"read_liberty -lib {library}" for library in libraries),
        f"read_slang --top {design['top']} {sources}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "opt",
        "memory -nomap",
        "memory_map",
        "opt",
        "opt_dff",
        "opt_clean",
        "autoname",
        "stat",
        f"write_json {work / 'netlist.json'}",
        f"write_verilog -noattr {work / 'netlist.v'}",
        "",
    ]))
    run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-s", str(script)], work / "elaborate.out")
    return json.loads((work / "netlist.json").read_text())["modules"][design["top"]]


def add_probes(work, module):
    """The netlist with the read-use probes in its top module."""
    nets = module["netnames"]
    width = len(nets["u_core.u_lag_array.data_code"]["bits"])
    nonzero = " || ".join(f"\\u_core.u_lag_array.data_code [{2 * quad + 1}]" for quad in range(width // 2))
    probes = PROBES.replace("SEARCH_NONZERO", nonzero)
    for name in re.findall(r"\\(\S+)", probes):
        if name not in nets:
            stop(f"the probe net {name} is not in the netlist")
    text = (work / "netlist.v").read_text()
    head, tail = text.rsplit("endmodule", 1)
    probed = work / "netlist_probes.v"
    probed.write_text(head + probes + "endmodule" + tail)
    return probed


def build(work, netlist):
    """The bench around the netlist, with power_activity's models and main."""
    text = Path(netlist).read_text()
    # Only the cell instances go to the model search, since the behavioural lines would read as cells
    instances = "\n".join(re.findall(r"^\s*(?:sg13g2_|RM_IHPSG13_)\w*\s+\S+\s*\(.*?\);", text, re.MULTILINE | re.DOTALL))
    sources = [*power_activity.models(work, instances), Path(netlist)]
    main = work / "power_main.cpp"
    main.write_text(power_activity.MAIN)
    sources += [ROOT / "tb/kollam_tdoa_tb.sv"]
    inputs = sources + sorted((ROOT / "tb").glob("*")) + sorted((ROOT / "tests/models").glob("*")) + [main]
    digest = hashlib.sha1(b"".join(Path(path).read_bytes() for path in inputs)).hexdigest()
    program = work / "obj/Vpower"
    stamp = work / "obj/inputs.sha"
    if program.exists() and stamp.exists() and stamp.read_text() == digest:
        return program
    # The first-path store is one 3,520-bit net, far over Verilator's default trace width
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--trace-max-width", "8192", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "--timescale", "1ns/1ps", "--top-module", "kollam_tdoa_tb",
               "--output-split", "20000", "--output-groups", "4", "-Mdir", str(work / "obj"), "-j", "4",
               *map(str, sources), str(main), "-o", "Vpower"]
    run(command, work / "build.log")
    stamp.write_text(digest)
    return program


def read_saif(path):
    """T1, TC and the window length in ps for every bit of the netlist's top module."""
    text = Path(path).read_text()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    picoseconds = int(timescale[1]) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[timescale[2]]
    duration = int(re.search(r"\(DURATION (\d+)\)", text)[1])
    top = re.search(r"\(INSTANCE dut\s*\(NET\s*(.*?)\n\s*\)", text, re.DOTALL)
    if not top:
        stop(f"{path} has no nets of the instance dut")
    bits = {}
    for name, high, toggles in re.findall(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*?\(TC (\d+)\)\)", top[1], re.MULTILINE):
        bits[name.replace("\\", "")] = (int(high), int(toggles))
    return bits, duration, duration * picoseconds


def bit_names(module):
    """SAIF names of each bit. Verilator numbers the bits of a vector from 0 whatever its range."""
    names = defaultdict(list)
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if not isinstance(bit, str):
                names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
    return names


def module_of(source):
    return Path(source.split("|")[0].split(":")[0]).stem if source else ""


def register_name(module, bits, owner):
    """The net that holds the flip-flop's output inside its own module, with the synthesis suffix cut.

    A register that drives a port is also named by the port's nets above and below it, so a
    name that the source module declares wins, then the deepest one."""
    source = ROOT / "rtl" / f"{owner}.sv"
    declared = set(re.findall(r"\b[A-Za-z_]\w*\b", source.read_text())) if owner and source.exists() else set()
    best = None
    wanted = set(bits)
    for name, net in module["netnames"].items():
        common = len(wanted.intersection(net["bits"]))
        if not common:
            continue
        parts = name.split(".")
        local = re.sub(r"(_\$.*|\[.*)$", "", parts[-1]) in declared
        score = (common == len(wanted), local, len(parts), common, -len(net["bits"]), -len(name))
        if best is None or score > best[0]:
            best = (score, name)
    return re.sub(r"_\$\w+.*$", "", best[1])


def tables(module, saif_bits, duration, cycles):
    names = bit_names(module)

    def lookup(bit):
        for name in names.get(bit, []):
            if name in saif_bits:
                return saif_bits[name]
        return None

    def duty(bit, polarity=1):
        if isinstance(bit, str):
            return float(bit == "1") if polarity else float(bit == "0")
        found = lookup(bit)
        if found is None:
            return None
        high = found[0] / duration
        return high if polarity else 1.0 - high

    # Clock gates by their output net
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("sg13g2_slgcp"):
            output = cell["connections"]["GCLK"][0]
            gates[output] = (re.sub(r"\.u_cell$", "", name), cell["connections"]["GATE"][0])

    clocks = {}
    for name in ("clk_core", "fe_clk_core", "jtag_tck_core"):
        if name in module["netnames"]:
            clocks[module["netnames"][name]["bits"][0]] = name

    banks = []
    missing = 0
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOPS:
            continue
        connections = cell["connections"]
        q_bits = connections["Q"]
        clock_bit = connections["CLK"][0]
        if clock_bit in gates:
            gate, gate_enable = gates[clock_bit]
            clock = f"gated {gate}"
            gate_duty = duty(gate_enable)
        else:
            clock = clocks.get(clock_bit, "")
            if not clock:
                clock = next(iter(names.get(clock_bit, ["?"])))
            gate = ""
            gate_duty = None
        enable = ""
        enable_duty = None
        if "EN" in connections:
            polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
            enable_bit = connections["EN"][0]
            enable = ("" if polarity else "!") + (names.get(enable_bit, [str(enable_bit)])[0] if not isinstance(enable_bit, str) else enable_bit)
            enable_duty = duty(enable_bit, polarity)
            if enable_duty is None:
                missing += 1
        toggles = 0
        traced = 0
        for bit in q_bits:
            found = lookup(bit)
            if found is not None:
                toggles += found[1]
                traced += 1
        if traced < len(q_bits):
            missing += 1
        source = cell["attributes"].get("src", "")
        owner = module_of(source)
        register = register_name(module, q_bits, owner)
        if not owner:
            # Flip-flops that memory_map makes from an array carry no source line
            parts = register.split(".")
            owner = re.sub(r"^u_", "", parts[-2]) if len(parts) > 1 else "kollam_tdoa"
        banks.append({
            "register": register,
            "unit": owner,
            "source": re.sub(r"^.*/rtl/", "", source.split("|")[0]),
            "type": cell["type"],
            "width": len(q_bits),
            "clock": clock,
            "gate": gate,
            "gate_duty": gate_duty,
            "enable": enable,
            "enable_duty": enable_duty,
            "toggle_rate": toggles / traced / cycles if traced else None,
            "traced": traced,
        })
    if missing:
        stop(f"{missing} flip-flop cells have an enable or output bit that the SAIF does not trace")
    return banks


def macro_table(saif_bits, duration, cycles):
    def count(name):
        if name not in saif_bits:
            stop(f"the SAIF has no net {name}")
        return saif_bits[name][0] / duration * cycles

    rows = []
    for macro, (enabled, read, write, used) in MACROS.items():
        reads = count(read)
        real = sum(count(name) for name in used)
        if macro == "ctx_ram":
            real -= 2 * count("probe_scan_dropped")
        rows.append({
            "macro": macro,
            "enabled": count(enabled),
            "reads": reads,
            "writes": count(write),
            "used": real,
        })
    detail = {name: count(name) for name in ("probe_accumulate_read", "probe_accumulate_used", "probe_search_read",
                                              "probe_search_used", "probe_scan_dropped", "probe_ctx_returned")}
    return rows, detail


def percent(value):
    return "" if value is None else f"{100 * value:.2f}"


def write_report(path, banks, macros, detail, cycles, window, run_name):
    lines = [f"# Register enables and macro accesses, {run_name}", "",
             f"Window {window[0]:.0f} to {window[1]:.0f} ns, {cycles:.0f} cycles of clk at {PERIOD_NS} ns.", ""]

    lines += ["## Summary per unit", "",
              "| unit | flops | behind clock_gate | enable duty < 0.1 | 0.1 to 0.5 | > 0.5 | no enable, toggle < 1% | no enable, toggle >= 1% |",
              "|---|---|---|---|---|---|---|---|"]
    summary = defaultdict(lambda: [0] * 7)
    for bank in banks:
        row = summary[bank["unit"]]
        width = bank["width"]
        row[0] += width
        if bank["gate"]:
            row[1] += width
        elif bank["enable"]:
            duty = bank["enable_duty"]
            row[2 if duty < 0.1 else 3 if duty <= 0.5 else 4] += width
        elif bank["toggle_rate"] < 0.01:
            row[5] += width
        else:
            row[6] += width
    total = [0] * 7
    for unit in sorted(summary, key=lambda name: -summary[name][0]):
        lines.append("| " + " | ".join([unit, *map(str, summary[unit])]) + " |")
        total = [a + b for a, b in zip(total, summary[unit])]
    lines.append("| total | " + " | ".join(map(str, total)) + " |")
    lines.append("")
    lines.append("A bank behind a clock gate is counted there whatever its enable; gated banks with an enable of their own are listed below.")
    lines.append("")

    lines += ["## Macros", "",
              "| macro | cycles enabled | enabled per cycle | reads | reads per cycle | writes | writes per cycle | reads used | used per read |",
              "|---|---|---|---|---|---|---|---|---|"]
    for row in macros:
        lines.append(f"| {row['macro']} | {row['enabled']:.0f} | {row['enabled'] / cycles:.4f} | {row['reads']:.0f} | "
                     f"{row['reads'] / cycles:.4f} | {row['writes']:.0f} | {row['writes'] / cycles:.4f} | {row['used']:.0f} | "
                     f"{row['used'] / row['reads'] if row['reads'] else 0:.3f} |")
    lines.append("")
    lines += ["| probe | cycles |", "|---|---|"]
    lines += [f"| {name} | {value:.0f} |" for name, value in detail.items()]
    lines.append("")

    def bank_row(bank):
        return (f"| {bank['unit']} | {bank['register']} | {bank['source']} | {bank['type']} | {bank['width']} | {bank['clock']} | "
                f"{percent(bank['gate_duty'])} | {bank['enable']} | {percent(bank['enable_duty'])} | "
                f"{100 * bank['toggle_rate']:.3f} |")

    header = ["| unit | register | source | cell | width | clock | gate duty % | enable | enable duty % | toggles per bit per 100 cycles |",
              "|---|---|---|---|---|---|---|---|---|---|"]
    order = sorted(banks, key=lambda bank: (bank["unit"], -bank["width"], bank["register"]))
    lines += ["## Banks with an enable", "", *header]
    lines += [bank_row(bank) for bank in order if bank["enable"]]
    lines += ["", "## Banks without an enable", "", *header]
    lines += [bank_row(bank) for bank in order if not bank["enable"]]
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="+test=workload")
    parser.add_argument("--from", dest="start", default="peak_start_ns")
    parser.add_argument("--to", dest="end", default="peak_end_ns")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    module = elaborate(work)
    netlist = add_probes(work, module)
    program = build(work, netlist)

    # Window from the run's own figures, then the traced run
    plusargs = [*args.run.split(), f"+period_ns={PERIOD_NS}"]
    name = re.sub(r"\W+", "_", args.run).strip("_")
    window = []
    for value in (args.start, args.end):
        if re.fullmatch(r"[\d.]+", value):
            window.append(float(value))
            continue
        log = work / f"{name}.figures.log"
        if not log.exists():
            power_activity.simulate(program, plusargs, log)
        found = power_activity.figures(log)
        if value not in found:
            stop(f"the run prints no FIGURE {value} in {log}")
        window.append(found[value])
    saif = work / f"{name}.saif"
    power_activity.simulate(program, plusargs, work / f"{name}.log",
                            [f"+power_saif={saif}", f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"])
    saif_bits, duration, picoseconds = read_saif(saif)
    cycles = picoseconds / (PERIOD_NS * 1000)

    banks = tables(module, saif_bits, duration, cycles)
    macros, detail = macro_table(saif_bits, duration, cycles)
    (work / "banks.json").write_text(json.dumps(banks, indent=1))
    (work / "macros.json").write_text(json.dumps({"macros": macros, "probes": detail, "cycles": cycles}, indent=1))
    write_report(work / "report.md", banks, macros, detail, cycles, window, args.run)
    print(f"register_activity: {len(banks)} banks, {sum(bank['width'] for bank in banks)} flip-flops, "
          f"{cycles:.0f} cycles, report in {work / 'report.md'}")


if __name__ == "__main__":
    main()
