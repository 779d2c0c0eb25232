#!/bin/bash
# ------------------------------------------------------------------------
# run_units.sh  Lint and unit testbenches of the units
# ------------------------------------------------------------------------

# Usage: tests/unit/run_units.sh [build folder]
# FOUR_STATE=1 also runs the output unit testbench in Icarus (about 30 s).
# FAULT=tests/faults/NAME.patch runs every step on a patched copy of rtl/.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/rtl_out/unit}
mkdir -p "$build"
build=$(cd "$build" && pwd)
fault=${FAULT:+$(realpath "$FAULT")}
cd "$root"

failures=0

# A step passes only if its log holds the expected PASS line
check() {
  local name=$1
  local log=$2
  local pattern=$3
  if grep -q "$pattern" "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (see $log)"
    failures=$((failures + 1))
  fi
}

for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL  $tool not found"
    exit 1
  fi
done

# ------------------------------------------------------------------------
# Fault patch
# ------------------------------------------------------------------------

# The patch goes on a copy in the build folder, so rtl/ itself never changes
source=rtl
if [ -n "$fault" ]; then
  if [ ! -f "$fault" ]; then
    echo "FAIL  $FAULT not found"
    exit 1
  fi
  source=$build/fault/rtl
  rm -rf "$build/fault"
  mkdir -p "$build/fault"
  cp -r rtl "$source"
  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$build/fault" < "$fault" > "$build/fault/patch.log" 2>&1; then
    echo "FAIL  $FAULT does not apply (see $build/fault/patch.log)"
    exit 1
  fi
  if diff -rq rtl "$source" > /dev/null; then
    echo "FAIL  $FAULT changes nothing in rtl/"
    exit 1
  fi
  echo "FAULT $FAULT applied to $source"
fi

rtl="$source/erne_pbr_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv $source/clock_gate.sv $source/sync_cell.sv $source/reset_sync.sv $source/cordic.sv $source/output_unit.sv $source/register_file.sv $source/apb_bridge.sv $source/envelope_unit.sv"

# ------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------

for top in cordic output_unit register_file apb_bridge envelope_unit; do
  verilator --lint-only -Wall --top-module $top tests/unit/lint.vlt $rtl > "$build/lint_$top.log" 2>&1 \
    && echo "LINT CLEAN" >> "$build/lint_$top.log"
  check "lint $top" "$build/lint_$top.log" "LINT CLEAN"
done

# ------------------------------------------------------------------------
# CORDIC
# ------------------------------------------------------------------------

iverilog -g2012 -o "$build/cordic_tb.vvp" tests/unit/cordic_tb.sv $source/cordic.sv > "$build/cordic_tb.log" 2>&1 \
  && vvp -n "$build/cordic_tb.vvp" >> "$build/cordic_tb.log" 2>&1
check "cordic_tb" "$build/cordic_tb.log" "^PASS cordic_tb"

# ------------------------------------------------------------------------
# APB bridge and register file
# ------------------------------------------------------------------------

apb="$source/erne_pbr_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv $source/clock_gate.sv $source/reset_sync.sv $source/apb_bridge.sv $source/register_file.sv"

for taps in 16 13 20; do
  iverilog -g2012 -P apb_tb.TAPS=$taps -o "$build/apb_tb_$taps.vvp" $source/sync_cell.sv $apb tests/unit/apb_tb.sv > "$build/apb_tb_$taps.log" 2>&1 \
    && vvp -n "$build/apb_tb_$taps.vvp" >> "$build/apb_tb_$taps.log" 2>&1
  check "apb_tb taps $taps" "$build/apb_tb_$taps.log" "^PASS apb_tb TAPS=$taps"
done

# Synchronizers that resolve late at random, with a finer reset sweep
iverilog -g2012 -P apb_tb.OFFSETS=400 -o "$build/apb_tb_late.vvp" tests/unit/sync_cell_model.sv $apb tests/unit/apb_tb.sv > "$build/apb_tb_late.log" 2>&1 \
  && vvp -n "$build/apb_tb_late.vvp" >> "$build/apb_tb_late.log" 2>&1
check "apb_tb late synchronizers" "$build/apb_tb_late.log" "^PASS apb_tb"

# Back-to-back transfers with clk from the func period up to 41.3 ns, which
# is outside the specified clocks. The handshake must hold at any ratio, and
# only a slow clk keeps the previous acknowledge high into the next transfer.
iverilog -g2012 -o "$build/apb_ratio_tb.vvp" $source/sync_cell.sv $apb tests/unit/apb_ratio_tb.sv > "$build/apb_ratio_tb.log" 2>&1 \
  && vvp -n "$build/apb_ratio_tb.vvp" >> "$build/apb_ratio_tb.log" 2>&1
check "apb_ratio_tb" "$build/apb_ratio_tb.log" "^PASS apb_ratio_tb"

# ------------------------------------------------------------------------
# Envelope unit
# ------------------------------------------------------------------------

# Includes a run of 6,200 samples in one pass, longer than any block, so
# that the corrected-flag count reaches its saturation at 255
iverilog -g2012 -o "$build/envelope_unit_tb.vvp" $source/erne_pbr_pkg.sv $source/envelope_unit.sv tests/unit/envelope_unit_tb.sv > "$build/envelope_unit_tb.log" 2>&1 \
  && vvp -n "$build/envelope_unit_tb.vvp" >> "$build/envelope_unit_tb.log" 2>&1
check "envelope_unit_tb" "$build/envelope_unit_tb.log" "^PASS envelope_unit_tb"

# ------------------------------------------------------------------------
# Output unit
# ------------------------------------------------------------------------

output="$source/erne_pbr_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv $source/clock_gate.sv $source/cordic.sv $source/output_unit.sv tests/unit/output_unit_tb.sv"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module output_unit_tb \
  --Mdir "$build/output_unit_tb" -o output_unit_tb $output > "$build/output_unit_tb.log" 2>&1 \
  && "$build/output_unit_tb/output_unit_tb" >> "$build/output_unit_tb.log" 2>&1
check "output_unit_tb" "$build/output_unit_tb.log" "^PASS output_unit_tb"

if [ "${FOUR_STATE:-0}" = 1 ]; then
  iverilog -g2012 -o "$build/output_unit_tb.vvp" $output > "$build/output_unit_tb_icarus.log" 2>&1 \
    && vvp -n "$build/output_unit_tb.vvp" >> "$build/output_unit_tb_icarus.log" 2>&1
  check "output_unit_tb four-state" "$build/output_unit_tb_icarus.log" "^PASS output_unit_tb"
fi

if [ $failures -ne 0 ]; then
  echo "$failures step(s) failed"
  exit 1
fi
echo "all steps passed"
