#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
limit=${MURPHI_LIMIT:-300}

if [ $# -eq 0 ]; then
  set -- "$here/ledger_msgs.m" "$here/ledger_pipe.m"
fi

if ! command -v rumur > /dev/null; then
  echo "FAIL: rumur not found" >&2
  exit 1
fi
mkdir -p "$out" || exit 1

failed=0
for model in "$@"; do
  name=$(basename "$model" .m)

  # GENERATE AND COMPILE
  if ! rumur --threads 2 --deadlock-detection stuck --pack-state off \
         --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur rejected the model (see $out/$name.rumur.log)"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the verifier did not compile (see $out/$name.cc.log)"
    failed=1
    continue
  fi

  # CHECK
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  if [ $status -eq 124 ]; then
    echo "FAIL: $name: no result within ${limit} s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL: $name: exit status $status (see $out/$name.log)"
    grep -A2 "error trace for" "$out/$name.log" | sed -n 3p
    grep "not hit" "$out/$name.log"
    failed=1
  else
    states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$out/$name.log")
    echo "PASS: $name: $states in ${seconds} s"
  fi
done
exit $failed
