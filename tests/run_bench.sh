#!/bin/bash
# Top-level bench runs on the RTL with Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench
jobs="${JOBS:-4}"
period_ns=0.888889
runs=(
  "+test=workload"
  "+test=frame512"
  "+test=edges"
  "+test=frames"
  "+test=gaps +seed=1"
  "+test=gaps +seed=2"
  "+test=tready +seed=3"
  "+test=stress +seed=4"
  "+test=framegap"
  "+test=small"
  "+test=reset"
  "+test=runahead"
)
passed=0
failed=0
mkdir -p "$build"

# Check the model, then regenerate the cases
echo "checking the reference model"
if ! python3 model/test_model.py > "$build/model.log" 2>&1; then
  tail -n 20 "$build/model.log"
  echo "0 passed, 1 failed"
  exit 1
fi
tail -n 1 "$build/model.log"
echo "generating the cases"
python3 tests/gen_cases.py || { echo "0 passed, 1 failed"; exit 1; }

# Build the bench at -O1, as sign-off does. The default -Os runs this design
# about 2.5 times slower.
echo "building the bench"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module cbr_tb --Mdir "$build/obj" -o cbr_tb \
    tb/cbr_tb.sv rtl/*.v sim/*.v > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry and judge its last line
rm -f "$build"/test-*.log
start=$SECONDS
for run in "${runs[@]}"; do
  name=$(echo "${run//+/}" | tr ' ' ',')
  log="$build/${name//=/-}.log"
  begun=$EPOCHREALTIME
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/cbr_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  took=$(awk -v from="$begun" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f s", to - from }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name ($took)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, $took)"
    grep -v '^- ' "$log" | tail -n 12 | sed 's/^/      /'
  fi
done
grep -h '^FIGURE' "$build"/*.log
echo "runs took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
