#!/bin/bash
# the slice's unit bench in Icarus at 64 and 32 lanes
set -e
out=${1:-build/unit}
mkdir -p "$out"
rtl="rtl/xtp_slice.v rtl/xtp_slice_input.v rtl/xtp_slice_syndrome.v rtl/xtp_slice_soft.v rtl/xtp_slice_lane.v
     rtl/xtp_slice_extrinsic.v rtl/xtp_sram_128x64.v rtl/xtp_sram_64x256.v rtl/xtp_clock_gate.v"
models="tb/macros/fakeregfile_128x64.v tb/macros/fakeram7_64x256.v tests/unit/icg_model.v"
for lanes in 64 32; do
    roots="-s xtp_slice_tb"
    extra=""
    if [ "$lanes" = 32 ]; then
        roots="$roots -s slice_32_lanes"
        extra="tests/unit/slice_32_lanes.v"
    fi
    iverilog -g2012 -o "$out/slice_$lanes.vvp" $roots tests/unit/xtp_slice_tb.sv $extra $rtl $models
    timeout 300 vvp -n "$out/slice_$lanes.vvp" > "$out/slice_$lanes.log"
    grep -E "^(lanes|BENCH)" "$out/slice_$lanes.log"
    grep -q "^BENCH PASS" "$out/slice_$lanes.log"
    ! grep -q "^BENCH FAIL" "$out/slice_$lanes.log"
done
