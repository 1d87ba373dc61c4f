module xtp_reset_sync (
    input  clk,
    input  reset_in_n,
    output port_rst_n,
    output logic_rst_n
);

reg logic_rst_q;

// assertion and release both pass the synchronizer
xtp_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (port_rst_n)
);

// the rest of the domain follows one cycle after the port registers
always @(posedge clk) begin
    logic_rst_q <= port_rst_n;
end

assign logic_rst_n = logic_rst_q;

endmodule
