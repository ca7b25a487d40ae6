#!/usr/bin/env python3
import argparse
import os
import sys

SKEW_PLAN_PS = 30.0


def read_result(path):
    result = {"problem": [], "path": [], "skew": [], "spread": []}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("problem", "path", "skew", "spread"):
                result[fields[0]].append(fields[1:] if len(fields) > 2 else fields[1])
            else:
                result[fields[0]] = fields[1] if len(fields) > 1 else ""
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    results = {}
    for session in args.sessions:
        path = os.path.join(args.work, session, "result.txt")
        if os.path.exists(path):
            results[session] = read_result(path)
        else:
            log = os.path.join(args.work, session, "session.log")
            results[session] = {"status": "fail", "problem": [f"the session did not finish ({log})"],
                                "path": [], "skew": [], "spread": []}

    lines = ["Flat timing of wgs_top with wgs_bank and wgs_resv as hierarchy", ""]
    header = ("Corner", "Mode", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Unconstrained",
              "Unannotated", "Port skew", "Result")
    rows = []
    for session in args.sessions:
        corner, mode = session.split("-")
        r = results[session]
        worst_skew = r["skew"][0][0] if r["skew"] else "-"
        unannotated = "-"
        if "unannotated" in r:
            unannotated = str(int(r["unannotated"]) + int(r.get("partial", 0)))
        rows.append((corner, mode, r.get("setup_wns", "-"), r.get("setup_tns", "-"), r.get("hold_wns", "-"),
                     r.get("hold_tns", "-"), r.get("unconstrained", "-"), unannotated, worst_skew,
                     r["status"].upper()))
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header, tuple("-" * width for width in widths)] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["", "Slack and skew in ps. Port skew is the largest at any partition port, "
              f"against {SKEW_PLAN_PS:.0f} ps planned.", ""]

    for session in args.sessions:
        r = results[session]
        lines.append(f"{session}")
        for text in r["problem"]:
            lines.append(f"  FAIL: {text}")
        for check in ("setup", "hold"):
            paths = [p for p in r["path"] if p[0] == check]
            if paths:
                lines.append(f"  worst {check} paths (slack, startpoint, endpoint)")
                lines += [f"    {slack:>8}  {start}  {end}" for _, slack, start, end in paths]
        if r["skew"]:
            lines.append("  worst port skew (|skew|, capture - launch, port, launch register and insertion, "
                         "capture register and insertion)")
            for size, skew, port, launch, launch_time, capture, capture_time in r["skew"]:
                lines.append(f"    {size:>6} {skew:>7}  {port}  {launch} {launch_time}  {capture} {capture_time}")
        if r["spread"]:
            lines.append("  insertion delay (level, clock, registers, least, most, mean, spread)")
            for level, clock, count, least, most, mean in r["spread"]:
                spread = float(most) - float(least)
                lines.append(f"    {level:<8} {clock:<8} {count:>6} {least:>7} {most:>7} {mean:>7} {spread:7.1f}")
        lines.append("")

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))

    failed = False
    for session in args.sessions:
        r = results[session]
        corner, mode = session.split("-")
        if r["skew"]:
            skew = f"port skew {r['skew'][0][0]} ps against {SKEW_PLAN_PS:.0f} ps planned"
        else:
            skew = "port skew not measured"
        print(f"flat timing {corner} {mode}: setup WNS {r.get('setup_wns', '-')} TNS {r.get('setup_tns', '-')}, "
              f"hold WNS {r.get('hold_wns', '-')} TNS {r.get('hold_tns', '-')} ps, "
              f"{r.get('unconstrained', '-')} unconstrained endpoints, {skew}: {r['status'].upper()}")
        for text in r["problem"]:
            print(f"  {text}")
        failed |= r["status"] != "pass"
    print(f"flat timing: table in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
