// Sequencer: frame starts, the tap schedule and the memory addresses.
module pfb_sequencer #(
  parameter int L = 16,
  parameter int PHASE_BITS = 2
) (
  input  logic                  clk_core,
  input  logic                  reset_n,

  // FRAME START CONDITIONS
  input  logic                  staged,
  input  logic [1:0]            half_free,
  input  logic                  enable,
  input  logic                  coefficient_set,
  output logic                  sweep_done,
  output logic                  frame_start,
  output logic                  frame_half,

  // COEFFICIENT ACCESS, HELD BY THE REGISTER BLOCK
  input  logic                  access_pending,
  input  logic [9:0]            access_address,
  input  logic                  access_write,
  input  logic [31:0]           access_data,
  output logic                  access_grant,

  // DELAY-LINE BANKS
  output logic                  delay_select0,
  output logic                  delay_write0,
  output logic [7:0]            delay_address0,
  output logic                  delay_select1,
  output logic [7:0]            delay_address1,
  output logic                  slot_write,
  output logic [1:0]            slot,

  // COEFFICIENT BANKS
  output logic [3:0]            coef_select0,
  output logic                  coef_write0,
  output logic [7:0]            coef_address0,
  output logic [31:0]           coef_write_data,
  output logic                  coef_select1,
  output logic [7:0]            coef_address1,

  // LANES
  output logic                  read_load,
  output logic                  lane_valid,
  output logic                  lane_first,
  output logic                  lane_last,
  output logic                  lane_half,
  output logic [PHASE_BITS-1:0] lane_phase
);

  localparam int PHASES = 64 / L;
  localparam int PHASE_STEP = L / 8;
  localparam bit UPPER_LANES = (L == 16);

  // CLEAR SWEEP
  logic       sweeping;
  logic [7:0] sweep_word;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      sweep_done <= 1'b0;
      sweep_word <= 8'd0;
    end else if (sweeping) begin
      sweep_word <= sweep_word + 8'd1;
      if (sweep_word == 8'd255) begin
        sweep_done <= 1'b1;
      end
    end
  end

  assign sweeping = !sweep_done;

  // SCHEDULE
  logic                  running;
  logic                  in_slots;
  logic [1:0]            slot_count;
  logic [3:0]            tap;
  logic [PHASE_BITS-1:0] phase;
  logic [5:0]            frame;           // newest sample of the frame is 32 * frame + 31
  logic                  frame_set;
  logic                  compute;
  logic                  last_cycle;
  logic                  start;

  assign compute = running && !in_slots;
  assign start = !sweeping && enable && staged && half_free[!frame[0]] && (!running || last_cycle);

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      in_slots <= 1'b0;
      slot_count <= 2'd0;
      tap <= 4'd0;
      phase <= '0;
      frame <= 6'h3F;
      frame_set <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      in_slots <= 1'b1;
      slot_count <= 2'd0;
      tap <= 4'd0;
      phase <= '0;
      frame <= frame + 6'd1;
      frame_set <= coefficient_set;
    end else if (in_slots) begin
      slot_count <= slot_count + 2'd1;
      if (slot_count == 2'd3) begin
        in_slots <= 1'b0;
      end
    end else if (running) begin
      tap <= tap + 4'd1;
      if (tap == 4'd15) begin
        phase <= phase + PHASE_BITS'(1);
      end
      if (last_cycle) begin
        running <= 1'b0;
      end
    end
  end

  // The last compute cycle is decoded one cycle ahead, since a frame never stalls.
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      last_cycle <= 1'b0;
    end else begin
      last_cycle <= compute && (tap == 4'd14) && (phase == PHASE_BITS'(PHASES - 1));
    end
  end

  // ADDRESSES
  logic [7:0] delay_word;
  logic [6:0] coef_word;
  logic       grant;

  assign delay_word = {frame, 2'b11} - 8'(PHASE_STEP * phase) - {1'b0, tap, 3'b000};
  assign coef_word = 7'(PHASE_STEP * phase) + {tap, 3'b000};

  // The coefficient port serves the register block in every cycle without lane reads.
  assign grant = access_pending && !access_grant && !compute;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      delay_select0 <= 1'b0;
      delay_write0 <= 1'b0;
      slot_write <= 1'b0;
      coef_select0 <= 4'd0;
      coef_write0 <= 1'b0;
      access_grant <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      delay_select0 <= sweeping || running;
      delay_write0 <= sweeping || in_slots;
      slot_write <= in_slots;
      coef_select0 <= compute ? 4'hF : (grant ? (4'd1 << access_address[1:0]) : 4'd0);
      coef_write0 <= grant && access_write;
      access_grant <= grant;
      frame_start <= start;
    end
  end

  always_ff @(posedge clk_core) begin
    delay_address0 <= sweeping ? sweep_word : (in_slots ? {frame, slot_count} : delay_word);
    slot <= slot_count;
    coef_address0 <= grant ? {access_address[9], access_address[8:2]} : {frame_set, coef_word};
    if (grant) begin
      coef_write_data <= access_data;
    end
  end

  // PORT 1, LANES 8 TO 15
  // At L = 16 port 0 reads an odd delay-line word and an even coefficient word, so bit 0 of the
  // port 1 addresses never changes.
  if (UPPER_LANES) begin : g_port1
    logic [7:1] delay_word1;
    logic [7:1] coef_word1;

    always_ff @(posedge clk_core) begin
      delay_word1 <= delay_word[7:1];
      coef_word1 <= {frame_set, coef_word[6:1]};
    end

    assign delay_select1 = read_load;
    assign coef_select1 = read_load;
    assign delay_address1 = {delay_word1, 1'b0};
    assign coef_address1 = {coef_word1, 1'b1};
  end else begin : g_no_port1
    assign delay_select1 = 1'b0;
    assign coef_select1 = 1'b0;
    assign delay_address1 = 8'd0;
    assign coef_address1 = 8'd0;
  end

  // LANE CONTROL, DELAYED TO THE READ REGISTERS
  logic [3:0]                 valid_delay;
  logic [3:0]                 first_delay;
  logic [3:0]                 last_delay;
  logic [3:0]                 half_delay;
  logic [3:0][PHASE_BITS-1:0] phase_delay;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= 4'd0;
    end else begin
      valid_delay <= {valid_delay[2:0], compute};
    end
  end

  always_ff @(posedge clk_core) begin
    first_delay <= {first_delay[2:0], tap == 4'd0};
    last_delay <= {last_delay[2:0], tap == 4'd15};
    half_delay <= {half_delay[2:0], frame[0]};
    phase_delay <= {phase_delay[2:0], phase};
  end

  // Frames alternate halves, so a starting frame takes the half that the frame before did not.
  assign frame_half = !half_delay[0];
  assign read_load = valid_delay[0];
  assign lane_valid = valid_delay[3];
  assign lane_first = first_delay[3];
  assign lane_last = last_delay[3];
  assign lane_half = half_delay[3];
  assign lane_phase = phase_delay[3];

endmodule
