// Deliberately broken top for the four-state check: chn_valid is never driven.
module impatiens_pfb #(
  parameter int L = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        fft_tx_valid,
  output logic        fft_tx_last,
  output logic [35:0] fft_tx_a,
  output logic [35:0] fft_tx_b,
  input  logic        fft_tx_ready,
  input  logic        fft_rx_valid,
  input  logic        fft_rx_last,
  input  logic [31:0] fft_rx_a,
  input  logic [31:0] fft_rx_b,
  output logic        fft_rx_ready,
  output logic        chn_valid,
  output logic [5:0]  chn_index,
  output logic [31:0] chn_data,
  input  logic        chn_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  assign smp_ready = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign fft_tx_valid = 1'b0;
  assign fft_tx_last = 1'b0;
  assign fft_tx_a = '0;
  assign fft_tx_b = '0;
  assign fft_rx_ready = 1'b0;
  assign chn_index = '0;
  assign chn_data = '0;
  assign scan_out = '0;

endmodule
