#!/bin/bash
# Hand-off views of cbr_tile and cbr_top

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=build/handoff
levels=()
broken=0
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --level) levels+=("$2"); shift 2 ;;
        --broken) broken=1; shift ;;
        *) echo "handoff: unknown option $1 (use --out DIR, --level tile|top, --broken)" >&2; exit 2 ;;
    esac
done
[ ${#levels[@]} -gt 0 ] || levels=(tile top)
out=$(realpath -m "$out")

fail() {
    echo "handoff: FAIL $*" >&2
    exit 1
}

# Check the tools
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad is not on the PATH, so no view can be written or read back"
threads=2
platform=$FLOW_HOME/platforms/asap7
tech_lef=$platform/lef/asap7_tech_1x_201209.lef
sram_lef=$platform/lef/fakeram7_64x256.lef
sram_lib=$platform/lib/NLDM/fakeram7_64x256.lib
[ -s "$tech_lef" ] || fail "no tech LEF at $tech_lef"

# Read back every file of a view folder
# Arguments: cell, log folder, then the files. Returns nonzero on the first
# file that is missing, empty or unreadable, or when a Liberty's signal pins
# differ from the LEF's.
check_views() {
    local cell=$1 logs=$2
    shift 2
    local file name lef_pins=""
    mkdir -p "$logs"
    for file in "$@"; do
        name=$(basename "$file")
        if [ ! -e "$file" ]; then
            echo "handoff: check: $name is missing" >&2; return 1
        fi
        if [ ! -s "$file" ]; then
            echo "handoff: check: $name is empty" >&2; return 1
        fi
        case $name in
            *.lef|*.lib)
                if ! CHECK_FILE=$file CHECK_CELL=$cell CHECK_TECH_LEF=$tech_lef \
                        CHECK_PINS=$logs/$name.pins \
                        openroad -exit -no_init -threads 1 "$root/flow/handoff/check_view.tcl" \
                        > "$logs/$name.log" 2>&1 \
                        || ! grep -q '^check_view: ok' "$logs/$name.log"; then
                    grep -E 'check_view|ERROR' "$logs/$name.log" | head -n 5 >&2 || true
                    echo "handoff: check: $name does not read back (log $logs/$name.log)" >&2
                    return 1
                fi
                grep '^check_view: ok' "$logs/$name.log" | sed 's/^check_view: ok /handoff: check: reads back: /'
                case $name in
                    *.lef) lef_pins=$logs/$name.pins ;;
                    *.lib)
                        if [ -n "$lef_pins" ] && ! cmp -s "$lef_pins" "$logs/$name.pins"; then
                            echo "handoff: check: the signal pins of $name differ from the LEF's:" >&2
                            diff "$lef_pins" "$logs/$name.pins" | head -n 10 >&2 || true
                            return 1
                        fi ;;
                esac ;;
            *.gds)
                if [ "$(head -c 4 "$file" | od -An -tx1 | tr -d ' \n')" != 00060002 ]; then
                    echo "handoff: check: $name has no GDS header" >&2; return 1
                fi ;;
            *.spef)
                if ! head -n 1 "$file" | grep -q '^\*SPEF'; then
                    echo "handoff: check: $name does not begin as SPEF" >&2; return 1
                fi ;;
            *.v)
                if ! grep -q "^module $cell\b" "$file"; then
                    echo "handoff: check: $name has no module $cell" >&2; return 1
                fi ;;
        esac
    done
    echo "handoff: check: $# files of $cell pass"
}

# Show the check failing on a truncated Liberty
# The SRAM's own views stand in for a level, so that this needs no run. The
# intact copy must pass and the truncated one must fail.
if [ $broken = 1 ]; then
    scratch=$out/broken
    rm -rf "$scratch"
    mkdir -p "$scratch/intact" "$scratch/truncated"
    cp "$sram_lef" "$sram_lib" "$scratch/intact/"
    cp "$sram_lef" "$scratch/truncated/"
    size=$(stat -c %s "$sram_lib")
    head -c $((size / 2)) "$sram_lib" > "$scratch/truncated/fakeram7_64x256.lib"
    echo "handoff: broken: fakeram7_64x256.lib cut from $size to $((size / 2)) bytes"

    echo "handoff: broken: intact copy, which must pass"
    check_views fakeram7_64x256 "$scratch/logs/intact" \
        "$scratch/intact/fakeram7_64x256.lef" "$scratch/intact/fakeram7_64x256.lib" \
        || fail "the check refuses the intact SRAM views, so the broken run proves nothing"

    echo "handoff: broken: truncated copy, which must fail"
    if check_views fakeram7_64x256 "$scratch/logs/truncated" \
            "$scratch/truncated/fakeram7_64x256.lef" "$scratch/truncated/fakeram7_64x256.lib"; then
        fail "the check passed a truncated Liberty"
    fi
    echo "handoff: broken: PASS, the check failed on the truncated Liberty as it must"
    exit 0
fi

