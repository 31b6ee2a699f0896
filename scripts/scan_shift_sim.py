#!/usr/bin/env python3
"""Scan chains of a netlist against their rules, and a shift simulation through all eight."""

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAMS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
CHAINS = 8
CLOCK_PADS = {"clk": "clk", "fe_clk": "fe_clk", "jtag_tck": "tck"}

# Cells without a signal pin that may stand in a final netlist
PHYSICAL = re.compile(r"(bondpad|sealring|Corner|Filler|fill|decap|tap|antenna)", re.IGNORECASE)

# Exit status 2 means that the check could not run
CANNOT_RUN = 2


def stop(message):
    print(f"scan_shift_sim: {message}", file=sys.stderr)
    sys.exit(CANNOT_RUN)


def read_chains(path):
    """Chain description as the stitching or the chain writer gives it."""
    chains = {}
    cells = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chain = int(words[1])
            chains[chain] = {"in": words[2], "out": words[3], "flops": int(words[4]), "latches": int(words[5])}
        else:
            chain = int(words[0])
            cells.setdefault(chain, []).append(
                {"position": words[1], "instance": words[2], "clock": words[3], "edge": words[4], "kind": words[5]}
            )
    if sorted(chains) != list(range(CHAINS)):
        stop(f"{path} does not describe eight chains")
    for chain, info in chains.items():
        flops = [cell for cell in cells.get(chain, []) if cell["kind"] == "flop"]
        if len(flops) != info["flops"]:
            stop(f"chain {chain} of {path} lists {len(flops)} flops but counts {info['flops']}")
    return chains, cells


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"{' '.join(map(str, command))} failed, see {log}")


def build_models(work):
    """Cell models from the kit's Liberty, and the SRAMs as black boxes."""
    cells = work / "cells.v"
    srams = work / "srams.v"
    liberty = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_libs = " ".join(str(PDK / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in SRAMS)
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; proc; write_verilog -noattr {cells}"],
        work / "cells.log")
    run(["yosys", "-q", "-p", f"read_liberty -lib {sram_libs}; write_verilog -noattr -blackboxes {srams}"],
        work / "srams.log")
    return [cells, ROOT / "tests/scan/clock_gate_cells.v", PDK / "sg13g2_io/verilog/sg13g2_io.v", srams]


