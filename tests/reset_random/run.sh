#!/usr/bin/env bash
# Minimum-length resets of cbr_top from random start states

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$root/build/reset_random
scratch=/var/cache/cbr/verif/reset_random
jobs="${JOBS:-2}"
seeds="${SEEDS:-1 2 3 4 5 6}"
scenarios="idle traffic"

usage() {
  echo "usage: $0 [--mutant]"
  echo "  --mutant  run on a copy of the RTL without the strip buffers' row count reset, expecting a failure"
}

mode=rtl
case "${1:-}" in
  "") ;;
  --mutant) mode=mutant ;;
  -h|--help) usage; exit 0 ;;
  *) usage; exit 2 ;;
esac
mkdir -p "$build"

# Pick the RTL, or make the mutant copy
rtl_dir=$root/rtl
if [ "$mode" = mutant ]; then
  rtl_dir=$scratch/rtl
  rm -rf "$rtl_dir"
  mkdir -p "$rtl_dir"
  cp rtl/*.v "$rtl_dir"/
  sed -i "/^            rows <= 8'd0;$/d" "$rtl_dir/cbr_strip_buffer.v"
  removed=$(diff rtl/cbr_strip_buffer.v "$rtl_dir/cbr_strip_buffer.v" | grep -c '^<')
  if [ "$removed" -ne 1 ]; then
    echo "mutant not made: $removed lines removed from cbr_strip_buffer.v, expected 1"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "mutant: reset of the row count removed from $rtl_dir/cbr_strip_buffer.v"
fi
echo "RTL from $rtl_dir"

# Build with every register and memory bit set at random from the run's seed
obj=$build/obj_$mode
echo "building the bench"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tb_reset_random --Mdir "$obj" -o tb_reset_random \
    tests/reset_random/tb_reset_random.sv "$rtl_dir"/*.v sim/*.v > "$build/build_$mode.log" 2>&1; then
  grep -m 20 '%Error' "$build/build_$mode.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each seed in both scenarios
passed=0
failed=0
for seed in $seeds; do
  for scenario in $scenarios; do
    log=$build/${mode}_${scenario}_seed${seed}.log
    timeout 120 "$obj/tb_reset_random" +scenario="$scenario" +seed="$seed" \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    start=$(grep -m 1 '^start state' "$log" | sed 's/^start state: //')
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "RESET-RANDOM PASS" ] && ! grep -q '^ERROR' "$log"; then
      passed=$((passed + 1))
      echo "pass  $scenario seed $seed: $(grep -m 1 'the first from a random start' "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL  $scenario seed $seed (exit $status): $(grep -m 1 '^ERROR' "$log")"
    fi
    echo "      $start"
  done
done

# The RTL must pass every run, the mutant must fail at least one
if [ "$mode" = rtl ]; then
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi
if [ $failed -gt 0 ]; then
  echo "mutant caught in $failed of $((passed + failed)) runs"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "mutant not caught"
echo "0 passed, 1 failed"
exit 1