# Name the inputs of each level
tile_stage=build/tile/results/asap7/cbr_tile/eco2
top_stage=build/top/results/asap7/cbr_top/vt
tile_views=${TILE_VIEWS:-$tile_stage}
declare -A stage=([tile]=$tile_stage [top]=$top_stage)
declare -A cell=([tile]=cbr_tile [top]=cbr_top)
declare -A sdc_func=([tile]=flow/tile/cbr_tile.sdc [top]=flow/top/cbr_top_func.sdc)
declare -A sdc_shift=([tile]=flow/tile/cbr_tile_shift.sdc [top]=flow/top/cbr_top_shift.sdc)
corners=(slow typ fast)
models=(model/cbr_model.py model/schedule.py)

# Refuse to start while any input is missing
missing=()
for level in "${levels[@]}"; do
    [ -n "${cell[$level]:-}" ] || fail "unknown level $level (tile or top)"
    inputs=("${stage[$level]}"/6_final.{odb,v,spef,gds} "${sdc_func[$level]}" "${sdc_shift[$level]}"
            "${models[@]}" /opt/signoff/sdc.tcl)
    if [ "$level" = top ]; then
        inputs+=("$sram_lef" "$sram_lib" "$tile_views/cbr_tile.lef")
        for corner in "${corners[@]}"; do
            inputs+=("$tile_views/cbr_tile_$corner.lib")
        done
    fi
    for file in "${inputs[@]}"; do
        [ -s "$file" ] || missing+=("$level: $file")
    done
