#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCK_PORTS = ("clk", "reg_clk")
CHAIN_COUNT = 16
PERIOD_NS = 10
STD_CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef")
TECH_LEF = "asap7_tech_1x_201209.lef"

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")

# Pins of each modelled family, and the model body
MODELS = [
    (SCAN_FLOP, {"CLK": "input", "D": "input", "SE": "input", "SI": "input", "QN": "output"},
     "  logic state;\n  always_ff @(posedge CLK) state <= SE ? SI : D;\n  assign QN = ~state;\n"),
    (BUFFER, {"A": "input", "Y": "output"}, "  assign Y = A;\n"),
    (INVERTER, {"A": "input", "Y": "output"}, "  assign Y = ~A;\n"),
    (CLOCK_GATE, {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"},
     "  logic enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\n"),
    (re.compile(r"^TIEHI"), {"H": "output"}, "  assign H = 1'b1;\n"),
    (re.compile(r"^TIELO"), {"L": "output"}, "  assign L = 1'b0;\n"),
]

# Inputs that shift mode must ignore, driven at random in the simulation
IGNORED_PINS = {"SDFH": ("D",), "ICG": ("ENA",)}


def log(message):
    print(f"scan shift: {message}", flush=True)


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def port_bits(width, names):
    bits = []
    for name in names:
        name = clean(name)
        if width:
            high, low = (int(value) for value in width)
            for index in range(min(high, low), max(high, low) + 1):
                bits.append(f"{name}[{index}]")
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    body = text.split("endmodule")[0]
    netlist = Netlist()
    connection = re.compile(r"\.\s*(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module"):
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                             statement, re.DOTALL)
            width = (match.group(2), match.group(3)) if match.group(2) is not None else None
            bits = port_bits(width, match.group(4).split(","))
            (netlist.inputs if keyword == "input" else netlist.outputs).update(bits)
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", statement)
            if not match:
                raise ValueError(f"unsupported statement: {statement[:80]}")
            target, source = clean(match.group(1)), clean(match.group(2))
            netlist.alias[target] = source
        else:
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.DOTALL)
            if not match:
                raise ValueError(f"unsupported statement: {statement[:80]}")
            pins = {}
            for pin, net in connection.findall(match.group(3)):
                if net and not net.startswith("{"):
                    pins[clean(pin)] = clean(net)
            netlist.cells[clean(match.group(2))] = (match.group(1), pins)
    return netlist


def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = pin = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
    return directions


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        missing = set()
        for port in netlist.inputs:
            self.driver[netlist.net(port)] = ("port", port, None)
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                missing.add(master)
                continue
            for pin, raw in pins.items():
                net = netlist.net(raw)
                if directions[master].get(pin) == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if missing:
            raise ValueError(f"no LEF view for {', '.join(sorted(missing))}")

    def master(self, name):
        return self.netlist.cells[name][0]

    def pin_net(self, name, pin):
        raw = self.netlist.cells[name][1].get(pin)
        return None if raw is None else self.netlist.net(raw)

    def trace_back(self, net):
        """Follow a net back through buffers and inverters to whatever drives it."""
        path = []
        inversions = 0
        while True:
            if net is None:
                return ("open", None, inversions, path)
            if re.fullmatch(r"\d+'b[01]", net):
                return ("constant", net, inversions, path)
            if net not in self.driver:
                return ("undriven", net, inversions, path)
            kind, name, _ = self.driver[net]
            if kind == "port":
                return ("port", name, inversions, path)
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                if name in path:
                    return ("loop", name, inversions, path)
                path.append(name)
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pin_net(name, "A")
                continue
            if SCAN_FLOP.match(master):
                return ("flop", name, inversions, path)
            return ("cell", name, inversions, path)

    def clock_root(self, net):
        """Follow a clock back through buffers, inverters and clock gates to its port."""
        cells = []
        for _ in range(64):
            kind, name, _, path = self.trace_back(net)
            cells.extend(path)
            if kind == "port":
                return name, cells
            if kind == "cell" and CLOCK_GATE.match(self.master(name)):
                cells.append(name)
                net = self.pin_net(name, "CLK")
                continue
            return None, cells
        return None, cells


def describe(end):
    kind, name = end[0], end[1]
    if kind in ("open", "undriven"):
        return "an unconnected scan input" if kind == "open" else f"undriven net {name}"
    if kind == "constant":
        return f"the constant {name}"
    return f"{kind} {name}"


