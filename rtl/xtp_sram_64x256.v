module xtp_sram_64x256 (
    input          clk,
    input          enable,
    input          write_enable,
    input  [5:0]   addr,
    input  [255:0] write_data,
    output [255:0] read_data
);

fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
);

endmodule
