#!/usr/bin/env bash
# Lane stop and restart test on the top with its real partitions
set -u

# build and RTL folders, from BUILD and RTL_DIR when set; seeds from the arguments
repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${BUILD:-$repo/build/lane_stops}")
rtl=$(realpath -m "${RTL_DIR:-$repo/rtl}")
seeds=("$@")
if [ "${#seeds[@]}" -eq 0 ]; then
  seeds=(1)
fi
cd "$repo"
mkdir -p "$build"
echo "rtl: $rtl"

# clock gate cell model, kept in the build folder only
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

# take the design's file list with the RTL folder in place of rtl/
files=$(python3 - "$rtl" <<'LIST'
import json, sys
names = json.load(open('designs/cdr_top.json'))['files']
print(' '.join(sys.argv[1] + name[3:] if name.startswith('rtl/') else name for name in names))
LIST
)

# build the bench around the whole top
echo "test tb_lane_stops: building"
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$build/tb_lane_stops" $files sim/models/*.sv "$build/ICGx2_ASAP7_75t_L.sv" \
    tests/unit/top/tb_lane_stops.sv --top-module tb_lane_stops -o tb_lane_stops \
    > "$build/tb_lane_stops.build.log" 2>&1; then
  tail -20 "$build/tb_lane_stops.build.log"
  echo "test tb_lane_stops: FAIL (build)"
  exit 1
fi
echo "test tb_lane_stops: built in $(( $(date +%s) - build_start )) s"

# run each seed, one at a time, showing the bench's lines as they come
status=0
for seed in "${seeds[@]}"; do
  log="$build/tb_lane_stops.seed$seed.log"
  run_start=$(date +%s)
  timeout 1800 "$build/tb_lane_stops/tb_lane_stops" "+seed=$seed" 2>&1 | tee "$log" \
    | grep --line-buffered -E "^(seed|step|capture|largest|  |ERROR|PASS|FAIL)"
  echo "test tb_lane_stops seed $seed: ran in $(( $(date +%s) - run_start )) s"
  if ! grep -q "^PASS tb_lane_stops" "$log"; then
    echo "test tb_lane_stops seed $seed: FAIL"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "LANE STOP TEST: PASS"
else
  echo "LANE STOP TEST: FAIL"
fi
exit "$status"
