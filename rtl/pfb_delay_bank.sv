// Delay-line bank: one SRAM and the read registers at its pins.
module pfb_delay_bank #(
  parameter bit READ_PORT = 1'b1
) (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        scan_en,

  // ADDRESS REGISTERS OF THE SEQUENCER
  input  logic        select0,
  input  logic        write0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  input  logic        select1,
  input  logic [7:0]  address1,

  // READ REGISTERS
  output logic [31:0] sample0,
  output logic [31:0] sample1
);

  logic [31:0] macro_data0;
  logic [31:0] macro_data1;
  logic        read_done0;
  logic        read_done1;

  // Port 1 reads the word below the odd word of port 0, so its address bit 0 is always zero.
  pfb_sram #(
    .READ_PORT (READ_PORT),
    .USED1     (8'hFE),
    .FIXED1    (8'h00)
  ) u_sram (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .select0     (select0),
    .write0      (write0),
    .address0    (address0),
    .write_data0 (write_data0),
    .read_data0  (macro_data0),
    .read_done0  (read_done0),
    .select1     (select1),
    .address1    (address1),
    .read_data1  (macro_data1),
    .read_done1  (read_done1)
  );

  // PORT 0 READ REGISTER
  logic read_clk0;

  pfb_clock_gate u_read_gate0 (
    .clk       (clk_core),
    .enable    (read_done0),
    .scan_en   (scan_en),
    .gated_clk (read_clk0)
  );

  always_ff @(posedge read_clk0) begin
    sample0 <= macro_data0;
  end

  // PORT 1 READ REGISTER
  if (READ_PORT) begin : g_port1
    logic read_clk1;

    pfb_clock_gate u_read_gate1 (
      .clk       (clk_core),
      .enable    (read_done1),
      .scan_en   (scan_en),
      .gated_clk (read_clk1)
    );

    always_ff @(posedge read_clk1) begin
      sample1 <= macro_data1;
    end
  end else begin : g_no_port1
    assign sample1 = 32'd0;
  end

endmodule
