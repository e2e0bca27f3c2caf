#!/bin/bash
set -euo pipefail

check=$1
level=$2
out=$3
scripts=$(dirname "$0")
build=${BUILD:-build}

# the routed netlist once it exists, else the stitched one; the tile's routed netlist is
# also written with its views
layout_netlist() {
    local design=$1 path
    for path in "$build/$design/final/$design.v" "$build/$design/views/$design.v" "$build/$design/stitch.v"; do
        if [ -f "$path" ]; then
            echo "$path"
            return
        fi
    done
    echo "netlist_sim: no netlist of $design in $build/$design (final/$design.v, views/$design.v or stitch.v)" >&2
    return 1
}

rm -rf "$out"
mkdir -p "$out"

# stable copies, since the layout may rewrite its build while this runs; TILE_NETLIST
# and TOP_NETLIST stand in for the layout's netlists, to run a check on a bad copy or on
# another release, and TILE_STITCH_LOG and TOP_STITCH_LOG for the logs that give the chains
designs=mlsd_tile
if [ "$level" = top ]; then
    designs="mlsd_tile mlsd_top"
fi
netlists=
for design in $designs; do
    if [ "$design" = mlsd_tile ]; then
        path=${TILE_NETLIST:-$(layout_netlist mlsd_tile)}
        tile_source=$path
        log=${TILE_STITCH_LOG:-$build/mlsd_tile/logs/stitch.log}
    else
        path=${TOP_NETLIST:-$(layout_netlist mlsd_top)}
        top_source=$path
        log=${TOP_STITCH_LOG:-$build/mlsd_top/logs/stitch.log}
    fi
    if [ ! -f "$path" ]; then
        echo "netlist_sim: FAIL, no netlist of $design at $path"
        exit 1
    fi
    cp "$path" "$out/$design.v"
    if [ "$check" = scan ]; then
        if [ ! -f "$log" ]; then
            echo "netlist_sim: FAIL, no log of the chains of $design at $log"
            exit 1
        fi
        cp "$log" "$out/$design.stitch.log"
    fi
    netlists="$netlists $out/$design.v"
    echo "netlist_sim: $design from $path"
done

python3 -B "$scripts/cells.py" "$out/cells.v" $netlists

memories="models/fakeram_256x64.v models/fakeram7_64x256.v models/fakeram7_128x64.v"
{
    echo "$out/cells.v"
    if [ "$level" = top ]; then
        printf '%s\n' $memories
    fi
    printf '%s\n' $netlists
} > "$out/files.f"

# chain lengths and polarity from the netlist, against the stitch's own counts
chains_status=0
if [ "$check" = scan ]; then
    if [ "$level" = tile ]; then
        python3 -B "$scripts/chains.py" --netlist "$out/mlsd_tile.v" --source "$tile_source" \
            --log "$out/mlsd_tile.stitch.log" --chains 2 \
            --package "$out/chains.sv" --report "$out/chains.rpt" || chains_status=$?
    else
        python3 -B "$scripts/chains.py" --netlist "$out/mlsd_top.v" --source "$top_source" \
            --log "$out/mlsd_top.stitch.log" --chains 20 \
            --tile-netlist "$out/mlsd_tile.v" --tile-source "$tile_source" \
            --tile-log "$out/mlsd_tile.stitch.log" --models $memories \
            --package "$out/chains.sv" --report "$out/chains.rpt" || chains_status=$?
    fi
    # CHAINS gives the chains of a clean netlist to shift through a bad one
    if [ -n "${CHAINS:-}" ]; then
        echo "netlist_sim: the shift expects the chains of $CHAINS"
        cp "$CHAINS" "$out/chains.sv"
    elif [ "$chains_status" -ne 0 ]; then
        echo "netlist_sim: FAIL, the chains do not match the stitch"
        exit 1
    fi
    echo "$out/chains.sv" >> "$out/files.f"
    echo "$scripts/scan_shift.sv" >> "$out/files.f"
fi

bench=${level}_${check}_tb
echo "$scripts/$bench.sv" >> "$out/files.f"

echo "netlist_sim: $check simulation of $level in $out/sim.log"
status=0
$SIM -f "$out/files.f" --top "$bench" > "$out/sim.log" 2>&1 || status=$?
grep -v "warning" "$out/sim.log" | tail -30 || true
if [ "$status" -ne 0 ]; then
    echo "netlist_sim: FAIL, the simulator ended with status $status"
    exit 1
fi
if ! grep -q "^$check: PASS" "$out/sim.log"; then
    echo "netlist_sim: FAIL, the simulation wrote no result"
    exit 1
fi
if [ "$chains_status" -ne 0 ]; then
    echo "netlist_sim: FAIL, the chains do not match the stitch"
    exit 1
fi
echo "netlist_sim: PASS"
