#!/usr/bin/env bash
# Proof that mutant 109 never changes a port of cbr_top

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work="${WORK:-/var/cache/cbr/verif/mutants/109/proof}"
limit="${LIMIT:-590}"
bench=tests/mutants/prove_109.sv
mode=proof
case "${1:-}" in
  "") ;;
  --broken) mode=broken; work=$work-broken ;;
  *) echo "usage: $0 [--broken]"; exit 2 ;;
esac
sources="$(ls rtl/*.v | tr '\n' ' ') sim/ICGx1_ASAP7_75t_L.v"
rm -rf "$work"
mkdir -p "$work"
export TMPDIR=/tmp

finish() {
  if [ "$1" -eq 0 ]; then
    echo "1 passed, 0 failed"
  else
    echo "0 passed, 1 failed"
  fi
  exit "$1"
}

# Run one sby task in its own folder and print its result lines
run_sby() {
  local name=$1 top=$2 task_mode=$3 engine=$4 depth=$5 start status
  printf '%s\n' "[options]" "mode $task_mode" ${depth:+"depth $depth"} "" "[engines]" "$engine" "" \
    "[script]" "read_rtlil model.il" "prep -top $top" "" "[files]" "$work/$name/model.il" \
    > "$work/$name/$name.sby"
  start=$(date +%s)
  (cd "$work/$name" && timeout "$limit" sby -f "$name.sby" -d sby > sby.log 2>&1)
  status=$?
  echo "  $name: $(grep -E 'DONE' "$work/$name/sby.log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] *//')" \
       "in $(( $(date +%s) - start )) s"
  return $status
}

# Read a bench with the design, then move the gated flops onto clk
# The allocator's shifts by the pop count carry x for counts it never
# reaches. They become free inputs, which only adds behaviors.
prepare() {
  local name=$1 top=$2 options=$3
  mkdir -p "$work/$name"
  {
    echo "read_slang $options $bench $sources $work/cbr_tile_sched_mutant.v --top $top"
    echo "hierarchy -top $top"
    echo "proc"
    echo "opt_expr -mux_undef"
    echo "flatten"
    echo "techmap t:\$shiftx"
    echo "opt_expr -mux_undef"
    echo "setundef -anyseq"
    echo "opt_clean"
    echo "write_rtlil $work/$name/gated.il"
  } > "$work/$name/read.ys"
  if ! yosys -q -s "$work/$name/read.ys" > "$work/$name/read.log" 2>&1; then
    tail -n 20 "$work/$name/read.log"
    return 1
  fi
  yosys -q -y tests/mutants/ungate_clocks.py -- "$work/$name/gated.il" clk "$work/$name/model.il" \
    > "$work/$name/ungate.log" 2>&1 || { tail -n 20 "$work/$name/ungate.log"; return 1; }
}

# Start the original and mutated schedulers in one and the same state
share() {
  local name=$1
  mv "$work/$name/model.il" "$work/$name/ungated.il"
  if ! yosys -q -y tests/mutants/share_init.py -- "$work/$name/ungated.il" original mutant \
      "$work/$name/model.il" > "$work/$name/share.log" 2>&1; then
    tail -n 20 "$work/$name/share.log"
    return 1
  fi
  sed 's/^/  /' "$work/$name/share.log"
}

# Make the mutated scheduler, renamed to sit beside the original
python3 - "$work/cbr_tile_sched_mutant.v" <<'PY' || finish 1
import sys
text = open("rtl/cbr_tile_sched.v").read()
text = text.replace("module cbr_tile_sched ", "module cbr_tile_sched_mutant ", 1)
old = "        if (!rst_n)\n            stage0_top_valid <= 1'b0;"
if text.count(old) != 1:
    sys.exit("mutant not made: the reset of stage0_top_valid is not found once")
open(sys.argv[1], "w").write(text.replace(old, "        if (!1'b1)\n            stage0_top_valid <= 1'b0;"))
print("mutant 109 (rtl/cbr_tile_sched.v:146, reset_n stuck at 1 in the reset of stage0_top_valid) "
      "written to " + sys.argv[1])
PY

# The proof rests on one assumption: the scheduler's rst_n, once low, stays
# low for at least two cycles. The first low edge loads row_valid into the
# mutant's stage0_top_valid, and the second loads 0, because reset has
# cleared row_valid by then. In between, stage0_bottom_valid is 0 in both,
# and free_valid and stage1_top_valid, the only other loads, are reset.
# In cbr_top, tile 1 takes rst_n from the reset pipeline, two registers
# behind the port, and its own reset register adds a third, so every reset
# reaches the scheduler exactly as long as it was at the port, at least 8
# cycles by the interface (Reset). The bench assumes those 8 cycles.
# Because the rest of the tile and of the top is the same in both designs,
# schedulers that agree on every output in every cycle keep them in step.
# The bench starts both schedulers in one state, with any reset from the
# first cycle held for 8 cycles. It does not cover a shorter pulse made by
# the power-up values of the three reset registers in the first three
# cycles, before the port's first reset arrives. From a start of zeros these
# registers hold the scheduler in reset from the first cycle.
if [ "$mode" = broken ]; then
  echo "broken scheduler bench: resets of one cycle are allowed"
  prepare sched_broken prove_109_sched "-G RESET_CYCLES=1" || finish 1
  share sched_broken || finish 1
  run_sby sched_broken prove_109_sched prove "abc pdr" ""
  if grep -q 'DONE (FAIL' "$work/sched_broken/sby.log"; then
    grep -E 'failed assertion' "$work/sched_broken/sby.log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] *summary: */  /'
    echo "broken scheduler bench refuted as expected"
    finish 0
  fi
  echo "broken scheduler bench not refuted"
  finish 1
fi

status=0

# Check in the tile what the scheduler bench assumes of row_valid and rst_n
echo "proving the scheduler's reset and row_valid in cbr_tile with sby (abc pdr), up to $limit s"
prepare tile prove_109_tile "" || finish 1
run_sby tile prove_109_tile prove "abc pdr" "" || status=1

# Both schedulers from one state, every output compared in every cycle
echo "proving tile 1's scheduler against its mutant with sby (abc pdr), up to $limit s"
prepare sched prove_109_sched "" || finish 1
share sched || finish 1
run_sby sched prove_109_sched prove "abc pdr" "" || status=1

# Show that the copies part, and that the scheduler still issues quads
echo "covering the schedulers with sby (smtbmc), up to 24 cycles"
mkdir -p "$work/cover"
cp "$work/sched/model.il" "$work/cover/"
run_sby cover prove_109_sched cover "smtbmc yices" 24
grep -E 'Reached cover' "$work/cover/sby.log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] *engine_0: *##[ 0-9:]* */  /'
grep -q 'DONE (PASS' "$work/cover/sby.log" || { echo "a cover is unreached"; status=1; }

for name in tile sched; do
  grep -q 'DONE (PASS' "$work/$name/sby.log" || status=1
done
if [ $status -eq 0 ]; then
  echo "mutant 109 proven to match cbr_top on every port in every cycle, for resets of at least 8 cycles from the first one on"
  finish 0
fi
echo "no proof"
finish 1
