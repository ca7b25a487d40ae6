#!/usr/bin/env python3
import argparse
import csv
import os
import sys

LEVELS = ("wgs_top", "wgs_bank", "wgs_resv")
COPIES = {"wgs_top": 1, "wgs_bank": 4, "wgs_resv": 1}
PARTITIONS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_resv")

UTILIZATION_TARGET = {"wgs_bank": 45.0, "wgs_resv": 46.0}
UTILIZATION_MARGIN = 1.5
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 25.0
# Hold repair budget by path class: delay cells for each end of a path from an input, between
# levels or to an output, and a share of the level's cells for paths inside it.
HOLD_CELLS_PER_END = 2
HOLD_INSIDE_MAX_PCT = 5.0
HOLD_CLASSES = ("inputs", "between", "outputs", "inside")


def read_level(path):
    figures = {"macro": []}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro":
                name, master = fields[1:3]
                figures["macro"].append((name, master, *map(int, fields[3:7])))
            elif fields[0].startswith("hold_"):
                figures[fields[0]] = (int(fields[1]), int(fields[2]))
            else:
                figures[fields[0]] = fields[1]
    return figures


def blocked(boxes, first, second, axis):
    # Boxes are (name, master, x0, y0, x1, y1). A third box that stands in the gap, across the span that
    # the two share, makes them no neighbours.
    low, high = 2 + axis, 4 + axis
    across_low, across_high = 3 - axis, 5 - axis
    near, far = sorted((first, second), key=lambda box: box[low])
    span_low = max(first[across_low], second[across_low])
    span_high = min(first[across_high], second[across_high])
    for box in boxes:
        if box is first or box is second:
            continue
        if box[high] > near[high] and box[low] < far[low] and box[across_high] > span_low and box[across_low] < span_high:
            return True
    return False


