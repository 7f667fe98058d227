#!/usr/bin/env bash
# Top-level testbench in Verilator
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/vtop}
# A run joined to others by + (core_reset+core_relock) runs them in turn in one simulation,
# and a seed after @ (serdes_offsets@2) replaces SEED for that run
runs=(regs workload+serdes_latency stats interrupts core_reset+core_relock fabric_reset+fabric_glitch fabric_release port_reset config skew rate_match+rm_offsets counter_clear serdes_offsets@2 port_reset+serdes_offsets@1)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
seed=${SEED:-1}

# Collect the sources, package first
sources=(rtl/pcs_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/pcs_pkg.sv ] || sources+=("$file")
done
sources+=(models/fakeregfile_*.v tb/cells/ICGx1_ASAP7_75t_R.v tb/pcs_top_tb.sv)

# Build the bench
echo "building pcs_top_tb in $build"
mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pcs_top_tb --Mdir "$build/obj" -o pcs_top_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Run each test; the verdict is the bench's last BENCH line and no error report
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  log="$build/$run.log"
  run_seed=$seed
  tests=$run
  if [ "$run" != "${run%@*}" ]; then
    run_seed=${run##*@}
    tests=${run%@*}
  fi
  plusargs=(+test="${tests%%+*}")
  if [ "$tests" != "${tests%%+*}" ]; then
    later=${tests#*+}
    plusargs+=(+then="${later//+/,}")
  fi
  "$build/obj/pcs_top_tb" "${plusargs[@]}" +seed="$run_seed" > "$log" 2>&1 || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-16s %s  %5.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf '%d of %d runs failed, %.1f s in all\n' "$failed" "${#runs[@]}" "$seconds"
[ "$failed" -eq 0 ]
