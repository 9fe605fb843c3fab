#!/usr/bin/env bash
# Proof that mutant 92 never changes a port of cbr_top

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work="${WORK:-/var/cache/cbr/verif/mutants/92/proof}"
limit="${LIMIT:-590}"
bench=tests/mutants/prove_92.sv
mode=proof
case "${1:-}" in
  "") ;;
  --broken) mode=broken; work=$work-broken ;;
  *) echo "usage: $0 [--broken]"; exit 2 ;;
esac
top_sources="$(ls rtl/*.v | tr '\n' ' ') sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_64x256.v"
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
    "[script]" "read_rtlil ungated.il" "prep -top $top" "" "[files]" "$work/$name/ungated.il" \
    > "$work/$name/$name.sby"
  start=$(date +%s)
  (cd "$work/$name" && timeout "$limit" sby -f "$name.sby" -d sby > sby.log 2>&1)
  status=$?
  echo "  $name: $(grep -E 'DONE' "$work/$name/sby.log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] *//')" \
       "in $(( $(date +%s) - start )) s"
  return $status
}

# Read a bench with the design, then move the gated flops onto clk
prepare() {
  local name=$1 top=$2 sources=$3 options=$4 cut=${5:-}
  mkdir -p "$work/$name"
  {
    echo "read_slang $options $sources --top $top"
    echo "hierarchy -top $top"
    echo "proc"
    echo "opt_expr -mux_undef"
    [ -n "$cut" ] && echo "cutpoint $cut"
    echo "flatten"
    echo "opt_clean"
    echo "write_rtlil $work/$name/gated.il"
  } > "$work/$name/read.ys"
  if ! yosys -q -s "$work/$name/read.ys" > "$work/$name/read.log" 2>&1; then
    tail -n 20 "$work/$name/read.log"
    return 1
  fi
  yosys -q -y tests/mutants/ungate_clocks.py -- "$work/$name/gated.il" clk "$work/$name/ungated.il" \
    > "$work/$name/ungate.log" 2>&1 || { tail -n 20 "$work/$name/ungate.log"; return 1; }
}

# Make the mutated tile, with its modules renamed to sit beside the original
python3 tests/mutants/make_mutant.py 92 "$work/renamed" --suffix _m || finish 1
tile_sources="$top_sources $(ls "$work"/renamed/*.v | tr '\n' ' ')"

# The top's control is kept, with its inputs from the buffers and the
# packet decoder cut to free inputs. This only adds behaviors.
control_cut="w:dut.color_ready w:dut.history_ready w:dut.ids_ready w:dut.head_parity w:dut.head_pairs w:dut.head_strips"

if [ "$mode" = broken ]; then
  # Drop the rule that a quad which reads its up row follows a written one
  echo "broken tile bench: the up row rule of the row stream is dropped"
  prepare tile_broken prove_92_tile "$bench $tile_sources" "-G MODE=3 -G BROKEN=1" || finish 1
  run_sby tile_broken prove_92_tile bmc "smtbmc yices" 16
  tile_refuted=0
  grep -q 'DONE (FAIL' "$work/tile_broken/sby.log" && tile_refuted=1

  # Let tile 7's words in even when tile 6 has the beat
  echo "broken top bench: tile 6's beats no longer mask tile 7's words"
  sed 's/wire differ_in = ~tile_6_valid & (differ_left | differ_right);/wire differ_in = differ_left | differ_right;/' \
    "$bench" > "$work/prove_92_broken.sv"
  if cmp -s "$bench" "$work/prove_92_broken.sv"; then
    echo "broken copy not made"
    finish 1
  fi
  prepare top_broken prove_92_top "$work/prove_92_broken.sv $top_sources" "" "$control_cut" || finish 1
  run_sby top_broken prove_92_top prove "abc pdr" ""
  top_refuted=0
  grep -q 'DONE (FAIL' "$work/top_broken/sby.log" && top_refuted=1

  if [ $tile_refuted -eq 1 ] && [ $top_refuted -eq 1 ]; then
    echo "both broken benches refuted as expected"
    finish 0
  fi
  echo "broken benches not refuted (tile $tile_refuted, top $top_refuted)"
  finish 1
fi