def trace_chains(netlist, connectivity):
    """Walk every chain back from its scan output and return the chains and the faults found."""
    faults = []
    chains = []
    owner = {}
    flops = sorted(name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master))
    for index in range(CHAIN_COUNT):
        out_port = f"{SCAN_OUT}[{index}]"
        chain = {"index": index, "flops": [], "inversions": 0, "links": [], "clock": None, "ok": False}
        chains.append(chain)
        if out_port not in netlist.outputs:
            faults.append(f"chain {index}: no port {out_port}")
            continue
        end = connectivity.trace_back(netlist.net(out_port))
        chain["links"].extend(end[3])
        chain["inversions"] += end[2]
        members = []
        problem = None
        while True:
            if end[0] == "flop":
                name = end[1]
                if name in members:
                    problem = f"loops back to {name}"
                    break
                if name in owner:
                    problem = f"merges with chain {owner[name]} at {name}"
                    break
                members.append(name)
                end = connectivity.trace_back(connectivity.pin_net(name, "SI"))
                chain["links"].extend(end[3])
                chain["inversions"] += end[2]
                continue
            if end[0] == "port" and end[1] == f"{SCAN_IN}[{index}]":
                break
            where = f"at {members[-1]} SI" if members else f"at {out_port}"
            if end[0] == "port" and end[1].startswith(SCAN_IN + "["):
                problem = f"misordered, reaches {end[1]} instead of {SCAN_IN}[{index}]"
            else:
                problem = f"broken {where}, driven by {describe(end)}"
            break
        members.reverse()
        for name in members:
            owner.setdefault(name, index)
        chain["flops"] = members
        if problem:
            faults.append(f"chain {index}: {problem}")
            continue
        if not members:
            faults.append(f"chain {index}: holds no flop")
            continue

        # Check that the chain stays in one clock domain
        roots = {}
        for name in members:
            root, _ = connectivity.clock_root(connectivity.pin_net(name, "CLK"))
            roots.setdefault(root, []).append(name)
        if None in roots:
            faults.append(f"chain {index}: clock of {roots[None][0]} reaches no clock port")
            continue
        if len(roots) > 1:
            counts = ", ".join(f"{len(names)} on {root}" for root, names in sorted(roots.items()))
            faults.append(f"chain {index}: mixes clocks ({counts})")
            continue
        chain["clock"] = next(iter(roots))
        if chain["clock"] not in CLOCK_PORTS:
            faults.append(f"chain {index}: clocked from port {chain['clock']}")
            continue
        chain["ok"] = True

    # Every scan flop must sit on exactly one chain
    orphans = [name for name in flops if name not in owner]
    for name in orphans[:10]:
        seen = [name]
        end = connectivity.trace_back(connectivity.pin_net(name, "SI"))
        while end[0] == "flop" and end[1] not in owner and end[1] not in seen:
            seen.append(end[1])
            end = connectivity.trace_back(connectivity.pin_net(end[1], "SI"))
        note = f", in a loop of {len(seen) - seen.index(end[1])} flops" if end[0] == "flop" and end[1] in seen else ""
        faults.append(f"scan flop {name} is on no chain{note}")
    if len(orphans) > 10:
        faults.append(f"{len(orphans) - 10} more scan flops are on no chain")
    plain = sorted(name for name, (master, _) in netlist.cells.items()
                   if PLAIN_FLOP.match(master) and not SCAN_FLOP.match(master))
    for name in plain[:10]:
        faults.append(f"flop {name} ({netlist.cells[name][0]}) has no scan input")
    return chains, faults, len(flops), len(orphans) + len(plain)


def model_for(master):
    for pattern, pins, body in MODELS:
        if pattern.match(master):
            return pins, body
    return None


def ignored_pin(master, pin):
    return any(master.startswith(prefix) and pin in pins for prefix, pins in IGNORED_PINS.items())


