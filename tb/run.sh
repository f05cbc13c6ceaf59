#!/usr/bin/env bash
# Builds the top-level testbench once with Verilator and runs every test.
# Usage: tb/run.sh [test ...]   (from the project root; no argument runs them all)
set -euo pipefail

cd "$(dirname "$0")/.."
build=${TB_BUILD:-build/tb}
folder=${TB_RTL:-rtl}
jobs=${TB_JOBS:-4}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"

# one build at a time in a folder
exec 9> "$build.lock"
flock 9

# The kit's fakeram models OR each write into the old word; ours overwrite it.
for ram in fakeram7_256x256 fakeram_256x64; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$ram.v" > "$build/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$build/$ram.v"
done

rtl=("$folder/zae_pkg.sv" $(ls "$folder"/*.sv | grep -v '/zae_pkg.sv$'))
cells=("$kit"/stdcell/asap7sc7p5t_*.v)
bench=(tb/zae_tb_pkg.sv tb/zae_channel_model.sv tb/zae_axil_master.sv tb/zae_front_end.sv
       tb/zae_completion_checker.sv tb/zae_tb.sv)
# The latency check is bound into the design, so it stays out of design.json's bench.
checks=(tb/zae_latency_check.sv)

verilator --binary --timing -j "$jobs" --top-module zae_tb -Mdir "$build/obj" -o zae_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  "${rtl[@]}" "${cells[@]}" "$build/fakeram7_256x256.v" "$build/fakeram_256x64.v" "${bench[@]}" \
  "${checks[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

runs=("+test=workload +seed=1" "+test=rollback +seed=2" "+test=abort +seed=3" "+test=pads +seed=4"
      "+test=resets +seed=5" "+test=protocol +seed=6" "+test=order +seed=7" "+test=depth +seed=8"
      "+test=align +seed=9" "+test=zones +seed=10" "+test=single +seed=11"
      "+test=ports +seed=12")
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in "+test=$name "*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
fi

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=\([a-z]*\).*/\1/')
  # shellcheck disable=SC2086
  "$build/obj/zae_tb" $run +period_ns=1.176 > "$build/$name.log" 2>&1 || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$build/$name.log")
  total=$(echo "$total + ${seconds:-0}" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$build/$name.log" | tail -1)
  echo "== $run: ${verdict:-no verdict}, ${seconds:-?} s"
  grep -E '^FIGURE' "$build/$name.log" || true
  grep -E 'ERROR' "$build/$name.log" | head -6 || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done
echo "all runs: $total s of processor time"
exit $status
