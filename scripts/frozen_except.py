#!/usr/bin/env python3
"""Print the [frozen] except list of B0 from a sign-off run's frozen/start.txt and final.txt."""
import sys
from pathlib import Path


def instances(path):
    cells = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "inst":
            cells[fields[1]] = (fields[2], fields[3])
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: frozen_except.py build/signoff/RUN/frozen")
    folder = Path(sys.argv[1])
    start = instances(folder / "start.txt")
    final = instances(folder / "final.txt")
    if not start or not final:
        sys.exit(f"frozen_except: no instances in {folder}")

    # fill cells come and go with every route
    removed = sorted(n for n in set(start) - set(final) if not n.startswith("FILLER_"))
    moved = sorted(n for n in set(start) & set(final) if start[n][1] != final[n][1]
                   and not n.startswith("FILLER_"))
    if moved:
        sys.exit(f"frozen_except: {len(moved)} cells moved, such as {moved[0]}")
    flops = sorted(n for n in set(final) - set(start)
                   if "DFF" in final[n][0] or "SDF" in final[n][0])

    print("except = [")
    print("  # gates swept by the patch")
    for name in removed:
        if not name.startswith("spare_"):
            print(f"  '{name}',")
    print("  # spare flops that become B0 registers")
    for name in removed:
        if name.startswith("spare_"):
            print(f"  '{name}',")
    print("  # B0 registers")
    for name in flops:
        print(f"  '{name}',")
    print("]")


if __name__ == "__main__":
    main()