# List the flops and ports that tile 7's read data reaches, and those that
# up_row reaches when the read data is cut
echo "tracing the fan-out of u_tile_7.u_regfile.read_data_q and of u_tile_7.up_row"
mkdir -p "$work/cone"
{
  echo "read_slang $top_sources --top cbr_top"
  echo "hierarchy -top cbr_top"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
  echo "techmap"
  echo "opt_clean"
  echo "splitnets"
  echo "select -set data w:u_tile_7.u_regfile.read_data_q* %co*"
  echo "tee -q -o $work/cone/data_flops.txt select -list @data t:\$_*FF*_ %i %x:+[Q] w:* %i"
  echo "tee -q -o $work/cone/data_ports.txt select -list @data o:* %i"
  echo "cutpoint w:u_tile_7.u_regfile.read_data_q*"
  echo "select -set control w:u_tile_7.up_row %co*"
  echo "tee -q -o $work/cone/control_flops.txt select -list @control t:\$_*FF*_ %i %x:+[Q] w:* %i"
  echo "tee -q -o $work/cone/control_ports.txt select -list @control o:* %i"
} > "$work/cone/cone.ys"
if ! timeout 1200 yosys -q -s "$work/cone/cone.ys" > "$work/cone/cone.log" 2>&1; then
  tail -n 20 "$work/cone/cone.log"
  finish 1
fi

# Count the bits of each register, one line for each register of an array
summary() {
  sed 's#^cbr_top/##; s/\[[0-9]*\]$//' "$1" | grep -v '^\$auto\$cutpoint' | sort | uniq -c |
    awk '{printf "%s (%d)\n", $2, $1}' |
    sed -E 's/(g_entry|g_list|entries)\[[0-9]+\]/\1[*]/' | sort | uniq -c | awk '{printf "%s%s ", ($1 > 1 ? $1 " x " : ""), $2 " " $3}'
}
data_flops=$(summary "$work/cone/data_flops.txt")
control_flops=$(summary "$work/cone/control_flops.txt")
data_ports=$(sed 's#^cbr_top/##' "$work/cone/data_ports.txt" | tr '\n' ' ')
control_ports=$(sed 's#^cbr_top/##' "$work/cone/control_ports.txt" | tr '\n' ' ')
echo "  read data flops: $data_flops"
echo "  read data ports: $data_ports"
echo "  up_row flops: $control_flops"
echo "  up_row ports: ${control_ports:-none}"
expected_data="5 x u_merge.words[6].entries[*].data (30) u_merge.words[6].head (30) \
5 x u_merge.words[7].entries[*].data (30) u_merge.words[7].head (30) \
u_tile_7.u_outbuf.out_left (30) u_tile_7.u_outbuf.out_right (30) \
u_tile_7.u_outbuf.stage2_top_left (30) u_tile_7.u_outbuf.stage3_bottom_left (30) \
u_tile_7.u_outbuf.stage3_top_left (30) u_tile_7.u_outbuf.stage3_top_right (30) \
u_tile_7.u_outbuf.stage4_bottom_left (30) u_tile_7.u_outbuf.stage4_top_left (30) \
u_tile_7.u_outbuf.stage4_top_right (30) 48 x u_tile_7.u_regfile.g_entry[*].value (30) \
u_tile_7.u_regfile.read_data_q (120) u_tile_7.u_resolve.c1_luma_down (10) \
u_tile_7.u_resolve.c1_luma_left (10) u_tile_7.u_resolve.c1_luma_right (10) \
u_tile_7.u_resolve.c1_luma_up (10) u_tile_7.u_resolve.c1_max_horizontal (30) \
u_tile_7.u_resolve.c1_max_vertical (30) u_tile_7.u_resolve.c1_min_horizontal (30) \
u_tile_7.u_resolve.c1_min_vertical (30) u_tile_7.u_resolve.c1_sum_horizontal (33) \
u_tile_7.u_resolve.c1_sum_vertical (33) u_tile_7.u_resolve.c2_diff_horizontal (10) \
u_tile_7.u_resolve.c2_diff_vertical (10) u_tile_7.u_resolve.c2_highest (30) \
u_tile_7.u_resolve.c2_lowest (30) u_tile_7.u_resolve.c2_mean_all (30) \
u_tile_7.u_resolve.c2_mean_horizontal (30) u_tile_7.u_resolve.c2_mean_vertical (30) \
u_tile_7.u_resolve.result (30) "
expected_control="u_tile_7.row_need_a (1) u_tile_7.row_need_b (1) \
48 x u_tile_7.u_alloc.g_list[*].entry (6) u_tile_7.u_alloc.head (48) \
u_tile_7.u_alloc.pick_0 (6) u_tile_7.u_alloc.pick_1 (6) u_tile_7.u_alloc.pick_2 (6) \
u_tile_7.u_alloc.pick_select_0 (48) u_tile_7.u_alloc.pick_select_1 (48) \
u_tile_7.u_alloc.pick_select_2 (48) u_tile_7.u_alloc.tail (48) \
48 x u_tile_7.u_regfile.g_entry[*].value (30) u_tile_7.u_regfile.read_select (192) \
u_tile_7.u_sched.free_valid (1) u_tile_7.u_sched.stage0_bottom_a (6) \
u_tile_7.u_sched.stage0_bottom_b (6) u_tile_7.u_sched.stage0_down_a (6) \
u_tile_7.u_sched.stage0_down_b (6) u_tile_7.u_sched.stage0_top_a (6) \
u_tile_7.u_sched.stage0_top_b (6) u_tile_7.u_sched.stage0_up_a (6) \
u_tile_7.u_sched.stage0_up_b (6) u_tile_7.u_sched.stage0_up_valid (1) \
u_tile_7.u_sched.stage1_bottom_a (6) u_tile_7.u_sched.stage1_bottom_b (6) \
u_tile_7.u_sched.stage1_down_a (6) u_tile_7.u_sched.stage1_down_b (6) \
u_tile_7.u_sched.stage1_top_b (6) u_tile_7.u_sched.stage1_up_b (6) \
u_tile_7.u_sched.stage1_up_valid (1) u_tile_7.u_sched.stage2_bottom_a (6) \
u_tile_7.u_sched.stage2_bottom_b (6) u_tile_7.u_sched.stage2_down_a (6) \
u_tile_7.u_sched.stage2_down_b (6) u_tile_7.u_sched.stage2_top_b (6) \
u_tile_7.u_sched.stage2_top_left (6) u_tile_7.u_sched.stage2_up_b (6) \
u_tile_7.u_sched.stage3_bottom_b (6) u_tile_7.u_sched.stage3_bottom_left (6) \
u_tile_7.u_sched.stage3_down_b (6) u_tile_7.u_sched.stage3_top_right (6) "
cone_ok=1
if [ "$data_flops" != "$expected_data" ] || [ "$data_ports" != "m_out_tdata " ]; then
  echo "the read data reaches registers that prove_92_top does not follow"
  cone_ok=0
