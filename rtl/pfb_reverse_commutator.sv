// Reverse commutator: FFT return into the reorder banks and the channel output.
module pfb_reverse_commutator (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        drop_clear,
  input  logic        control_loaded,
  output logic        rx_drop,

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
  input  logic        chn_ready
);

  localparam int OUTPUT_ROOM = 5;   // output register, skid entries and reads in flight

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    for (int index = 0; index < 5; index++) begin
      bit_reverse[index] = value[4 - index];
    end
  endfunction

  // PIN REGISTERS
  logic        valid_in;
  logic        ready_out;
  logic        last_in;
  logic [31:0] a_in;
  logic [31:0] b_in;
  logic        take;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      valid_in <= 1'b0;
      ready_out <= 1'b0;
    end else begin
      valid_in <= fft_rx_valid;
      ready_out <= fft_rx_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    last_in <= fft_rx_last;
    a_in <= fft_rx_a;
    b_in <= fft_rx_b;
  end

  assign take = valid_in && ready_out;

  // RETURN BUFFER
  // fft_rx_ready leaves a flop, so up to two pairs can arrive after the write side stops. Every
  // pair taken is written at the tail, and one that is used at once is popped in the same cycle.
  logic [1:0]        held_last;
  logic [1:0][31:0]  held_a;
  logic [1:0][31:0]  held_b;
  logic [1:0]        held_count;
  logic [1:0]        held_count_next;
  logic              held_head;
  logic              held_tail;
  logic              head_valid;
  logic              head_last;
  logic [31:0]       head_a;
  logic [31:0]       head_b;
  logic              consume;
  logic              blocked;

  assign head_valid = (held_count != 2'd0) || take;
  assign head_last = (held_count != 2'd0) ? held_last[held_head] : last_in;
  assign head_a = (held_count != 2'd0) ? held_a[held_head] : a_in;
  assign head_b = (held_count != 2'd0) ? held_b[held_head] : b_in;
  assign consume = head_valid && !blocked;
  assign held_count_next = held_count + 2'(take) - 2'(consume);

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      held_count <= 2'd0;
      held_head <= 1'b0;
      held_tail <= 1'b0;
      fft_rx_ready <= 1'b0;
    end else begin
      held_count <= held_count_next;
      if (take) begin
        held_tail <= !held_tail;
      end
      if (consume) begin
        held_head <= !held_head;
      end
      fft_rx_ready <= control_loaded && (held_count_next == 2'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      held_last[held_tail] <= last_in;
      held_a[held_tail] <= a_in;
      held_b[held_tail] <= b_in;
    end
  end

  // FRAME CHECK
  logic [1:0] full;
  logic       write_half;
  logic [4:0] pair;
  logic       discard;
  logic       write;
  logic       frame_done;
  logic       drop;
  logic       read_half;
  logic       half_read;

  assign blocked = !discard && full[write_half];
  assign write = consume && !discard;
  assign frame_done = write && head_last && (pair == 5'd31);
  assign drop = write && (head_last != (pair == 5'd31));

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      write_half <= 1'b0;
      pair <= 5'd0;
      discard <= 1'b0;
      rx_drop <= 1'b0;
    end else begin
      if (consume && discard) begin
        discard <= !head_last;
      end
      if (write) begin
        if (head_last || (pair == 5'd31)) begin
          pair <= 5'd0;
        end else begin
          pair <= pair + 5'd1;
        end
        if (!head_last && (pair == 5'd31)) begin
          discard <= 1'b1;
        end
      end
      if (frame_done) begin
        write_half <= !write_half;
      end
      if (drop_clear) begin
        rx_drop <= 1'b0;
      end else if (drop) begin
        rx_drop <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      full <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (frame_done && (write_half == 1'(half))) begin
          full[half] <= 1'b1;
        end else if (half_read && (read_half == 1'(half))) begin
          full[half] <= 1'b0;
        end
      end
    end
  end

  // REORDER BANK WRITES
  logic        write_clk;
  logic [31:0] write_a;
  logic [31:0] write_b;
  logic [7:0]  write_address;

  assign write_address = {2'b00, write_half, bit_reverse(pair)};

  pfb_clock_gate u_write_gate (
    .clk       (clk_core),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_a <= head_a;
    write_b <= head_b;
  end

  // CHANNEL READS
  logic [5:0]      channel;
  logic            issue;
  logic [2:0]      flight_valid;
  logic [2:0][5:0] flight_channel;
  logic [2:0]      skid_count;
  logic [3:0]      occupancy;
  logic [7:0]      read_address;

  assign occupancy = 4'(skid_count) + 4'(chn_valid) + 4'(flight_valid[0]) + 4'(flight_valid[1]) + 4'(flight_valid[2]);
  assign issue = full[read_half] && (occupancy < 4'(OUTPUT_ROOM));
  assign half_read = issue && (channel == 6'd63);
  assign read_address = {2'b00, read_half, channel[4:0]};

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      read_half <= 1'b0;
      channel <= 6'd0;
      flight_valid <= 3'd0;
    end else begin
      if (issue) begin
        channel <= channel + 6'd1;
      end
      if (half_read) begin
        read_half <= !read_half;
      end
      flight_valid <= {flight_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk_core) begin
    flight_channel <= {flight_channel[1:0], channel};
  end

  // REORDER BANKS
  logic [1:0][31:0] macro_data;
  logic [1:0][31:0] read_data;
  logic [1:0]       read_done;

  pfb_sram #(
    .READ0 (1'b0),
    .USED0 (8'h3F),
    .USED1 (8'h3F)
  ) u_reorder_bank_0 (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .select0     (write),
    .write0      (1'b1),
    .address0    (write_address),
    .write_data0 (write_a),
    .read_data0  (),
    .read_done0  (),
    .select1     (issue && !channel[5]),
    .address1    (read_address),
    .read_data1  (macro_data[0]),
    .read_done1  (read_done[0])
  );

  pfb_sram #(
    .READ0 (1'b0),
    .USED0 (8'h3F),
    .USED1 (8'h3F)
  ) u_reorder_bank_1 (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .select0     (write),
    .write0      (1'b1),
    .address0    (write_address),
    .write_data0 (write_b),
    .read_data0  (),
    .read_done0  (),
    .select1     (issue && channel[5]),
    .address1    (read_address),
    .read_data1  (macro_data[1]),
    .read_done1  (read_done[1])
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic        read_clk;
    logic [31:0] value;

    pfb_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (read_done[bank]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      value <= macro_data[bank];
    end

    assign read_data[bank] = value;
  end

  // OUTPUT STAGE AND SKID
  // Every arrival is written at the tail. chn_ready only selects between next states that are
  // ready before it arrives, and loads the output registers.
  logic            arrival;
  logic [5:0]      arrival_channel;
  logic [31:0]     arrival_data;
  logic            output_free;
  logic            skid_empty;
  logic            next_valid;
  logic [5:0]      next_channel;
  logic [31:0]     next_data;
  logic [1:0]      skid_head;
  logic [1:0]      skid_tail;
  logic [2:0]      count_kept;
  logic [2:0]      count_sent;
  logic [3:0][5:0] skid_channel;
  logic [3:0][31:0] skid_data;

  assign arrival = flight_valid[2];
  assign arrival_channel = flight_channel[2];
  assign arrival_data = read_data[arrival_channel[5]];
  assign output_free = !chn_valid || chn_ready;
  assign skid_empty = (skid_count == 3'd0);
  assign next_valid = !skid_empty || arrival;
  assign next_channel = skid_empty ? arrival_channel : skid_channel[skid_head];
  assign next_data = skid_empty ? arrival_data : skid_data[skid_head];
  assign count_kept = skid_count + 3'(arrival);
  assign count_sent = count_kept - 3'(next_valid);

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      chn_valid <= 1'b0;
      chn_index <= 6'd0;
      skid_count <= 3'd0;
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
    end else begin
      if (output_free) begin
        chn_valid <= next_valid;
        chn_index <= next_valid ? next_channel : chn_index;
        skid_head <= skid_head + 2'(next_valid);
        skid_count <= count_sent;
      end else begin
        skid_count <= count_kept;
      end
      if (arrival) begin
        skid_tail <= skid_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free) begin
      chn_data <= next_valid ? next_data : chn_data;
    end
    if (arrival) begin
      skid_channel[skid_tail] <= arrival_channel;
      skid_data[skid_tail] <= arrival_data;
    end
  end

endmodule
