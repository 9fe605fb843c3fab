#!/usr/bin/env bash
# Flat clock timing, both corners

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/flow/common/flat_clock.tcl
mode=flat
out=""
jobs=2
swap=""
expect_fail=0
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
unset FLAT_CLOCK_DEV FLAT_CLOCK_HOLD_TO FLAT_CLOCK_MAX_INSERTION FLAT_CLOCK_MAX_SKEW FLAT_CLOCK_MIN_LEAD FLAT_CLOCK_MAX_LEAD
export TOP_NETLIST=$root/build/top/results/asap7/cbr_top/vt/6_final.v
export TOP_SPEF=$root/build/top/results/asap7/cbr_top/vt/6_final.spef
export TILE_NETLIST=$root/build/tile/results/asap7/cbr_tile/eco2/6_final.v
export TILE_SPEF=$root/build/tile/results/asap7/cbr_tile/eco2/6_final.spef

usage() {
    cat <<EOF
usage: $0 [options]
  --tile                 time the tile alone against the tile's own limits
  --top-netlist FILE     top netlist (default the top's 6_final.v)
  --top-spef FILE        top parasitics (default the top's 6_final.spef)
  --tile-netlist FILE    tile netlist (default the tile's 6_final.v)
  --tile-spef FILE       tile parasitics (default the tile's 6_final.spef)
  --dev                  accept top nets without parasitics (development only)
  --max-insertion PS     insertion limit at SS in place of the specification's
  --max-skew PS          spread (tile skew) limit at SS in place of the specification's
  --min-lead PS          least SRAM clock lead, at SS and FF, in place of the specification's
  --max-lead PS          most SRAM clock lead at SS in place of the specification's
  --swap-cell INST=CELL  time a copy of the tile netlist with INST made a CELL
  --hold-to PIN          also show the worst hold slack into PIN, a pin inside the tile
  --expect-fail          succeed only if a limit is missed
  --jobs N               corners at once, 1 or 2 (default 2, one thread each)
  --out DIR              report folder (default build/flat_clock/MODE)
EOF
}

# Read the options
while [ $# -gt 0 ]; do
    case "$1" in
        --tile) mode=tile ;;
        --top-netlist) TOP_NETLIST=$(realpath -ms "$2"); shift ;;
        --top-spef) TOP_SPEF=$(realpath -ms "$2"); shift ;;
        --tile-netlist) TILE_NETLIST=$(realpath -ms "$2"); shift ;;
        --tile-spef) TILE_SPEF=$(realpath -ms "$2"); shift ;;
        --dev) export FLAT_CLOCK_DEV=1 ;;
        --max-insertion) export FLAT_CLOCK_MAX_INSERTION=$2; shift ;;
        --max-skew) export FLAT_CLOCK_MAX_SKEW=$2; shift ;;
        --min-lead) export FLAT_CLOCK_MIN_LEAD=$2; shift ;;
        --max-lead) export FLAT_CLOCK_MAX_LEAD=$2; shift ;;
        --swap-cell) swap=$2; shift ;;
        --hold-to) export FLAT_CLOCK_HOLD_TO=$2; shift ;;
        --expect-fail) expect_fail=1 ;;
        --jobs) jobs=$2; shift ;;
        --out) out=$(realpath -ms "$2"); shift ;;
        -h|--help) usage; exit 0 ;;
        *) echo "flat_clock: unknown option $1"; usage; exit 2 ;;
    esac
    shift
done
if [ "$jobs" != 1 ] && [ "$jobs" != 2 ]; then
    echo "flat_clock: --jobs takes 1 or 2"
    exit 2
fi
export FLAT_CLOCK_MODE=$mode
export FLAT_CLOCK_OUT=${out:-$root/build/flat_clock/$mode}
mkdir -p "$FLAT_CLOCK_OUT"
rm -f "$FLAT_CLOCK_OUT"/*.figures "$FLAT_CLOCK_OUT"/*.arrivals "$FLAT_CLOCK_OUT"/*.rpt "$FLAT_CLOCK_OUT"/summary.txt
echo "flat_clock: $mode mode, reports in $FLAT_CLOCK_OUT"

# Copy the tile netlist with one cell changed
if [ -n "$swap" ]; then
    if [ "${swap#*=}" = "$swap" ]; then
        echo "flat_clock: --swap-cell takes INSTANCE=CELL"
        exit 2
    fi
    instance=${swap%%=*}
    cell=${swap#*=}
    pattern=$(printf '%s' "$instance" | sed 's/[][\.*^$/+?(){}|]/\\&/g')
    copy=$FLAT_CLOCK_OUT/cbr_tile_swapped.v
    sed -E "s/^( *)[A-Za-z0-9_]+( +$pattern +\()/\1$cell\2/" "$TILE_NETLIST" > "$copy"
    changed=$(diff "$TILE_NETLIST" "$copy" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "flat_clock: ERROR, $instance matched $changed lines of $TILE_NETLIST"
        exit 2
    fi
    echo "flat_clock: timing a copy of the tile netlist with $instance made a $cell"
    TILE_NETLIST=$copy
fi

# Time one corner, with its progress on the console and all of it in a log
run_corner() {
    local corner=$1 threads=$2
    FLAT_CLOCK_CORNER=$corner sta -no_init -no_splash -exit -threads "$threads" "$script" 2>&1 \
        | tee "$FLAT_CLOCK_OUT/$corner.log" | grep --line-buffered '^flat_clock:'
    echo "${PIPESTATUS[0]}" > "$FLAT_CLOCK_OUT/$corner.rc"
}
start=$(date +%s)
if [ "$jobs" = 2 ]; then
    run_corner slow 1 &
    run_corner fast 1 &
    wait
else
    run_corner slow 2
    run_corner fast 2
fi
echo "flat_clock: both corners in $(( $(date +%s) - start )) s"

# Show the end of the log of a corner that stopped without giving a reason
for corner in slow fast; do
    rc=$(cat "$FLAT_CLOCK_OUT/$corner.rc" 2>/dev/null)
    if [ ! -f "$FLAT_CLOCK_OUT/$corner.figures" ] && [ "$rc" != 2 ]; then
        echo "flat_clock: $corner corner stopped (exit $rc), end of its log:"
        tail -n 20 "$FLAT_CLOCK_OUT/$corner.log"
    fi
done

# Summarize
FLAT_CLOCK_STEP=summary sta -no_init -no_splash -exit "$script"
status=$?
if [ "$expect_fail" -eq 1 ]; then
    case $status in
        1) echo "flat_clock: limits missed, as expected on this input"; exit 0 ;;
        0) echo "flat_clock: ERROR, every limit met on an input meant to fail"; exit 1 ;;
        *) exit "$status" ;;
    esac
fi
exit "$status"
