// Stride permutation: frame buffer of branch outputs and the FFT send port.
module pfb_stride_permutation #(
  parameter int L = 16,
  parameter int PHASE_BITS = 2
) (
  input  logic                           clk_core,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // FRAME STARTS
  input  logic                           frame_start,
  input  logic                           frame_half,
  output logic [1:0]                     half_free,

  // LANE RESULTS
  input  logic [L-1:0]                   lane_valid,
  input  logic [L-1:0]                   lane_half,
  input  logic [L-1:0][PHASE_BITS-1:0]   lane_phase,
  input  logic [L-1:0][35:0]             lane_result,

  // FFT SEND
  output logic                           fft_tx_valid,
  output logic                           fft_tx_last,
  output logic [35:0]                    fft_tx_a,
  output logic [35:0]                    fft_tx_b,
  input  logic                           fft_tx_ready
);

  localparam int PHASES = 64 / L;

  // FRAME BUFFER
  // Entry k of either half is loaded only by lane k mod L, so each entry is a gated register without a mux.
  logic [35:0] stored [2][64];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar entry = 0; entry < 64; entry++) begin : g_entry
      localparam int LANE = entry % L;
      localparam int PHASE = entry / L;

      logic        load;
      logic        entry_clk;
      logic [35:0] value;

      assign load = lane_valid[LANE] && (lane_half[LANE] == 1'(half)) && (lane_phase[LANE] == PHASE_BITS'(PHASE));

      pfb_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= lane_result[LANE];
      end

      assign stored[half][entry] = value;
    end
  end

  // HALF STATE
  logic [1:0] reserved;
  logic [1:0] complete;
  logic       send_half;
  logic [4:0] pair;
  logic       read_take;
  logic       half_done;

  assign half_free = ~reserved;

  assign half_done = read_take && (pair == 5'd31);

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      reserved <= 2'b00;
      complete <= 2'b00;
      send_half <= 1'b0;
      pair <= 5'd0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (frame_start && (frame_half == 1'(half))) begin
          reserved[half] <= 1'b1;
        end else if (half_done && (send_half == 1'(half))) begin
          reserved[half] <= 1'b0;
        end
        if (lane_valid[0] && (lane_half[0] == 1'(half)) && (lane_phase[0] == PHASE_BITS'(PHASES - 1))) begin
          complete[half] <= 1'b1;
        end else if (half_done && (send_half == 1'(half))) begin
          complete[half] <= 1'b0;
        end
      end
      if (read_take) begin
        pair <= pair + 5'd1;
      end
      if (half_done) begin
        send_half <= !send_half;
      end
    end
  end

  // READ MUX
  // An odd frame always sits in half 1, so the half-frame shift is folded into the mux select.
  logic        read_valid;
  logic        read_last;
  logic [35:0] read_a;
  logic [35:0] read_b;
  logic        skid_valid;
  logic        read_load;

  assign read_load = !read_valid || !skid_valid;
  assign read_take = read_load && complete[send_half];

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else if (read_load) begin
      read_valid <= complete[send_half];
      read_last <= (pair == 5'd31);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_take) begin
      read_a <= send_half ? stored[1][{1'b1, pair}] : stored[0][{1'b0, pair}];
      read_b <= send_half ? stored[1][{1'b0, pair}] : stored[0][{1'b1, pair}];
    end
  end

  // OUTPUT STAGE AND SKID
  // The skid copies every forwarded pair, so fft_tx_ready only decides whether the copy is kept.
  logic        output_free;
  logic        skid_last;
  logic [35:0] skid_a;
  logic [35:0] skid_b;
  logic        forward;

  assign output_free = !fft_tx_valid || fft_tx_ready;
  assign forward = read_valid && !skid_valid;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      fft_tx_valid <= 1'b0;
      fft_tx_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      fft_tx_valid <= skid_valid || forward;
      fft_tx_last <= skid_valid ? skid_last : read_last;
      skid_valid <= 1'b0;
    end else if (forward) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free) begin
      fft_tx_a <= skid_valid ? skid_a : read_a;
      fft_tx_b <= skid_valid ? skid_b : read_b;
    end
    if (forward) begin
      skid_last <= read_last;
      skid_a <= read_a;
      skid_b <= read_b;
    end
  end

endmodule
