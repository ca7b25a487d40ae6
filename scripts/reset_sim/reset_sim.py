#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402

# Outputs that carry data or a payload qualified by a valid, and so may be X after reset:
#   *_data, *_rdata   records, descriptors, read data (dsp_rec_data, desc_data, cfg_rdata, ...)
#   *_node, *_batch   node and batch IDs beside rel_valid, rd_valid, rcmd_valid, rel_overflow
#   *_share, *_count  read command shares beside rcmd_valid
#   pt_out            pass-through bus, which has no reset
#   scan_out          carries nothing outside shift
# Every other output (valid, ready, credit, grant, ack, done, overflow, ...) is a control output.
DATA = re.compile(r"(_data|_rdata|_node|_batch|_share|_count)$|^pt_out$|^scan_out$")

# Clock periods in ns: clk at 900 MHz, reg_clk at 100 MHz.
PERIODS = {"clk": 1.111, "reg_clk": 10.0}


def write_testbench(path, top, ports, reset_cycles, cycles):
    lines = ["`timescale 1ns/1ps", "module reset_sim_tb;", ""]
    connections = []
    clocks = []
    resets = []
    monitored = []
    for name, direction, msb, lsb in ports:
        vector = "" if msb is None else "[%d:%d] " % (msb, lsb)
        width = 1 if msb is None else abs(msb - lsb) + 1
        connections.append("    .%s(%s)" % (name, name))
        if direction == "output":
            lines.append("  wire %s%s;" % (vector, name))
            monitored.append((name, width))
        elif name in PERIODS:
            lines.append("  reg  %s = 1'b0;" % name)
            clocks.append(name)
        elif name.endswith("rst_n"):
            lines.append("  reg  %s = 1'b0;" % name)
            resets.append(name)
        else:
            # valids, credits, scan_en and test_mode low, buses zero
            lines.append("  reg  %s%s = {%d{1'b0}};" % (vector, name, width))
    if "clk" not in clocks:
        raise SystemExit("reset-sim: FAIL, %s has no clk port" % top)

    lines += ["", "  integer cycle;", "  integer file;", ""]
    lines += ["  %s dut (" % top, ",\n".join(connections), "  );", ""]
    lines.append("  // CLOCKS")
    for clock in clocks:
        lines.append("  always #%.4f %s = !%s;" % (PERIODS[clock] / 2, clock, clock))
    lines.append("")

    # Each reset is released on the falling edge after its own clock's reset_cycles-th rising edge.
    lines.append("  // RESETS")
    for reset in resets:
        clock = "reg_clk" if reset.startswith("reg_") and "reg_clk" in clocks else "clk"
        lines += [
            "  initial begin",
            "    repeat (%d) @(posedge %s);" % (reset_cycles, clock),
            "    @(negedge %s) %s = 1'b1;" % (clock, reset),
            "  end",
        ]
    lines.append("")

    # One line for every clk cycle, sampled on the falling edge: the resets, then every output.
    lines += [
        "  // SAMPLES",
        "  initial begin",
        '    file = $fopen("outputs.txt", "w");',
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      @(negedge clk);",
        '      $fwrite(file, "%s\\n", %s);' % (
            " ".join(["%b"] * (len(resets) + len(monitored))),
            ", ".join(resets + [name for name, _ in monitored])),
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return resets, monitored


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset simulation of a level's netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--include", nargs="*", default=[],
                        help="netlists of the lower levels, for the top")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reset-cycles", type=int, default=4,
                        help="rising edges of its own clock for which each reset is held low")
    parser.add_argument("--settle", type=int, default=0,
                        help="clk cycles after its reset's release before an output is checked")
    parser.add_argument("--cycles", type=int, default=200,
                        help="clk cycles simulated in all")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    started = time.time()
    for path in [args.netlist] + args.include + args.macros:
        if not os.path.exists(path):
            sys.exit("reset-sim: FAIL, missing input %s (give its path or run its flow)" % path)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    shift_scripts = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift")
    cells = os.path.join(work, "cells.v")
    subprocess.run([sys.executable, os.path.join(shift_scripts, "cells.py"), "--out", cells],
                   check=True)

    # PORTS
    modules = netlist.read([args.netlist])
    if args.level not in modules:
        sys.exit("reset-sim: FAIL, module %s not in %s" % (args.level, args.netlist))
    resets, monitored = write_testbench(os.path.join(work, "reset_sim_tb.v"), args.level,
                                        netlist.ports(modules[args.level]),
                                        args.reset_cycles, args.cycles)
    if not resets:
        sys.exit("reset-sim: FAIL, %s has no reset port" % args.level)

    # SIMULATION
    sources = ["reset_sim_tb.v"] + [os.path.abspath(path) for path in
                                    [args.netlist] + args.include + args.macros] + \
        [cells, os.path.join(shift_scripts, "icg.v")]
    log = os.path.join(work, "simulation.log")
    with open(log, "w") as handle:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", "reset_sim.vvp",
                                   "-s", "reset_sim_tb"] + sources,
                                  cwd=work, stdout=handle, stderr=subprocess.STDOUT)
        if compiled.returncode != 0:
            sys.exit("reset-sim: FAIL, iverilog exited with %d, see %s"
                     % (compiled.returncode, log))
        try:
            simulated = subprocess.run(["vvp", "-n", "reset_sim.vvp"], cwd=work, stdout=handle,
                                       stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit("reset-sim: FAIL, vvp timed out after %d s" % args.timeout)
    samples = [line.split() for line in open(os.path.join(work, "outputs.txt"))] \
        if os.path.exists(os.path.join(work, "outputs.txt")) else []
    if simulated.returncode != 0 or len(samples) != args.cycles:
        sys.exit("reset-sim: FAIL, vvp exited with %d after %d of %d cycles, see %s"
                 % (simulated.returncode, len(samples), args.cycles, log))

    # CHECK
    # An output is checked from the release of its domain's reset: reg_rst_n for the register
    # port's outputs (reg_*), rst_n for the others.
    released = {}
    for position, reset in enumerate(resets):
        for cycle, sample in enumerate(samples):
            if sample[position] == "1":
                released[reset] = cycle
                break
        else:
            sys.exit("reset-sim: FAIL, %s was never released" % reset)

    def domain(name):
        return "reg_rst_n" if name.startswith("reg_") and "reg_rst_n" in released else \
            "rst_n" if "rst_n" in released else resets[0]

    report = ["%s: %s held low for %d rising edges of its own clock" % (
        args.level, " and ".join(resets), args.reset_cycles)]
    report.append("released at clk cycle %s, outputs checked from %d cycles later to cycle %d"
                  % (" and ".join(str(released[reset]) for reset in resets), args.settle,
                     args.cycles - 1))
    failures = []
    control_bits = 0
    data_notes = []
    for position, (name, width) in enumerate(monitored):
        column = len(resets) + position
        release = released[domain(name)]
        unknown = {}
        for cycle in range(release + args.settle, args.cycles):
            value = samples[cycle][column]
            for offset, bit in enumerate(value):
                if bit not in "01":
                    unknown.setdefault(width - 1 - offset, cycle)
        if DATA.search(name):
            if unknown:
                data_notes.append("%s (%d of %d bits)" % (name, len(unknown), width))
            continue
        control_bits += width
        for bit, cycle in sorted(unknown.items()):
            label = name if width == 1 else "%s[%d]" % (name, bit)
            failures.append("%s is X at cycle %d, %d cycles after %s rose"
                            % (label, cycle, cycle - release, domain(name)))
    controls = [name for name, _ in monitored if not DATA.search(name)]
    report.append("control outputs: %s (%d bits)" % (" ".join(controls), control_bits))
    report.append("data outputs with X, not checked: %s"
                  % (", ".join(data_notes) if data_notes else "none"))
    report.append("%d control output bits X" % len(failures))
    report += ["  " + failure for failure in failures]

    with open(os.path.join(work, "reset_sim.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("reset-sim: %s, %s in %.0f s" % ("FAIL" if failures else "PASS", args.level,
                                            time.time() - started))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
