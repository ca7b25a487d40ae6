#!/usr/bin/env python3
"""Worst-path excerpts from a sign-off run's timing reports.

Usage: path_excerpt.py SIGNOFF_DIR RUN OUT

SIGNOFF_DIR is the sign-off command's folder for one level (build/signoff/<level>), RUN the
run table's name for that run. OUT receives, for each mode that the run timed, the worst setup
path at SS and the worst hold path at FF, each as the report gives it. The script fails on a
missing report or a report in which no path can be found.
"""
import pathlib
import re
import sys

REPORTS = [("SS", "setup.rpt", "worst setup path"), ("FF", "hold.rpt", "worst hold path")]


def first_path(text, source):
    """The first path of an OpenSTA report, from its Startpoint to its slack line."""
    match = re.search(r"^Startpoint:.*?^\s+-?\d+\.\d+\s+slack \((?:MET|VIOLATED)\)\s*$",
                      text, re.S | re.M)
    if not match:
        raise SystemExit(f"path_excerpt: no path with a slack line in {source}")
    return match.group(0)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    root, run, out = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    timing = root / "timing"
    modes = sorted(p.name for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
    if not modes:
        raise SystemExit(f"path_excerpt: no mode folder under {timing}")
    parts = [f"Worst paths of run {run} ({root.name}), excerpted from the sign-off command's "
             "timing reports by scripts/path_excerpt.py. Times in ns, capacitance in fF."]
    for mode in modes:
        for corner, name, title in REPORTS:
            report = timing / mode / corner / name
            if not report.is_file():
                raise SystemExit(f"path_excerpt: missing report {report}")
            parts.append(f"== {mode}, {corner}: {title}\n\n"
                         + first_path(report.read_text(), report))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n\n".join(parts) + "\n")
    print(f"path_excerpt: {len(parts) - 1} paths written to {out}")


if __name__ == "__main__":
    main()
