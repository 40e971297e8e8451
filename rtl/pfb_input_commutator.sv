// Input commutator: sample port, staging buffers and slot write data.
module pfb_input_commutator (
  input  logic             clk_core,
  input  logic             reset_n,
  input  logic             scan_en,

  // SAMPLE PORT
  input  logic             smp_valid,
  input  logic [31:0]      smp_data,
  output logic             smp_ready,

  // SEQUENCER
  input  logic             sweep_done,
  input  logic             slot_write,
  input  logic [1:0]       slot,
  output logic             staged,

  // DELAY-LINE WRITE DATA, ONE WORD PER BANK
  output logic [7:0][31:0] slot_data
);

  // PIN REGISTERS
  logic        valid_in;
  logic [31:0] data_in;
  logic        ready_out;
  logic        take;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      valid_in <= 1'b0;
      ready_out <= 1'b0;
    end else begin
      valid_in <= smp_valid;
      ready_out <= smp_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    data_in <= smp_data;
  end

  assign take = valid_in && ready_out;

  // STAGING BUFFERS
  logic [5:0]  write_position;
  logic [31:0] stage [2][32];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar position = 0; position < 32; position++) begin : g_position
      logic        load;
      logic        position_clk;
      logic [31:0] value;

      assign load = take && (write_position == 6'(32 * buffer + position));

      pfb_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
      );

      always_ff @(posedge position_clk) begin
        value <= data_in;
      end

      assign stage[buffer][position] = value;
    end
  end

  // BUFFER STATE
  logic [1:0] full;
  logic       read_buffer;
  logic       release_buffer;
  logic [6:0] count;
  logic [6:0] count_next;

  assign release_buffer = slot_write && (slot == 2'd3);
  assign staged = full[read_buffer];
  assign count_next = count + 7'(take) - (release_buffer ? 7'd32 : 7'd0);

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      write_position <= 6'd0;
      full <= 2'b00;
      read_buffer <= 1'b0;
      count <= 7'd0;
      smp_ready <= 1'b0;
    end else begin
      if (take) begin
        write_position <= write_position + 6'd1;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (take && (write_position == 6'(32 * buffer + 31))) begin
          full[buffer] <= 1'b1;
        end else if (release_buffer && (read_buffer == 1'(buffer))) begin
          full[buffer] <= 1'b0;
        end
      end
      if (release_buffer) begin
        read_buffer <= !read_buffer;
      end
      count <= count_next;
      // A sample may still arrive at this edge while smp_ready is high, so one place is kept for it.
      smp_ready <= sweep_done && ((count_next + 7'(smp_ready)) < 7'd64);
    end
  end

  // SLOT WRITE DATA
  // Reset to zero, which the clear sweep writes before the first slot.
  logic slot_clk;

  pfb_clock_gate u_slot_gate (
    .clk       (clk_core),
    .enable    (slot_write),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_data <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        slot_data[bank] <= stage[read_buffer][{slot, 3'(bank)}];
      end
    end
  end

endmodule
