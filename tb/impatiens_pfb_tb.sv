module impatiens_pfb_tb #(
  parameter int L = 16
);
  import pfb_model::*;

  localparam int FRAME_CYCLES = 1024 / L + 4;
  localparam int COEF_WAIT_CYCLES = 1024 / L + 8;
  localparam real NEVER = 1.0e18;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_FULL = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_BURSTS = 3;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_TONES = 1;
  localparam int STYLE_IMPULSES = 2;
  localparam int STYLE_FULL_SCALE = 3;
  localparam int STYLE_CONSTANT = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h02;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h03;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_SET = 32'h2;
  localparam logic [31:0] CTRL_DROP_CLEAR = 32'h4;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;
  logic smp_valid;
  logic [31:0] smp_data;
  logic smp_ready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic fft_tx_valid;
  logic fft_tx_last;
  logic [35:0] fft_tx_a;
  logic [35:0] fft_tx_b;
  logic fft_tx_ready;
  logic fft_rx_valid;
  logic fft_rx_last;
  logic [31:0] fft_rx_a;
  logic [31:0] fft_rx_b;
  logic fft_rx_ready;
  logic chn_valid;
  logic [5:0] chn_index;
  logic [31:0] chn_data;
  logic chn_ready;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  impatiens_pfb dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .fft_tx_valid(fft_tx_valid),
    .fft_tx_last(fft_tx_last),
    .fft_tx_a(fft_tx_a),
    .fft_tx_b(fft_tx_b),
    .fft_tx_ready(fft_tx_ready),
    .fft_rx_valid(fft_rx_valid),
    .fft_rx_last(fft_rx_last),
    .fft_rx_a(fft_rx_a),
    .fft_rx_b(fft_rx_b),
    .fft_rx_ready(fft_rx_ready),
    .chn_valid(chn_valid),
    .chn_index(chn_index),
    .chn_data(chn_data),
    .chn_ready(chn_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed;
  real core_period;
  real reg_period;
  real reg_phase;
  real reg_stretch;                     // added to the next low phase of clk_reg
  int errors;
  bit check_data;
  bit resets_acted;
  pfb_reference model;

  // CORE DOMAIN STATE
  longint core_cycle;
  bit core_in_reset;
  int core_reset_request;
  int core_reset_hold;
  bit core_first_cycle;
  bit core_reset_mark;
  bit core_reset_low;
  longint core_release_cycle;
  real core_release_time;
  bit smp_ready_seen;
  bit smp_ready_late;
  longint core_resets;

  // Sample source
  int source_mode;
  int source_percent;
  int withdraw_percent;
  longint source_budget;
  int sample_style;
  logic [31:0] constant_sample;
  int burst_left;
  int gap_left;
  bit offer_valid;
  logic [31:0] offer_data;
  bit smp_pending;
  real frame_last_time [longint];

  // FFT send sink
  int tx_ready_mode;
  int tx_ready_percent;
  bit tx_pending;
  logic [72:0] tx_now;
  logic [72:0] tx_before;
  bit tx_before_valid;
  bit tx_taken;
  longint tx_frame;
  int tx_pair;
  bit tx_stamped;
  logic [PAIRS-1:0][71:0] tx_pairs;
  real frame_first_time [longint];
  longint frame_first_cycle [longint];
  logic [1:0] frame_sets [longint];
  longint frame_start_take [longint];
  longint frame_end_take [longint];
  longint stall_frame;
  int stall_pair;
  int stall_cycles;
  int stall_left;
  longint frames_checked;
  longint frames_since_reset;
  logic [1:0] last_frame_sets;

  // FFT stand-in
  branch_frame_t fft_queue [$];
  longint fft_due [$];
  int fft_latency;
  int fft_capacity;
  int rx_valid_percent;
  bit fft_follows_reset;
  longint fft_frames_returned;
  bit return_active;
  branch_frame_t return_frame;
  int return_pair;
  longint return_number;
  bit return_early;
  bit return_missing;
  bit early_truncates;
  int early_pair;
  longint inject_early_frame;
  longint inject_missing_frame;
  int reset_at_return_pair;
  bit rx_offer;
  bit rx_orphan;
  bit rx_pending;
  logic [64:0] rx_value;

  // Reverse commutator model
  int rx_count;
  bit rx_discarding;
  bin_frame_t rx_bins;
  bin_frame_t channel_expected [$];
  longint rx_drops;
  bit rx_drop_flag;

  // Channel sink
  int chn_ready_mode;
  int chn_ready_percent;
  bit chn_pending;
  logic [37:0] chn_now;
  logic [37:0] chn_before;
  bit chn_before_valid;
  bit chn_taken;
  int chn_next;
  longint channel_frames;

  // REGISTER DOMAIN STATE
  logic [31:0] ctrl_register;
  logic [9:0] coef_addr_register;
  logic [31:0] coef_mirror [1024];
  logic [31:0] coef_image [1024];
  logic [31:0] coef_alternative [int];
  bit coef_written [1024];
  longint register_accesses;
  real longest_coef_wait;
  real longest_other_wait;
  bit reg_in_reset;
  bit read_data_known;
  logic [31:0] last_read_data;
  bit reg_chain;
  bit reg_request_held;
  real reg_release_time;
  real last_reg_rise;

  typedef struct {
    real request;
    real acknowledge;
    logic [2:0] value;
  } control_event_t;
  control_event_t control_log [$];
  int control_floor;

  // RESULTS
  task automatic finish_run();
    $display("summary: test %s, %0d frames sent and checked, %0d channel frames, %0d returned frames dropped, %0d core cycles",
             test_name, frames_checked, channel_frames, rx_drops, core_cycle);
    $display("summary: register accesses %0d, longest COEF_DATA wait %0.1f ns (bound %0.1f ns), longest other wait %0.1f ns",
             register_accesses, longest_coef_wait, coef_bound_ns(), longest_other_wait);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 20) begin
      $display("summary: stopped after %0d errors", errors);
      $display("BENCH FAIL (%0d errors)", errors);
      $finish(0);
    end
  endfunction

  function automatic real coef_bound_ns();
    return 12.0 * reg_period + COEF_WAIT_CYCLES * core_period;
  endfunction

  function automatic real other_bound_ns();
    return 12.0 * reg_period + 8.0 * core_period;
  endfunction

  // smp_ready after rst_core_n rises
  function automatic real core_ready_bound_ns();
    return 4.0 * reg_period + 270.0 * core_period;
  endfunction

  // CLOCKS AND RUN
  initial begin : main
    model = new();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_period = 9.4117;
    void'($value$plusargs("period_ns=%f", core_period));
    reg_period = 25.0;
    reg_phase = 1.3 + 2.17 * (seed % 11);
    reg_stretch = 0.0;
    void'($urandom(seed));
    errors = 0;
    check_data = 1;
    resets_acted = 0;
    initialize_state();

    rst_core_n <= 1'b0;
    rst_reg_n <= 1'b0;
    smp_valid <= 1'b0;
    smp_data <= '0;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    fft_tx_ready <= 1'b0;
    fft_rx_valid <= 1'b0;
    fft_rx_last <= 1'b0;
    fft_rx_a <= '0;
    fft_rx_b <= '0;
    chn_ready <= 1'b0;
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    scan_in <= '0;

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(reg_phase);
        forever begin
          #(reg_period / 2.0 + reg_stretch);
          reg_stretch = 0.0;
          clk_reg = 1'b1;
          #(reg_period / 2.0);
          clk_reg = 1'b0;
        end
      end
      begin
        #(6.0e6);
        fail("watchdog: the run did not finish within 6 ms");
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "coefficients": run_coefficients();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "control_reset": run_control_reset();
      "ctrl_at_resets": run_ctrl_at_resets();
      "register_reset_bound": run_register_reset_bound();
      "fft_return": run_fft_return();
      "frames": run_frames();
      "xcheck": run_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void initialize_state();
    core_cycle = 0;
    core_in_reset = 1;
    core_reset_request = 0;
    core_reset_hold = 8;
    core_first_cycle = 0;
    core_reset_mark = 0;
    core_reset_low = 0;
    core_release_cycle = 0;
    core_release_time = 0.0;
    smp_ready_seen = 0;
    smp_ready_late = 0;
    core_resets = 0;
    source_mode = SOURCE_OFF;
    source_percent = 100;
    withdraw_percent = 0;
    source_budget = 0;
    sample_style = STYLE_RANDOM;
    constant_sample = '0;
    burst_left = 0;
    gap_left = 0;
    offer_valid = 0;
    offer_data = '0;
    smp_pending = 0;
    tx_ready_mode = READY_HIGH;
    tx_ready_percent = 100;
    tx_pending = 0;
    tx_now = '0;
    tx_before = '0;
    tx_before_valid = 0;
    tx_taken = 0;
    tx_frame = 0;
    tx_pair = 0;
    tx_stamped = 0;
    tx_pairs = '0;
    stall_frame = -1;
    stall_pair = 0;
    stall_cycles = 0;
    stall_left = 0;
    frames_checked = 0;
    frames_since_reset = 0;
    last_frame_sets = '0;
    fft_latency = 100;
    fft_capacity = 1000;
    rx_valid_percent = 100;
    fft_follows_reset = 1;
    fft_frames_returned = 0;
    return_active = 0;
    return_frame = '0;
    return_pair = 0;
    return_number = 0;
    return_early = 0;
    return_missing = 0;
    early_truncates = 1;
    early_pair = PAIRS - 2;
    inject_early_frame = -1;
    inject_missing_frame = -1;
    reset_at_return_pair = -1;
    rx_offer = 0;
    rx_orphan = 0;
    rx_pending = 0;
    rx_value = '0;
    rx_count = 0;
    rx_discarding = 0;
    rx_bins = '0;
    rx_drops = 0;
    rx_drop_flag = 0;
    chn_ready_mode = READY_HIGH;
    chn_ready_percent = 100;
    chn_pending = 0;
    chn_now = '0;
    chn_before = '0;
    chn_before_valid = 0;
    chn_taken = 0;
    chn_next = 0;
    channel_frames = 0;
    ctrl_register = '0;
    coef_addr_register = '0;
    foreach (coef_mirror[index]) begin
      coef_mirror[index] = '0;
      coef_image[index] = '0;
      coef_written[index] = 0;
    end
    register_accesses = 0;
    longest_coef_wait = 0.0;
    longest_other_wait = 0.0;
    reg_in_reset = 1;
    read_data_known = 0;
    last_read_data = '0;
    reg_chain = 0;
    reg_request_held = 0;
    reg_release_time = 0.0;
    last_reg_rise = 0.0;
    control_log.delete();
    control_log.push_back('{0.0, 0.0, 3'b000});
    control_floor = 0;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // SAMPLE STIMULUS
  function automatic logic [31:0] make_sample(longint n);
    longint frame;
    int position;
    real phase_one;
    real phase_two;
    int value_i;
    int value_q;
    frame = n / FRAME_SAMPLES;
    position = int'(n % FRAME_SAMPLES);
    case (sample_style)
      STYLE_TONES: begin
        phase_one = 6.283185307 * 0.01234 * n;
        phase_two = 6.283185307 * 0.20713 * n;
        value_i = int'(9000.0 * $cos(phase_one) + 7000.0 * $cos(phase_two)) + int'($urandom % 3001) - 1500;
        value_q = int'(9000.0 * $sin(phase_one) - 7000.0 * $sin(phase_two)) + int'($urandom % 3001) - 1500;
        return {16'(value_i), 16'(value_q)};
      end
      STYLE_IMPULSES: begin
        if (position == int'((5 + 11 * frame) % FRAME_SAMPLES))
          return {16'(12000 + 1500 * (frame % 8)), 16'(-9000 - 700 * (frame % 8))};
        return '0;
      end
      STYLE_FULL_SCALE:
        return {($urandom % 2) ? 16'h7fff : 16'h8000, ($urandom % 2) ? 16'h7fff : 16'h8000};
      STYLE_CONSTANT:
        return constant_sample;
      default:
        return $urandom;
    endcase
  endfunction

  // CORE DOMAIN, DRIVE AND SAMPLE
  // Outputs are sampled and inputs driven at the falling edge, so a transfer
  // is known half a cycle before the rising edge that makes it. The rising
  // edge commits it unless rst_core_n fell in between.
  always @(negedge clk_core) begin
    core_reset_control();
    check_core_outputs();
    drive_source();
    drive_fft_sink();
    drive_fft_return();
    drive_channel_sink();
    core_first_cycle = 0;
  end

  always @(posedge clk_core) begin
    core_cycle++;
    if (rst_core_n === 1'b1 && !core_in_reset) begin
      if (smp_pending)
        take_sample();
      if (tx_pending)
        take_pair();
      if (rx_pending)
        take_return();
      if (chn_pending)
        take_channel();
    end
    smp_pending = 0;
    tx_pending = 0;
    rx_pending = 0;
    chn_pending = 0;
  end

  function automatic void core_reset_control();
    if (core_reset_request > 0 && !core_in_reset) begin
      rst_core_n <= 1'b0;
      core_reset_hold = core_reset_request;
      core_reset_request = 0;
      core_reset_asserted();
    end
    else if (core_in_reset && core_reset_hold > 0) begin
      core_reset_hold--;
      if (core_reset_hold == 0) begin
        rst_core_n <= 1'b1;
        core_reset_released();
        core_first_cycle = 1;
      end
    end
  endfunction

  function automatic void core_reset_asserted();
    core_in_reset = 1;
    core_reset_mark = 1;
    core_resets++;
    smp_ready_seen = 0;
    smp_ready_late = 0;
    model.core_reset();
    frame_last_time.delete();
    frame_first_time.delete();
    frame_first_cycle.delete();
    frame_sets.delete();
    frame_start_take.delete();
    frame_end_take.delete();
    tx_frame = 0;
    tx_pair = 0;
    tx_stamped = 0;
    frames_since_reset = 0;
    rx_count = 0;
    rx_discarding = 0;
    rx_drop_flag = 0;
    channel_expected.delete();
    chn_next = 0;
    if (fft_follows_reset) begin
      fft_queue.delete();
      fft_due.delete();
      return_active = 0;
      rx_offer = 0;
    end
    control_log.push_back('{$realtime, $realtime, 3'b000});
  endfunction

  function automatic void core_reset_released();
    core_in_reset = 0;
    core_release_cycle = core_cycle;
    core_release_time = $realtime;
    control_log.push_back('{$realtime, $realtime + other_bound_ns(), ctrl_register[2:0]});
  endfunction

  always @(negedge rst_core_n) begin
    #0.5;
    if (smp_ready !== 1'b0 || fft_tx_valid !== 1'b0 || fft_rx_ready !== 1'b0 || chn_valid !== 1'b0)
      fail("smp_ready, fft_tx_valid, fft_rx_ready and chn_valid must go low with rst_core_n");
  end

  always @(negedge rst_reg_n) begin
    #0.5;
    if (reg_ack !== 1'b0)
      fail("reg_ack must go low with rst_reg_n");
  end

  function automatic void check_core_outputs();
    longint age;
    if (resets_acted && $isunknown({smp_ready, reg_ack, fft_tx_valid, fft_tx_last, fft_rx_ready, chn_valid, scan_out}))
      fail($sformatf("control output unknown: smp_ready %b reg_ack %b fft_tx_valid %b fft_tx_last %b fft_rx_ready %b chn_valid %b scan_out %b",
                     smp_ready, reg_ack, fft_tx_valid, fft_tx_last, fft_rx_ready, chn_valid, scan_out));
    if (rst_core_n === 1'b0) begin
      if (core_reset_low && (smp_ready !== 1'b0 || fft_tx_valid !== 1'b0 || fft_rx_ready !== 1'b0 || chn_valid !== 1'b0))
        fail("a core ready or valid output is not low while rst_core_n is low");
      core_reset_low = 1;
      return;
    end
    core_reset_low = 0;
    if (core_in_reset)
      return;
    age = core_cycle - core_release_cycle;
    if (!smp_ready_seen) begin
      if (smp_ready === 1'b1) begin
        smp_ready_seen = 1;
        if (age < 256)
          fail($sformatf("smp_ready rose %0d cycles after rst_core_n, before the 256-cycle delay-line clear", age));
      end
      else if ($realtime - core_release_time > core_ready_bound_ns() && !smp_ready_late) begin
        smp_ready_late = 1;
        fail("smp_ready still low 4 clk_reg cycles plus 270 clk_core cycles after rst_core_n rose");
      end
    end
  endfunction

  // SAMPLES
  function automatic void drive_source();
    bit offer;
    offer = 0;
    if (!core_in_reset && source_budget != 0) begin
      case (source_mode)
        SOURCE_FULL:
          offer = 1;
        SOURCE_RANDOM:
          offer = offer_valid ? !chance(withdraw_percent) : chance(source_percent);
        SOURCE_BURSTS: begin
          if (burst_left > 0)
            offer = 1;
          else if (gap_left > 0)
            gap_left--;
          else begin
            burst_left = 1 + int'($urandom % 40);
            gap_left = int'($urandom % 120);
            offer = 1;
          end
        end
        default:
          offer = 0;
      endcase
    end
    if (core_first_cycle)
      offer = 1;
    if (offer && !offer_valid)
      offer_data = make_sample(model.accepted);
    offer_valid = offer;
    smp_valid <= offer;
    smp_data <= offer ? offer_data : $urandom;
    smp_pending = offer && (smp_ready === 1'b1);
  endfunction

  function automatic void take_sample();
    longint n;
    n = model.accepted;
    model.take_sample(offer_data);
    if (n % FRAME_SAMPLES == FRAME_SAMPLES - 1)
      frame_last_time[n / FRAME_SAMPLES] = $realtime;
    offer_valid = 0;
    if (source_budget > 0)
      source_budget--;
    if (burst_left > 0)
      burst_left--;
  endfunction

  // FFT SEND
  function automatic void drive_fft_sink();
    bit ready;
    tx_now = {fft_tx_last, fft_tx_a, fft_tx_b};
    if (tx_before_valid && !tx_taken && !core_reset_mark && rst_core_n === 1'b1) begin
      if (fft_tx_valid !== 1'b1)
        fail("fft_tx_valid fell before its pair was taken");
      else if (tx_now !== tx_before)
        fail($sformatf("fft_tx pair changed before it was taken: %h to %h", tx_before, tx_now));
    end
    tx_before_valid = (fft_tx_valid === 1'b1);
    tx_before = tx_now;
    tx_taken = 0;
    if (fft_tx_valid === 1'b1 && tx_pair == 0 && !tx_stamped && !core_reset_mark && !core_in_reset) begin
      tx_stamped = 1;
      frame_first_time[tx_frame] = $realtime - core_period / 2.0;
      frame_first_cycle[tx_frame] = core_cycle;
    end
    case (tx_ready_mode)
      READY_RANDOM: ready = chance(tx_ready_percent);
      READY_LOW: ready = 0;
      default: ready = 1;
    endcase
    if (fft_queue.size() + int'(return_active) >= fft_capacity)
      ready = 0;
    if (fft_tx_valid === 1'b1 && tx_frame == stall_frame && tx_pair == stall_pair) begin
      stall_frame = -1;
      stall_left = stall_cycles;
    end
    if (stall_left > 0) begin
      stall_left--;
      ready = 0;
    end
    if (core_first_cycle)
      ready = 1;
    fft_tx_ready <= ready;
    tx_pending = ready && (fft_tx_valid === 1'b1);
  endfunction

  function automatic void take_pair();
    tx_taken = 1;
    if (tx_now[72] !== (tx_pair == PAIRS - 1))
      fail($sformatf("frame %0d pair %0d: fft_tx_last is %b", tx_frame, tx_pair, tx_now[72]));
    tx_pairs[tx_pair] = tx_now[71:0];
    if (tx_pair == 0)
      frame_start_take[tx_frame] = core_cycle;
    if (tx_pair == PAIRS - 1) begin
      frame_end_take[tx_frame] = core_cycle;
      finish_frame();
    end
    else
      tx_pair++;
  endfunction

  function automatic void finish_frame();
    logic [1:0] sets;
    logic [71:0] expected;
    branch_frame_t received;
    int shown;
    sets = '0;
    if (!model.frame_complete(tx_frame))
      fail($sformatf("frame %0d was sent before its 32 samples were accepted (%0d accepted)", tx_frame, model.accepted));
    else if (check_data) begin
      for (int set = 0; set < 2; set++) begin
        sets[set] = 1;
        for (int pair = 0; pair < PAIRS; pair++)
          if (tx_pairs[pair] !== model.tx_pair(tx_frame, set, pair)) begin
            sets[set] = 0;
            break;
          end
      end
      if (sets == 2'b00) begin
        shown = 0;
        fail($sformatf("frame %0d matches neither coefficient set (register COEF_SET %0d)", tx_frame, ctrl_register[1]));
        for (int pair = 0; pair < PAIRS && shown < 4; pair++) begin
          expected = model.tx_pair(tx_frame, int'(ctrl_register[1]), pair);
          if (tx_pairs[pair] !== expected) begin
            $display("  pair %0d: seen a %h b %h, expected a %h b %h", pair,
                     tx_pairs[pair][71:36], tx_pairs[pair][35:0], expected[71:36], expected[35:0]);
            shown++;
          end
        end
      end
      else
        check_frame_control(tx_frame, sets);
    end
    frame_sets[tx_frame] = sets;
    last_frame_sets = sets;
    for (int pair = 0; pair < PAIRS; pair++) begin
      received[pair] = tx_pairs[pair][71:36];
      received[pair + PAIRS] = tx_pairs[pair][35:0];
    end
    fft_queue.push_back(received);
    fft_due.push_back(core_cycle + fft_latency);
    frames_checked++;
    frames_since_reset++;
    tx_frame++;
    tx_pair = 0;
    tx_stamped = 0;
  endfunction

  // A frame starts between the acceptance of its last sample and its first
  // pair on fft_tx. The core's copy of CTRL then holds a value written no
  // earlier than the last write acknowledged before the last sample, and no
  // later than the last write requested before the first pair. The chosen
  // write may never move back, so the set changes at most once per write.
  function automatic void check_frame_control(longint frame, logic [1:0] sets);
    int lowest;
    int chosen;
    real last_sample;
    real first_pair;
    last_sample = frame_last_time.exists(frame) ? frame_last_time[frame] : 0.0;
    first_pair = frame_first_time.exists(frame) ? frame_first_time[frame] : $realtime;
    lowest = control_floor;
    for (int index = 0; index < control_log.size(); index++)
      if (control_log[index].acknowledge < last_sample && index > lowest)
        lowest = index;
    chosen = -1;
    for (int index = lowest; index < control_log.size(); index++) begin
      if (control_log[index].request >= first_pair)
        break;
      if (control_log[index].value[0] && sets[control_log[index].value[1]]) begin
        chosen = index;
        break;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("frame %0d (set match %b) started with no CTRL value that allows it: last sample %0.1f ns, first pair %0.1f ns",
                     frame, sets, last_sample, first_pair));
      for (int index = (lowest > 2 ? lowest - 2 : 0); index < control_log.size(); index++)
        $display("  CTRL value %b requested %0.1f ns, acknowledged %0.1f ns", control_log[index].value,
                 control_log[index].request, control_log[index].acknowledge);
    end
    else
      control_floor = chosen;
  endfunction

  // FFT STAND-IN
  function automatic void drive_fft_return();
    bit offer;
    logic [4:0] bin;
    if (!return_active && fft_queue.size() > 0 && core_cycle >= fft_due[0]) begin
      return_frame = fft_queue.pop_front();
      void'(fft_due.pop_front());
      return_active = 1;
      return_pair = 0;
      return_number = fft_frames_returned;
      fft_frames_returned++;
      return_early = (return_number == inject_early_frame);
      return_missing = (return_number == inject_missing_frame);
    end
    offer = 0;
    rx_orphan = 0;
    if (return_active && !core_in_reset)
      offer = rx_offer ? 1'b1 : chance(rx_valid_percent);
    if (offer) begin
      bin = bit_reverse(5'(return_pair));
      rx_value[63:32] = standin_bin(return_frame, int'(bin));
      rx_value[31:0] = standin_bin(return_frame, int'(bin) + PAIRS);
      rx_value[64] = return_missing ? 1'b0 : (return_early ? (return_pair == early_pair) : (return_pair == PAIRS - 1));
    end
    else if (core_first_cycle) begin
      // Lone pair offered once in the first cycle after a core reset
      offer = 1;
      rx_orphan = 1;
      rx_value = {1'b0, 32'h0dd0_0001, 32'h0dd0_0002};
    end
    rx_offer = offer && !rx_orphan;
    fft_rx_valid <= offer;
    fft_rx_last <= offer ? rx_value[64] : 1'b1;
    fft_rx_a <= offer ? rx_value[63:32] : $urandom;
    fft_rx_b <= offer ? rx_value[31:0] : $urandom;
    rx_pending = offer && (fft_rx_ready === 1'b1);
  endfunction

  function automatic void take_return();
    rx_offer = 0;
    commutator_take(rx_value[63:32], rx_value[31:0], rx_value[64]);
    if (rx_orphan)
      return;
    return_pair++;
    if (return_pair == PAIRS || (return_early && early_truncates && return_pair == early_pair + 1))
      return_active = 0;
    if (reset_at_return_pair >= 0 && return_pair == reset_at_return_pair && return_active) begin
      reset_at_return_pair = -1;
      core_reset_request = 3;
    end
  endfunction

  // REVERSE COMMUTATOR MODEL
  function automatic void commutator_take(logic [31:0] bin_low, logic [31:0] bin_high, logic last);
    logic [4:0] bin;
    if (rx_discarding) begin
      if (last)
        rx_discarding = 0;
      rx_count = 0;
      return;
    end
    bin = bit_reverse(5'(rx_count));
    rx_bins[bin] = bin_low;
    rx_bins[int'(bin) + PAIRS] = bin_high;
    if (last && rx_count != PAIRS - 1) begin
      rx_drops++;
      rx_drop_flag = !ctrl_register[2];
      rx_count = 0;
    end
    else if (!last && rx_count == PAIRS - 1) begin
      rx_drops++;
      rx_drop_flag = !ctrl_register[2];
      rx_discarding = 1;
      rx_count = 0;
    end
    else if (rx_count == PAIRS - 1) begin
      channel_expected.push_back(rx_bins);
      rx_count = 0;
    end
    else
      rx_count++;
  endfunction

  // CHANNEL OUTPUT
  function automatic void drive_channel_sink();
    bit ready;
    chn_now = {chn_index, chn_data};
    if (chn_before_valid && !chn_taken && !core_reset_mark && rst_core_n === 1'b1) begin
      if (chn_valid !== 1'b1)
        fail("chn_valid fell before its sample was taken");
      else if (chn_now !== chn_before)
        fail($sformatf("channel sample changed before it was taken: %h to %h", chn_before, chn_now));
    end
    if (chn_taken && chn_next != 0 && chn_valid !== 1'b1 && !core_reset_mark && rst_core_n === 1'b1)
      fail($sformatf("no channel offered in the cycle after channel %0d was taken", chn_next - 1));
    chn_before_valid = (chn_valid === 1'b1);
    chn_before = chn_now;
    chn_taken = 0;
    core_reset_mark = 0;
    case (chn_ready_mode)
      READY_RANDOM: ready = chance(chn_ready_percent);
      READY_LOW: ready = 0;
      default: ready = 1;
    endcase
    if (core_first_cycle)
      ready = 1;
    chn_ready <= ready;
    chn_pending = ready && (chn_valid === 1'b1);
  endfunction

  function automatic void take_channel();
    logic [31:0] expected;
    chn_taken = 1;
    if (channel_expected.size() == 0) begin
      fail($sformatf("channel %0d sent with no returned frame waiting", chn_now[37:32]));
      return;
    end
    expected = channel_expected[0][chn_next];
    if (chn_now[37:32] != 6'(chn_next))
      fail($sformatf("chn_index %0d, expected %0d", chn_now[37:32], chn_next));
    else if (check_data && chn_now[31:0] !== expected)
      fail($sformatf("channel %0d: chn_data %h, expected %h", chn_next, chn_now[31:0], expected));
    chn_next++;
    if (chn_next == BRANCHES) begin
      chn_next = 0;
      void'(channel_expected.pop_front());
      channel_frames++;
    end
  endfunction

  // REGISTER PORT
  // Accesses start and end at a falling edge of clk_reg, except the one that
  // follows a core reset. With reg_chain set, an access keeps reg_req high
  // and the next one puts its fields out in the cycle after reg_ack.
  always @(posedge clk_reg)
    last_reg_rise = $realtime;

  // reg_rdata keeps the last read's value until the next read completes
  always @(negedge clk_reg) begin
    if (rst_reg_n === 1'b1 && reg_ack === 1'b1 && reg_req !== 1'b1)
      fail("reg_ack high while reg_req is low");
    if (read_data_known && !reg_in_reset && !(reg_ack === 1'b1 && reg_write === 1'b0) && reg_rdata !== last_read_data) begin
      fail($sformatf("reg_rdata changed to %h without a read, the last read gave %h", reg_rdata, last_read_data));
      last_read_data = reg_rdata;
    end
    if (rst_reg_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack not low while rst_reg_n is low");
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged, input bit aligned = 0);
    real start;
    real reference;
    real bound;
    real acknowledge;
    real waited;
    longint resets_before;
    int entry;
    if (!aligned && !reg_request_held)
      @(negedge clk_reg);
    reg_request_held = 0;
    read_data = '0;
    acknowledged = 0;
    acknowledge = 0.0;
    entry = -1;
    if (reg_in_reset)
      return;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : $urandom;
    start = $realtime;
    if (write && address == ADDR_CTRL) begin
      control_log.push_back('{start, NEVER, data[2:0]});
      entry = control_log.size() - 1;
    end
    resets_before = core_resets;
    bound = (address == ADDR_COEF_DATA) ? coef_bound_ns() : other_bound_ns();
    forever begin
      @(negedge clk_reg);
      if (reg_in_reset)
        return;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        acknowledge = $realtime - reg_period / 2.0;
        @(posedge clk_reg);
        if (reg_in_reset)
          return;
        acknowledged = 1;
        if (!write) begin
          read_data_known = 1;
          last_read_data = read_data;
        end
        break;
      end
      if ($realtime - start > 60000.0) begin
        fail($sformatf("no reg_ack %0.1f ns after reg_req (address %h)", $realtime - start, address));
        reg_req <= 1'b0;
        return;
      end
    end
    register_accesses++;

    // CTRL log
    if (entry >= 0) begin
      control_log[entry].acknowledge = acknowledge;
      if (core_resets != resets_before)
        control_log.push_back('{acknowledge, acknowledge, data[2:0]});
    end

    // Latency against the bound of its kind
    reference = start;
    if (reg_release_time + 3.0 * reg_period > reference)
      reference = reg_release_time + 3.0 * reg_period;
    if (address == ADDR_COEF_DATA && (core_resets != resets_before || core_release_time + core_ready_bound_ns() > start))
      if (core_release_time + core_ready_bound_ns() > reference)
        reference = core_release_time + core_ready_bound_ns();
    waited = acknowledge - reference;
    if (waited > bound + 0.01)
      fail($sformatf("reg_ack %0.1f ns after reg_req at address %h, bound %0.1f ns", waited, address, bound));
    if (address == ADDR_COEF_DATA && reference == start && waited > longest_coef_wait)
      longest_coef_wait = waited;
    if (address != ADDR_COEF_DATA && waited > longest_other_wait)
      longest_other_wait = waited;

    @(negedge clk_reg);
    if (reg_chain && !reg_in_reset)
      reg_request_held = 1;
    else
      reg_req <= 1'b0;
    if (reg_ack === 1'b1 && !reg_in_reset)
      fail("reg_ack high for more than one cycle");
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data, input bit aligned = 0);
    logic [31:0] unused;
    bit acknowledged;
    reg_access(1'b1, address, data, unused, acknowledged, aligned);
    if (!acknowledged)
      return;
    case (address)
      ADDR_CTRL: begin
        ctrl_register = data & 32'h7;
        if (data[2])
          rx_drop_flag = 0;
      end
      ADDR_COEF_ADDR:
        coef_addr_register = data[9:0];
      ADDR_COEF_DATA: begin
        coef_mirror[coef_addr_register] = data;
        coef_written[coef_addr_register] = 1;
        coef_alternative.delete(int'(coef_addr_register));
        model.load_word(int'(coef_addr_register[9]), int'(coef_addr_register[8:0]), data);
        coef_addr_register = coef_addr_register + 10'd1;
      end
      default: ;
    endcase
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data, input bit aligned = 0);
    bit acknowledged;
    reg_access(1'b0, address, '0, data, acknowledged, aligned);
    if (!acknowledged)
      fail($sformatf("read of address %h was not acknowledged", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what, input bit aligned = 0);
    logic [31:0] data;
    reg_read_word(address, data, aligned);
    if (data !== expected)
      fail($sformatf("%s: address %h read %h, expected %h", what, address, data, expected));
  endtask

  task automatic ctrl_write(input logic [31:0] value);
    reg_write_word(ADDR_CTRL, value);
  endtask

  task automatic coef_read_check(input bit aligned = 0);
    logic [31:0] data;
    bit acknowledged;
    int word;
    word = int'(coef_addr_register);
    reg_access(1'b0, ADDR_COEF_DATA, '0, data, acknowledged, aligned);
    if (!acknowledged) begin
      fail("COEF_DATA read not acknowledged");
      return;
    end
    coef_addr_register = coef_addr_register + 10'd1;
    if (!coef_written[word])
      return;
    if (data === coef_mirror[word])
      coef_alternative.delete(word);
    else if (coef_alternative.exists(word) && data === coef_alternative[word]) begin
      coef_mirror[word] = data;
      model.load_word(word / COEF_WORDS, word % COEF_WORDS, data);
      coef_alternative.delete(word);
    end
    else
      fail($sformatf("coefficient set %0d word %0d read %h, expected %h", word / COEF_WORDS, word % COEF_WORDS,
                     data, coef_mirror[word]));
  endtask

  task automatic coef_write_range(int first, int count);
    reg_chain = 1;
    reg_write_word(ADDR_COEF_ADDR, 32'(first));
    for (int index = 0; index < count; index++) begin
      reg_chain = (index != count - 1);
      reg_write_word(ADDR_COEF_DATA, coef_image[(first + index) % 1024]);
    end
    reg_chain = 0;
  endtask

  task automatic coef_read_range(int first, int count);
    reg_chain = 1;
    reg_write_word(ADDR_COEF_ADDR, 32'(first));
    for (int index = 0; index < count; index++) begin
      reg_chain = (index != count - 1);
      coef_read_check();
    end
    reg_chain = 0;
  endtask

  task automatic register_reset(int hold, bit aligned = 0);
    if (!aligned)
      @(negedge clk_reg);
    rst_reg_n <= 1'b0;
    reg_req <= 1'b0;
    register_reset_asserted();
    repeat (hold)
      @(negedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_in_reset = 0;
    reg_release_time = $realtime;
  endtask

  function automatic void register_reset_asserted();
    reg_in_reset = 1;
    read_data_known = 0;
    ctrl_register = '0;
    coef_addr_register = '0;
    control_log.push_back('{$realtime, $realtime + 5.0 * core_period, 3'b000});
  endfunction

  // PROTOTYPE FILTERS
  // Set 0 is a Hann-windowed sinc with its cutoff at half the channel
  // spacing, set 1 a Blackman-windowed one twice as wide.
  function automatic void make_prototype(int set, int shape);
    real center;
    real x;
    real window;
    real value;
    real scale;
    int tap [2];
    center = 511.5;
    for (int word = 0; word < COEF_WORDS; word++) begin
      for (int half = 0; half < 2; half++) begin
        int n;
        n = 2 * word + half;
        if (shape == 0) begin
          x = (n - center) / 64.0;
          window = 0.5 - 0.5 * $cos(6.283185307 * (n + 1) / 1025.0);
          scale = 30000.0;
        end
        else begin
          x = (n - center) / 32.0;
          window = 0.42 - 0.5 * $cos(6.283185307 * (n + 1) / 1025.0) + 0.08 * $cos(12.566370614 * (n + 1) / 1025.0);
          scale = 16000.0;
        end
        value = (x == 0.0) ? 1.0 : $sin(3.141592654 * x) / (3.141592654 * x);
        tap[half] = int'(scale * value * window);
      end
      coef_image[set * COEF_WORDS + word] = {16'(tap[1]), 16'(tap[0])};
    end
  endfunction

  // Taps 0 to 319 only, five per branch, with branch sums from 131038 to
  // 131101. Constant full-scale samples then put the branches on both sides
  // of the saturation limits, and half-scale ones on exact rounding halves.
  function automatic void make_edge_coefficients(int set);
    int tap [2];
    for (int word = 0; word < COEF_WORDS; word++) begin
      for (int half = 0; half < 2; half++) begin
        int n;
        n = 2 * word + half;
        tap[half] = 0;
        if (n < 5 * BRANCHES)
          tap[half] = 26214;
        if (n < BRANCHES)
          tap[half] = 26214 + n - 32;
      end
      coef_image[set * COEF_WORDS + word] = {16'(tap[1]), 16'(tap[0])};
    end
  endfunction

  function automatic void make_random_coefficients(int set);
    for (int word = 0; word < COEF_WORDS; word++)
      coef_image[set * COEF_WORDS + word] = $urandom;
  endfunction

  // TEST STEPS
  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_frames(longint total, int timeout, string what);
    int waited;
    waited = 0;
    while (frames_checked < total && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (frames_checked < total)
      fail($sformatf("%s: %0d frames sent, expected %0d within %0d cycles", what, frames_checked, total, timeout));
  endtask

  task automatic wait_samples(longint total, int timeout, string what);
    int waited;
    waited = 0;
    while (model.accepted < total && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.accepted < total)
      fail($sformatf("%s: %0d samples accepted, expected %0d within %0d cycles", what, model.accepted, total, timeout));
  endtask

  function automatic bit quiet();
    longint complete;
    complete = model.accepted / FRAME_SAMPLES;
    if (source_budget != 0 && source_mode != SOURCE_OFF)
      return 0;
    if (ctrl_register[0] && frames_since_reset < complete)
      return 0;
    if (tx_pair != 0 || fft_queue.size() != 0 || return_active || rx_count != 0 || rx_discarding)
      return 0;
    if (channel_expected.size() != 0 || chn_next != 0)
      return 0;
    return fft_tx_valid !== 1'b1 && chn_valid !== 1'b1;
  endfunction

  // Waits until every accepted frame has been sent, returned and put out
  task automatic wait_quiet(int timeout, string what);
    int waited;
    int still;
    waited = 0;
    still = 0;
    while (still < 16 && waited < timeout) begin
      @(posedge clk_core);
      waited++;
      still = quiet() ? still + 1 : 0;
    end
    if (still < 16)
      fail($sformatf("%s: not drained after %0d cycles: %0d samples, %0d frames sent since reset, pair %0d, %0d frames at the FFT, %0d channel frames due, channel %0d",
                     what, timeout, model.accepted, frames_since_reset, tx_pair, fft_queue.size() + return_active,
                     channel_expected.size(), chn_next));
  endtask

  // Both resets are low from time zero, so they have acted by the first edge
  task automatic bring_up();
    wait_core(2);
    resets_acted = 1;
    repeat (3)
      @(negedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_in_reset = 0;
    reg_release_time = $realtime;
    while (!smp_ready_seen && core_cycle < 400)
      @(posedge clk_core);
    if (!smp_ready_seen)
      fail("smp_ready never rose after reset");
    repeat (6)
      @(negedge clk_reg);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    reg_expect(ADDR_COEF_ADDR, 32'h0, "COEF_ADDR after reset");
  endtask

  task automatic set_traffic(int mode, int style, int ready_mode, int ready_percent);
    source_mode = mode;
    sample_style = style;
    tx_ready_mode = ready_mode;
    tx_ready_percent = ready_percent;
    chn_ready_mode = ready_mode;
    chn_ready_percent = ready_percent;
  endtask

  task automatic feed(longint samples);
    source_budget = samples;
  endtask

  // STATUS trails the core by its synchronizers, so it is read a few cycles on
  task automatic expect_status(string what);
    if (!core_in_reset)
      wait (smp_ready_seen);
    repeat (8)
      @(negedge clk_reg);
    reg_expect(ADDR_STATUS, {30'b0, rx_drop_flag, !core_in_reset}, what);
  endtask

  task automatic finish_partial_frame();
    source_budget = 0;
    wait_core(3);
    if (model.accepted % FRAME_SAMPLES != 0)
      source_budget = FRAME_SAMPLES - model.accepted % FRAME_SAMPLES;
  endtask

  task automatic request_core_reset(int hold);
    core_reset_request = hold;
    wait (core_in_reset);
    wait (!core_in_reset);
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint first;
    longint last;
    real mean;
    bring_up();
    make_prototype(0, 0);
    coef_write_range(0, COEF_WORDS);
    ctrl_write(CTRL_ENABLE);
    fft_latency = 100;
    set_traffic(SOURCE_FULL, STYLE_TONES, READY_HIGH, 100);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    feed(64 * FRAME_SAMPLES);
    wait_frames(64, 64 * FRAME_CYCLES + 2000, "workload");
    wait_quiet(3000, "workload");
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (frame_first_cycle.exists(8) && frame_first_cycle.exists(56)) begin
      first = frame_first_cycle[8];
      last = frame_first_cycle[56];
      mean = real'(last - first) / 48.0;
      if ((last - first) % 48 == 0)
        $display("FIGURE frame_cycles %0d", (last - first) / 48);
      else
        $display("FIGURE frame_cycles %0.3f", mean);
      if (mean > FRAME_CYCLES)
        fail($sformatf("%0.3f cycles between frame starts at full rate, the frame time is %0d", mean, FRAME_CYCLES));
    end
    else
      fail("workload: frames 8 and 56 were not both seen");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after workload");
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    longint target;
    int low_cycles;
    bring_up();
    make_prototype(0, 0);
    coef_write_range(0, COEF_WORDS);
    ctrl_write(CTRL_ENABLE);

    // random ready, valid withdrawn at times
    set_traffic(SOURCE_RANDOM, STYLE_RANDOM, READY_RANDOM, 55);
    source_percent = 70;
    withdraw_percent = 10;
    rx_valid_percent = 70;
    fft_latency = 70 + int'($urandom % 150);
    feed(16 * FRAME_SAMPLES);
    wait_frames(16, 16 * 400, "random ready");
    wait_quiet(4000, "random ready");

    // fft_tx_ready held low
    target = frames_checked + 8;
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    tx_ready_mode = READY_LOW;
    feed(8 * FRAME_SAMPLES);
    low_cycles = 0;
    repeat (2000) begin
      @(posedge clk_core);
      low_cycles = (smp_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    if (low_cycles < 1000)
      fail("smp_ready did not stay low with fft_tx_ready held low");
    if (fft_tx_valid !== 1'b1)
      fail("fft_tx_valid not held while fft_tx_ready is low");
    tx_ready_mode = READY_RANDOM;
    tx_ready_percent = 30;
    wait_frames(target, 8 * 300, "after fft_tx_ready release");
    wait_quiet(4000, "after fft_tx_ready release");

    // chn_ready held low
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    chn_ready_mode = READY_LOW;
    rx_valid_percent = 100;
    fft_latency = 80;
    feed(10 * FRAME_SAMPLES);
    low_cycles = 0;
    repeat (3000) begin
      @(posedge clk_core);
      low_cycles = (fft_rx_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    if (low_cycles < 500)
      fail("fft_rx_ready did not stay low with chn_ready held low");
    if (chn_valid !== 1'b1)
      fail("chn_valid not held while chn_ready is low");
    chn_ready_mode = READY_RANDOM;
    chn_ready_percent = 40;
    wait_quiet(8000, "after chn_ready release");

    // input gaps inside frames
    set_traffic(SOURCE_BURSTS, STYLE_RANDOM, READY_RANDOM, 80);
    rx_valid_percent = 60;
    fft_latency = 150;
    feed(10 * FRAME_SAMPLES + 7);
    wait_samples(model.accepted + 10 * FRAME_SAMPLES + 7, 20000, "bursts");
    wait_quiet(4000, "bursts");
    if (model.accepted % FRAME_SAMPLES != 7)
      fail("bursts: sample count lost");
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    feed(FRAME_SAMPLES - 7);
    wait_quiet(2000, "final frame");
  endtask

  // COEFFICIENTS AND SET SWITCH
  task automatic run_coefficients();
    logic [31:0] edge_samples [4];
    logic [31:0] largest_samples [2];
    int new_set;
    edge_samples = '{32'h7fff_8000, 32'h4000_c000, 32'h8000_7fff, 32'hc001_3fff};
    largest_samples = '{32'h8000_7fff, 32'h7fff_8000};
    bring_up();

    // register map
    ctrl_write(32'hffff_fff8);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL undefined bits");
    reg_write_word(8'h04, 32'h5555_aaaa);
    reg_write_word(8'hff, 32'hffff_ffff);
    reg_expect(8'h04, 32'h0, "unmapped address 04");
    reg_expect(8'hff, 32'h0, "unmapped address ff");
    reg_expect(8'h7f, 32'h0, "unmapped address 7f");
    reg_write_word(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    reg_write_word(ADDR_COEF_ADDR, 32'hffff_ffff);
    reg_expect(ADDR_COEF_ADDR, 32'h3ff, "COEF_ADDR width");

    // load both sets through the address wrap, then read back
    make_random_coefficients(0);
    make_random_coefficients(1);
    coef_image[0] = 32'h1357_2468;
    reg_write_word(ADDR_COEF_ADDR, 32'h3fe);
    reg_write_word(ADDR_COEF_DATA, coef_image[1022]);
    reg_write_word(ADDR_COEF_DATA, coef_image[1023]);
    reg_expect(ADDR_COEF_ADDR, 32'h000, "COEF_ADDR after wrap");
    for (int word = 0; word < 1022; word++)
      reg_write_word(ADDR_COEF_DATA, coef_image[word]);
    reg_expect(ADDR_COEF_ADDR, 32'h3fe, "COEF_ADDR after 1024 writes");
    coef_read_range(0, 1024);
    reg_expect(ADDR_COEF_ADDR, 32'h000, "COEF_ADDR after 1024 reads");
    $display("coefficients: 1024 words written and read back, longest COEF_DATA wait %0.1f ns", longest_coef_wait);

    // first frames, some of them saturating
    ctrl_write(CTRL_ENABLE);
    set_traffic(SOURCE_FULL, STYLE_FULL_SCALE, READY_HIGH, 100);
    feed(3 * FRAME_SAMPLES);
    wait_quiet(3000, "first frames");
    sample_style = STYLE_RANDOM;
    feed(3 * FRAME_SAMPLES);
    wait_quiet(3000, "first frames");

    // ENABLE and COEF_SET in one write while a frame start waits
    for (int trial = 0; trial < 12; trial++) begin
      new_set = (trial + 1) % 2;
      ctrl_write(new_set ? 32'h0 : CTRL_SET);
      wait_quiet(2000, "before the set switch");
      feed(FRAME_SAMPLES);
      wait_samples(model.accepted + FRAME_SAMPLES, 2000, "pending frame");
      wait_core(1 + int'($urandom % 40));
      repeat (trial)
        @(negedge clk_reg);
      ctrl_write(CTRL_ENABLE | (new_set ? CTRL_SET : 32'h0));
      wait_frames(frames_checked + 1, 1000, "frame after the set switch");
      if (!last_frame_sets[new_set])
        fail($sformatf("set switch %0d: the waiting frame did not use set %0d (match %b)", trial, new_set, last_frame_sets));
      feed(2 * FRAME_SAMPLES);
      wait_quiet(2000, "after the set switch");
    end

    // switch back and forth while frames run
    feed(24 * FRAME_SAMPLES);
    for (int trial = 0; trial < 6; trial++) begin
      wait_core(50 + int'($urandom % 150));
      ctrl_write(CTRL_ENABLE | ((trial % 2) ? 32'h0 : CTRL_SET));
    end
    wait_quiet(24 * FRAME_CYCLES + 3000, "switches in traffic");

    // disable while frames run, then enable again
    feed(12 * FRAME_SAMPLES);
    wait_core(200 + int'($urandom % 68));
    ctrl_write(32'h0);
    wait_core(1500);
    if (smp_ready !== 1'b0)
      fail("smp_ready high with the block disabled and its staging buffers full");
    if (fft_tx_valid === 1'b1)
      fail("frames still sent 1500 cycles after ENABLE was cleared");
    ctrl_write(CTRL_ENABLE);
    wait_quiet(12 * FRAME_CYCLES + 3000, "after enable");

    // coefficient reads while frames run at full rate
    feed(16 * FRAME_SAMPLES);
    coef_read_range(100, 40);
    wait_quiet(16 * FRAME_CYCLES + 3000, "reads in traffic");

    // chn_ready held low for 10,000 cycles with coefficient accesses, and
    // an FFT that holds two frames at most, so the whole chain stops
    chn_ready_mode = READY_LOW;
    fft_capacity = 2;
    feed(20 * FRAME_SAMPLES);
    wait_core(1500);
    if (fft_rx_ready !== 1'b0 || smp_ready !== 1'b0)
      fail("fft_rx_ready or smp_ready high with chn_ready held low");
    make_random_coefficients(1);
    begin
      longint start;
      int word;
      start = core_cycle;
      word = 0;
      while (core_cycle - start < 10000) begin
        reg_write_word(ADDR_COEF_ADDR, 32'(COEF_WORDS + word));
        for (int index = 0; index < 16; index++)
          reg_write_word(ADDR_COEF_DATA, coef_image[COEF_WORDS + word + index]);
        reg_write_word(ADDR_COEF_ADDR, 32'(COEF_WORDS + word));
        for (int index = 0; index < 16; index++)
          coef_read_check();
        word = (word + 16) % COEF_WORDS;
      end
    end
    if (fft_rx_ready !== 1'b0 || smp_ready !== 1'b0)
      fail("fft_rx_ready or smp_ready high at the end of the chn_ready hold");
    chn_ready_mode = READY_HIGH;
    fft_capacity = 1000;
    wait_quiet(20 * FRAME_CYCLES + 4000, "after the chn_ready hold");
    make_edge_coefficients(1);
    coef_write_range(COEF_WORDS, COEF_WORDS);
    ctrl_write(CTRL_ENABLE | CTRL_SET);
    sample_style = STYLE_CONSTANT;
    foreach (edge_samples[index]) begin
      constant_sample = edge_samples[index];
      feed(12 * FRAME_SAMPLES);
      wait_quiet(12 * FRAME_CYCLES + 3000, "saturation edges");
    end
    if (last_frame_sets != 2'b10)
      fail($sformatf("frames after reloading set 1 match %b", last_frame_sets));

    // largest sums, every tap of set 0 at -32768 and a full-scale constant
    for (int word = 0; word < COEF_WORDS; word++)
      coef_image[word] = 32'h8000_8000;
    coef_write_range(0, COEF_WORDS);
    ctrl_write(CTRL_ENABLE);
    foreach (largest_samples[index]) begin
      constant_sample = largest_samples[index];
      feed(36 * FRAME_SAMPLES);
      wait_quiet(36 * FRAME_CYCLES + 3000, "largest sums");
    end
    if (last_frame_sets[0] !== 1'b1)
      fail($sformatf("frames with the largest sums match sets %b", last_frame_sets));
    expect_status("STATUS at the end");
  endtask

  // RESETS IN TRAFFIC
  // The COEF_DATA read starts in the first clk_reg cycle after the release
  task automatic core_reset_in_traffic(int hold);
    core_reset_request = hold;
    wait (core_in_reset);
    wait (!core_in_reset);
    if (last_reg_rise + reg_period - $realtime < 1.0)
      @(negedge clk_reg);
    coef_read_check(1);
  endtask

  task automatic run_resets();
    longint sent;
    longint earlier;
    bring_up();
    make_prototype(0, 0);
    coef_write_range(0, COEF_WORDS);
    ctrl_write(CTRL_ENABLE);
    reg_write_word(ADDR_COEF_ADDR, 32'd77);
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_RANDOM, 85);
    fft_latency = 90;
    feed(-1);

    // core reset alone, after a dropped frame
    inject_missing_frame = 2;
    wait_frames(8, 8 * 200, "before the core reset");
    expect_status("STATUS after a dropped frame");
    if (!rx_drop_flag)
      fail("the model saw no dropped frame");
    wait_core(int'($urandom % 68));
    core_reset_in_traffic(4);
    reg_expect(ADDR_CTRL, CTRL_ENABLE, "CTRL kept over a core reset");
    reg_expect(ADDR_COEF_ADDR, 32'(coef_addr_register), "COEF_ADDR kept over a core reset");
    coef_read_range(480, 24);
    expect_status("STATUS after a core reset");
    earlier = frames_checked;
    wait_frames(earlier + 6, 6 * 200 + 400, "resume after the core reset");

    // a longer core reset, STATUS read and CTRL written meanwhile
    core_reset_request = 120;
    wait (core_in_reset);
    repeat (8)
      @(negedge clk_reg);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS during a core reset");
    ctrl_write(CTRL_ENABLE);
    wait (!core_in_reset);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS during the delay-line clear");
    wait_frames(frames_checked + 4, 4 * 200 + 600, "resume after a long core reset");

    // register reset alone
    tx_ready_mode = READY_HIGH;
    wait_core(200 + int'($urandom % 68));
    sent = frames_checked;
    register_reset(3);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL in the first cycle after the register reset", 1);
    reg_expect(ADDR_COEF_ADDR, 32'h0, "COEF_ADDR after the register reset");
    wait_core(1500);
    if (frames_checked == sent)
      fail("the frame in flight at the register reset was not sent");
    if (frames_checked > sent + 3)
      fail($sformatf("%0d frames sent after the register reset", frames_checked - sent));
    earlier = frames_checked;
    wait_core(1000);
    if (frames_checked != earlier || fft_tx_valid === 1'b1)
      fail("frames still start after the register reset");
    if (smp_ready !== 1'b0)
      fail("smp_ready high after the register reset stopped the frames");
    ctrl_write(CTRL_ENABLE);
    wait_frames(earlier + 4, 4 * 200 + 400, "resume after enable");
    finish_partial_frame();
    wait_quiet(6000, "after the register reset");

    // one frame in flight at an idle register reset
    feed(FRAME_SAMPLES);
    wait_samples(model.accepted + FRAME_SAMPLES, 1000, "single frame");
    sent = frames_checked;
    wait_core(40);
    register_reset(2);
    wait_core(600);
    if (frames_checked != sent + 1)
      fail($sformatf("%0d frames sent after a register reset 40 cycles into the only frame", frames_checked - sent));
    feed(FRAME_SAMPLES);
    wait_core(2000);
    if (frames_checked != sent + 1)
      fail("a frame started after the register reset without a new CTRL write");
    ctrl_write(CTRL_ENABLE);
    wait_quiet(2000, "enable after the register reset");
    if (frames_checked != sent + 2)
      fail("the waiting frame did not start after ENABLE");

    // both resets owned by the tester, then back to functional resets
    tester_resets(1);
    tester_resets(0);
  endtask

  task automatic tester_resets(bit mode);
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    rst_reg_n <= 1'b0;
    reg_req <= 1'b0;
    core_reset_asserted();
    register_reset_asserted();
    test_mode <= mode;
    wait_core(4);
    @(negedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_in_reset = 0;
    reg_release_time = $realtime;
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    core_reset_released();
    wait_core(280);
    if (!smp_ready_seen)
      fail($sformatf("smp_ready low 280 cycles after the resets with test_mode %b", mode));
    expect_status($sformatf("STATUS after the resets with test_mode %b", mode));
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after both resets");
    ctrl_write(CTRL_ENABLE);
    feed(3 * FRAME_SAMPLES);
    wait_quiet(3000, $sformatf("frames with test_mode %b", mode));
    if (frames_since_reset != 3)
      fail($sformatf("%0d frames after the resets with test_mode %b, expected 3", frames_since_reset, mode));
  endtask

  // RESETS SWEPT OVER AN OPEN COEFFICIENT ACCESS
  // A width of zero holds rst_core_n low for about three clk_core cycles
  task automatic sweep_core_reset(bit write, real delay, int word, real width = 0.0);
    logic [31:0] data;
    logic [31:0] value;
    bit acknowledged;
    reg_write_word(ADDR_COEF_ADDR, 32'(word));
    value = $urandom;
    fork
      reg_access(write, ADDR_COEF_DATA, value, data, acknowledged);
      begin
        @(negedge clk_reg);
        #(delay);
        rst_core_n <= 1'b0;
        core_reset_asserted();
        if (width > 0.0)
          #(width);
        else begin
          #(2.5 * core_period + 0.37);
          @(negedge clk_core);
        end
        rst_core_n <= 1'b1;
        core_reset_released();
      end
    join
    if (!acknowledged) begin
      fail($sformatf("COEF_DATA %s over a core reset %0.1f ns in, %0.1f ns wide, was not acknowledged", write ? "write" : "read",
                     delay, width));
      return;
    end
    if (write) begin
      coef_mirror[word] = value;
      coef_written[word] = 1;
      coef_alternative.delete(word);
      model.load_word(word / COEF_WORDS, word % COEF_WORDS, value);
    end
    else if (data !== coef_mirror[word])
      fail($sformatf("COEF_DATA read over a core reset %0.1f ns in, %0.1f ns wide, returned %h, expected %h", delay, width,
                     data, coef_mirror[word]));
    coef_addr_register = 10'(word + 1);
    reg_expect(ADDR_COEF_ADDR, 32'(word + 1), "COEF_ADDR after an access over a core reset");
  endtask

  task automatic sweep_register_reset(bit write, real delay, int word);
    logic [31:0] data;
    logic [31:0] value;
    bit acknowledged;
    reg_write_word(ADDR_COEF_ADDR, 32'(word));
    value = $urandom;
    fork
      reg_access(write, ADDR_COEF_DATA, value, data, acknowledged);
      begin
        @(negedge clk_reg);
        #(delay);
        rst_reg_n <= 1'b0;
        reg_req <= 1'b0;
        register_reset_asserted();
      end
    join
    @(negedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_in_reset = 0;
    reg_release_time = $realtime;
    if (acknowledged) begin
      if (write) begin
        coef_mirror[word] = value;
        coef_written[word] = 1;
        model.load_word(word / COEF_WORDS, word % COEF_WORDS, value);
      end
      // A write cut by the register reset just before may have been done in full.
      else if (data === coef_mirror[word])
        coef_alternative.delete(word);
      else if (coef_alternative.exists(word) && data === coef_alternative[word]) begin
        coef_mirror[word] = data;
        model.load_word(word / COEF_WORDS, word % COEF_WORDS, data);
        coef_alternative.delete(word);
      end
      else
        fail($sformatf("COEF_DATA read before a register reset returned %h, expected %h", data, coef_mirror[word]));
    end
    else if (write)
      coef_alternative[word] = value;
    reg_expect(ADDR_COEF_ADDR, 32'h0, "COEF_ADDR in the first cycle after a register reset", 1);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a register reset");
    ctrl_write(CTRL_ENABLE);
  endtask

  // Reads every word that an interrupted write may have changed
  task automatic settle_words();
    int unsettled [$];
    foreach (coef_alternative[word])
      unsettled.push_back(word);
    foreach (unsettled[index])
      coef_read_range(unsettled[index], 1);
    if (coef_alternative.size() != 0)
      fail($sformatf("%0d words left unresolved", coef_alternative.size()));
  endtask

  // REGISTER RESETS UNDER A HELD REQUEST
  // A COEF_DATA access to a word of set 0 waits through the compute cycles of
  // a lone frame, and reg_req stays high through a register reset placed near
  // their end. The host's access is then taken again at COEF_ADDR 0. The reset
  // ends 0.1 ns before a rising edge of clk_reg, which a stretched low phase
  // puts there. The frame runs on set 1, so that no word written here changes
  // under a frame in flight.
  task automatic held_request_reset(bit write, real width, int cycle, real phase, int word, output bit done);
    string label;
    longint frame;
    real reset_time;
    real edge_time;
    real start;
    real acknowledge;
    logic [31:0] value;
    logic [31:0] held_value;
    logic [31:0] data;
    bit acknowledged;
    done = 0;
    if (write)
      label = "write";
    else
      label = "read";
    label = $sformatf("COEF_DATA %s of word %0d, register reset of %0.2f ns %0d cycles + %0.2f ns after the frame time", label,
                      word, width, cycle, phase);
    reg_write_word(ADDR_COEF_ADDR, 32'(word));
    held_value = coef_mirror[word];
    do
      value = $urandom;
    while (value === held_value || value === coef_mirror[0]);

    // one frame, and the access while it computes
    frame = model.accepted / FRAME_SAMPLES;
    feed(FRAME_SAMPLES);
    wait_samples(FRAME_SAMPLES * (frame + 1), 1000, label);
    if (!frame_last_time.exists(frame))
      return;
    reset_time = frame_last_time[frame] + (FRAME_CYCLES + cycle) * core_period + phase;
    edge_time = reset_time + width + 0.1;
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= ADDR_COEF_DATA;
    reg_wdata <= write ? value : $urandom;
    start = $realtime;
    acknowledged = 0;
    fork
      begin
        // the second rising edge from here moves to edge_time
        @(posedge clk_reg);
        while (edge_time - $realtime >= 3.0 * reg_period)
          @(posedge clk_reg);
        if (edge_time - $realtime < 2.0 * reg_period)
          fail($sformatf("%s: no clk_reg edge can be placed %0.2f ns on", label, edge_time - $realtime));
        else
          reg_stretch = edge_time - $realtime - 2.0 * reg_period;
        #(reset_time - $realtime);
        rst_reg_n <= 1'b0;
        register_reset_asserted();
        #(width);
        rst_reg_n <= 1'b1;
        reg_in_reset = 0;
        reg_release_time = $realtime;
      end
      while (!acknowledged && $realtime - start < 60000.0) begin
        @(negedge clk_reg);
        if (reg_ack === 1'b1) begin
          data = reg_rdata;
          acknowledge = $realtime - reg_period / 2.0;
          acknowledged = 1;
        end
      end
    join
    if (!acknowledged) begin
      fail($sformatf("%s: no reg_ack %0.1f ns after reg_req", label, $realtime - start));
      reg_req <= 1'b0;
      return;
    end
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req <= 1'b0;
    if (reg_ack === 1'b1)
      fail("reg_ack high for more than one cycle");
    register_accesses++;
    if (acknowledge < reset_time)
      fail($sformatf("%s: acknowledged before the reset, so the reset met no waiting access", label));
    if (acknowledge - (reg_release_time + 3.0 * reg_period) > coef_bound_ns() + 0.01)
      fail($sformatf("%s: reg_ack %0.1f ns after the reset, bound %0.1f ns", label, acknowledge - reg_release_time,
                     3.0 * reg_period + coef_bound_ns()));

    // the access taken again is at word 0
    coef_addr_register = 10'd1;
    if (!write) begin
      read_data_known = 1;
      last_read_data = data;
      if (data !== coef_mirror[0])
        fail($sformatf("%s: the read taken again after the reset returned %h, word 0 holds %h and word %0d %h", label, data,
                       coef_mirror[0], word, held_value));
    end
    reg_expect(ADDR_COEF_ADDR, 32'h1, $sformatf("%s: COEF_ADDR", label));

    // An acknowledged write must be in the memory, and the interrupted one
    // either done in full or not at all.
    if (write) begin
      coef_mirror[0] = value;
      model.load_word(0, 0, value);
      reg_write_word(ADDR_COEF_ADDR, 32'h0);
      reg_read_word(ADDR_COEF_DATA, data);
      if (data !== value)
        fail($sformatf("%s: word 0 reads %h after the write taken again was acknowledged, expected %h", label, data, value));
      reg_write_word(ADDR_COEF_ADDR, 32'(word));
      reg_read_word(ADDR_COEF_DATA, data);
      coef_addr_register = 10'(word + 1);
      done = (data === value);
      if (done) begin
        coef_mirror[word] = value;
        model.load_word(0, word, value);
      end
      else if (data !== held_value)
        fail($sformatf("%s: word %0d reads %h, neither its old value %h nor the written %h", label, word, data, held_value,
                       value));
    end
    ctrl_write(CTRL_ENABLE | CTRL_SET);
    wait_quiet(3000, label);
  endtask

  // A frame starts a few cycles after its last sample is accepted, so its
  // compute cycles end a few cycles after one frame time from then. The
  // resets are placed from one cycle before to three cycles after that frame
  // time, just after a clk_core edge and half a cycle later. An interrupted
  // write that is done in some places and not in others shows that they
  // straddle the first free cycle.
  task automatic held_request_sweep();
    real widths [5];
    real phases [2];
    int word;
    int writes;
    int done_writes;
    bit done;
    widths = '{0.05, 0.15, 0.3, 1.0, reg_period};
    phases = '{0.04, 0.5 * core_period};
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    ctrl_write(CTRL_ENABLE | CTRL_SET);
    word = 5;
    writes = 0;
    done_writes = 0;
    foreach (widths[w])
      for (int cycle = -1; cycle <= 3; cycle++)
        foreach (phases[p])
          for (int write = 0; write < 2; write++) begin
            held_request_reset(write, widths[w], cycle, phases[p], word, done);
            writes += write;
            done_writes += int'(done);
            word = 5 + (word + 32) % 500;
          end
    $display("held request resets: %0d accesses, %0d of the %0d interrupted writes done", 2 * writes, done_writes, writes);
    ctrl_write(CTRL_ENABLE);
  endtask

  task automatic run_reset_sweep();
    real step;
    real short_pulse;
    int points;
    int word;
    bring_up();
    make_random_coefficients(0);
    make_random_coefficients(1);
    coef_image[0] = 32'h1357_2468;
    coef_write_range(0, 1024);
    ctrl_write(CTRL_ENABLE);
    coef_read_range(0, 4);
    // The sweep covers the measured access time plus two clk_reg cycles, in steps
    // that are not a fraction of either clock period.
    points = int'((longest_coef_wait + 2.0 * reg_period) / 2.11) + 1;
    step = 2.11;
    $display("reset sweep: %0d points over %0.1f ns for each of six cases", points, points * step);

    // Core resets shorter than a clk_core cycle hold the synchronized reset
    // for two or three edges only, too few to clear a delay register that
    // lacks its own reset.
    short_pulse = 0.35 * core_period;
    word = 1;
    for (int point = 0; point < points; point++) begin
      sweep_core_reset(1, point * step, word);
      sweep_core_reset(0, point * step, word);
      word = (word + 37) % 1024;
      if (word == 0)
        word = 1;
      sweep_core_reset(1, point * step, word, short_pulse);
      sweep_core_reset(0, point * step, word, short_pulse);
      word = (word + 37) % 1024;
      if (word == 0)
        word = 1;
      sweep_register_reset(1, point * step, word);
      sweep_register_reset(0, point * step, word);
      word = (word + 37) % 1024;
      if (word == 0)
        word = 1;
    end

    // settle the words that an interrupted write may have changed
    settle_words();

    // register reset over writes to set 1 while frames run on set 0, where
    // an access can wait for the whole compute phase of a frame
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    feed(-1);
    points = int'(coef_bound_ns() / 7.33) + 1;
    $display("reset sweep in traffic: %0d points over %0.1f ns", points, points * 7.33);
    for (int point = 0; point < points; point++) begin
      sweep_register_reset(1, point * 7.33, COEF_WORDS + (point * 37) % COEF_WORDS);
      if (point % 16 == 0)
        wait_core(int'($urandom % FRAME_CYCLES));
    end
    finish_partial_frame();
    wait_quiet(4000, "traffic during the sweep");

    // COEF_DATA accesses held through short register resets
    settle_words();
    held_request_sweep();

    // every word again, then traffic on what was read
    coef_read_range(0, 1024);
    if (coef_alternative.size() != 0)
      fail($sformatf("%0d words left unresolved", coef_alternative.size()));
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    feed(4 * FRAME_SAMPLES);
    wait_quiet(3000, "traffic after the sweep");
    ctrl_write(CTRL_ENABLE | CTRL_SET);
    feed(4 * FRAME_SAMPLES);
    wait_quiet(3000, "traffic on set 1 after the sweep");
  endtask

  // CTRL AFTER A RESET OF ONE DOMAIN
  task automatic expect_resume(string what);
    longint earlier;
    request_core_reset(5);
    earlier = frames_checked;
    wait_frames(earlier + 3, 3 * FRAME_CYCLES + 900, what);
    if (frames_checked > earlier && last_frame_sets != 2'b10)
      fail($sformatf("%s: frames after the core reset match sets %b, expected set 1", what, last_frame_sets));
  endtask

  task automatic expect_stop(string what);
    longint sent;
    longint earlier;
    sent = frames_checked;
    register_reset(3);
    wait_core(3 * FRAME_CYCLES + 400);
    if (frames_checked == sent)
      fail($sformatf("%s: the frame in flight at the register reset was not sent", what));
    earlier = frames_checked;
    wait_core(1500);
    if (frames_checked != earlier || fft_tx_valid === 1'b1)
      fail($sformatf("%s: frames start after the register reset", what));
  endtask

  task automatic run_control_reset();
    bring_up();
    make_prototype(0, 0);
    make_prototype(1, 1);
    coef_write_range(0, 1024);
    set_traffic(SOURCE_FULL, STYLE_TONES, READY_HIGH, 100);
    fft_latency = 80;
    feed(-1);

    // two writes, core reset
    ctrl_write(CTRL_SET);
    ctrl_write(CTRL_SET | CTRL_ENABLE);
    wait_frames(frames_checked + 3, 2000, "two writes");
    expect_resume("core reset after two CTRL writes");

    // three writes, core reset
    ctrl_write(CTRL_SET | CTRL_ENABLE);
    wait_core(300);
    expect_resume("core reset after three CTRL writes");

    // three writes, register reset
    wait_core(int'($urandom % 68));
    expect_stop("register reset after three CTRL writes");

    // two writes, register reset
    ctrl_write(CTRL_SET);
    ctrl_write(CTRL_SET | CTRL_ENABLE);
    wait_frames(frames_checked + 3, 3000, "two writes after the register reset");
    if (last_frame_sets != 2'b10)
      fail("frames after two writes do not use set 1");
    wait_core(int'($urandom % 68));
    expect_stop("register reset after two CTRL writes");

    // three writes then two core resets, one write apart
    ctrl_write(32'h0);
    ctrl_write(CTRL_SET);
    ctrl_write(CTRL_SET | CTRL_ENABLE);
    wait_frames(frames_checked + 3, 3000, "three writes after the register reset");
    expect_resume("core reset after three CTRL writes since the register reset");
    ctrl_write(CTRL_SET | CTRL_ENABLE);
    expect_resume("core reset after four CTRL writes since the register reset");
    finish_partial_frame();
    wait_quiet(4000, "end");
  endtask

  // CTRL WRITES AROUND RESETS
  // A stand-in frame that ends early, with fft_rx_last on the given pair,
  // offered from the next cycle on
  task automatic return_short_frame(int last_pair);
    branch_frame_t frame;
    for (int branch = 0; branch < BRANCHES; branch++)
      frame[branch] = 36'({$urandom, $urandom});
    inject_early_frame = fft_frames_returned + fft_queue.size();
    early_pair = last_pair;
    fft_queue.push_back(frame);
    fft_due.push_back(core_cycle);
  endtask

  task automatic wait_return_taken(int timeout, string what);
    int waited;
    waited = 0;
    while ((return_active || fft_queue.size() != 0) && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (return_active || fft_queue.size() != 0)
      fail($sformatf("%s: the returned frame was not taken within %0d cycles", what, timeout));
  endtask

  // Waits so that a request put out on return is first sampled at the given
  // rising edge of clk_reg, edge 1 being the next one
  task automatic wait_reg_cycle(int cycle);
    if (clk_reg === 1'b1)
      @(negedge clk_reg);
    repeat (cycle - 1)
      @(negedge clk_reg);
  endtask

  // Reads STATUS until CORE_READY is 1, then checks that read and one more
  task automatic expect_status_ready(logic [31:0] expected, string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      repeat (4)
        @(negedge clk_reg);
      reg_read_word(ADDR_STATUS, data);
      reads++;
    end while (data[0] !== 1'b1 && reads < 40);
    if (data[0] !== 1'b1) begin
      fail($sformatf("%s: CORE_READY still 0 after %0d STATUS reads", what, reads));
      return;
    end
    if (data !== expected)
      fail($sformatf("%s: STATUS read %h once CORE_READY was 1, expected %h", what, data, expected));
    else
      reg_expect(ADDR_STATUS, expected, what);
  endtask

  // DROP_CLEAR set in the first, second or third clk_reg cycle after a
  // register reset pulse shorter than a clk_reg cycle, and cleared in the
  // cycle after its reg_ack. The pulses move over the clocks and the CTRL
  // rounds, and their ends keep 0.3 ns from every clk_reg edge.
  task automatic ctrl_register_reset_cases();
    string label;
    real delay;
    real width;
    int cycle;
    int kept;
    logic [31:0] data;
    kept = 0;
    for (int trial = 0; trial < 96; trial++) begin
      cycle = 1 + trial % 3;
      delay = 0.3 + 24.4 * ((trial * 0.381966) - $floor(trial * 0.381966));
      if (delay > 12.2 && delay < 12.8)
        delay = delay + 0.6;
      width = 0.6 + 23.8 * ((trial * 0.618034 + 0.2) - $floor(trial * 0.618034 + 0.2));
      while (delay + width - 12.5 * $floor((delay + width) / 12.5) < 0.3 ||
             delay + width - 12.5 * $floor((delay + width) / 12.5) > 12.2)
        width = width + 0.5;
      if (width >= reg_period)
        width = width - 12.5;
      label = $sformatf("pulse %0d, %0.2f ns wide, %0.2f ns after a falling edge of clk_reg, DROP_CLEAR in cycle %0d",
                        trial, width, delay, cycle);

      // a dropped frame
      return_short_frame(3);
      wait_return_taken(200, label);
      repeat (4)
        @(negedge clk_reg);
      reg_expect(ADDR_STATUS, 32'h3, {label, ": STATUS before the pulse"});

      // the pulse
      repeat (trial % 11)
        @(negedge clk_reg);
      #(delay);
      rst_reg_n <= 1'b0;
      reg_req <= 1'b0;
      register_reset_asserted();
      #(width);
      rst_reg_n <= 1'b1;
      reg_in_reset = 0;
      reg_release_time = $realtime;

      // DROP_CLEAR set and cleared
      wait_reg_cycle(cycle);
      reg_chain = 1;
      reg_write_word(ADDR_CTRL, CTRL_DROP_CLEAR, 1);
      reg_chain = 0;
      reg_write_word(ADDR_CTRL, 32'h0);
      repeat (10)
        @(negedge clk_reg);
      reg_read_word(ADDR_STATUS, data);
      if (data !== 32'h1) begin
        kept++;
        fail($sformatf("%s: STATUS read %h after DROP_CLEAR was set and cleared, expected 00000001", label, data));
      end
    end
    $display("DROP_CLEAR after a register reset: 96 pulses, RX_DROP kept after %0d", kept);
  endtask

  // A core reset pulse, and a returned frame that ends on pair 0 offered
  // from the release on. DROP_CLEAR is set in the first clk_reg cycle after
  // the release and cleared in the cycle after its reg_ack. The core holds
  // its copy of CTRL before it takes the frame.
  task automatic ctrl_core_reset_cases();
    string label;
    int hold;
    real release_time;
    real set_time;
    real clear_time;
    for (int trial = 0; trial < 24; trial++) begin
      hold = 3 + trial % 7;
      wait_core(trial % 5);
      core_reset_request = hold;
      wait (core_in_reset);
      return_short_frame(0);
      wait (!core_in_reset);
      release_time = $realtime;

      // DROP_CLEAR set and cleared
      wait_reg_cycle(1);
      reg_chain = 1;
      reg_write_word(ADDR_CTRL, CTRL_DROP_CLEAR, 1);
      set_time = $realtime;
      reg_chain = 0;
      reg_write_word(ADDR_CTRL, 32'h0);
      clear_time = $realtime;
      label = $sformatf("core reset %0d, %0d cycles wide, DROP_CLEAR set by %0.1f ns and cleared by %0.1f ns after the release",
                        trial, hold, set_time - release_time, clear_time - release_time);
      expect_status_ready(32'h1, label);
      wait_return_taken(1, label);
      repeat (trial % 9)
        @(negedge clk_reg);
    end
  endtask

  // DROP_CLEAR set, then cleared by a write 6 to 16 clk_reg cycles into a
  // core reset. A returned frame that ends on pair 0, 1 or 2 is offered from
  // the release on. The core takes the cleared value when it leaves reset,
  // so the frame sets RX_DROP.
  task automatic ctrl_write_in_reset_cases();
    string label;
    int cycles;
    int last_pair;
    real start;
    for (int trial = 0; trial < 33; trial++) begin
      cycles = 6 + trial % 11;
      last_pair = trial % 3;
      label = $sformatf("write %0d clk_reg cycles into core reset %0d, fft_rx_last on pair %0d", cycles, trial, last_pair);
      ctrl_write(CTRL_DROP_CLEAR);
      wait_core(trial % 7);
      core_reset_request = 2000;
      wait (core_in_reset);
      return_short_frame(last_pair);

      // CTRL cleared in the reset
      repeat (cycles)
        @(negedge clk_reg);
      start = $realtime;
      reg_write_word(ADDR_CTRL, 32'h0, 1);
      if ($realtime - start > 3.0 * reg_period + 0.01)
        fail($sformatf("%s: the CTRL write took %0.1f ns, it must be acknowledged without waiting", label,
                       $realtime - start));

      // release with the frame offered
      wait_core(trial % 4);
      core_reset_hold = 1;
      wait (!core_in_reset);
      expect_status_ready(32'h3, label);
      wait_return_taken(1, label);
    end
  endtask

  // Cases (a), (b) and (c) in one run, since sign-off takes at most twelve
  task automatic run_ctrl_at_resets();
    bring_up();
    ctrl_register_reset_cases();
    ctrl_core_reset_cases();
    ctrl_write_in_reset_cases();
  endtask

  // FRAME STARTS AFTER A REGISTER RESET
  // The last sample of a lone frame is accepted at a chosen rising edge of
  // clk_core, counted from the fall of rst_reg_n: edge 1 is the first one
  // after the fall, edge 0 the last one before it. The outcome is 0 for a
  // frame held until ENABLE is written again, 1 for a frame sent that
  // started after the fall and 2 for one whose first pair left before it.
  task automatic reset_against_last_sample(int offset, real phase, real width, output int outcome);
    string label;
    longint frame;
    longint fall_cycle;
    real fall_time;
    int lead;
    int edge_seen;
    bit started;
    label = $sformatf("last sample at edge %0d from the fall of rst_reg_n, %0.2f of a cycle after an edge", offset, phase);
    outcome = 0;
    frame = model.accepted / FRAME_SAMPLES;
    feed(FRAME_SAMPLES - 1);
    wait_samples(model.accepted + FRAME_SAMPLES - 1, 500, label);
    lead = (offset < 0) ? 12 - offset : 12;
    fall_time = 0.0;
    fall_cycle = 0;

    // the last sample and the reset
    @(posedge clk_core);
    fork
      begin
        repeat (lead + offset - 1)
          @(posedge clk_core);
        feed(1);
      end
      begin
        #((lead + phase) * core_period);
        fall_time = $realtime;
        fall_cycle = core_cycle;
        rst_reg_n <= 1'b0;
        reg_req <= 1'b0;
        register_reset_asserted();
        #(width);
        rst_reg_n <= 1'b1;
        reg_in_reset = 0;
        reg_release_time = $realtime;
      end
    join
    wait_core(2 * FRAME_CYCLES + 200);

    // checks at the ports
    if (!frame_last_time.exists(frame)) begin
      fail($sformatf("%s: the last sample of frame %0d was not accepted", label, frame));
      return;
    end
    edge_seen = int'($floor((frame_last_time[frame] - fall_time) / core_period)) + 1;
    if (edge_seen != offset)
      fail($sformatf("%s: the last sample was accepted at edge %0d instead", label, edge_seen));
    started = frame_start_take.exists(frame);
    if (started)
      outcome = (frame_start_take[frame] <= fall_cycle) ? 2 : 1;
    if (started && !frame_end_take.exists(frame))
      fail($sformatf("%s: frame %0d was cut after the register reset", label, frame));
    if (edge_seen >= 4 && started)
      fail($sformatf("%s: frame %0d was sent, its first pair %0d cycles after the fall of rst_reg_n", label, frame,
                     frame_start_take[frame] - fall_cycle));

    // the register domain back
    ctrl_write(CTRL_ENABLE);
    wait_quiet(2000, label);
  endtask

  task automatic run_register_reset_bound();
    int offsets [$];
    real phases [3];
    int outcome;
    int last_sent;
    int first_held;
    bit early_seen;
    string outcomes;
    bring_up();
    make_prototype(0, 0);
    coef_write_range(0, COEF_WORDS);
    ctrl_write(CTRL_ENABLE);
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    fft_latency = 40;
    offsets = '{-2 * FRAME_CYCLES, -FRAME_CYCLES - 40};
    for (int offset = -10; offset <= 10; offset++)
      offsets.push_back(offset);
    phases = '{0.1, 0.5, 0.9};
    early_seen = 0;
    foreach (phases[p]) begin
      last_sent = offsets[0] - 1;
      first_held = offsets[offsets.size() - 1] + 1;
      outcomes = "";
      foreach (offsets[index]) begin
        reset_against_last_sample(offsets[index], phases[p], 4.0 + 17.0 * (index % 3), outcome);
        outcomes = {outcomes, (outcome == 2) ? "f" : ((outcome == 1) ? "s" : "h")};
        if (outcome == 0 && offsets[index] < first_held)
          first_held = offsets[index];
        if (outcome != 0 && offsets[index] > last_sent)
          last_sent = offsets[index];
        if (outcome == 2)
          early_seen = 1;
      end
      $display("register reset against the last sample, phase %0.2f: sent up to edge %0d, held from edge %0d, bound edge 4",
               phases[p], last_sent, first_held);
      $display("  edges %0d, %0d, -10 to 10: %s (f first pair before the fall, s sent, h held)", offsets[0], offsets[1],
               outcomes);
    end
    if (!early_seen)
      fail("no frame had its first pair out before the fall of rst_reg_n, so frames in flight were not checked");
  endtask

  // FFT RETURN
  task automatic run_fft_return();
    longint drops;
    bring_up();
    make_prototype(0, 0);
    coef_write_range(0, COEF_WORDS);
    ctrl_write(CTRL_ENABLE);
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    fft_latency = 150;
    rx_valid_percent = 80;
    feed(-1);

    // early last on pair 30 with the frame cut short, then missing last
    inject_early_frame = 3;
    inject_missing_frame = 7;
    wait (fft_frames_returned > 10);
    if (rx_drops != 2)
      fail($sformatf("model counted %0d dropped frames, expected 2", rx_drops));
    expect_status("STATUS after dropped frames");
    ctrl_write(CTRL_ENABLE | CTRL_DROP_CLEAR);
    expect_status("STATUS with DROP_CLEAR");
    drops = rx_drops;
    inject_early_frame = fft_frames_returned + 2;
    wait (fft_frames_returned > inject_early_frame + 1);
    if (rx_drops != drops + 1)
      fail("no frame dropped while DROP_CLEAR was set");
    expect_status("STATUS after a drop with DROP_CLEAR set");
    ctrl_write(CTRL_ENABLE);
    expect_status("STATUS after DROP_CLEAR");

    // early last on pair 30 followed by a pair 31
    early_truncates = 0;
    inject_early_frame = fft_frames_returned + 2;
    drops = rx_drops;
    wait (fft_frames_returned > inject_early_frame + 3);
    if (rx_drops != drops + 2)
      fail($sformatf("model counted %0d drops for an early last with pair 31 following, expected 2", rx_drops - drops));
    expect_status("STATUS after an early last");

    // core reset with a frame half returned, the FFT reset with it
    reset_at_return_pair = 16;
    wait (core_in_reset);
    wait (!core_in_reset);
    expect_status("STATUS after a core reset");
    wait_frames(frames_checked + 4, 4 * 200 + 600, "after the core reset");

    // the same with an FFT that keeps its pairs over the reset
    fft_follows_reset = 0;
    drops = rx_drops;
    reset_at_return_pair = 10;
    wait (core_in_reset);
    wait (!core_in_reset);
    wait_frames(frames_checked + 6, 6 * 200 + 600, "after the core reset with a stale FFT");
    if (rx_drops == drops)
      fail("the stale half frame after the core reset was not dropped by the model");
    expect_status("STATUS after a stale half frame");
    finish_partial_frame();
    wait_quiet(6000, "end");
    fft_follows_reset = 1;
  endtask

  // BACK-TO-BACK FRAMES
  task automatic run_frames();
    longint stalled;
    bring_up();
    make_prototype(0, 0);
    coef_write_range(0, COEF_WORDS);
    ctrl_write(CTRL_ENABLE);
    set_traffic(SOURCE_FULL, STYLE_IMPULSES, READY_HIGH, 100);
    feed(12 * FRAME_SAMPLES);
    wait_frames(12, 12 * FRAME_CYCLES + 1000, "impulse frames");
    for (longint frame = 0; frame < 4; frame++)
      if (!frame_sets.exists(frame) || frame_sets[frame] == 2'b00)
        fail($sformatf("impulse frame %0d not sent or wrong", frame));
    for (longint frame = 1; frame < 12; frame++)
      if (frame_first_cycle.exists(frame) && frame_first_cycle.exists(frame - 1) &&
          frame_first_cycle[frame] - frame_first_cycle[frame - 1] != FRAME_CYCLES)
        fail($sformatf("frames %0d and %0d are %0d cycles apart at full rate", frame - 1, frame,
                       frame_first_cycle[frame] - frame_first_cycle[frame - 1]));
    wait_quiet(3000, "impulse frames");

    // fft_tx_ready held low from pair 30 for two frame times, so pair 31
    // waits in the skid while the next frame completes. That frame must then
    // follow pair 31 in the next cycle.
    stalled = tx_frame + 2;
    stall_frame = stalled;
    stall_pair = PAIRS - 2;
    stall_cycles = 2 * FRAME_CYCLES;
    feed(5 * FRAME_SAMPLES);
    wait_quiet(5 * FRAME_CYCLES + stall_cycles + 3000, "stall at pair 30");
    if (!frame_end_take.exists(stalled) || !frame_start_take.exists(stalled + 1))
      fail($sformatf("frames %0d and %0d not sent around the stall at pair 30", stalled, stalled + 1));
    else if (frame_start_take[stalled + 1] != frame_end_take[stalled] + 1)
      fail($sformatf("frame %0d pair 0 left %0d cycles after pair 31 of the frame before, which it waited behind",
                     stalled + 1, frame_start_take[stalled + 1] - frame_end_take[stalled]));
  endtask

  // FOUR-STATE CHECK
  task automatic run_xcheck();
    check_data = 0;
    bring_up();
    ctrl_write(CTRL_ENABLE);
    reg_write_word(ADDR_COEF_ADDR, 32'h5);
    set_traffic(SOURCE_FULL, STYLE_RANDOM, READY_HIGH, 100);
    fft_latency = 40;
    feed(3 * FRAME_SAMPLES);
    wait_quiet(3000, "xcheck traffic");
  endtask

endmodule