def reduce_netlist(netlist, connectivity, chains, directions):
    """Keep the chain flops and the clock, enable and link cells that feed them."""
    kept = set()
    pending = [name for chain in chains for name in chain["flops"]]
    pending += [connectivity.driver[netlist.net(f"{SCAN_OUT}[{c['index']}]")][1] for c in chains]
    free_nets = []
    free_index = {}
    while pending:
        name = pending.pop()
        if name in kept:
            continue
        kept.add(name)
        master, pins = netlist.cells[name]
        for pin, raw in pins.items():
            if directions[master].get(pin) == "output":
                continue
            net = netlist.net(raw)
            driver = connectivity.driver.get(net)
            if ignored_pin(master, pin) or driver is None:
                if net not in free_index and not re.fullmatch(r"\d+'b[01]", net):
                    free_index[net] = len(free_nets)
                    free_nets.append(net)
                continue
            if driver[0] == "port":
                if driver[1] not in CLOCK_PORTS + (SCAN_ENABLE,) and not driver[1].startswith(SCAN_IN + "["):
                    if net not in free_index:
                        free_index[net] = len(free_nets)
                        free_nets.append(net)
                continue
            source = netlist.cells[driver[1]][0]
            if model_for(source):
                pending.append(driver[1])
            elif net not in free_index:
                free_index[net] = len(free_nets)
                free_nets.append(net)

    # A net left free at an ignored pin keeps its driver where that cell is kept for a chain
    free_nets = [net for net in free_nets
                 if not (connectivity.driver.get(net, ("", None))[0] == "cell"
                         and connectivity.driver[net][1] in kept)]
    free_index = {net: index for index, net in enumerate(free_nets)}
    return kept, free_nets, free_index


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w]*", name):
        return name
    return "\\" + name + " "


def write_reduced(path, netlist, kept, free_index, directions):
    names = {}
    for net, index in free_index.items():
        names[net] = f"free[{index}]"
    for port in netlist.inputs:
        if port in CLOCK_PORTS + (SCAN_ENABLE,) or port.startswith(SCAN_IN + "["):
            names[netlist.net(port)] = port
    wires = []
    for name in sorted(kept):
        master, pins = netlist.cells[name]
        for pin, raw in sorted(pins.items()):
            net = netlist.net(raw)
            if directions[master].get(pin) == "output" and net not in names:
                names[net] = f"n{len(wires)}"
                wires.append(names[net])

    lines = []
    for name in sorted(kept):
        master, pins = netlist.cells[name]
        ports = []
        for pin, raw in sorted(pins.items()):
            net = netlist.net(raw)
            if re.fullmatch(r"\d+'b[01]", net):
                expression = net
            elif net in names:
                expression = names[net]
            else:
                raise ValueError(f"{name} {pin}: net {net} left without a source")
            ports.append(f".{pin}({expression})")
        lines.append(f"  {master} {verilog_name(name)} ({', '.join(ports)});")

    assigns = []
    for index in range(CHAIN_COUNT):
        net = netlist.net(f"{SCAN_OUT}[{index}]")
        if net not in names:
            raise ValueError(f"{SCAN_OUT}[{index}] is not driven in the reduced netlist")
        assigns.append(f"  assign {SCAN_OUT}[{index}] = {names[net]};")
    width = max(1, len(free_index))
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("module bodkin_dec_scan (input clk, input reg_clk, input scan_en,\n"
                     f"  input [{CHAIN_COUNT - 1}:0] scan_in, output [{CHAIN_COUNT - 1}:0] scan_out,\n"
                     f"  input [{width - 1}:0] free);\n")
        for wire in wires:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("\n".join(assigns) + "\nendmodule\n")
    return width


def write_models(path, masters, directions):
    with open(path, "w", encoding="utf-8") as handle:
        for master in sorted(masters):
            pins, body = model_for(master)
            lef_pins = {pin for pin, direction in directions[master].items() if direction != "inout"}
            if lef_pins != set(pins):
                raise ValueError(f"{master}: pins {sorted(lef_pins)} do not match the model's {sorted(pins)}")
            ports = ", ".join(f"{direction} {pin}" for pin, direction in pins.items())
            handle.write(f"module {master} ({ports});\n{body}endmodule\n\n")


