package pfb_model;

  // FILTER SHAPE
  localparam int BRANCHES = 64;
  localparam int TAPS_PER_BRANCH = 16;
  localparam int PROTOTYPE_TAPS = 1024;
  localparam int FRAME_SAMPLES = 32;
  localparam int PAIRS = 32;
  localparam int COEF_WORDS = 512;
  localparam int HISTORY = 4096;

  typedef logic [BRANCHES-1:0][35:0] branch_frame_t;
  typedef logic [BRANCHES-1:0][31:0] bin_frame_t;

  // NUMERICS
  function automatic logic [17:0] round_saturate(logic signed [39:0] acc);
    logic signed [39:0] scaled;
    scaled = (acc + 40'sd16384) >>> 15;
    if (scaled > 40'sd131071)
      return 18'h1ffff;
    if (scaled < -40'sd131072)
      return 18'h20000;
    return scaled[17:0];
  endfunction

  function automatic logic [4:0] bit_reverse(logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // FFT STAND-IN
  // The returned bins only have to be a fixed function of what was sent, so
  // each bin mixes two branch outputs with its own index.
  function automatic logic [31:0] standin_bin(branch_frame_t received, int bin);
    logic [35:0] own;
    logic [35:0] other;
    own = received[bin];
    other = received[(bin + 17) % BRANCHES];
    return {own[35:20] ^ 16'(bin * 1057), other[17:2] + 16'(bin)};
  endfunction

  // REFERENCE MODEL
  class pfb_reference;
    logic signed [15:0] taps [2][PROTOTYPE_TAPS];
    logic [31:0] history [HISTORY];
    longint accepted;

    function new();
      accepted = 0;
      foreach (taps[set, tap])
        taps[set][tap] = '0;
      foreach (history[index])
        history[index] = '0;
    endfunction

    function void core_reset();
      accepted = 0;
    endfunction

    function void take_sample(logic [31:0] data);
      history[accepted % HISTORY] = data;
      accepted++;
    endfunction

    function void load_word(int set, int word, logic [31:0] data);
      taps[set][2*word] = data[15:0];
      taps[set][2*word+1] = data[31:16];
    endfunction

    function bit frame_complete(longint frame);
      return accepted >= FRAME_SAMPLES * (frame + 1);
    endfunction

    // Branch k of a frame, {I, Q} of 18 bits each
    function logic [35:0] branch(longint frame, int set, int k);
      logic signed [39:0] acc_i;
      logic signed [39:0] acc_q;
      acc_i = '0;
      acc_q = '0;
      for (int m = 0; m < TAPS_PER_BRANCH; m++) begin
        longint n;
        logic [31:0] sample;
        logic signed [15:0] tap;
        logic signed [15:0] sample_i;
        logic signed [15:0] sample_q;
        logic signed [31:0] product_i;
        logic signed [31:0] product_q;
        n = FRAME_SAMPLES * frame + 31 - k - BRANCHES * m;
        if (n >= 0) begin
          sample = history[n % HISTORY];
          tap = taps[set][k + BRANCHES * m];
          sample_i = sample[31:16];
          sample_q = sample[15:0];
          product_i = tap * sample_i;
          product_q = tap * sample_q;
          acc_i = acc_i + product_i;
          acc_q = acc_q + product_q;
        end
      end
      return {round_saturate(acc_i), round_saturate(acc_q)};
    endfunction

    // Send pair i as {fft_tx_a, fft_tx_b}, exchanged on odd frames
    function logic [71:0] tx_pair(longint frame, int set, int pair);
      logic [35:0] lower;
      logic [35:0] upper;
      lower = branch(frame, set, pair);
      upper = branch(frame, set, pair + PAIRS);
      return frame[0] ? {upper, lower} : {lower, upper};
    endfunction
  endclass

endpackage
