// Filter lane: multiply-accumulate of one polyphase branch on complex samples.
module pfb_filter_lane #(
  parameter int PHASE_BITS = 2
) (
  input  logic                  clk_core,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // READ REGISTERS
  input  logic [31:0]           sample,         // I in 31:16, Q in 15:0
  input  logic [15:0]           tap,

  // SCHEDULE
  input  logic                  tap_valid,
  input  logic                  tap_first,
  input  logic                  tap_last,
  input  logic                  frame_half,
  input  logic [PHASE_BITS-1:0] phase,

  // RESULT
  output logic                  accumulate,
  output logic                  result_valid,
  output logic                  result_half,
  output logic [PHASE_BITS-1:0] result_phase,
  output logic [35:0]           result          // I in 35:18, Q in 17:0
);

  // The rows of one product add up to the product plus SIGN_OFFSET, because each partial product
  // keeps its inverted sign bit in place of a sign extension. Sixteen taps add 16 * SIGN_OFFSET,
  // which the start value takes back together with the rounding constant 2**14.
  localparam logic [39:0] SIGN_OFFSET = 40'h00_5555_0000;
  localparam logic [39:0] START = 40'd16384 - (SIGN_OFFSET << 4);

  // RADIX-4 BOOTH DIGITS, {negative, double, single} PER DIGIT
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0] extended;
    extended = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      booth_digits[3 * digit + 2] = extended[2 * digit + 2];
      booth_digits[3 * digit + 1] = (extended[2 * digit + 2] & ~extended[2 * digit + 1] & ~extended[2 * digit])
                                  | (~extended[2 * digit + 2] & extended[2 * digit + 1] & extended[2 * digit]);
      booth_digits[3 * digit] = extended[2 * digit + 1] ^ extended[2 * digit];
    end
  endfunction

  function automatic logic [63:0] compress32(input logic [31:0] first, input logic [31:0] second,
                                             input logic [31:0] third);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [79:0] compress40(input logic [39:0] first, input logic [39:0] second,
                                             input logic [39:0] third);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // PARTIAL PRODUCTS REDUCED TO FOUR ROWS
  // The negate bits of all digits form one row. With this grouping the four rows have no bits that
  // are always zero inside bits 24:0, 21:2, 30:7 and 30:11, and their sum stays below 2**32.
  function automatic logic [127:0] product_rows(input logic [15:0] multiplicand, input logic [23:0] digits);
    logic [8:0][31:0] rows;
    logic [16:0]      selected;
    logic [16:0]      partial;
    logic [63:0]      level1a;
    logic [63:0]      level1b;
    logic [63:0]      level1c;
    logic [63:0]      level2a;
    logic [63:0]      level2b;
    rows[8] = 32'd0;
    for (int digit = 0; digit < 8; digit++) begin
      if (digits[3 * digit]) begin
        selected = {multiplicand[15], multiplicand};
      end else if (digits[3 * digit + 1]) begin
        selected = {multiplicand, 1'b0};
      end else begin
        selected = 17'd0;
      end
      partial = selected ^ {17{digits[3 * digit + 2]}};
      rows[digit] = 32'({~partial[16], partial[15:0]}) << (2 * digit);
      rows[8][2 * digit] = digits[3 * digit + 2];
    end
    level1a = compress32(rows[0], rows[2], rows[8]);
    level1b = compress32(rows[1], rows[3], rows[4]);
    level1c = compress32(rows[5], rows[6], rows[7]);
    level2a = compress32(level1a[63:32], level1a[31:0], level1b[63:32]);
    level2b = compress32(level1b[31:0], level1c[63:32], level1c[31:0]);
    return {level2a, level2b};
  endfunction

  // SIX ROWS TO TWO
  function automatic logic [79:0] accumulate_rows(input logic [39:0] sum, input logic [39:0] carry,
                                                  input logic [39:0] sum_a, input logic [39:0] carry_a,
                                                  input logic [39:0] sum_b, input logic [39:0] carry_b);
    logic [79:0] level1a;
    logic [79:0] level1b;
    logic [79:0] level2;
    level1a = compress40(sum, carry, sum_a);
    level1b = compress40(carry_a, sum_b, carry_b);
    level2 = compress40(level1a[79:40], level1a[39:0], level1b[79:40]);
    return compress40(level2[79:40], level2[39:0], level1b[39:0]);
  endfunction

  // CARRY-PROPAGATE IN NIBBLES
  // The ten nibbles of the final sum are added apart. For bits 39:16 the first stage also keeps, for
  // each bit, whether the bits below it in the nibble are all one, so that the second stage only
  // forms the carries between nibbles and adds them in one level.
  typedef struct packed {
    logic            carry_low;           // carry out of bits 3:0
    logic [2:1]      generate_low;        // carry out of nibbles 1 and 2
    logic [2:1]      propagate_low;       // nibbles 1 and 2 all one
    logic            generate_15;         // carry out of nibble 3
    logic            bit_15;
    logic            ones_15;             // bits 14:12 all one
    logic [5:0][3:0] upper_sum;           // nibbles 4 to 9, bits 39:16
    logic [4:0]      upper_generate;      // carry out of nibbles 4 to 8
    logic [5:0][3:1] upper_ones;          // bit k: bits k-1:0 of the nibble all one
  } pieces_t;

  function automatic pieces_t nibble_sums(input logic [39:0] sum, input logic [39:0] carry);
    pieces_t    pieces;
    logic [4:0] nibble;
    pieces.carry_low = 1'b0;
    for (int index = 0; index < 10; index++) begin
      nibble = {1'b0, sum[4 * index +: 4]} + {1'b0, carry[4 * index +: 4]};
      if (index == 0) begin
        pieces.carry_low = nibble[4];
      end else if (index < 3) begin
        pieces.generate_low[index] = nibble[4];
        pieces.propagate_low[index] = &nibble[3:0];
      end else if (index == 3) begin
        pieces.generate_15 = nibble[4];
        pieces.bit_15 = nibble[3];
        pieces.ones_15 = &nibble[2:0];
      end else begin
        pieces.upper_sum[index - 4] = nibble[3:0];
        if (index < 9) begin
          pieces.upper_generate[index - 4] = nibble[4];
        end
        pieces.upper_ones[index - 4] = {&nibble[2:0], &nibble[1:0], nibble[0]};
      end
    end
    return pieces;
  endfunction

  // Bits 39:15 of the final sum from the nibbles and their carries.
  function automatic logic [24:0] join_nibbles(input pieces_t pieces);
    logic        carry;
    logic [24:0] value;
    carry = pieces.carry_low;
    for (int index = 1; index < 3; index++) begin
      carry = pieces.generate_low[index] | (pieces.propagate_low[index] & carry);
    end
    value[0] = pieces.bit_15 ^ (pieces.ones_15 & carry);
    carry = pieces.generate_15 | (pieces.bit_15 & pieces.ones_15 & carry);
    for (int index = 0; index < 6; index++) begin
      value[4 * index + 1 +: 4] = pieces.upper_sum[index] ^ ({pieces.upper_ones[index], 1'b1} & {4{carry}});
      if (index < 5) begin
        carry = pieces.upper_generate[index] | (pieces.upper_sum[index][3] & pieces.upper_ones[index][3] & carry);
      end
    end
    return value;
  endfunction

  function automatic logic [17:0] saturate(input logic [24:0] shifted);
    if (shifted[24:17] == {8{shifted[17]}}) begin
      return shifted[17:0];
    end else if (shifted[24]) begin
      return 18'h20000;
    end else begin
      return 18'h1FFFF;
    end
  endfunction

  // TRANSPORT
  logic [15:0]           sample_i;
  logic [15:0]           sample_q;
  logic [23:0]           digits;
  logic                  transport_valid;
  logic                  transport_first;
  logic                  transport_last;
  logic                  transport_half;
  logic [PHASE_BITS-1:0] transport_phase;

  always_ff @(posedge clk_core) begin
    sample_i <= sample[31:16];
    sample_q <= sample[15:0];
    digits <= booth_digits(tap);
    transport_first <= tap_first;
    transport_last <= tap_last;
    transport_half <= frame_half;
    transport_phase <= phase;
  end

  // MULTIPLY
  logic [127:0]          product_i;
  logic [127:0]          product_q;
  logic [24:0]           sum_a_i;
  logic [21:2]           carry_a_i;
  logic [30:7]           sum_b_i;
  logic [30:11]          carry_b_i;
  logic [24:0]           sum_a_q;
  logic [21:2]           carry_a_q;
  logic [30:7]           sum_b_q;
  logic [30:11]          carry_b_q;
  logic                  rows_valid;
  logic                  rows_first;
  logic                  rows_last;
  logic                  rows_half;
  logic [PHASE_BITS-1:0] rows_phase;

  assign product_i = product_rows(sample_i, digits);
  assign product_q = product_rows(sample_q, digits);

  always_ff @(posedge clk_core) begin
    sum_a_i <= product_i[120:96];
    carry_a_i <= product_i[85:66];
    sum_b_i <= product_i[62:39];
    carry_b_i <= product_i[30:11];
    sum_a_q <= product_q[120:96];
    carry_a_q <= product_q[85:66];
    sum_b_q <= product_q[62:39];
    carry_b_q <= product_q[30:11];
    rows_first <= transport_first;
    rows_last <= transport_last;
    rows_half <= transport_half;
    rows_phase <= transport_phase;
  end

  // VALID FLAGS
  logic sum_ready;
  logic pieces_ready;
  logic value_ready;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      transport_valid <= 1'b0;
      rows_valid <= 1'b0;
      sum_ready <= 1'b0;
      pieces_ready <= 1'b0;
      value_ready <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      transport_valid <= tap_valid;
      rows_valid <= transport_valid;
      sum_ready <= rows_valid && rows_last;
      pieces_ready <= sum_ready;
      value_ready <= pieces_ready;
      result_valid <= value_ready;
    end
  end

  assign accumulate = rows_valid;

  // ACCUMULATE IN CARRY-SAVE FORM
  logic                  accumulator_clk;
  logic [39:0]           sum_i;
  logic [39:3]           carry_i;         // bits 2:0 are always zero
  logic [39:0]           sum_q;
  logic [39:3]           carry_q;
  logic [79:0]           next_i;
  logic [79:0]           next_q;
  logic                  sum_half;
  logic [PHASE_BITS-1:0] sum_phase;

  assign next_i = accumulate_rows(rows_first ? START : sum_i, rows_first ? 40'd0 : {carry_i, 3'd0},
                                  40'(sum_a_i), 40'({carry_a_i, 2'd0}), 40'({sum_b_i, 7'd0}), 40'({carry_b_i, 11'd0}));
  assign next_q = accumulate_rows(rows_first ? START : sum_q, rows_first ? 40'd0 : {carry_q, 3'd0},
                                  40'(sum_a_q), 40'({carry_a_q, 2'd0}), 40'({sum_b_q, 7'd0}), 40'({carry_b_q, 11'd0}));

  pfb_clock_gate u_accumulator_gate (
    .clk       (clk_core),
    .enable    (rows_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    sum_i <= next_i[79:40];
    carry_i <= next_i[39:3];
    sum_q <= next_q[79:40];
    carry_q <= next_q[39:3];
    sum_half <= rows_half;
    sum_phase <= rows_phase;
  end

  // CARRY-PROPAGATE
  // The final sum is needed once per branch, so its carries are resolved over two stages. Each
  // stage holds its value until the next branch ends 16 cycles later.
  logic                  pieces_clk;
  pieces_t               pieces_i;
  pieces_t               pieces_q;
  logic                  pieces_half;
  logic [PHASE_BITS-1:0] pieces_phase;

  pfb_clock_gate u_pieces_gate (
    .clk       (clk_core),
    .enable    (sum_ready),
    .scan_en   (scan_en),
    .gated_clk (pieces_clk)
  );

  always_ff @(posedge pieces_clk) begin
    pieces_i <= nibble_sums(sum_i, {carry_i, 3'd0});
    pieces_q <= nibble_sums(sum_q, {carry_q, 3'd0});
    pieces_half <= sum_half;
    pieces_phase <= sum_phase;
  end

  logic        value_clk;
  logic [24:0] value_i;                   // bits 39:15 of the final sum
  logic [24:0] value_q;

  pfb_clock_gate u_value_gate (
    .clk       (clk_core),
    .enable    (pieces_ready),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_i <= join_nibbles(pieces_i);
    value_q <= join_nibbles(pieces_q);
  end

  // SATURATE
  logic result_clk;

  pfb_clock_gate u_result_gate (
    .clk       (clk_core),
    .enable    (value_ready),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {saturate(value_i), saturate(value_q)};
    result_half <= pieces_half;
    result_phase <= pieces_phase;
  end

endmodule
