module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

reg     [63:0] memory [0:127];
integer        word;

// write port
always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
        for (word = 0; word < 128; word = word + 1)
            memory[word] <= {64{1'bx}};
    end else if (wen_in) begin
        memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
end

// read port
// the collision test samples the write pins at the read edge, so it holds
// only while rclk and wclk are one clock
always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in && ^raddr_in === 1'bx))
        rdata_out <= {64{1'bx}};
    else if (ren_in && wen_in && waddr_in == raddr_in)
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    else if (ren_in)
        rdata_out <= memory[raddr_in];
end

endmodule
