#!/usr/bin/env bash
# Unknown control outputs after reset
set -euo pipefail

cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: scripts/xcheck.sh pcs_port|pcs_top [NETLIST...]" >&2
  exit 2
fi
level=$1
shift
netlists=("$@")

# Pick the bench of the level
case "$level" in
  pcs_port) bench=tests/xcheck_port_tb.sv; top=xcheck_port_tb ;;
  pcs_top)  bench=tests/xcheck_top_tb.sv; top=xcheck_top_tb ;;
  *) echo "xcheck: unknown level $level" >&2; exit 2 ;;
esac

# Refuse to pass without a simulator
if [ -z "${SIMULATOR_CMD:-}" ]; then
  echo "xcheck: FAIL: SIMULATOR_CMD is not set" >&2
  exit 1
fi
case "$SIMULATOR_CMD" in
  *"{files}"*"{top}"*|*"{top}"*"{files}"*) ;;
  *) echo "xcheck: FAIL: SIMULATOR_CMD must hold {files} and {top}" >&2; exit 1 ;;
esac

if [ ${#netlists[@]} -eq 0 ]; then
  view=rtl
else
  view=netlist
fi
work=${BUILD:-build}/xcheck/$level-$view${XCHECK_TAG:+-$XCHECK_TAG}
rm -rf "$work"
mkdir -p "$work"

# List the sources
# A revision names its design file in XCHECK_DESIGN
design=${XCHECK_DESIGN:-designs/$level.json}
[ -f "$design" ] || { echo "xcheck: FAIL: no design file $design" >&2; exit 1; }
if [ "$view" = rtl ]; then
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
models = [f for f in design["bench"]["files"] if "/tb/" not in "/" + f]
print("\n".join(design["files"] + models))
' "$design" > "$work/files.f"
  echo tb/cells/ICGx1_ASAP7_75t_R.v >> "$work/files.f"
else
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || { echo "xcheck: FAIL: no netlist $netlist" >&2; exit 1; }
  done
  python3 scripts/cell_models.py "$work/cells.v"
  {
    echo "$work/cells.v"
    ls models/fakeregfile_*.v
    printf '%s\n' "${netlists[@]}"
  } > "$work/files.f"
fi
echo "$bench" >> "$work/files.f"
echo "xcheck: $level $view, $(wc -l < "$work/files.f") files, bench $top"

# Run the bench
command=${SIMULATOR_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/$top}
echo "xcheck: $command"
status=0
bash -c "$command" > "$work/sim.log" 2>&1 || status=$?
grep -E '^xcheck:|^XCHECK' "$work/sim.log" || true

# Judge by the exit code and the bench's verdict
if [ "$status" -ne 0 ]; then
  echo "xcheck: FAIL: the simulator exited with $status (log $work/sim.log)"
  tail -5 "$work/sim.log"
  exit 1
fi
if ! grep -q '^XCHECK PASS$' "$work/sim.log" || grep -q '^XCHECK FAIL' "$work/sim.log"; then
  echo "xcheck: FAIL: no verdict of the bench (log $work/sim.log)"
  exit 1
fi
echo "xcheck: PASS: $level $view"
