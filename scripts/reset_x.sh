#!/bin/bash
# ------------------------------------------------------------------------
# reset_x.sh  Four-state reset check of erne_pbr in Icarus
# ------------------------------------------------------------------------

# Usage: scripts/reset_x.sh [--gate ODB] [build folder]
# --gate simulates the netlist of a placed database instead of the RTL.
# STREAM_BLOCKS sets the blocks streamed between the resets (default 2 for the
# RTL and 0 for a netlist), TIMEOUT the limit of the simulation in seconds.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
odb=
if [ "${1:-}" = --gate ]; then
  odb=$(realpath -m "${2:-}")
  shift 2
fi
build=$(realpath -m "${1:-$root/build/xreset}")
if [ -n "$odb" ]; then
  stream_blocks=${STREAM_BLOCKS:-0}
else
  stream_blocks=${STREAM_BLOCKS:-2}
fi
limit=${TIMEOUT:-900}
subject=${odb:-RTL}
cd "$root"

verdict() {
  echo "$1 reset_x: $2"
  [ "$1" = PASS ]
  exit $?
}

for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || verdict FAIL "$tool not found"
done
mkdir -p "$build" || verdict FAIL "cannot create $build"

# Icarus 12 rejects the constant functions of the re-filter.
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || verdict FAIL "Icarus Verilog 13 or later needed, $(command -v iverilog) is ${version:-unknown}"

# ------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------

bench="tb/reset_x_bench_pkg.sv tb/reset_x_tb.sv tb/fakeram7_256x32_model.sv views/pm_pll_model.sv tests/unit/ICGx1_ASAP7_75t_R.sv"

if [ -z "$odb" ]; then
  # The PLL port stub gives way to its behavioural model.
  design=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/pm_pll.sv"))') \
    || verdict FAIL "cannot read the file list of design.json"
  [ -n "$design" ] || verdict FAIL "empty file list in design.json"
else
  [ -f "$odb" ] || verdict FAIL "$odb missing"
  for tool in openroad yosys; do
    command -v $tool > /dev/null || verdict FAIL "$tool not found"
  done

  # Netlist of the database
  echo -e "read_db $odb\nwrite_verilog $build/erne_pbr_gate.v" > "$build/write_netlist.tcl"
  openroad -no_init -no_splash -threads 2 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    && [ -s "$build/erne_pbr_gate.v" ] || verdict FAIL "no netlist from $odb, see $build/write_netlist.log"

  # Cell models from the typical Liberty of each threshold flavour, with
  # the clock gate taken from its behavioural model
  liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  script=$build/cell_models.ys
  : > "$script"
  for flavour in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      file=$(ls "$liberty"/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib* 2> /dev/null | head -1)
      [ -n "$file" ] || verdict FAIL "no $group ${flavour}VT typical Liberty in $liberty"
      zcat -f "$file" > "$build/${group}_${flavour}.lib" || verdict FAIL "cannot read $file"
      echo "read_liberty -ignore_miss_func $build/${group}_${flavour}.lib" >> "$script"
    done
  done
  echo "write_verilog -noattr $build/cell_models.v" >> "$script"
  TMPDIR=/tmp yosys -q -l "$build/cell_models.log" "$script" > /dev/null 2>&1 \
    && [ -s "$build/cell_models.v" ] || verdict FAIL "no cell models, see $build/cell_models.log"

  # Tap, filler and decap cells have no model and no signal pins.
  for cell in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$build/erne_pbr_gate.v" | sort -u); do
    echo -e "module $cell ();\nendmodule"
  done > "$build/physical_cells.v"
  design="$build/cell_models.v $build/physical_cells.v $build/erne_pbr_gate.v"
fi

for file in $design $bench; do
  [ -f "$file" ] || verdict FAIL "$file missing"
done

# ------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------

log=$build/reset_x.log
start=$(date +%s)

iverilog -g2012 -s reset_x_tb -o "$build/reset_x.vvp" $bench $design > "$build/reset_x_compile.log" 2>&1 \
  || verdict FAIL "compile error, see $build/reset_x_compile.log"

timeout "$limit" vvp -n "$build/reset_x.vvp" +stream=$stream_blocks > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ $status -ne 124 ] || verdict FAIL "timeout after $limit s, see $log"
[ $status -eq 0 ] || verdict FAIL "vvp exit status $status, see $log"

# RTL assertions fire through $error, which Icarus prints with this prefix.
assertions=$(grep -c '^ERROR: ' "$log")
grep -m 1 '^ERROR: ' "$log"
[ "$assertions" -eq 0 ] || verdict FAIL "$assertions RTL assertion message(s), see $log"

grep '^reset_x_tb: ' "$log"
if grep -q '^FAIL reset_x_tb' "$log"; then
  verdict FAIL "$subject: $(grep -m 1 '^FAIL reset_x_tb' "$log" | sed 's/^FAIL reset_x_tb: //') [$seconds s]"
fi
grep -q '^PASS reset_x_tb' "$log" || verdict FAIL "no verdict line in $log"
verdict PASS "no unknown output of $subject, $stream_blocks block(s) streamed, $seconds s"
