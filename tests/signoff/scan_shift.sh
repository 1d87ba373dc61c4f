#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

out=build/scan_shift
case_file=
slice_netlist=build/xtp_slice/9_final.v
slice_chains=build/xtp_slice/4_scan_chains.txt
top_netlist=build/xtp_top/9_final.v
top_chains=build/xtp_top/4_scan_chains.txt
levels=()
while [ $# -gt 0 ]; do
    case $1 in
        slice|top) levels+=("$1") ;;
        --out) out=$2; shift ;;
        --case) case_file=$2; shift ;;
        --slice-netlist) slice_netlist=$2; shift ;;
        --slice-chains) slice_chains=$2; shift ;;
        --top-netlist) top_netlist=$2; shift ;;
        --top-chains) top_chains=$2; shift ;;
        *) echo "usage: tests/signoff/scan_shift.sh [slice] [top] [--out DIR] [--case FILE] [--slice-netlist FILE] [--slice-chains FILE] [--top-netlist FILE] [--top-chains FILE]"; exit 2 ;;
    esac
    shift
done
[ ${#levels[@]} -eq 0 ] && levels=(slice top)

kit=${FLOW_HOME:?is not set}/platforms/asap7/verilog/stdcell
libraries=()
for file in "$kit"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_*.v "$kit"/empty.v; do
    libraries+=(-l "$file")
done

fail() {
    echo "scan_shift $1: FAIL, $2"
    return 1
}

run_level() {
    local level=$1 dir=$out/$1 top inputs files
    if [ "$level" = slice ]; then
        top=xtp_slice
        inputs=(-top xtp_slice -ports 10 -netlist "$slice_netlist" -chains "$slice_chains" "" 0)
        files=("$slice_netlist" "$slice_chains")
    else
        top=xtp_top
        inputs=(-top xtp_top -ports 60 -netlist "$top_netlist" -netlist "$slice_netlist" -chains "$top_chains" "" 0)
        for slice in 0 1 2 3; do
            inputs+=(-chains "$slice_chains" u_slice$slice $((10 * slice)))
        done
        files=("$top_netlist" "$top_chains" "$slice_netlist" "$slice_chains")
    fi
    for file in "${files[@]}" ${case_file:+"$case_file"}; do
        [ -f "$file" ] || { fail $top "missing $file"; return 1; }
    done
    rm -rf "$dir"
    mkdir -p "$dir"

    if ! tclsh tests/signoff/scan_shift/prepare.tcl -out "$dir" "${inputs[@]}" ${case_file:+-case "$case_file"} \
            > "$dir/prepare.log" 2>&1; then
        grep "^error:" "$dir/prepare.log" | head -20
        if ! grep "^scan_shift $top: FAIL" "$dir/prepare.log"; then
            tail -5 "$dir/prepare.log"
            fail $top "chains or netlist not read (see $dir/prepare.log)"
        fi
        return 1
    fi

    if ! iverilog -g2012 -o "$dir/sim.vvp" -s scan_shift_tb -I "$dir" tests/signoff/scan_shift/scan_shift_tb.v \
            "$dir/netlist.v" tests/signoff/four_state/sequential_cells.v tb/macros/*.v "${libraries[@]}" \
            > "$dir/compile.log" 2>&1; then
        grep -i "error" "$dir/compile.log" | head -10
        fail $top "netlist not compiled (see $dir/compile.log)"
        return 1
    fi

    timeout 600 vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
    local status=$?
    grep "^error: scan_out" "$dir/sim.log" | head -10
    grep "^error: chain" "$dir/sim.log" | head -10
    if [ $status -ne 0 ]; then
        fail $top "simulation ended with status $status (see $dir/sim.log)"
        return 1
    fi
    if ! grep "^scan_shift $top: \(PASS\|FAIL\)" "$dir/sim.log"; then
        fail $top "no result from the simulation (see $dir/sim.log)"
        return 1
    fi
    grep -q "^scan_shift $top: PASS" "$dir/sim.log" && ! grep -q "^error:" "$dir/sim.log"
}

status=0
for level in "${levels[@]}"; do
    run_level "$level" || status=1
done
exit $status