fi
if [ "$control_flops" != "$expected_control" ] || [ -n "$control_ports" ]; then
  echo "up_row reaches registers that prove_92_tile does not relate"
  cone_ok=0
fi

# Tile 7 and its mutant: each copy's own invariants, then the relation
# Every run proves one group of invariants from all of them one cycle
# earlier and the earlier groups in the same cycle, so together they are an
# induction over the cycles. Mode 2 assumes what modes 0 and 1 prove.
status=0
for run in "0 1" "0 2" "0 3" "0 4" "0 5" "1 1" "1 2" "1 3" "1 4" "1 5" "2 1" "2 2" "2 3" "2 4" "2 5"; do
  set -- $run
  name=tile_mode$1_group$2
  case $1 in
    0) what="original invariants" ;;
    1) what="mutant invariants" ;;
    *) what="relation" ;;
  esac
  echo "proving tile 7, $what, group $2, with sby (smtbmc yices k-induction), up to $limit s"
  prepare "$name" prove_92_tile "$bench $tile_sources" "-G MODE=$1 -G GROUP=$2" || finish 1
  run_sby "$name" prove_92_tile prove "smtbmc yices" 1
  grep -q 'DONE (PASS' "$work/$name/sby.log" || status=1
done

# Show that the copies diverge, and then read different entries
echo "covering tile 7 with sby (smtbmc), up to 12 cycles"
prepare tile_cover prove_92_tile "$bench $tile_sources" "-G MODE=3" || finish 1
run_sby tile_cover prove_92_tile cover "smtbmc yices" 12
grep -E 'Reached cover' "$work/tile_cover/sby.log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] *engine_0: *##[ 0-9:]* */  /'
grep -q 'DONE (PASS' "$work/tile_cover/sby.log" || { echo "a tile cover is unreached"; status=1; }

# The row stream rules and the ghost bits on cbr_top
echo "proving the row stream rules and the ghost bits on cbr_top with sby (abc pdr), up to $limit s"
prepare top prove_92_top "$bench $top_sources" "" "$control_cut" || finish 1
run_sby top prove_92_top prove "abc pdr" ""
grep -q 'DONE (PASS' "$work/top/sby.log" || status=1
echo "covering cbr_top with sby (smtbmc), up to 60 cycles"
mkdir -p "$work/top_cover"
cp "$work/top/ungated.il" "$work/top_cover/"
run_sby top_cover prove_92_top cover "smtbmc yices" 60
grep -E 'Reached cover' "$work/top_cover/sby.log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] *engine_0: *##[ 0-9:]* */  /'
grep -q 'DONE (PASS' "$work/top_cover/sby.log" || { echo "a top cover is unreached"; status=1; }

if [ $status -eq 0 ] && [ $cone_ok -eq 1 ]; then
  echo "mutant 92 proven to match cbr_top on every port, m_out_tdata compared while m_out_tvalid is high"
  finish 0
fi
echo "no proof"
finish 1
