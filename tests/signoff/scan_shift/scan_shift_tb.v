`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.vh"

localparam CYCLES = LONGEST + 96;
localparam PEEKS = 32;

reg               clock = 1'b0;
reg  [PORTS-1:0]  scan_in = '0;
wire [PORTS-1:0]  scan_out;
reg  [CYCLES-1:0] pattern [0:PORTS-1];
reg  [CYCLES-1:0] observed [0:PORTS-1];
integer           errors = 0;
integer           seed = 1;
integer           port;
integer           cycle;
integer           chain;
integer           length;
integer           mismatches;

`include "dut.vh"

// shift clock, 100 MHz
always #5 clock = ~clock;

// every SDFH on the way inverts, so flop k holds the bit shifted in k+1 cycles before, inverted k+1 times
function expected_bit(input integer port, input integer position, input integer cycle);
    expected_bit = pattern[port][cycle - 1 - position] ^ ~position[0];
endfunction

task flop_error(input integer port, input integer position, input integer cycle, input value, input string name);
begin
    if (errors < 20)
        $display("error: chain on scan_in[%0d], flop %0d (%s) holds %b after shift %0d, expected %b",
            port, position, name, value, cycle, expected_bit(port, position, cycle));
    errors = errors + 1;
end
endtask

initial begin
    for (port = 0; port < PORTS; port = port + 1)
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
            pattern[port][cycle] = $random(seed);

    // sample before the next bit goes in, so each chain sees one active edge per bit
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        @(posedge clock);
        #2;
        for (port = 0; port < PORTS; port = port + 1)
            observed[port][cycle] = scan_out[port];
        if (cycle >= CYCLES - PEEKS)
            check_flops(cycle);
        #1;
        for (port = 0; port < PORTS; port = port + 1)
            scan_in[port] = pattern[port][cycle];
    end

    // each scan_out gives the pattern back after the chain's length
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        port = chain_port[chain];
        length = chain_length[chain];
        if (length > LIMIT) begin
            $display("error: chain on scan_in[%0d] holds %0d flops, over the limit of %0d", port, length, LIMIT);
            errors = errors + 1;
        end
        mismatches = 0;
        for (cycle = length; cycle < CYCLES; cycle = cycle + 1) begin
            if (observed[port][cycle] !== (pattern[port][cycle - length] ^ length[0])) begin
                if (mismatches == 0)
                    $display("error: scan_out[%0d] gives %b after shift %0d, expected %b from %0d shifts before",
                        port, observed[port][cycle], cycle, pattern[port][cycle - length] ^ length[0], length);
                mismatches = mismatches + 1;
            end
        end
        if (mismatches > 0) begin
            $display("error: scan_out[%0d] differs in %0d of %0d bits", port, mismatches, CYCLES - length);
            errors = errors + 1;
        end
    end

    if (errors == 0)
        $display("scan_shift %s: PASS, %0d chains, %0d flops, lengths %s", LEVEL, CHAINS, FLOPS, LENGTHS);
    else
        $display("scan_shift %s: FAIL, %0d chains, %0d flops, lengths %s, %0d errors",
            LEVEL, CHAINS, FLOPS, LENGTHS, errors);
    $finish;
end

endmodule
