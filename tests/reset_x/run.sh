#!/usr/bin/env bash
# Four-state reset check of cbr_top

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/reset_x
case_base=$root/tests/cases/reset_b
limit=300

usage() {
  echo "usage: $0 [--mutant]"
  echo "  --mutant  run on a copy of the RTL without the output FIFO count reset, expecting a failure"
}

mode=rtl
case "${1:-}" in
  "") ;;
  --mutant) mode=mutant ;;
  -h|--help) usage; exit 0 ;;
  *) usage; exit 2 ;;
esac

finish() {
  if [ "$1" -eq 0 ]; then
    echo "1 passed, 0 failed"
  else
    echo "0 passed, 1 failed"
  fi
  exit "$1"
}

# Check the tools and the inputs
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "tool $tool not found"
    finish 1
  fi
done
for file in "$root/tests/reset_x/tb_reset_x.sv" "$root/sim/fakeram7_64x256.v" \
    "$root/sim/ICGx1_ASAP7_75t_L.v" "$root/rtl/cbr_top.v" "$case_base".{len,col,his,ids,out}; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    finish 1
  fi
done
mkdir -p "$build"

# Pick the RTL, or make the mutant copy
rtl_dir=$root/rtl
if [ "$mode" = mutant ]; then
  rtl_dir=$build/mutant_rtl
  rm -rf "$rtl_dir"
  mkdir -p "$rtl_dir"
  cp "$root"/rtl/*.v "$rtl_dir"/
  sed -i "/count <= 3'd0;/d" "$rtl_dir/cbr_merge.v"
  removed=$(diff "$root/rtl/cbr_merge.v" "$rtl_dir/cbr_merge.v" | grep -c '^<')
  if [ "$removed" -ne 1 ]; then
    echo "mutant not made: $removed lines removed from cbr_merge.v, expected 1"
    finish 1
  fi
  echo "mutant: reset of the output FIFO count removed from $rtl_dir/cbr_merge.v"
fi
echo "RTL from $rtl_dir, build in $build"
iverilog -V 2>&1 | head -n 1

# Compile with Icarus
binary=$build/tb_reset_x_$mode.vvp
echo "compiling"
if ! timeout "$limit" iverilog -g2012 -o "$binary" -s tb_reset_x \
    "$root/tests/reset_x/tb_reset_x.sv" "$rtl_dir"/*.v \
    "$root/sim/fakeram7_64x256.v" "$root/sim/ICGx1_ASAP7_75t_L.v" \
    > "$build/compile_$mode.log" 2>&1; then
  tail -n 20 "$build/compile_$mode.log"
  echo "compile failed"
  finish 1
fi

# Simulate, showing the progress lines
log=$build/sim_$mode.log
echo "simulating"
timeout "$limit" vvp -n "$binary" +case="$case_base" 2>&1 | tee "$log" | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
verdict=$(grep -E '^RESET-X (PASS|FAIL)$' "$log" | tail -n 1)

# Judge the run
if [ "$mode" = rtl ]; then
  if [ $status -eq 0 ] && [ "$verdict" = "RESET-X PASS" ] && ! grep -q '^ERROR' "$log"; then
    finish 0
  fi
  echo "reset check failed (vvp exit $status)"
  finish 1
fi

# The mutant must run to the end and be caught on an unknown m_out_tvalid
if [ $status -eq 0 ] && [ "$verdict" = "RESET-X FAIL" ] && grep -q '^ERROR cycle [0-9]*: m_out_tvalid = [xXzZ]$' "$log"; then
  echo "mutant caught as expected"
  finish 0
fi
echo "mutant not caught (vvp exit $status, verdict '${verdict:-none}')"
finish 1
