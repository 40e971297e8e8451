// SRAM macro with its input registers and address pin drivers.
module pfb_sram #(
  parameter bit         READ_PORT = 1'b1,
  parameter bit         READ0 = 1'b1,         // port 0 also reads
  parameter logic [7:0] USED0 = 8'hFF,        // address bits that change, the others are zero
  parameter logic [7:0] USED1 = 8'hFF,
  parameter logic [7:0] FIXED1 = 8'h00        // values of the port 1 address bits that never change
) (
  input  logic        clk,
  input  logic        reset_n,

  // PORT 0, READ AND WRITE
  input  logic        select0,
  input  logic        write0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,  // one cycle after select0
  output logic [31:0] read_data0,
  output logic        read_done0,

  // PORT 1, READ
  input  logic        select1,
  input  logic [7:0]  address1,
  output logic [31:0] read_data1,
  output logic        read_done1
);

  // PORT 0 REGISTERS
  logic       chip_select0_n;
  logic       write_enable0_n;
  logic [7:0] macro_address0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chip_select0_n <= 1'b1;
      write_enable0_n <= 1'b1;
    end else begin
      chip_select0_n <= !select0;
      write_enable0_n <= !(select0 && write0);
    end
  end

  if (READ0) begin : g_read0
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_done0 <= 1'b0;
      end else begin
        read_done0 <= !chip_select0_n && write_enable0_n;
      end
    end
  end else begin : g_write_only0
    assign read_done0 = 1'b0;
  end

  // The register holds the inverted address so that each pin gets its own strong inverter.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_address0
    if (USED0[bit_index]) begin : g_used
      logic address_n;

      always_ff @(posedge clk) begin
        address_n <= !address0[bit_index];
      end

      sky130_fd_sc_hd__inv_16 u_driver (
        .A (address_n),
        .Y (macro_address0[bit_index])
      );
    end else begin : g_fixed
      assign macro_address0[bit_index] = 1'b0;
    end
  end

  // PORT 1 REGISTERS
  logic       chip_select1_n;
  logic [7:0] macro_address1;

  if (READ_PORT) begin : g_port1

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        chip_select1_n <= 1'b1;
        read_done1 <= 1'b0;
      end else begin
        chip_select1_n <= !select1;
        read_done1 <= !chip_select1_n;
      end
    end

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_address1
      if (USED1[bit_index]) begin : g_used
        logic address_n;

        always_ff @(posedge clk) begin
          address_n <= !address1[bit_index];
        end

        sky130_fd_sc_hd__inv_16 u_driver (
          .A (address_n),
          .Y (macro_address1[bit_index])
        );
      end else begin : g_fixed
        assign macro_address1[bit_index] = FIXED1[bit_index];
      end
    end
  end else begin : g_no_port1
    assign chip_select1_n = 1'b1;
    assign macro_address1 = 8'd0;
    assign read_done1 = 1'b0;
  end

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (chip_select0_n),
    .web0   (write_enable0_n),
    .wmask0 (4'hF),
    .addr0  (macro_address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clk),
    .csb1   (chip_select1_n),
    .addr1  (macro_address1),
    .dout1  (read_data1)
  );

endmodule
