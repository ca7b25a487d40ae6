#!/bin/bash
# Generic-gate size of wgs_resv_cfg for four forms of the enabling write's wait (a probe, not the
# flow): the per-node equality tests of the RTL at c59c9dd, the wait taken as always met, the
# written node's two counts through a 32-way select each, and the current RTL. Assertions are
# left out, as in the flow's synthesis. Run from the project's root; it prints one cell count
# per form and fails if a synthesis fails.
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
echo '(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule' > "$work/icg.v"
git show c59c9dd:rtl/wgs_resv_cfg.v > "$work/tests.v"
python3 - "$work" <<'PY'
import sys
work = sys.argv[1]
src = open(f"{work}/tests.v").read()
old = """    write_drained = 1'b0;
    for (int n = 0; n < NODES; n++) begin
      write_drained = write_drained | (write_hits[n] && committed[n] == unbatched[n]);
    end"""
assert old in src
open(f"{work}/met.v", "w").write(src.replace(old, "    write_drained = 1'b1;"))
open(f"{work}/select.v", "w").write(src.replace(old, "    write_drained = committed[write_node[4:0]] == unbatched[write_node[4:0]];"))
PY
cp rtl/wgs_resv_cfg.v "$work/current.v"
for form in tests met select current; do
  yosys -q -p "read_slang rtl/wgs_pkg.v $work/icg.v rtl/wgs_clock_gate.v $work/$form.v --top wgs_resv_cfg --ignore-assertions;
    synth -top wgs_resv_cfg -flatten; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX,AOI3,OAI3,AOI4,OAI4;
    opt_clean; tee -q -o $work/$form.stat stat" > "$work/$form.log" 2>&1 || { tail -5 "$work/$form.log"; exit 1; }
  cells=$(sed -n 's/^ *\([0-9][0-9]*\) *cells$/\1/p' "$work/$form.stat" | head -1)
  test -n "$cells" || { echo "$form: no cell count in the statistics"; exit 1; }
  echo "$form: $cells cells"
done
