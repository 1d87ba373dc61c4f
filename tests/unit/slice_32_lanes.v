module slice_32_lanes;

// the slice at the smaller accepted lane count, without an override in the bench
defparam xtp_slice_tb.dut.SOFT_LANES = 32;

endmodule
