// Lane count of the design under the bench

// Sign-off's bench takes the design at its own parameters, so the runs at other lane counts
// set the design's LANES from this second top, to the bench's own value.
module dde_tb_lanes #(
    parameter int LANES = 8
);
  defparam dde_tb.dut.LANES = LANES;
endmodule