def model_ports(models):
    """Input and output pins of every modelled cell."""
    ports = {}
    for model in models:
        text = Path(model).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.MULTILINE | re.DOTALL):
            inputs = set(re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", body, re.MULTILINE))
            outputs = set(re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", body, re.MULTILINE))
            ports[name] = (inputs, outputs)
    return ports


def stub_physical(netlist, ports, work):
    """Empty modules for physical-only cells that no model defines."""
    used = {}
    for cell, connections in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", netlist, re.MULTILINE | re.DOTALL):
        if cell in ("module", "input", "output", "inout", "wire", "assign") or cell in ports:
            continue
        used.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", connections))
    lines = []
    for cell, pins in sorted(used.items()):
        if not PHYSICAL.search(cell):
            stop(f"no model for cell {cell}")
        lines.append(f"module {cell} ({', '.join(sorted(pins))});")
        lines.extend(f"  inout {pin};" for pin in sorted(pins))
        lines.append("endmodule")
    stubs = work / "physical.v"
    stubs.write_text("\n".join(lines) + "\n")
    return stubs


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def parse_netlist(netlist, ports):
    """Instances with their connections, and the driver of each net."""
    instances = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(netlist):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins)
        for pin in ports.get(cell, (set(), set()))[1]:
            if pins.get(pin):
                drivers[pins[pin]] = (name, pin)
    for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", netlist, re.MULTILINE):
        drivers[target.lstrip("\\")] = ("assign", source.lstrip("\\"))
    return instances, drivers


class Netlist:
    """Backward tracing through a flat netlist."""

    def __init__(self, text, ports):
        self.instances, self.drivers = parse_netlist(text, ports)
        self.pads = {}
        for name, (cell, pins) in self.instances.items():
            if "pad" in pins and ("p2c" in pins or "c2p" in pins):
                self.pads[pins["pad"]] = name
        self.roots = {}
        for port, domain in CLOCK_PADS.items():
            self.roots[self.pad_net(port, "p2c")] = domain

    def pad_net(self, port, pin):
        name = self.pads.get(port)
        if name is None or pin not in self.instances[name][1]:
            raise LookupError(f"no pad with {pin} on {port}")
        return self.instances[name][1][pin]

    def back(self, net):
        """The cell behind a net past buffers and delay cells, and the inverters passed."""
        inverted = False
        while net in self.drivers:
            name, pin = self.drivers[net]
            if name == "assign":
                net = pin
                continue
            cell, pins = self.instances[name]
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = pins.get("A", "")
            elif cell.startswith("sg13g2_inv"):
                inverted = not inverted
                net = pins.get("A", "")
            else:
                return name, cell, pins, inverted
        return None, None, {}, inverted

    def clock(self, net):
        """Clock domain and phase at a clock pin, through the tree and clock gates."""
        inverted = False
        for _ in range(1000):
            if net in self.roots:
                return self.roots[net], "fall" if inverted else "rise"
            name, cell, pins, flip = self.back(net)
            inverted ^= flip
            if name is None:
                return "none", "none"
            if "lgcp" in cell:
                net = pins.get("CLK", "")
            elif pins.get("p2c") in self.roots:
                net = pins["p2c"]
            else:
                return name, "unknown"
        return "none", "none"


def trace(design, chains):
    """Each chain as the netlist has it, from scan input to scan output."""
    traced = {}
    problems = {chain: [] for chain in range(CHAINS)}
    for chain in range(CHAINS):
        info = chains[chain]
        try:
            scan_in = design.pad_net(info["in"], "p2c")
            scan_out = design.pad_net(info["out"], "c2p")
        except LookupError as error:
            problems[chain].append(str(error))
            continue
        cells = []

        name, cell, pins, inverted = design.back(scan_out)
        if name and "SCD" in pins:
            domain, edge = design.clock(pins.get("CLK", ""))
            cells.append({"kind": "retime", "instance": name, "cell": cell, "clock": domain, "edge": edge})
            name, cell, pins, flip = design.back(pins.get("D", ""))
            inverted ^= flip
        if name is None or not cell.startswith("sg13g2_mux2"):
            problems[chain].append(f"no test_mode multiplexer ahead of {info['out']}")
            continue
        # The select may come through the test_mode buffer tree
        select, _, _, select_inverted = design.back(pins.get("S", ""))
        if select != design.pads.get("test_mode") or select_inverted:
            problems[chain].append(f"the multiplexer ahead of {info['out']} is not selected by test_mode")
            continue

        net = pins.get("A1", "")
        limit = 4 * info["flops"] + 100
        while True:
            name, cell, pins, flip = design.back(net)
            inverted ^= flip
            if name is not None and pins.get("p2c") == scan_in or net == scan_in:
                break
            if name is None:
                problems[chain].append(f"broken at net {net or 'open'}, {len(cells)} cells before its end")
                break
            if "SCD" in pins:
                domain, edge = design.clock(pins.get("CLK", ""))
                cells.append({"kind": "flop", "instance": name, "cell": cell, "clock": domain, "edge": edge})
                net = pins["SCD"]
            elif cell.startswith("sg13g2_dl") and "D" in pins:
                gate = "GATE" if "GATE" in pins else "GATE_N"
                domain, edge = design.clock(pins.get(gate, ""))
                open_high = (gate == "GATE") == (edge == "rise")
                cells.append({"kind": "lockup", "instance": name, "cell": cell, "clock": domain,
                              "edge": "high" if open_high else "low"})
                net = pins["D"]
            else:
                problems[chain].append(f"passes through {name} ({cell})")
                break
            if len(cells) > limit:
                problems[chain].append("does not reach its scan input")
                break
        if inverted:
            problems[chain].append("inverts its data")
        cells.reverse()
        traced[chain] = cells
    return traced, problems


def judge(design, cells, traced, problems):
    """Balance, lockup latches, edges, and agreement with the description."""
    lengths = {chain: sum(cell["kind"] == "flop" for cell in traced.get(chain, [])) for chain in range(CHAINS)}

    # Balance within one flop, judged against the pair of lengths that most chains share
    values = sorted(set(lengths.values()))
    base = max(values, key=lambda value: sum(lengths[chain] in (value, value + 1) for chain in lengths))
    for chain, length in lengths.items():
        if chain in traced and length not in (base, base + 1):
            problems[chain].append(f"{length} flops, where the others hold {base} or {base + 1}")

    for chain, sequence in traced.items():
        flops = [cell for cell in sequence if cell["kind"] == "flop"]
        for cell in flops:
            if cell["edge"] not in ("rise", "fall"):
                problems[chain].append(f"{cell['instance']} is clocked from {cell['clock']}")

        # A lockup latch at each change of clock domain, and nowhere else
        previous = None
        latches = []
        rising_seen = None
        for cell in sequence:
            if cell["kind"] == "lockup":
                latches.append(cell)
                continue
            if cell["kind"] != "flop":
                continue
            if previous is None:
                if latches:
                    problems[chain].append(f"lockup latch {latches[0]['instance']} ahead of the first flop")
            elif previous["clock"] != cell["clock"]:
                if len(latches) != 1:
                    problems[chain].append(
                        f"{len(latches)} lockup latches from {previous['clock']} to {cell['clock']} "
                        f"ahead of {cell['instance']}")
                else:
                    latch = latches[0]
                    phase = "high" if cell["edge"] == "fall" else "low"
                    edge = "falling" if cell["edge"] == "fall" else "rising"
                    if latch["clock"] != previous["clock"] or latch["edge"] != phase:
                        problems[chain].append(
                            f"lockup latch {latch['instance']} ({latch['cell']}) opens while {latch['clock']} is "
                            f"{latch['edge']}, ahead of a {edge}-edge flop, where one open while "
                            f"{previous['clock']} is {phase} belongs")
            elif latches:
                problems[chain].append(f"lockup latch {latches[0]['instance']} inside the {cell['clock']} segment")

            # Falling-edge flops head their segment, and no rising-edge flop comes before them
            if cell["edge"] == "rise" and rising_seen is None:
                rising_seen = cell
            if cell["edge"] == "fall" and rising_seen is not None:
                where = "segment" if rising_seen["clock"] == cell["clock"] else "chain"
                problems[chain].append(
                    f"falling-edge flop {cell['instance']} follows rising-edge {rising_seen['instance']} "
                    f"and does not head its {where}")
            previous = cell
            latches = []

        # The retiming register copies a rising-edge flop of its own clock
        for cell in sequence:
            if cell["kind"] == "retime" and flops:
                last = flops[-1]
                if cell["edge"] != "fall" or last["clock"] != cell["clock"] or last["edge"] != "rise":
                    problems[chain].append(
                        f"retiming register {cell['instance']} on {cell['clock']} {cell['edge']} follows "
                        f"{last['instance']} on {last['clock']} {last['edge']}")

        # Same cells in the same order as the description
        expected = [cell["instance"] for cell in cells[chain] if cell["kind"] in ("flop", "lockup", "retime")]
        found = [cell["instance"] for cell in sequence]
        if found != expected:
            place = next((i for i, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                         min(len(found), len(expected)))
            problems[chain].append(f"differs from the description at cell {place}")

    # Full scan: every scan flop is on a chain or retimes one
    on_chains = {cell["instance"] for sequence in traced.values() for cell in sequence}
    loose = [name for name, (cell, pins) in design.instances.items()
             if "SCD" in pins and "CLK" in pins and name not in on_chains]
    return lengths, loose


def segments(sequence):
    runs = []
    for cell in sequence:
        if cell["kind"] != "flop":
            continue
        key = f"{cell['clock']} {cell['edge']}"
        if runs and runs[-1][0] == key:
            runs[-1][1] += 1
        else:
            runs.append([key, 1])
    return ", ".join(f"{count} {key}" for key, count in runs)


# Netlist edits for the broken cases

def instance_span(netlist, instance):
    name = re.escape(instance)
    match = re.search(rf"^(\s*)(\w+)(\s+)(\\{name}\s|{name}(?=[\s(]))\s*\((.*?)\);", netlist, re.MULTILINE | re.DOTALL)
    if not match:
        stop(f"no instance {instance} in the netlist")
    return match


def reconnect(netlist, instance, pin, net):
    match = instance_span(netlist, instance)
    body, count = re.subn(rf"\.{pin}\s*\((\\\S+\s|[^()])*\)", f".{pin}({net})", match.group(5))
    if count != 1:
        stop(f"instance {instance} has no pin {pin}")
    return netlist[: match.start(5)] + body + netlist[match.end(5):]


def pin_net(netlist, instance, pin):
    """A pin's net as written in the netlist, escaped names with their closing space."""
    body = instance_span(netlist, instance).group(5)
    found = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    if not found:
        stop(f"instance {instance} has no pin {pin}")
    return found.group(1).rstrip() + (" " if found.group(1).startswith("\\") else "")


def swap_cell(netlist, instance, cell, ports):
    """Another cell in the same place, gate pins renamed and missing pins dropped."""
    if cell not in ports:
        stop(f"no model for cell {cell}")
    match = instance_span(netlist, instance)
    inputs, outputs = ports[cell]
    connections = []
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(5)):
        if pin == "GATE_N" and "GATE" in inputs:
            pin = "GATE"
        elif pin == "GATE" and "GATE_N" in inputs:
            pin = "GATE_N"
        if pin in inputs or pin in outputs:
            connections.append(f".{pin}({net})")
    return (netlist[: match.start(2)] + cell + match.group(3) + match.group(4) + " (" + ",\n    ".join(connections)
            + ");" + netlist[match.end():])


def bypass(netlist, instance):
    """The cell's output taken straight from its scan input."""
    body = instance_span(netlist, instance).group(5)
    source = pin_net(netlist, instance, "SCD" if re.search(r"\.SCD\s*\(", body) else "D")
    output = pin_net(netlist, instance, "Q")
    netlist = reconnect(netlist, instance, "Q", "")
    end = netlist.rindex("endmodule")
    return netlist[:end] + f" assign {output} = {source};\n" + netlist[end:]


def pick(cells, chain, position):
    """A cell of a chain by position: first, middle, last, N, riseN, fallN or latchN."""
    sequence = cells[chain]
    flops = [cell for cell in sequence if cell["kind"] == "flop"]
    named = {"first": 0, "middle": len(flops) // 2, "last": len(flops) - 1}
    if position in named:
        return flops[named[position]]["instance"]
    match = re.fullmatch(r"(rise|fall|latch)?(\d+)", position)
    if not match:
        stop(f"position {position} is not understood")
    kind, index = match.group(1), int(match.group(2))
    if kind == "latch":
        group = [cell for cell in sequence if cell["kind"] == "lockup"]
    elif kind:
        group = [cell for cell in flops if cell["edge"] == kind]
    else:
        group = flops
    if index >= len(group):
        stop(f"chain {chain} has no cell at {position}")
    return group[index]["instance"]


def mutate(netlist, cells, ports, mutation):
    chain, position, action, arguments = mutation
    instance = pick(cells, chain, position)
    if action == "tie":
        pin, value = arguments
        return reconnect(netlist, instance, pin, f"1'b{value}")
    if action == "swap":
        return swap_cell(netlist, instance, arguments[0], ports)
    if action == "bypass":
        names = [cell["instance"] for cell in cells[chain] if cell["kind"] in ("flop", "lockup")]
        start = names.index(instance)
        for name in names[start:start + int(arguments[0] if arguments else 1)]:
            netlist = bypass(netlist, name)
        return netlist
    if action == "reclock":
        reference = pick(cells, chain, arguments[0])
        return reconnect(netlist, instance, "CLK", pin_net(netlist, reference, "CLK"))
    stop(f"action {action} is not understood")


def read_case(path):
    mutations = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words:
            mutations.append((int(words[0]), words[1], words[2], words[3:]))
    return mutations


def separate_names(netlist):
    """Instances renamed where a net has the same name, which Verilog does not allow."""
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", netlist, re.MULTILINE))
    names = {name for cell, name, _ in INSTANCE.findall(netlist)
             if cell not in ("module", "input", "output", "inout", "wire")}
    shared = nets & names

    def rename(match):
        if match.group(2) not in shared:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

    return re.sub(r"^(\s*\w+\s+)(\w+)(\s*\()", rename, netlist, flags=re.MULTILINE), len(shared)


def shift(name, netlist, chains, models, stubs_for, work):
    """Icarus run of the testbench, with the tester's chain lengths."""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "netlist.v"
    source.write_text(netlist)
    stubs = stubs_for(netlist, folder)
    binary = folder / "sim.vvp"
    run(["iverilog", "-g2005", "-o", binary, ROOT / "tests/scan/scan_shift_tb.v", *models, stubs, source],
        folder / "compile.log")
    lengths = [f"+length{chain}={chains[chain]['flops']}" for chain in range(CHAINS)]
    log = folder / "sim.log"
    with open(log, "w") as out:
        try:
            subprocess.run(["vvp", "-n", binary, *lengths], stdout=out, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            stop(f"{name} ran for over an hour, see {log}")
    lines = [line for line in log.read_text().splitlines() if line.startswith("SCAN")]
    if not lines or lines[-1] != "SCAN PASS" and not lines[-1].startswith("SCAN FAIL"):
        stop(f"{name} did not finish, see {log}")
    failing = {}
    for line in lines:
        found = re.match(r"SCAN chain (\d+): (.*)", line)
        if found and not found.group(2).endswith("pass"):
            failing.setdefault(int(found.group(1)), []).append(f"shift: {found.group(2)}")
    return failing


def check(name, netlist, chains, cells, ports, models, work):
    """Every finding on one netlist, by chain."""
    design = Netlist(netlist, ports)
    traced, problems = trace(design, chains)
    lengths, loose = judge(design, cells, traced, problems)
    netlist, renamed = separate_names(netlist)
    if renamed:
        print(f"NOTE  {name}: {renamed} instances share their name with a net and are renamed for Icarus")
    failing = shift(name, netlist, chains, models, lambda text, folder: stub_physical(text, ports, folder), work)
    for chain, lines in failing.items():
        problems[chain].extend(lines)
    return traced, problems, lengths, loose


def report(traced, problems, lengths, loose, chains):
    print(f"{'chain':<6}{'scan in':<12}{'scan out':<12}{'flops':>6}{'latches':>9}  segments")
    for chain in range(CHAINS):
        sequence = traced.get(chain, [])
        latches = sum(cell["kind"] == "lockup" for cell in sequence)
        print(f"{chain:<6}{chains[chain]['in']:<12}{chains[chain]['out']:<12}{lengths[chain]:>6}{latches:>9}  "
              f"{segments(sequence)}")
    for chain in range(CHAINS):
        for problem in problems[chain]:
            print(f"FAIL  chain {chain}: {problem}")
        if not problems[chain]:
            print(f"PASS  chain {chain}")
    if loose:
        print(f"FAIL  {len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="netlist of the chip, such as 6_final.v of a run")
    parser.add_argument("--chains", type=Path,
                        help="chain description, by default scan_chains.txt beside the netlist")
    parser.add_argument("--case", type=Path, help="netlist edits that break chains, which the check must catch")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan/sim")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    chains_path = args.chains or args.netlist.parent / "scan_chains.txt"
    for path in (args.netlist, chains_path, args.case):
        if path is not None and not path.is_file():
            stop(f"{path} is missing")
    start = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    chains, cells = read_chains(chains_path)
    models = build_models(args.work)
    ports = model_ports(models)
    netlist = args.netlist.read_text()
    print(f"scan_shift_sim: {args.netlist} against {chains_path}")

    if args.case is None:
        traced, problems, lengths, loose = check("intact", netlist, chains, cells, ports, models, args.work)
        report(traced, problems, lengths, loose, chains)
        failed = sum(bool(lines) for lines in problems.values()) + bool(loose)
        print(f"scan_shift_sim: {'PASS' if not failed else 'FAIL'} in {time.time() - start:.0f} s")
        return 1 if failed else 0

    # Broken cases: edits on different chains share a netlist
    groups = []
    for mutation in read_case(args.case):
        group = next((group for group in groups if mutation[0] not in {edit[0] for edit in group}), None)
        if group is None:
            group = []
            groups.append(group)
        group.append(mutation)
    runs = []
    for index, group in enumerate(groups):
        text = netlist
        for mutation in group:
            text = mutate(text, cells, ports, mutation)
        runs.append((f"case{index}", text))
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda item: check(item[0], item[1], chains, cells, ports, models, args.work), runs))

    missed = 0
    for group, (name, _), (traced, problems, lengths, loose) in zip(groups, runs, results):
        print(f"{name}:")
        for chain, position, action, arguments in group:
            print(f"  chain {chain}, {position}: {' '.join([action, *arguments])}")
        report(traced, problems, lengths, loose, chains)
        for chain, position, action, arguments in group:
            if not problems[chain]:
                print(f"MISSED  chain {chain}, {position}: {' '.join([action, *arguments])}")
                missed += 1
    if missed:
        print(f"scan_shift_sim: {missed} broken chains passed the check")
        return 0
    print(f"scan_shift_sim: FAIL on every broken chain, as it must, in {time.time() - start:.0f} s")
    return 1


if __name__ == "__main__":
    # A crash must not pass for the failure that the broken cases expect
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = CANNOT_RUN
    sys.exit(status)
