module xtp_sram_128x64 (
    input         clk,
    input         read_enable,
    input  [6:0]  read_addr,
    output [63:0] read_data,
    input         write_enable,
    input  [6:0]  write_addr,
    input  [63:0] write_data
);

fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
);

endmodule
