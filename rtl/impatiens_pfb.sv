// Polyphase channelizer lane-exchange unit.
module impatiens_pfb #(
  parameter int L = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // SAMPLES
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // FFT SEND
  output logic        fft_tx_valid,
  output logic        fft_tx_last,
  output logic [35:0] fft_tx_a,
  output logic [35:0] fft_tx_b,
  input  logic        fft_tx_ready,

  // FFT RETURN
  input  logic        fft_rx_valid,
  input  logic        fft_rx_last,
  input  logic [31:0] fft_rx_a,
  input  logic [31:0] fft_rx_b,
  output logic        fft_rx_ready,

  // CHANNEL OUTPUT
  output logic        chn_valid,
  output logic [5:0]  chn_index,
  output logic [31:0] chn_data,
  input  logic        chn_ready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int PHASE_BITS = (L == 16) ? 2 : 3;
  localparam bit UPPER_LANES = (L == 16);
  localparam int NEWEST_BANK = 7;

  function automatic int delay_bank(input int lane);
    return (NEWEST_BANK - lane) & 7;
  endfunction

  function automatic int coef_bank(input int lane);
    return (lane >> 1) & 3;
  endfunction

  // Chains are stitched after placement.
  assign scan_out = 17'd0;

  // RESETS
  logic core_reset_n;
  logic core_reset_caught_n;
  logic core_reset_reg_n;
  logic register_reset_n;

  // The register domain sees the core reset through a reset synchronizer and a plain synchronizer,
  // so that its assertion changes no clk_reg register between edges. The core reset is asserted
  // with the first and released after the second, so a CTRL write that is acknowledged without
  // waiting always finds the core in reset.
  pfb_reset_synchronizer u_core_reset_catch (
    .clk         (clk_reg),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_caught_n)
  );

  pfb_synchronizer #(
    .USE_RESET (1'b0)
  ) u_core_reset_reg_sync (
    .clk      (clk_reg),
    .reset_n  (1'b1),
    .data_in  (core_reset_caught_n),
    .data_out (core_reset_reg_n)
  );

  pfb_reset_synchronizer u_core_reset (
    .clk         (clk_core),
    .reset_n_in  (core_reset_caught_n && (core_reset_reg_n || test_mode)),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  pfb_reset_synchronizer u_register_reset (
    .clk         (clk_reg),
    .reset_n_in  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_n_out (register_reset_n)
  );

  // REGISTER BLOCK
  logic             enable;
  logic             coefficient_set;
  logic             drop_clear;
  logic             control_loaded;
  logic             sweep_done;
  logic             rx_drop;
  logic             access_pending;
  logic [9:0]       access_address;
  logic             access_write;
  logic [31:0]      access_data;
  logic             access_grant;
  logic [3:0][31:0] coef_word0;
  logic [3:0][31:0] coef_word1;
  logic [3:0][31:0] access_word;

  pfb_register_block u_registers (
    .clk_reg          (clk_reg),
    .register_reset_n (register_reset_n),
    .core_reset_reg_n (core_reset_reg_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .core_ready       (sweep_done),
    .rx_drop          (rx_drop),
    .enable           (enable),
    .coefficient_set  (coefficient_set),
    .drop_clear       (drop_clear),
    .control_loaded   (control_loaded),
    .access_pending   (access_pending),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_data      (access_data),
    .access_grant     (access_grant),
    .access_word      (access_word)
  );

  // INPUT COMMUTATOR
  logic             staged;
  logic             slot_write;
  logic [1:0]       slot;
  logic [7:0][31:0] slot_data;

  pfb_input_commutator u_input (
    .clk_core   (clk_core),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_ready  (smp_ready),
    .sweep_done (sweep_done),
    .slot_write (slot_write),
    .slot       (slot),
    .staged     (staged),
    .slot_data  (slot_data)
  );

  // SEQUENCER
  logic                  frame_start;
  logic                  frame_half;
  logic [1:0]            half_free;
  logic                  delay_select0;
  logic                  delay_write0;
  logic [7:0]            delay_address0;
  logic                  delay_select1;
  logic [7:0]            delay_address1;
  logic [3:0]            coef_select0;
  logic                  coef_write0;
  logic [7:0]            coef_address0;
  logic [31:0]           coef_write_data;
  logic                  coef_select1;
  logic [7:0]            coef_address1;
  logic                  read_load;
  logic                  lane_valid;
  logic                  lane_first;
  logic                  lane_last;
  logic                  lane_half;
  logic [PHASE_BITS-1:0] lane_phase;

  pfb_sequencer #(
    .L          (L),
    .PHASE_BITS (PHASE_BITS)
  ) u_sequencer (
    .clk_core        (clk_core),
    .reset_n         (core_reset_n),
    .staged          (staged),
    .half_free       (half_free),
    .enable          (enable),
    .coefficient_set (coefficient_set),
    .sweep_done      (sweep_done),
    .frame_start     (frame_start),
    .frame_half      (frame_half),
    .access_pending  (access_pending),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_data     (access_data),
    .access_grant    (access_grant),
    .delay_select0   (delay_select0),
    .delay_write0    (delay_write0),
    .delay_address0  (delay_address0),
    .delay_select1   (delay_select1),
    .delay_address1  (delay_address1),
    .slot_write      (slot_write),
    .slot            (slot),
    .coef_select0    (coef_select0),
    .coef_write0     (coef_write0),
    .coef_address0   (coef_address0),
    .coef_write_data (coef_write_data),
    .coef_select1    (coef_select1),
    .coef_address1   (coef_address1),
    .read_load       (read_load),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_half       (lane_half),
    .lane_phase      (lane_phase)
  );

  // DELAY-LINE BANKS
  logic [7:0][31:0] delay_sample0;
  logic [7:0][31:0] delay_sample1;

  for (genvar bank = 0; bank < 8; bank++) begin : g_delay
    pfb_delay_bank #(
      .READ_PORT (UPPER_LANES)
    ) u_bank (
      .clk_core    (clk_core),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .select0     (delay_select0),
      .write0      (delay_write0),
      .address0    (delay_address0),
      .write_data0 (slot_data[bank]),
      .select1     (delay_select1),
      .address1    (delay_address1),
      .sample0     (delay_sample0[bank]),
      .sample1     (delay_sample1[bank])
    );
  end

  // COEFFICIENT BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_coef
    pfb_coef_bank #(
      .READ_PORT (UPPER_LANES)
    ) u_bank (
      .clk_core    (clk_core),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .select0     (coef_select0[bank]),
      .write0      (coef_write0),
      .address0    (coef_address0),
      .write_data0 (coef_write_data),
      .select1     (coef_select1),
      .address1    (coef_address1),
      .access      (access_grant),
      .word0       (coef_word0[bank]),
      .word1       (coef_word1[bank]),
      .access_word (access_word[bank])
    );
  end

  // FILTER LANES
  logic [L-1:0]                 lane_accumulate;
  logic [L-1:0]                 result_valid;
  logic [L-1:0]                 result_half;
  logic [L-1:0][PHASE_BITS-1:0] result_phase;
  logic [L-1:0][35:0]           result;

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    localparam int SAMPLE_BANK = delay_bank(lane);
    localparam int TAP_BANK = coef_bank(lane);

    logic [31:0] sample;
    logic [31:0] tap_word;

    if (lane < 8) begin : g_port0
      assign sample = delay_sample0[SAMPLE_BANK];
      assign tap_word = coef_word0[TAP_BANK];
    end else begin : g_port1
      assign sample = delay_sample1[SAMPLE_BANK];
      assign tap_word = coef_word1[TAP_BANK];
    end

    pfb_filter_lane #(
      .PHASE_BITS (PHASE_BITS)
    ) u_lane (
      .clk_core     (clk_core),
      .reset_n      (core_reset_n),
      .scan_en      (scan_en),
      .sample       (sample),
      .tap          ((lane % 2 == 1) ? tap_word[31:16] : tap_word[15:0]),
      .tap_valid    (lane_valid),
      .tap_first    (lane_first),
      .tap_last     (lane_last),
      .frame_half   (lane_half),
      .phase        (lane_phase),
      .accumulate   (lane_accumulate[lane]),
      .result_valid (result_valid[lane]),
      .result_half  (result_half[lane]),
      .result_phase (result_phase[lane]),
      .result       (result[lane])
    );
  end

  // STRIDE PERMUTATION
  pfb_stride_permutation #(
    .L          (L),
    .PHASE_BITS (PHASE_BITS)
  ) u_permutation (
    .clk_core     (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .frame_half   (frame_half),
    .half_free    (half_free),
    .lane_valid   (result_valid),
    .lane_half    (result_half),
    .lane_phase   (result_phase),
    .lane_result  (result),
    .fft_tx_valid (fft_tx_valid),
    .fft_tx_last  (fft_tx_last),
    .fft_tx_a     (fft_tx_a),
    .fft_tx_b     (fft_tx_b),
    .fft_tx_ready (fft_tx_ready)
  );

  // REVERSE COMMUTATOR
  pfb_reverse_commutator u_reverse (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .drop_clear     (drop_clear),
    .control_loaded (control_loaded),
    .rx_drop        (rx_drop),
    .fft_rx_valid   (fft_rx_valid),
    .fft_rx_last    (fft_rx_last),
    .fft_rx_a       (fft_rx_a),
    .fft_rx_b       (fft_rx_b),
    .fft_rx_ready   (fft_rx_ready),
    .chn_valid      (chn_valid),
    .chn_index      (chn_index),
    .chn_data       (chn_data),
    .chn_ready      (chn_ready)
  );

  // READ ADDRESS TO ACCUMULATOR UPDATE
  // Each accumulator update must come at most UPDATE_LIMIT cycles after the load of its read address.
  localparam int UPDATE_LIMIT = 8;

  logic [UPDATE_LIMIT-1:1] pending_reads;
  logic [UPDATE_LIMIT-1:0] read_ages;
  logic [UPDATE_LIMIT-1:0] unmatched_reads;
  logic                    matched;

  assign read_ages = {pending_reads, read_load};

  always_comb begin
    unmatched_reads = read_ages;
    matched = 1'b0;
    for (int age = UPDATE_LIMIT - 1; age >= 0; age--) begin
      if (lane_accumulate[0] && !matched && read_ages[age]) begin
        unmatched_reads[age] = 1'b0;
        matched = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending_reads <= '0;
    end else begin
      pending_reads <= unmatched_reads[UPDATE_LIMIT-2:0];
      // Unknown values before the first reset edge are not judged.
      assert ($isunknown({read_ages, lane_accumulate}) || !lane_accumulate[0] || matched)
        else $error("accumulator update without a read address load");
      assert ($isunknown(unmatched_reads) || !unmatched_reads[UPDATE_LIMIT-1])
        else $error("read address load not followed by an update within %0d cycles", UPDATE_LIMIT);
      assert ($isunknown(lane_accumulate) || (lane_accumulate == '0) || (lane_accumulate == '1))
        else $error("lanes out of step");
    end
  end

endmodule
