module xtp_top_register_front (
    input         pclk,
    input         port_rst_n,
    input         logic_rst_n,

    input         reg_req,
    input         reg_wr,
    input  [7:0]  reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,
    output        reg_irq,

    output        request_level,
    output        request_write,
    output [7:0]  request_addr,
    output [31:0] request_wdata,
    input         acknowledge_level,
    input         core_ready_level,
    input  [31:0] response_data,
    input         irq_level
);

// core levels
wire acknowledge_seen;
wire ready_seen;
wire irq_seen;

xtp_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
);

xtp_sync u_ready_sync (
    .clk (pclk),
    .d   (core_ready_level),
    .q   (ready_seen)
);

xtp_sync u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_seen)
);

reg         req_q;
reg         write_q;
reg  [7:0]  addr_q;
reg  [31:0] wdata_q;
reg         request_q;
reg         ack_q;
reg  [31:0] rdata_q;
reg         irq_q;
reg         armed_q;

// port registers, held while the request level is up
always @(posedge pclk) begin
    req_q <= reg_req;
    if (!request_q) begin
        write_q <= reg_wr;
        addr_q <= reg_addr;
        wdata_q <= reg_wdata;
    end
end

// a request held high through a reset is the access that the reset cut off,
// so it is ignored until reg_req has been seen low once
// the flag clears only in the first reset cycle, because a new request may
// rise while the synchronized reset is still low
always @(posedge pclk) begin
    if (!port_rst_n & logic_rst_n)
        armed_q <= 1'b0;
    else if (!req_q)
        armed_q <= 1'b1;
end

wire access_start = armed_q & req_q & ~request_q & ~ack_q & ready_seen & ~acknowledge_seen;

// four-phase handshake
always @(posedge pclk) begin
    if (!logic_rst_n) begin
        request_q <= 1'b0;
    end else if (access_start) begin
        request_q <= 1'b1;
    end else if (request_q & (acknowledge_seen | ~ready_seen)) begin
        request_q <= 1'b0;
    end
end

always @(posedge pclk) begin
    if (!port_rst_n) begin
        ack_q <= 1'b0;
    end else if (request_q & (acknowledge_seen | ~ready_seen)) begin
        ack_q <= req_q;
    end else if (!req_q) begin
        ack_q <= 1'b0;
    end
end

// a core reset during the access completes it with zero data
always @(posedge pclk) begin
    if (request_q & acknowledge_seen)
        rdata_q <= response_data;
    else if (request_q & ~ready_seen)
        rdata_q <= 32'd0;
end

always @(posedge pclk) begin
    if (!port_rst_n)
        irq_q <= 1'b0;
    else
        irq_q <= irq_seen;
end

assign reg_ack = ack_q;
assign reg_rdata = rdata_q;
assign reg_irq = irq_q;
assign request_level = request_q;
assign request_write = write_q;
assign request_addr = addr_q;
assign request_wdata = wdata_q;

endmodule
