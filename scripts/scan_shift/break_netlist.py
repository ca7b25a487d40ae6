#!/usr/bin/env python3

import argparse
import re
import sys

import netlist

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def flop_behind(design, port):
    drivers = {}
    for index, (_, master, pins) in enumerate(design.cells):
        for pin in OUTPUT_PINS & set(pins):
            drivers[design.net(pins[pin][0])] = index
    net = design.net(port)
    for _ in range(16):
        index = drivers.get(net)
        if index is None:
            break
        path, master, pins = design.cells[index]
        if "CLK" in pins and ("QN" in pins or "Q" in pins):
            return path, pins
        if "A" not in pins:
            break
        net = design.net(pins["A"][0])
    sys.exit("break_netlist: no flop found behind %s" % port)


def main():
    parser = argparse.ArgumentParser(
        description="Copy of a netlist with one pin of one flop rewired, as a bad input.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop-of", required=True, help="output port whose flop is changed")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--to", required=True, choices=["0", "1", "self"],
                        help="a constant, or the flop's own output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    design = netlist.Design(netlist.read([args.netlist]), args.top)
    instance, pins = flop_behind(design, args.flop_of)
    if args.pin not in pins:
        sys.exit("break_netlist: %s has no pin %s" % (instance, args.pin))

    start = re.search(r"(\\%s\s|\b%s\b)\s*\(" % (re.escape(instance), re.escape(instance)), text)
    if not start:
        sys.exit("break_netlist: instance %s not found in the text" % instance)
    end = text.index(");", start.end())
    body = text[start.end():end]
    output = "QN" if "QN" in pins else "Q"
    own = re.search(r"\.%s\s*\(([^()]*)\)" % output, body).group(1).strip()
    value = {"0": "1'b0", "1": "1'b1", "self": own}[args.to]
    body, count = re.subn(r"\.%s\s*\([^()]*\)" % args.pin, ".%s(%s)" % (args.pin, value), body)
    if count != 1:
        sys.exit("break_netlist: pin %s of %s not rewired" % (args.pin, instance))
    with open(args.out, "w") as handle:
        handle.write(text[:start.end()] + body + text[end:])
    print("break_netlist: %s.%s now on %s (flop behind %s)" % (instance, args.pin, value,
                                                              args.flop_of))


if __name__ == "__main__":
    main()
