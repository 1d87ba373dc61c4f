#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

out=build/four_state
case_file=
top_netlist=build/xtp_top/9_final.v
slice_netlist=build/xtp_slice/9_final.v
runs=()
while [ $# -gt 0 ]; do
    case $1 in
        rtl|netlist) runs+=("$1") ;;
        --out) out=$2; shift ;;
        --case) case_file=$2; shift ;;
        --top-netlist) top_netlist=$2; shift ;;
        --slice-netlist) slice_netlist=$2; shift ;;
        *) echo "usage: tests/signoff/four_state.sh [rtl] [netlist] [--out DIR] [--case FILE] [--top-netlist FILE] [--slice-netlist FILE]"; exit 2 ;;
    esac
    shift
done
[ ${#runs[@]} -eq 0 ] && runs=(rtl netlist)

kit=${FLOW_HOME:?is not set}/platforms/asap7/verilog/stdcell
libraries=()
for file in "$kit"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_*.v "$kit"/empty.v; do
    libraries+=(-l "$file")
done

fail() {
    echo "four_state $1: FAIL, $2"
    return 1
}

run() {
    local name=$1 dir=$out/$1 file index sources=() copies=()
    if [ "$name" = rtl ]; then
        sources=(rtl/*.v)
        copies=("${sources[@]##*/}")
    else
        sources=("$top_netlist" "$slice_netlist")
        copies=(xtp_top.v xtp_slice.v)
    fi
    for file in "${sources[@]}" ${case_file:+"$case_file"}; do
        [ -f "$file" ] || { fail $name "missing $file"; return 1; }
    done
    rm -rf "$dir"
    mkdir -p "$dir/sources"

    # the kit has models of its RVT cells only, which the other flavours share
    for index in "${!sources[@]}"; do
        sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' "${sources[$index]}" > "$dir/sources/${copies[$index]}"
    done
    if [ -n "$case_file" ] && ! tclsh "$case_file" "$dir/sources" > "$dir/case.log" 2>&1; then
        cat "$dir/case.log"
        fail $name "case $case_file not applied"
        return 1
    fi

    if ! iverilog -g2012 -o "$dir/sim.vvp" -s four_state_tb tests/signoff/four_state/four_state_tb.v \
            "$dir"/sources/*.v tests/signoff/four_state/sequential_cells.v tb/macros/*.v "${libraries[@]}" \
            > "$dir/compile.log" 2>&1; then
        grep -i "error" "$dir/compile.log" | head -10
        fail $name "not compiled (see $dir/compile.log)"
        return 1
    fi

    timeout 600 vvp -n "$dir/sim.vvp" +label=$name > "$dir/sim.log" 2>&1
    local status=$?
    grep "^error:" "$dir/sim.log" | head -20
    if [ $status -ne 0 ]; then
        fail $name "simulation ended with status $status (see $dir/sim.log)"
        return 1
    fi
    if ! grep "^four_state $name: \(checked\|not checked\|PASS\|FAIL\)" "$dir/sim.log"; then
        fail $name "no result from the simulation (see $dir/sim.log)"
        return 1
    fi
    grep -q "^four_state $name: PASS" "$dir/sim.log" && ! grep -q "^error:" "$dir/sim.log"
}

status=0
for name in "${runs[@]}"; do
    run "$name" || status=1
done
exit $status
