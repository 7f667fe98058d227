#!/usr/bin/env bash
# Port testbench in Verilator
set -euo pipefail

cd "$(dirname "$0")/.."
# Build folder, build/vport/verilator unless BUILD_DIR names another
build=${BUILD_DIR:-build/vport/verilator}
# A run joined to others by + (reset+spacing_relock) runs them in turn in one simulation
runs=(workload uncorrectable long_frames+rm_ppm_long+rm_ppm_slow small_frames+rm_ppm_short burst+rm_paced+rm_serdes_spacing skew marker_loss+hunt random_errors reset+spacing_relock rm_off+rm_off_equal tx_marker_frames lane_loss)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Collect the port sources
top_files=$(ls rtl/pcs_top.sv rtl/top_*.sv 2>/dev/null | tr '\n' ' ' || true)
sources=(rtl/pcs_pkg.sv)
for file in rtl/*.sv; do
  case " rtl/pcs_pkg.sv $top_files " in
    *" $file "*) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(models/fakeregfile_*.v tb/cells/ICGx1_ASAP7_75t_R.v tb/pcs_port_tb.sv)

# Build the bench
echo "building pcs_port_tb in $build"
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pcs_port_tb --Mdir "$build" -o pcs_port_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Run each test
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  plusargs=(+test="${run%%+*}")
  if [ "$run" != "${run%%+*}" ]; then
    later=${run#*+}
    plusargs+=(+then="${later//+/,}")
  fi
  if "$build/pcs_port_tb" "${plusargs[@]}" +seed=1 > "$build/$run.log" 2>&1 && grep -v "^- " "$build/$run.log" | tail -1 | grep -q "^BENCH PASS$"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-14s %s  %5.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$build/$run.log" | tr '\n' ' ')"
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf '%d of %d runs failed, %.1f s in all\n' "$failed" "${#runs[@]}" "$seconds"
[ "$failed" -eq 0 ]
