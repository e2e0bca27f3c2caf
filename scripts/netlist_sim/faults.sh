#!/bin/bash
set -euo pipefail

out=$1
scripts=$(dirname "$0")
faults=$out/faults
memories="models/fakeram_256x64.v models/fakeram7_64x256.v models/fakeram7_128x64.v"
failed=0

rm -rf "$faults"
mkdir -p "$faults"

# expect_failure NAME PATTERN COMMAND...: the command must fail and its log hold every
# line of PATTERN
expect_failure() {
    local name=$1 patterns=$2 log=$faults/$1.log
    shift 2
    if "$@" > "$log" 2>&1; then
        echo "faults: $name passes on a bad input"
        failed=1
        return
    fi
    while read -r pattern; do
        if ! grep -q -- "$pattern" "$log"; then
            echo "faults: $name fails, but without '$pattern' (see $log)"
            failed=1
            return
        fi
    done <<< "$patterns"
    echo "faults: $name fails as it must"
    while read -r pattern; do
        grep -m 1 -- "$pattern" "$log" | sed 's/^/    /'
    done <<< "$patterns"
}

# the bad netlists are copies of those that the clean shifts read
for clean in "$out/scan_tile/chains.sv" "$out/scan_top/chains.sv"; do
    if [ ! -f "$clean" ]; then
        echo "faults: FAIL, no clean shift gave $clean"
        exit 1
    fi
done

# tile
tile=$out/scan_tile/mlsd_tile.v
python3 -B "$scripts/bad_netlist.py" "$tile" "$faults/tile_cut_chain.v" --cut-chain 1
python3 -B "$scripts/bad_netlist.py" "$tile" "$faults/tile_gate_off.v" --scan-gate-off
python3 -B "$scripts/bad_netlist.py" "$tile" "$faults/tile_unknown_valid.v" --unknown-output "w_dec_valid[0]"

expect_failure scan_tile_cut_chain "FAIL mlsd_tile: chain 1 reaches the constant
scan: 1 of 2 chains do not return their pattern" \
    env TILE_NETLIST="$faults/tile_cut_chain.v" CHAINS="$out/scan_tile/chains.sv" \
    "$scripts/run.sh" scan tile "$faults/scan_tile_cut_chain"

expect_failure scan_tile_gate_off "chains: PASS
scan: 1 of 2 chains do not return their pattern" \
    env TILE_NETLIST="$faults/tile_gate_off.v" "$scripts/run.sh" scan tile "$faults/scan_tile_gate_off"

# chains 0 and 1 have the same length, so only their last flops tell the crossed log
sed -e 's/^scan: chain 0 /scan: chain X /' -e 's/^scan: chain 1 /scan: chain 0 /' -e 's/^scan: chain X /scan: chain 1 /' \
    "$out/scan_tile/mlsd_tile.stitch.log" > "$faults/tile_crossed.stitch.log"

expect_failure scan_tile_crossed_log "FAIL mlsd_tile: chain 0 ends on
netlist_sim: FAIL, the chains do not match the stitch" \
    env TILE_STITCH_LOG="$faults/tile_crossed.stitch.log" "$scripts/run.sh" scan tile "$faults/scan_tile_crossed_log"

expect_failure reset_tile_unknown_valid "reset: w_dec_valid unknown
reset: control outputs unknown" \
    env TILE_NETLIST="$faults/tile_unknown_valid.v" "$scripts/run.sh" reset tile "$faults/reset_tile_unknown_valid"

# top, with the clean tile
top=$out/scan_top/mlsd_top.v
tile=$out/scan_top/mlsd_tile.v
python3 -B "$scripts/bad_netlist.py" "$top" "$faults/top_cut_chain.v" --tile-netlist "$tile" --models $memories --cut-chain 19
python3 -B "$scripts/bad_netlist.py" "$top" "$faults/top_unknown_ring.v" --tile-netlist "$tile" --models $memories --unknown-output ring_out

expect_failure scan_top_cut_chain "FAIL mlsd_top: chain 19 reaches the constant
scan: 1 of 20 chains do not return their pattern" \
    env TILE_NETLIST="$tile" TOP_NETLIST="$faults/top_cut_chain.v" CHAINS="$out/scan_top/chains.sv" \
    "$scripts/run.sh" scan top "$faults/scan_top_cut_chain"

expect_failure reset_top_unknown_ring "reset: ring_out unknown
reset: control outputs unknown" \
    env TILE_NETLIST="$tile" TOP_NETLIST="$faults/top_unknown_ring.v" \
    "$scripts/run.sh" reset top "$faults/reset_top_unknown_ring"

if [ "$failed" -ne 0 ]; then
    echo "faults: FAIL, a check passed a bad netlist or failed for another reason"
    exit 1
fi
echo "faults: PASS, every check fails on its bad netlist"
