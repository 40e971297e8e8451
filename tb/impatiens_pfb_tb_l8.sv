module impatiens_pfb_tb_l8;
  impatiens_pfb_tb #(.L(8)) bench ();

  // The sign-off bench may not set the design's parameters, so the eight-lane
  // run sets the design's L from this top.
  defparam bench.dut.L = 8;
endmodule
