module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

reg     [127:0] memory [0:255];
integer         word;

// a write leaves rd_out unknown until the next read
always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (we_in === 1'bx || ^addr_in === 1'bx))) begin
        for (word = 0; word < 256; word = word + 1)
            memory[word] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
    end else if (ce_in && we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
    end else if (ce_in) begin
        rd_out <= memory[addr_in];
    end
end

endmodule
