module xtp_slice_lane (
    input        slot,
    input        syndrome,
    input  [3:0] llr,
    input  [7:0] state,
    output [7:0] next_state
);

// state byte {index, min2, min1, parity}
wire       sign = llr[3];
wire [2:0] magnitude = llr[2:0];
wire       parity = state[0];
wire [2:0] min1 = state[3:1];
wire [2:0] min2 = state[6:4];
wire       index = state[7];

// slot-0 pass starts the state
wire [7:0] start_state = {1'b0, 3'd7, magnitude, syndrome ^ sign};

// slot-1 pass
wire       below_min1 = magnitude < min1;
wire       below_min2 = magnitude < min2;
wire [2:0] update_min1 = below_min1 ? magnitude : min1;
wire [2:0] update_min2 = below_min1 ? min1 : (below_min2 ? magnitude : min2);
wire       update_index = below_min1 | index;
wire [7:0] update_state = {update_index, update_min2, update_min1, parity ^ sign};

assign next_state = slot ? update_state : start_state;

endmodule
