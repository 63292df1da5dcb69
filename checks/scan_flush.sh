#!/bin/bash
set -u
netlist=$1
work=$2
edit=${3:-}
checks=$(cd "$(dirname "$0")" && pwd)
models=${SCAN_MODELS:?}
cells=${SCAN_CELLS:?}
threads=${SCAN_THREADS:-4}

fail() {
    echo "CHECK scan-flush: FAIL $1"
    exit 1
}

mkdir -p "$work"
test -f "$netlist" || fail "no netlist $netlist"
test -f "$cells" || fail "no cell models $cells"

# netlist under test, with the edit of a bad case
python3 "$checks/scan_flush.py" prepare --netlist "$netlist" ${edit:+--edit "$edit"} --out "$work/netlist.v" \
    > "$work/prepare.log" 2>&1 || fail "$(tail -n 1 "$work/prepare.log" | sed 's/^CHECK scan-flush: FAIL //')"

# chains as the netlist stitches them
python3 "$checks/scan_flush.py" trace --netlist "$work/netlist.v" --out "$work/chains.txt" > "$work/trace.log" 2>&1 \
    || fail "$(tail -n 1 "$work/trace.log" | sed 's/^CHECK scan-flush: FAIL //')"
longest=$(awk '$1 == "chain" && $4 > longest { longest = $4 } END { print longest + 0 }' "$work/chains.txt")
test "$longest" -gt 0 || fail "no chain length in $work/chains.txt"

# build
# random register starts (--x-initial unique) show any flop that the shift does not reach
rm -rf "$work/obj"
timeout 1800 verilator --binary --timing -j "$threads" --top-module scan_flush_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
    -Mdir "$work/obj" -o scan_flush_sim \
    "$checks/scan_flush_tb.sv" "$work/netlist.v" "$cells" $models > "$work/build.log" 2>&1 \
    || fail "the simulation did not build, see $work/build.log"

# shift twice the longest chain, so every flop carries the whole pattern
timeout 600 "$work/obj/scan_flush_sim" +cycles=$((2 * longest + 8)) +verilator+rand+reset+2 > "$work/sim.log" 2>&1 \
    || fail "the simulation stopped, see $work/sim.log"
grep -q '^scan_flush_tb: done' "$work/sim.log" || fail "the simulation did not finish, see $work/sim.log"

python3 "$checks/scan_flush.py" judge --chains "$work/chains.txt" --log "$work/sim.log"
