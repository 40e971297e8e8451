// Coefficient bank: one SRAM and the read registers at its pins.
module pfb_coef_bank #(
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
  input  logic        access,           // port 0 serves the register block

  // READ REGISTERS
  output logic [31:0] word0,
  output logic [31:0] word1,
  output logic [31:0] access_word
);

  logic [31:0] macro_data0;
  logic [31:0] macro_data1;
  logic        read_done0;
  logic        read_done1;

  // Port 1 reads the word above the even word of port 0, so its address bit 0 is always one.
  pfb_sram #(
    .READ_PORT (READ_PORT),
    .USED1     (8'hFE),
    .FIXED1    (8'h01)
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
    word0 <= macro_data0;
  end

  // REGISTER ACCESS READ-BACK
  // The word read for the register block is copied here, inside the filter rows, because the way
  // to the register block takes a whole cycle. The copy has no reset and holds until the next access.
  logic [2:0] access_delay;
  logic       access_clk;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      access_delay <= 3'd0;
    end else begin
      access_delay <= {access_delay[1:0], access && select0 && !write0};
    end
  end

  pfb_clock_gate u_access_gate (
    .clk       (clk_core),
    .enable    (access_delay[2]),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_word <= word0;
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
      word1 <= macro_data1;
    end
  end else begin : g_no_port1
    assign word1 = 32'd0;
  end

endmodule