def write_bench(path, width, cycles, chains, seed):
    domains = {}
    for chain in chains:
        domains.setdefault(chain["clock"], []).append(chain["index"])
    # Pad the random inputs to whole words, so that every slice stays in range
    padded = (width + 31) // 32 * 32
    lines = ["module scan_bench;",
             "  logic clk = 0, reg_clk = 0, scan_en = 1;",
             f"  logic [{CHAIN_COUNT - 1}:0] scan_in = '0;",
             f"  wire [{CHAIN_COUNT - 1}:0] scan_out;",
             f"  logic [{padded - 1}:0] free = '0;",
             "  int trace;",
             "",
             f"  bodkin_dec_scan dut (.free(free[{width - 1}:0]), .*);",
             "",
             f"  always #{PERIOD_NS // 2} clk = ~clk;",
             f"  initial begin #3; forever #{PERIOD_NS // 2} reg_clk = ~reg_clk; end",
             "",
             "  initial begin",
             "    trace = $fopen(\"shift.trace\", \"w\");",
             f"    void'($urandom({seed}));",
             f"    #{PERIOD_NS * (cycles + 2)};",
             "    $fclose(trace);",
             "    $finish;",
             "  end",
             ""]
    for clock, indices in sorted(domains.items()):
        mask = sum(1 << index for index in indices)
        lines += [f"  // drive {clock} chains on the falling edge, sample just before the rising edge",
                  f"  int {clock}_cycle = 0;",
                  f"  always @(negedge {clock}) begin",
                  f"    scan_in = (scan_in & ~{CHAIN_COUNT}'h{mask:x}) | ({CHAIN_COUNT}'($urandom) & {CHAIN_COUNT}'h{mask:x});",
                  f"    for (int word = 0; word < {padded}; word += 32) free[word +: 32] = $urandom;",
                  f"    #{PERIOD_NS // 2 - 1};",
                  f"    {clock}_cycle++;",
                  f"    $fdisplay(trace, \"{clock} %0d %h %h\", {clock}_cycle, scan_in, scan_out);",
                  "  end",
                  ""]
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def check_trace(path, chains):
    samples = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            clock, cycle, scan_in, scan_out = line.split()
            samples.setdefault(clock, []).append((int(cycle), int(scan_in, 16), int(scan_out, 16)))
    results = []
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        parity = (length + chain["inversions"]) % 2
        rows = samples.get(chain["clock"], [])
        inputs = [(row[1] >> index) & 1 for row in rows]
        outputs = [(row[2] >> index) & 1 for row in rows]
        checked = 0
        mismatches = []
        for cycle in range(length, len(rows)):
            expected = inputs[cycle - length] ^ parity
            checked += 1
            if outputs[cycle] != expected:
                mismatches.append(rows[cycle][0])
        ones = sum(inputs)
        results.append((chain, checked, mismatches, ones))
    return results


def def_to_verilog(def_path, lef_dir, work, threads):
    with open(def_path, encoding="utf-8", errors="replace") as handle:
        macros = sorted(set(re.findall(r"\b(fake(?:ram|regfile)\w+)\b", handle.read())))
    lefs = [os.path.join(lef_dir, name) for name in (TECH_LEF,) + STD_CELL_LEFS]
    lefs += [os.path.join(lef_dir, f"{name}.lef") for name in macros]
    verilog = os.path.join(work, "bodkin_dec_scan_source.v")
    script = os.path.join(work, "write_verilog.tcl")
    with open(script, "w", encoding="utf-8") as handle:
        for lef in lefs:
            handle.write(f"read_lef {lef}\n")
        handle.write(f"read_def {os.path.abspath(def_path)}\nwrite_verilog {verilog}\nexit\n")
    result = subprocess.run(["openroad", "-no_init", "-threads", str(threads), "-exit", script],
                            capture_output=True, text=True, check=False)
    with open(os.path.join(work, "write_verilog.log"), "w", encoding="utf-8") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(verilog):
        raise RuntimeError(f"OpenROAD could not write the netlist (see {work}/write_verilog.log)")
    return verilog, lefs