def channels(boxes):
    found = []
    for i, first in enumerate(boxes):
        for second in boxes[i + 1:]:
            overlap_x = min(first[4], second[4]) - max(first[2], second[2])
            overlap_y = min(first[5], second[5]) - max(first[3], second[3])
            if overlap_x > 0 and overlap_y > 0:
                found.append((first[0], second[0], "overlap", -min(overlap_x, overlap_y)))
            elif overlap_y > 0 and not blocked(boxes, first, second, 0):
                gap = max(second[2] - first[4], first[2] - second[4])
                found.append((first[0], second[0], "vertical", gap))
            elif overlap_x > 0 and not blocked(boxes, first, second, 1):
                gap = max(second[3] - first[5], first[3] - second[5])
                found.append((first[0], second[0], "horizontal", gap))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    for level in LEVELS:
        parser.add_argument(f"--{level}", required=True, metavar="ODB")
    args = parser.parse_args()

    problems = []
    rows = []
    levels = {}
    for level in LEVELS:
        odb = getattr(args, level)
        figures = os.path.join(args.work, f"{level}.txt")
        if not os.path.exists(odb):
            problems.append(f"missing input {odb}")
        elif not os.path.exists(figures):
            problems.append(f"no figures for {level} ({os.path.join(args.work, level + '.log')})")
        else:
            levels[level] = read_level(figures)

    # UTILIZATION
    for level, figures in levels.items():
        free = float(figures["core_area"]) - float(figures["macro_area"])
        area = float(figures["cell_area"])
        dbu = int(figures["dbu"])
        utilization = 100.0 * area / free
        detail = f"{area / dbu ** 2:.0f} um2 of cells over {free / dbu ** 2:.0f} um2"
        if level in UTILIZATION_TARGET:
            target = UTILIZATION_TARGET[level]
            missed = abs(utilization - target) > UTILIZATION_MARGIN
            rows.append(("utilization", level, f"{utilization:.2f}", "%", f"{target:.0f} +/- {UTILIZATION_MARGIN}",
                         "fail" if missed else "pass", detail))
            if missed:
                problems.append(f"{level} utilization {utilization:.2f}% against {target:.0f}% +/- {UTILIZATION_MARGIN}")
        else:
            rows.append(("utilization", level, f"{utilization:.2f}", "%", "", "", detail))

    # CHANNELS
    if "wgs_top" in levels:
        dbu = int(levels["wgs_top"]["dbu"])
        boxes = [box for box in levels["wgs_top"]["macro"] if box[1] in ("wgs_bank", "wgs_resv")]
        missing = sorted(set(PARTITIONS) - {box[0] for box in boxes})
        if missing:
            problems.append(f"no partition box for {', '.join(missing)} in the top")
        for first, second, kind, gap in channels(boxes):
            width = gap / dbu
            missed = kind == "overlap" or width > CHANNEL_MAX_UM
            rows.append(("channel", f"{first} {second}", f"{width:.3f}", "um", f"<= {CHANNEL_MAX_UM}",
                         "fail" if missed else "pass", kind))
            if kind == "overlap":
                problems.append(f"{first} and {second} overlap by {-width:.3f} um")
            elif missed:
                problems.append(f"{kind} channel between {first} and {second} is {width:.3f} um wide")

    # SLVT SHARE
    if all(level in levels for level in LEVELS):
        levels["design"] = {
            "cells": sum(COPIES[level] * int(levels[level]["cells"]) for level in LEVELS),
            "slvt": sum(COPIES[level] * int(levels[level]["slvt"]) for level in LEVELS),
        }
    for level, figures in levels.items():
        cells = int(figures["cells"])
        slvt = int(figures["slvt"])
        share = 100.0 * slvt / cells if cells else 0.0
        missed = share > SLVT_MAX_PCT or cells == 0
        rows.append(("slvt_share", level, f"{share:.2f}", "%", f"<= {SLVT_MAX_PCT:.0f}", "fail" if missed else "pass",
                     f"{slvt} of {cells} cells"))
        if missed:
            problems.append(f"{level} SLVT share {share:.2f}% of {cells} cells against {SLVT_MAX_PCT:.0f}%")

    # HOLD CELLS BY CLASS
    for level in LEVELS:
        if level not in levels:
            continue
        figures = levels[level]
        missing = [name for name in HOLD_CLASSES if f"hold_{name}" not in figures]
        if missing or "slowed_for_hold" not in figures:
            problems.append(f"{level}: no hold cell counts for {', '.join(missing) or 'slowed cells'}")
            continue
        cells = int(figures["cells"])
        for name in HOLD_CLASSES:
            count, ends = figures[f"hold_{name}"]
            if name == "inside":
                share = 100.0 * count / cells if cells else 0.0
                missed = share > HOLD_INSIDE_MAX_PCT
                rows.append((f"hold_{name}", level, str(count), "cells", f"<= {HOLD_INSIDE_MAX_PCT:.0f}% of the level's",
                             "fail" if missed else "pass", f"{share:.2f}% of {cells} cells"))
                if missed:
                    problems.append(f"{level}: {count} hold cells inside the level, {share:.2f}% of {cells} "
                                    f"against {HOLD_INSIDE_MAX_PCT:.0f}%")
            else:
                missed = count > HOLD_CELLS_PER_END * ends
                rows.append((f"hold_{name}", level, str(count), "cells", f"<= {HOLD_CELLS_PER_END} a path end,",
                             "fail" if missed else "pass", f"{ends} path ends"))
                if missed:
                    problems.append(f"{level}: {count} hold cells on {ends} path ends of class {name} "
                                    f"against {HOLD_CELLS_PER_END} an end")
        rows.append(("slowed_for_hold", level, figures["slowed_for_hold"], "cells", "", "",
                     "RVT cells other than clock gates"))

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(("figure", "level", "value", "unit", "plan", "result", "detail"))
        writer.writerows(rows)

    for figure, level, value, unit, plan, result, detail in rows:
        against = f" against {plan} {unit}".rstrip() if plan else ""
        print(f"level figures: {figure} {level} {value} {unit}{against} ({detail}){': ' + result.upper() if result else ''}")
    for text in problems:
        print(f"level figures: FAIL: {text}")
    print(f"level figures: {'FAIL' if problems else 'PASS'}, table in {args.out}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
