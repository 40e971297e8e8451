// Two-flop synchronizer for a level from another clock domain.
module pfb_synchronizer #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit USE_RESET = 1'b1   // without it, reset_n is not connected inside
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  if (USE_RESET) begin : g_reset
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        first_stage <= RESET_VALUE;
        second_stage <= RESET_VALUE;
      end else begin
        first_stage <= data_in;
        second_stage <= first_stage;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clk) begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