def write_table(path, chains, source):
    lines = [
        f".. Generated by scripts/scan_shift_sim.py --table from {os.path.basename(source)}; do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Chain",
        "     - Clock",
        "     - Flops",
        "     - First flop (after scan_in)",
        "     - Last flop (before scan_out)",
        "     - Link cells",
        "     - Inversions besides the flops' own",
    ]
    for chain in chains:
        lines += [
            f"   * - {chain['index']}",
            f"     - ``{chain['clock']}``",
            f"     - {len(chain['flops'])}",
            f"     - ``{chain['flops'][0]}``",
            f"     - ``{chain['flops'][-1]}``",
            f"     - {len(chain['links'])}",
            f"     - {chain['inversions']}",
        ]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and shift a pattern through them.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="placed or routed DEF of a run")
    source.add_argument("--netlist", help="flat Verilog netlist written from the layout")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--structure-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--table", help="write the traced chains as a reStructuredText table to this file")
    args = parser.parse_args()

    start = time.time()
    passed = 0
    failed = 0
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Read the netlist and the pin directions
    try:
        if args.def_path:
            log(f"writing the netlist of {args.def_path}")
            netlist_path, lefs = def_to_verilog(args.def_path, args.lef_dir, work, args.threads)
        else:
            netlist_path = args.netlist
            lefs = [os.path.join(args.lef_dir, name) for name in STD_CELL_LEFS]
            lefs += [os.path.join(args.lef_dir, name) for name in os.listdir(args.lef_dir)
                     if name.startswith("fake")]
        log(f"reading {netlist_path}")
        netlist = read_netlist(netlist_path)
        directions = read_pin_directions([lef for lef in lefs if lef.endswith(".lef")])
        connectivity = Connectivity(netlist, directions)
    except (OSError, ValueError, RuntimeError) as error:
        log(f"FAIL, {error}")
        print("0 passed, 1 failed")
        return 1
    log(f"{len(netlist.cells)} cells read in {time.time() - start:.1f} s")

    # Trace the chains
    chains, faults, flop_count, orphan_count = trace_chains(netlist, connectivity)
    for chain in chains:
        if chain["ok"]:
            log(f"chain {chain['index']:2}: {len(chain['flops'])} flops on {chain['clock']}, "
                f"{len(chain['links'])} link cells, {chain['inversions']} extra inversions")
            passed += 1
        else:
            failed += 1
    for fault in faults:
        log(f"FAIL, {fault}")
    on_chains = sum(len(chain["flops"]) for chain in chains)
    if args.table and not faults:
        write_table(args.table, chains, args.def_path or args.netlist)
        log(f"chain table written to {args.table}")
    if orphan_count == 0:
        log(f"every scan flop is on a chain ({on_chains} of {flop_count})")
        passed += 1
    else:
        log(f"FAIL, {orphan_count} flops are on no chain ({on_chains} of {flop_count} scan flops traced)")
        failed += 1

    if args.structure_only:
        log(f"simulation not requested, done in {time.time() - start:.1f} s")
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    # Refuse to simulate a broken structure, since lengths and clocks are then unknown
    if failed:
        log("FAIL, shift simulation not run because the chains are not intact")
        failed += 1
        print(f"{passed} passed, {failed} failed")
        return 1

    # Reduce the netlist to the scan path
    kept, free_nets, free_index = reduce_netlist(netlist, connectivity, chains, directions)
    masters = {netlist.cells[name][0] for name in kept}
    unmodelled = sorted(master for master in masters if not model_for(master))
    if unmodelled:
        log(f"FAIL, no model for {', '.join(unmodelled)}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    reduced = os.path.join(work, "bodkin_dec_scan.v")
    models = os.path.join(work, "scan_cells.sv")
    bench = os.path.join(work, "scan_bench.sv")
    try:
        width = write_reduced(reduced, netlist, kept, free_index, directions)
        write_models(models, masters, directions)
    except ValueError as error:
        log(f"FAIL, {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    kinds = {}
    for name in kept:
        family = re.match(r"[A-Z]+", netlist.cells[name][0]).group(0)
        kinds[family] = kinds.get(family, 0) + 1
    log(f"reduced netlist: {len(kept)} cells ({', '.join(f'{count} {family}' for family, count in sorted(kinds.items()))}), "
        f"{len(free_nets)} cut nets driven at random")
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 64
    write_bench(bench, width, cycles, chains, args.seed)

    # Build and run the simulation
    build = os.path.join(work, "verilated")
    shutil.rmtree(build, ignore_errors=True)
    log(f"building the simulation with Verilator ({args.threads} jobs)")
    compile_start = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_bench", "-Mdir", build, "-o", "scan_bench", bench, models, reduced]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    with open(os.path.join(work, "verilator.log"), "w", encoding="utf-8") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        log(f"FAIL, Verilator stopped with {result.returncode} (see {work}/verilator.log)")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    log(f"built in {time.time() - compile_start:.1f} s, shifting {cycles} cycles with seed {args.seed}")
    trace_path = os.path.join(work, "shift.trace")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    result = subprocess.run([os.path.join(build, "scan_bench"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{args.seed}"], cwd=work, capture_output=True, text=True, check=False)
    if result.returncode != 0 or not os.path.isfile(trace_path):
        log(f"FAIL, simulation stopped with {result.returncode}: {result.stderr.strip()[:200]}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    # Compare each scan output with its scan input, delayed by the chain length
    for chain, checked, mismatches, ones in check_trace(trace_path, chains):
        length = len(chain["flops"])
        label = f"chain {chain['index']:2}: {length} flops"
        if checked < length or ones == 0 or ones == checked + length:
            log(f"FAIL, {label}, pattern too short or constant ({checked} bits checked, {ones} ones)")
            failed += 1
        elif mismatches:
            log(f"FAIL, {label}, {len(mismatches)} of {checked} bits wrong, first at {chain['clock']} cycle {mismatches[0]}")
            failed += 1
        else:
            log(f"{label}, {checked} bits shifted out as expected")
            passed += 1

    log(f"done in {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
