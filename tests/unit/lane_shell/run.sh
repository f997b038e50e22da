#!/usr/bin/env bash
# Lane shell unit tests: lint, synthesis read, simulation
set -u
repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$repo/build/lane_shell}
mkdir -p "$build"
cd "$repo"
failures=0

note() { echo "[lane_shell] $*"; }
failed() { note "FAIL: $*"; failures=$((failures + 1)); }

# datapath from the repository, or a stand-in named by LANE_DATAPATH
if [ -f rtl/lane/lane_datapath.sv ]; then
  datapath=$(ls rtl/lane/*.sv | grep -v -e cdr_lane.sv -e lane_input.sv -e elastic_buffer.sv -e lane_registers.sv | tr "\n" " ")
else
  if [ -n "${LANE_DATAPATH:-}" ] && [ -f "$LANE_DATAPATH" ]; then
    datapath=$LANE_DATAPATH
    note "datapath from $LANE_DATAPATH"
  else
    note "FAIL: no lane_datapath in rtl/lane and LANE_DATAPATH not set"
    exit 1
  fi
fi
icg=${ICG_MODEL:-$repo/tests/unit/models/ICGx2_ASAP7_75t_L.sv}
if [ ! -f "$icg" ]; then
  note "FAIL: no ICGx2_ASAP7_75t_L model at $icg"
  exit 1
fi

common="rtl/common/cdr_pkg.sv rtl/common/reset_sync.sv rtl/common/clock_gate.sv rtl/common/sram_2clk_64x64.sv"
shell="rtl/lane/lane_input.sv rtl/lane/elastic_buffer.sv rtl/lane/lane_registers.sv rtl/lane/cdr_lane.sv"

# lint every shell module
cat > "$build/waiver.vlt" <<VLT
\`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/common/cdr_pkg.sv"
lint_off -file "*$(basename "$icg")"
VLT
for name in lane_input elastic_buffer lane_registers cdr_lane; do
  note "lint $name"
  if ! verilator --lint-only -Wall "$build/waiver.vlt" $common rtl/common/sync_2ff.sv $shell $datapath \
      sim/models/fakeregfile_64x64.sv "$icg" --top-module $name > "$build/lint_$name.log" 2>&1; then
    cat "$build/lint_$name.log"
    failed "lint $name"
  fi
done

# synthesis reads the partition with the macros and the gate cell as Liberty cells
note "yosys read_slang cdr_lane"
lib=${ASAP7_LIB:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
if [ ! -f "$lib/fakeregfile_64x64.lib" ] || [ ! -f "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" ]; then
  failed "no ASAP7 Liberty files in $lib"
elif ! yosys -p "read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib/fakeregfile_64x64.lib; read_slang $common rtl/common/sync_2ff.sv $shell $datapath --top cdr_lane; hierarchy -check -top cdr_lane; stat" \
    > "$build/yosys.log" 2>&1; then
  grep -i -e error -e warning "$build/yosys.log" | head -20
  failed "yosys read"
else
  grep -E '^ +[0-9]+ +(fakeregfile_64x64|ICGx2_ASAP7_75t_L)$' "$build/yosys.log"
fi

# register block
note "build tb_registers"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj_registers" \
    rtl/common/cdr_pkg.sv rtl/lane/lane_registers.sv tests/unit/lane_shell/tb_registers.sv \
    --top-module tb_registers > "$build/build_registers.log" 2>&1; then
  "$build/obj_registers/Vtb_registers" | tee "$build/tb_registers.log"
  grep -q '^PASS' "$build/tb_registers.log" || failed "tb_registers"
else
  tail -20 "$build/build_registers.log"
  failed "build tb_registers"
fi

# partition with the plain and the random synchronizer
for variant in plain random; do
  if [ $variant = plain ]; then sync=rtl/common/sync_2ff.sv; else sync=tests/unit/lane_shell/models/sync_2ff.sv; fi
  note "build tb_lane ($variant synchronizer)"
  if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj_$variant" \
      $common $sync $shell $datapath sim/models/fakeregfile_64x64.sv "$icg" tests/unit/lane_shell/tb_lane.sv \
      --top-module tb_lane > "$build/build_$variant.log" 2>&1; then
    for seed in ${SEEDS:-1 2 3}; do
      note "run tb_lane ($variant synchronizer, seed $seed)"
      if [ $variant = random ]; then race=+expect_race; else race=; fi
      "$build/obj_$variant/Vtb_lane" +seed=$seed +events=${EVENTS:-60} $race > "$build/tb_lane_${variant}_$seed.log" 2>&1
      awk '/^ERROR/ && ++errors > 10 { next } /^(step|  |ERROR|PASS|FAIL)/' "$build/tb_lane_${variant}_$seed.log"
      grep -q '^PASS' "$build/tb_lane_${variant}_$seed.log" || failed "tb_lane $variant seed $seed"
    done
  else
    tail -20 "$build/build_$variant.log"
    failed "build tb_lane $variant"
  fi
done

if [ $failures -eq 0 ]; then
  note "PASS: lane shell unit tests"
else
  note "FAIL: $failures lane shell checks failed"
  exit 1
fi
