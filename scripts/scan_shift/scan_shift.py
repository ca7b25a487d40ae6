#!/usr/bin/env python3

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

import netlist

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SHOWN = 20


# CHAIN TRACE
# A chain is a list of elements: a flop, or one chain of a lower level's instance when that level
# is modelled by its chains (segments gives their lengths and inversions for each module).

class Chains:
    def __init__(self, design, chain_count, segments=None):
        self.design = design
        self.segments = segments or {}
        self.sinks = {}
        self.flops = []
        for index, (_, master, pins) in enumerate(design.cells):
            if SEQUENTIAL.match(master):
                self.flops.append(index)
                if "SI" in pins:
                    self.sinks.setdefault(design.net(pins["SI"][0]), []).append((index, None))
            elif master in self.segments:
                for bit, key in enumerate(reversed(pins.get("scan_in", []))):
                    self.sinks.setdefault(design.net(key), []).append((index, bit))
            elif "A" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                self.sinks.setdefault(design.net(pins["A"][0]), []).append((index, "A"))
        self.outputs = {design.net("scan_out[%d]" % k): k for k in range(chain_count)}
        self.chains = [self.trace(k) for k in range(chain_count)]

    def name(self, element):
        index, bit = element
        path = self.design.cells[index][0]
        return path if bit is None else "%s chain %d" % (path, bit)

    def endpoints(self, start):
        # scan inputs and scan_out bits behind buffers and inverters
        found = []
        seen = set()
        stack = [(start, 0)]
        while stack:
            net, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append((("out", self.outputs[net]), inverters))
            for index, pin in self.sinks.get(net, []):
                _, master, pins = self.design.cells[index]
                if pin != "A":
                    found.append(((index, pin), inverters))
                elif "Y" in pins:
                    stack.append((self.design.net(pins["Y"][0]),
                                  inverters + (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, k):
        cells = self.design.cells
        chain = {"index": k, "elements": [], "length": 0, "inversions": 0, "inverters": 0,
                 "error": None}
        net = self.design.net("scan_in[%d]" % k)
        seen = set()
        while True:
            found = self.endpoints(net)
            where = "scan_in[%d]" % k if not chain["elements"] else \
                "%s (net %s)" % (self.name(chain["elements"][-1]), net)
            if not found:
                chain["error"] = "broken after %s, which reaches no scan input and no scan_out" \
                    % where
                return chain
            if len(found) > 1:
                targets = ", ".join("scan_out[%d]" % target[1] if target[0] == "out"
                                    else self.name(target) for target, _ in found[:4])
                chain["error"] = "fork after %s, which drives %d scan inputs or outputs (%s)" \
                    % (where, len(found), targets)
                return chain
            target, inverters = found[0]
            chain["inverters"] += inverters
            chain["inversions"] += inverters
            if target[0] == "out":
                if target[1] != k:
                    chain["error"] = "ends at scan_out[%d]" % target[1]
                return chain
            if target in seen:
                chain["error"] = "loops back to %s" % self.name(target)
                return chain
            seen.add(target)
            chain["elements"].append(target)
            index, bit = target
            pins = cells[index][2]
            if bit is None:
                chain["length"] += 1
                chain["inversions"] += 1 if "QN" in pins else 0
                net = self.design.net(pins["QN"][0] if "QN" in pins else pins["Q"][0])
            elif bit not in self.segments[cells[index][1]]:
                chain["error"] = "runs into %s, which is broken at its own level" \
                    % self.name(target)
                return chain
            else:
                length, inversions = self.segments[cells[index][1]][bit]
                chain["length"] += length
                chain["inversions"] += inversions
                net = self.design.net(list(reversed(pins["scan_out"]))[bit])

    def unchained(self):
        chained = set()
        for chain in self.chains:
            chained.update(index for index, bit in chain["elements"] if bit is None)
        return [self.design.cells[index] for index in self.flops if index not in chained]


# CHAIN MODELS
# With its chains checked at its own level, a lower level is simulated in the top as one shift
# register a chain. It shifts on its clk while its scan_en is high and fills with X otherwise.

def write_chain_models(path, modules, segments):
    lines = []
    for name, chains in sorted(segments.items()):
        module = modules[name]
        lines.append("module %s (%s);" % (name, ", ".join(module.port_order)))
        for port, direction, msb, lsb in netlist.ports(module):
            vector = "" if msb is None else "[%d:%d] " % (msb, lsb)
            lines.append("  %s %s%s;" % (direction, vector, port))
        for bit, (length, inversions) in sorted(chains.items()):
            if length == 0:
                lines.append("  assign scan_out[%d] = scan_in[%d] ^ 1'b%d;"
                             % (bit, bit, inversions % 2))
                continue
            lines += [
                "  reg [%d:0] chain%d;" % (length - 1, bit),
                "  always @(posedge clk) chain%d <= scan_en === 1'b1 ? {chain%d, scan_in[%d]} "
                ": {%d{1'bx}};" % (bit, bit, bit, length),
                "  assign #0.1 scan_out[%d] = chain%d[%d] ^ 1'b%d;"
                % (bit, bit, length - 1, inversions % 2),
            ]
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(lines) + "\n")


# SHIFT VIEW
# A view holds the given chains' flops and the fan-in of their pins other than D, and of
# scan_out. Through a clock gate only CLK and SE are followed. The inputs left behind (D, ENA and
# whatever feeds other logic) are tied to X, so a flop that does not shift, or a gate that scan_en
# does not hold open, gives X at scan_out rather than a plausible value.

def escape(key):
    if key.startswith("'"):
        return "1'b" + key[1:]
    return "\\%s " % key


class ViewWriter:
    def __init__(self, design, outputs, top, segments):
        self.design = design
        self.segments = segments
        self.outputs = outputs
        self.top = top
        self.driver = {}
        for index, (_, master, pins) in enumerate(design.cells):
            for pin in outputs.get(master, ()):
                for key in pins.get(pin, []):
                    self.driver[design.net(key)] = index
        self.inputs = {}
        for port, direction, _, _ in netlist.ports(top):
            if direction == "input":
                for bit in top.bits(("net", port)):
                    self.inputs[design.net(bit)] = bit

    def followed_pins(self, master, pins):
        if master in self.segments:
            return [key for pin in ("clk", "scan_en", "scan_in") for key in pins.get(pin, [])]
        skipped = ("ENA",) if master.startswith("ICG") else ("D",) if SEQUENTIAL.match(master) \
            else ()
        outputs = self.outputs.get(master, ())
        return [key for pin, keys in pins.items()
                if pin not in outputs and pin not in skipped for key in keys]

    def cone(self, elements, scan_outs):
        cells = self.design.cells
        kept = set(elements)
        stack = []
        for index in kept:
            stack += self.followed_pins(cells[index][1], cells[index][2])
        stack += ["scan_out[%d]" % k for k in scan_outs]
        seen = set()
        while stack:
            net = self.design.net(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            index = self.driver.get(net)
            if index is None:
                continue
            if index not in kept:
                kept.add(index)
                stack += self.followed_pins(cells[index][1], cells[index][2])
        return kept

    def write(self, path, name, kept):
        design = self.design
        top = self.top

        def connect(master, pin, key):
            net = design.net(key)
            if net.startswith("'"):
                return escape(net)
            if net in self.inputs:
                return self.inputs[net]
            if pin in self.outputs.get(master, ()) or self.driver.get(net) in kept:
                return escape(net)
            return "1'bx"

        body = []
        wires = set()
        for index in sorted(kept):
            instance, master, pins = design.cells[index]
            connections = []
            for pin, keys in pins.items():
                bits = [connect(master, pin, key) for key in keys]
                wires.update(bit for bit in bits if bit.startswith("\\"))
                if bits:
                    connections.append(".%s(%s)" % (pin, bits[0] if len(bits) == 1
                                                    else "{" + ", ".join(bits) + "}"))
            body.append("  %s %s (%s);" % (master, escape(instance), ", ".join(connections)))
        for port, direction, _, _ in netlist.ports(top):
            if direction != "output":
                continue
            for bit in top.bits(("net", port)):
                net = design.net(bit)
                if net in self.inputs:
                    body.append("  assign %s = %s;" % (bit, self.inputs[net]))
                elif net.startswith("'") or escape(net) in wires:
                    body.append("  assign %s = %s;" % (bit, escape(net)))

        declarations = []
        for port, direction, msb, lsb in netlist.ports(top):
            vector = "" if msb is None else "[%d:%d] " % (msb, lsb)
            declarations.append("  %s %s%s;" % (direction, vector, port))
        with open(path, "w") as handle:
            handle.write("module %s (%s);\n" % (name, ", ".join(top.port_order)))
            handle.write("\n".join(declarations) + "\n")
            handle.write("".join("  wire %s;\n" % wire for wire in sorted(wires)))
            handle.write("\n".join(body) + "\nendmodule\n")


# TESTBENCH

def write_testbench(path, view, ports, chain_count, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    clocks = []
    connections = []
    for name, direction, msb, lsb in ports:
        vector = "" if msb is None else "[%d:%d] " % (msb, lsb)
        width = 1 if msb is None else abs(msb - lsb) + 1
        if direction == "output":
            lines.append("  wire %s%s;" % (vector, name))
        elif name.endswith("clk"):
            lines.append("  reg  %s = 1'b0;" % name)
            clocks.append(name)
        else:
            # scan_en and test_mode high, resets inactive, every other input low
            value = "1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else "0"
            lines.append("  reg  %s%s = {%d{1'b%s}};" % (vector, name, width, value))
        connections.append("    .%s(%s)" % (name, name))
    lines += [
        "",
        "  reg [%d:0] pattern [0:%d];" % (chain_count - 1, cycles - 1),
        "  integer cycle;",
        "  integer file;",
        "",
        "  %s dut (" % view,
        ",\n".join(connections),
        "  );",
        "",
        "  // Inputs change and outputs are sampled while the clocks are low.",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    file = $fopen("scan_out.txt", "w");',
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = pattern[cycle];",
        "      #2;",
        '      $fwrite(file, "%b\\n", scan_out);',
        "      #3;",
    ]
    lines += ["      %s = 1'b1;" % clock for clock in clocks]
    lines.append("      #5;")
    lines += ["      %s = 1'b0;" % clock for clock in clocks]
    lines += [
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# COMPARISON

def compare(length, pattern, observed, inverted):
    mismatches = []
    unknown = []
    for cycle in range(length, len(observed)):
        sample = observed[cycle]
        if sample not in "01":
            unknown.append(cycle)
        elif int(sample) != pattern[cycle - length] ^ inverted:
            mismatches.append(cycle)
    return mismatches, unknown


def observed_delay(pattern, observed):
    # delay and polarity at which the last 64 samples appear in the pattern
    tail = "".join(observed[-64:])
    if len(tail) < 64 or not set(tail) <= set("01"):
        return None
    for inverted in (0, 1):
        text = "".join(str(bit ^ inverted) for bit in pattern)
        position = text.rfind(tail)
        if position >= 0:
            return len(observed) - 64 - position, inverted
    return None


def split(chains, jobs, weight):
    groups = [[] for _ in range(min(jobs, len(chains)))]
    sizes = [0] * len(groups)
    for chain in sorted(chains, key=lambda chain: -weight(chain)):
        smallest = sizes.index(min(sizes))
        groups[smallest].append(chain)
        sizes[smallest] += weight(chain)
    return [group for group in groups if group]


def describe(chains, chain):
    if chain["error"]:
        return "chain %d: %s (%d elements traced)" % (chain["index"], chain["error"],
                                                       len(chain["elements"]))
    elements = chain["elements"]
    return "chain %d: %d flops, %d inverters, returns %s, first %s, last %s" % (
        chain["index"], chain["length"], chain["inverters"],
        "inverted" if chain["inversions"] % 2 else "true",
        chains.name(elements[0]) if elements else "-",
        chains.name(elements[-1]) if elements else "-")


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift simulation of a level's netlist, with chains traced from it.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--include", nargs="*", default=[],
                        help="netlists of the lower levels, for the top")
    parser.add_argument("--flat", action="store_true",
                        help="simulate the lower levels' netlists rather than their chains")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=200,
                        help="cycles shifted beyond the longest chain")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulations")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    for path in [args.netlist] + args.include + args.macros:
        if not os.path.exists(path):
            sys.exit("scan-shift: FAIL, missing input %s (give its path or run its flow)" % path)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    cells = os.path.join(args.work, "cells.v")
    subprocess.run([sys.executable, os.path.join(here, "cells.py"), "--lean", "--out", cells],
                   check=True)
    models = [cells, os.path.join(here, "icg.v")] + [os.path.abspath(path) for path in args.macros]
    errors = []
    report = []

    # NETLISTS
    modules = netlist.read([args.netlist])
    lower = netlist.read(args.include)
    if args.level not in modules:
        sys.exit("scan-shift: FAIL, module %s not in %s" % (args.level, args.netlist))
    top = modules[args.level]
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in top.ports:
            sys.exit("scan-shift: FAIL, %s has no port %s" % (args.level, name))
    chain_count = top.width("scan_in")
    if top.width("scan_out") != chain_count:
        sys.exit("scan-shift: FAIL, scan_in has %d bits and scan_out %d"
                 % (chain_count, top.width("scan_out")))

    # LOWER LEVELS
    segments = {}
    if args.flat:
        modules.update(lower)
    for name, module in sorted(lower.items()):
        if args.flat or "scan_in" not in module.ports:
            continue
        lower_chains = Chains(netlist.Design(lower, name), module.width("scan_in"))
        segments[name] = {}
        for chain in lower_chains.chains:
            report.append("%s %s" % (name, describe(lower_chains, chain)))
            if chain["error"]:
                errors.append("%s chain %d %s" % (name, chain["index"], chain["error"]))
            else:
                segments[name][chain["index"]] = (chain["length"], chain["inversions"])
        missing = lower_chains.unchained()
        if missing:
            errors.append("%s: %d sequential cells on no chain, see its own scan-shift"
                          % (name, len(missing)))
    if segments:
        chain_models = os.path.join(args.work, "chain_models.v")
        write_chain_models(chain_models, lower, segments)
        models.append(chain_models)
        report.append("lower levels simulated as their chains: %s" % " ".join(sorted(segments)))

    # TRACE
    design = netlist.Design(modules, args.level)
    chains = Chains(design, chain_count, segments)
    unchained = chains.unchained()
    report.append("%s: %d chains, %d sequential cells of its own"
                  % (args.level, chain_count, len(chains.flops)))
    for chain in chains.chains:
        report.append(describe(chains, chain))
        if chain["error"]:
            errors.append("chain %d %s" % (chain["index"], chain["error"]))
    listing = []
    # The reset synchronizers are the only flops with an asynchronous reset, which no ASAP7 scan
    # flop has, so they stay off the chains. Any other flop off a chain fails.
    asynchronous = [entry for entry in unchained if entry[1].startswith("DFFASRHQN")]
    unchained = [entry for entry in unchained if not entry[1].startswith("DFFASRHQN")]
    if asynchronous:
        report.append("%d reset synchronizer flops off the chains (asynchronous reset, no scan twin):"
                      % len(asynchronous))
        report.extend("  %s (%s)" % (path, master) for path, master, _ in asynchronous)
    if unchained:
        report.append("%d sequential cells on no chain" % len(unchained))
        listing = ["  %s (%s)" % (path, master) for path, master, _ in unchained]
        errors.append("%d sequential cells on no chain" % len(unchained))

    # SIMULATION
    traced = [chain for chain in chains.chains if not chain["error"]]
    if traced:
        longest = max(chain["length"] for chain in traced)
        cycles = longest + args.margin
        patterns = []
        for k in range(chain_count):
            generator = random.Random(args.seed * 1000 + k)
            patterns.append([generator.getrandbits(1) for _ in range(cycles)])
        writer = ViewWriter(design, netlist.outputs_of_models(models), top, segments)
        runs = []

        def weight(chain):
            return sum(1 if bit is None else 10 for _, bit in chain["elements"])

        for number, group in enumerate(split(traced, args.jobs, weight)):
            folder = os.path.join(args.work, "group%d" % number)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "pattern.txt"), "w") as handle:
                for cycle in range(cycles):
                    handle.write("".join(str(patterns[k][cycle])
                                         for k in reversed(range(chain_count))) + "\n")
            view = args.level + "_shift"
            elements = [index for chain in group for index, _ in chain["elements"]]
            kept = writer.cone(elements, [chain["index"] for chain in group])
            writer.write(os.path.join(folder, view + ".v"), view, kept)
            write_testbench(os.path.join(folder, "scan_shift_tb.v"), view,
                            netlist.ports(top), chain_count, cycles)
            script = "iverilog -g2012 -o scan_shift.vvp -s scan_shift_tb scan_shift_tb.v " \
                "%s.v %s > simulation.log 2>&1 && vvp -n scan_shift.vvp >> simulation.log 2>&1" \
                % (view, " ".join(models))
            runs.append((group, folder, len(kept),
                         subprocess.Popen(script, shell=True, cwd=folder, start_new_session=True)))
        report.append("simulated %d shift cycles in %d runs" % (cycles, len(runs)))

        deadline = time.time() + args.timeout
        for group, folder, kept, process in runs:
            try:
                process.wait(timeout=max(deadline - time.time(), 1))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
            samples_path = os.path.join(folder, "scan_out.txt")
            samples = [line.strip() for line in open(samples_path) if line.strip()] \
                if os.path.exists(samples_path) else []
            chain_list = " ".join(str(chain["index"]) for chain in group)
            report.append("run %s: chains %s, %d cells" % (os.path.basename(folder),
                                                            chain_list, kept))
            if process.returncode != 0 or len(samples) != cycles:
                report.append("run %s: simulation failed with %d, %d of %d cycles, see %s"
                              % (os.path.basename(folder), process.returncode, len(samples),
                                 cycles, os.path.join(folder, "simulation.log")))
                errors.append("simulation of chains %s failed" % chain_list)
                continue
            for chain in group:
                k = chain["index"]
                length = chain["length"]
                inverted = chain["inversions"] % 2
                observed = [line[chain_count - 1 - k] for line in samples]
                mismatches, unknown = compare(length, patterns[k], observed, inverted)
                if not mismatches and not unknown:
                    report.append("scan_out[%d]: %d pattern bits returned after %d cycles, %s"
                                  % (k, cycles - length, length,
                                     "inverted" if inverted else "true"))
                    continue
                detail = "%d mismatches and %d X of %d samples, first at cycle %d" % (
                    len(mismatches), len(unknown), cycles - length, min(mismatches + unknown))
                delay = observed_delay(patterns[k], observed)
                if delay:
                    detail += ", the pattern returns after %d cycles %s" \
                        % (delay[0], "inverted" if delay[1] else "true")
                report.append("scan_out[%d]: %s, expected after %d cycles %s"
                              % (k, detail, length, "inverted" if inverted else "true"))
                errors.append("scan_out[%d]: %s" % (k, detail))
    else:
        report.append("no chain traced, nothing simulated")

    # RESULT
    with open(os.path.join(args.work, "scan_shift.rpt"), "w") as handle:
        handle.write("\n".join(report + listing) + "\n")
    print("\n".join(report))
    for line in listing[:SHOWN]:
        print(line)
    if len(listing) > SHOWN:
        print("  ... %d more in %s" % (len(listing) - SHOWN,
                                        os.path.join(args.work, "scan_shift.rpt")))
    print("scan-shift: %s, %s in %.0f s" % ("FAIL" if errors else "PASS", args.level,
                                             time.time() - started))
    for error in errors:
        print("  " + error)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
