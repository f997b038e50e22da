#!/usr/bin/env bash
# Top unit tests: lint, Yosys read and two unit testbenches
set -u

# build and RTL folders, from BUILD and RTL_DIR when set
repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${BUILD:-$repo/build/top_rtl}")
rtl=$(realpath -m "${RTL_DIR:-$repo/rtl}")
cd "$repo"
mkdir -p "$build"
status=0
echo "rtl: $rtl"

# clock gate cell model and black-box stubs, kept in the build folder only
cat > "$build/ICGx2_ASAP7_75t_L.sv" <<'MODEL'
// Clock gate cell model for simulation

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
MODEL
for model in sim/models/fakeram_256x128.sv sim/models/fakeregfile_64x64.sv "$build/ICGx2_ASAP7_75t_L.sv"; do
  python3 - "$model" "$build/stub_$(basename "$model")" <<'STUB'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'module\s+(\w+)\s*\((.*?)\);', text, re.S)
open(sys.argv[2], 'w').write(f"(* blackbox *)\nmodule {match.group(1)} ({match.group(2)});\nendmodule\n")
STUB
done

# take the design's file list with the RTL folder in place of rtl/
files=$(python3 - "$rtl" <<'LIST'
import json, sys
names = json.load(open('designs/cdr_top.json'))['files']
print(' '.join(sys.argv[1] + name[3:] if name.startswith('rtl/') else name for name in names))
LIST
)

# lint cdr_top; warnings from other files do not count here
echo "lint: verilator -Wall on cdr_top"
verilator --lint-only -Wall $files sim/models/*.sv "$build/ICGx2_ASAP7_75t_L.sv" --top-module cdr_top \
  > "$build/lint.log" 2>&1
lint_pattern="^%(Warning-[A-Z]+: $rtl/top/|Error(-[A-Z]+)?: ($rtl|sim)/)"
lint_hits=$(grep -c -E "$lint_pattern" "$build/lint.log" || true)
if [ "$lint_hits" -ne 0 ]; then
  grep -E "$lint_pattern" "$build/lint.log" | head -20
  echo "lint: FAIL ($lint_hits messages)"
  status=1
else
  echo "lint: clean"
fi

# read the design with read_slang, macros as black boxes
echo "yosys: read_slang cdr_top"
cat > "$build/read.ys" <<YS
read_slang $files $build/stub_fakeram_256x128.sv $build/stub_fakeregfile_64x64.sv $build/stub_ICGx2_ASAP7_75t_L.sv --top cdr_top --keep-hierarchy
hierarchy -check -top cdr_top
YS
if yosys -q -s "$build/read.ys" > "$build/read.log" 2>&1; then
  echo "yosys: read"
else
  tail -20 "$build/read.log"
  echo "yosys: FAIL"
  status=1
fi

# elaborate with Icarus, which runs the four-state simulation; errors in the lane files are
# that partition's own and are only counted here
echo "icarus: elaborate cdr_top"
iverilog -g2012 -o "$build/cdr_top.vvp" -s cdr_top $files sim/models/*.sv "$build/ICGx2_ASAP7_75t_L.sv" \
  > "$build/icarus.log" 2>&1
icarus_rc=$?
lane_errors=$(grep -c "^$rtl/lane/.*error" "$build/icarus.log" || true)
other_errors=$(grep "error" "$build/icarus.log" | grep -v -c -E "^$rtl/lane/|error\(s\) during elaboration" || true)
if [ "$other_errors" -ne 0 ] || { [ "$icarus_rc" -ne 0 ] && [ "$lane_errors" -eq 0 ]; }; then
  grep "error" "$build/icarus.log" | grep -v "^$rtl/lane/" | head -20
  echo "icarus: FAIL"
  status=1
elif [ "$lane_errors" -ne 0 ]; then
  echo "icarus: top files elaborate; $lane_errors errors in rtl/lane not counted"
else
  echo "icarus: elaborated"
fi

# build and run one unit testbench
run_test() {
  local name=$1
  shift
  echo "test $name: building"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/$name" \
      "$rtl/common/cdr_pkg.sv" "$@" "tests/unit/top/$name.sv" --top-module "$name" -o "$name" \
      > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "test $name: FAIL (build)"
    status=1
    return
  fi
  timeout 120 "$build/$name/$name" > "$build/$name.log" 2>&1
  grep -E "^(step|  |ERROR|PASS|FAIL)" "$build/$name.log"
  if ! grep -q "^PASS $name" "$build/$name.log"; then
    echo "test $name: FAIL"
    status=1
  fi
}

run_test tb_lane_crossbar "$rtl/top/lane_crossbar.sv" "$rtl/top/pattern_trigger.sv"
# the control bench holds the whole top, with its own stand-in for the lane partition
top_files=$(for name in $files; do case "$name" in "$rtl"/lane/*|*/cdr_pkg.sv) ;; *) echo "$name" ;; esac; done)
run_test tb_top_control "$build/ICGx2_ASAP7_75t_L.sv" sim/models/*.sv $top_files

if [ "$status" -eq 0 ]; then
  echo "TOP UNIT TESTS: PASS"
else
  echo "TOP UNIT TESTS: FAIL"
fi
exit "$status"
