#!/usr/bin/env bash
# Lane crossbar against its plain reference, cycle by cycle
set -u
repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$repo/build/crossbar_equivalence}
rtl=${CROSSBAR_RTL:-$repo/rtl/top/lane_crossbar.sv}
cycles=${CYCLES:-2000000}
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$build"
cd "$repo"

echo "build: $rtl against tests/unit/crossbar/lane_crossbar_reference.sv"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" \
    rtl/common/cdr_pkg.sv "$rtl" tests/unit/crossbar/lane_crossbar_reference.sv \
    tests/unit/crossbar/tb_crossbar_equivalence.sv --top-module tb_crossbar_equivalence \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "CROSSBAR EQUIVALENCE: FAIL (build)"
  exit 1
fi

# one run per seed; a run without its PASS line fails
failures=0
for seed in $seeds; do
  log="$build/seed_$seed.log"
  "$build/obj/Vtb_crossbar_equivalence" +verilator+seed+"$seed" +seed="$seed" +cycles="$cycles" 2>&1 | tee "$log"
  if ! grep -q "^PASS seed $seed:" "$log"; then
    failures=$((failures + 1))
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "CROSSBAR EQUIVALENCE: PASS"
else
  echo "CROSSBAR EQUIVALENCE: FAIL ($failures seeds)"
  exit 1
fi