done
if [ ${#missing[@]} -gt 0 ]; then
    printf 'handoff: missing or empty input %s\n' "${missing[@]}" >&2
    fail "${#missing[@]} inputs missing; run the level to its final stage first (make tile-final, make signoff)"
fi

# Take the tile's pin window settings from the flow when make has not
if [ -z "${TILE_CLOCK_PIN_LAYER:-}" ] || [ -z "${TILE_CLOCK_PIN_RING:-}" ]; then
    TILE_CLOCK_PIN_LAYER=$(sed -n 's/^export TILE_CLOCK_PIN_LAYER *= *//p' flow/tile/clock_pin.mk)
    TILE_CLOCK_PIN_RING=$(sed -n 's/^export TILE_CLOCK_PIN_RING *= *//p' flow/tile/clock_pin.mk)
    export TILE_CLOCK_PIN_LAYER TILE_CLOCK_PIN_RING
fi

# Record where the views come from
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
    commit="$commit dirty"
fi
run=${HANDOFF_RUN:-unnamed}
echo "handoff: commit $commit, run $run, out $out"

# Warn when the top would read tile views older than the tile's layout
stale=""
if [[ " ${levels[*]} " == *" top "* ]] && [ -e "$tile_stage/6_final.odb" ] \
        && [ "$tile_views/cbr_tile_slow.lib" -ot "$tile_stage/6_final.odb" ]; then
    stale="The tile views in $tile_views are older than $tile_stage/6_final.odb."
    echo "handoff: WARNING $stale" >&2
fi

for level in "${levels[@]}"; do
    name=${cell[$level]}
    from=${stage[$level]}
    dir=$out/$level
    logs=$out/logs/$level
    rm -rf "$dir" "$logs"
    mkdir -p "$dir/model" "$logs"

    # Write the LEF and one Liberty per corner, one session each
    for corner in "${corners[@]}"; do
        echo "handoff: $level: $corner Liberty$([ $corner = slow ] && echo ' and LEF')"
        if [ "$level" = tile ]; then
            VIEW_CORNER=$corner VIEW_DB=$root/$from/6_final.odb VIEW_SDC=$root/${sdc_func[tile]} \
                VIEW_SPEF=$root/$from/6_final.spef VIEW_DIR=$dir \
                openroad -exit -no_init -threads $threads "$root/flow/tile/abstract.tcl" \
                > "$logs/views_$corner.log" 2>&1 \
                || { tail -n 20 "$logs/views_$corner.log"; fail "$level $corner view (log $logs/views_$corner.log)"; }
        else
            # Drop the clock driver, which write_timing_model would add to every arc
            view_sdc=$out/logs/top/cbr_top_func_views.sdc
            awk '/^[[:space:]]*set_driving_cell/ && /get_ports clk\]/ {dropped++; next} {print}
                 END {exit dropped == 1 ? 0 : 1}' "${sdc_func[top]}" > "$view_sdc" \
                || fail "${sdc_func[top]} has not exactly one set_driving_cell on clk to leave out"
            VIEW_CORNER=$corner VIEW_DB=$root/$from/6_final.odb VIEW_SDC=$view_sdc \
                VIEW_SPEF=$root/$from/6_final.spef VIEW_DIR=$dir \
                TILE_VIEWS=$(realpath "$tile_views") SRAM_LIB=$sram_lib \
                openroad -exit -no_init -threads $threads "$root/flow/handoff/top_views.tcl" \
                > "$logs/views_$corner.log" 2>&1 \
                || { tail -n 20 "$logs/views_$corner.log"; fail "$level $corner view (log $logs/views_$corner.log)"; }
        fi
    done

    # Copy the layout, netlist, parasitics, constraints and model
    echo "handoff: $level: layout, netlist, parasitics, constraints and model"
    cp "$from/6_final.gds" "$dir/$name.gds"
    cp "$from/6_final.v" "$dir/$name.v"
    for corner in "${corners[@]}"; do
        cp "$from/6_final.spef" "$dir/${name}_$corner.spef"
    done
    cp "${sdc_func[$level]}" "${sdc_shift[$level]}" "$dir/"
    cp "${models[@]}" "$dir/model/"

    # Read every file back
    files=("$dir/$name.lef")
    for corner in "${corners[@]}"; do
        files+=("$dir/${name}_$corner.lib")
    done
    files+=("$dir/$name.gds" "$dir/$name.v")
    for corner in "${corners[@]}"; do
        files+=("$dir/${name}_$corner.spef")
    done
    files+=("$dir/$(basename "${sdc_func[$level]}")" "$dir/$(basename "${sdc_shift[$level]}")"
            "$dir/model/cbr_model.py" "$dir/model/schedule.py")
    echo "handoff: $level: reading back ${#files[@]} files"
    check_views "$name" "$logs/check" "${files[@]}" > "$logs/check.log" 2>&1 \
        || { cat "$logs/check.log"; fail "$level views do not read back"; }
    cat "$logs/check.log"
    lef_size=$(sed -n "s/^handoff: check: reads back: .*$name.lef, .*signal pins, //p" "$logs/check.log")
    lef_pins=$(sed -n "s/^handoff: check: reads back: .*$name.lef, $name, \([0-9]*\) signal pins.*/\1/p" "$logs/check.log")

    # Write the manifest
    if [ "$level" = tile ]; then
        lib_note="from abstract.tcl with the tile's SPEF, func mode"
        lef_note="M6 obstruction opened around clk"
    else
        lib_note="estimate: fakeram7_64x256 typical view at every corner, cbr_tile Liberty of the same corner"
        lef_note="estimate: tile interiors from the cbr_tile abstract"
    fi
    {
        echo "$name hand-off views"
        echo
        printf '%-10s %s\n' commit "$commit" run "$run" written "$(date -u '+%Y-%m-%d %H:%M UTC')" \
            database "$from/6_final.odb"
        [ "$level" = top ] && printf '%-10s %s\n' "tile views" "$tile_views" \
            "SRAM" "$sram_lef, $sram_lib (typical only)"
        echo
        printf '%-30s %-12s %-7s %s\n' File View Corner Note
        printf '%-30s %-12s %-7s %s\n' "$name.gds" layout - "from 6_final.gds$([ $level = top ] && echo ', with the tile layout; the SRAM cells are empty')"
        printf '%-30s %-12s %-7s %s\n' "$name.lef" abstract - "$lef_size, $lef_pins signal pins, $lef_note"
        for corner in "${corners[@]}"; do
            printf '%-30s %-12s %-7s %s\n' "${name}_$corner.lib" timing "$corner" "$lib_note"
        done
        printf '%-30s %-12s %-7s %s\n' "$name.v" netlist - "from 6_final.v"
        for corner in "${corners[@]}"; do
            printf '%-30s %-12s %-7s %s\n' "${name}_$corner.spef" parasitics "$corner" "copy of 6_final.spef"
        done
        printf '%-30s %-12s %-7s %s\n' "$(basename "${sdc_func[$level]}")" constraints func "as sign-off reads it" \
            "$(basename "${sdc_shift[$level]}")" constraints shift "as sign-off reads it" \
            model/cbr_model.py model - "bit-exact reference model of cbr_top" \
            model/schedule.py model - "tile rotation schedule"
        echo
        echo "The three SPEF files are one extraction (6_final.spef) copied under each corner's"
        echo "name, because the flow extracts once with the platform's single rule set."
        echo "Both SDC files source /opt/signoff/sdc.tcl, which sign-off installs, for the"
        echo "port budgets' reference clock arrival (at_mean_arrival). Sign-off sets"
        echo "SIGNOFF_MODE, which holds scan_en at 0 in the func mode."
        echo "The Liberty views are written from the func SDC without the clock port's"
        echo "driving cell, one corner per session."
        if [ "$level" = top ]; then
            echo "Views marked estimate rest on the SRAM's typical-only model or on the tile abstract."
            [ -z "$stale" ] || echo "WARNING: $stale"
        fi
        echo
        echo "Read-back check: every file above is present and not empty, the LEF reads over"
        echo "the tech LEF and each Liberty reads in a fresh openroad session, with the same"
        echo "signal pins."
    } > "$dir/MANIFEST.txt"
    echo "handoff: $level: wrote $dir/MANIFEST.txt"
done

echo "handoff: PASS, views of ${levels[*]} in $out"
