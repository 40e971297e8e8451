// Register port, control word and coefficient window with their clock crossings.
module pfb_register_block (
  // REGISTER DOMAIN
  input  logic             clk_reg,
  input  logic             register_reset_n,
  input  logic             core_reset_reg_n,  // the core reset as this domain sees it
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // CORE DOMAIN
  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic             core_ready,
  input  logic             rx_drop,
  output logic             enable,
  output logic             coefficient_set,
  output logic             drop_clear,
  output logic             control_loaded,    // the core holds CTRL from the register domain

  // COEFFICIENT ACCESS
  output logic             access_pending,
  output logic [9:0]       access_address,
  output logic             access_write,
  output logic [31:0]      access_data,
  input  logic             access_grant,
  input  logic [3:0][31:0] access_word
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_COEF_ADDR = 8'h02;
  localparam logic [7:0] ADDRESS_COEF_DATA = 8'h03;

  typedef enum logic [2:0] {
    IDLE,
    CONTROL_WAIT,
    ACCESS_LOAD,
    ACCESS_START,
    ACCESS_WAIT
  } state_t;

  // PIN REGISTERS
  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [31:0] data_in;

  // The pin registers have no reset, so a request is seen in the first cycle after the reset.
  always_ff @(posedge clk_reg) begin
    request_in <= reg_req;
    write_in <= reg_write;
    address_in <= reg_addr;
    data_in <= reg_wdata;
  end

  // SYNCHRONIZERS INTO THE REGISTER DOMAIN
  logic        core_ready_sync;
  logic        rx_drop_sync;
  logic        control_ack;
  logic        control_ack_sync;
  logic        access_ack;
  logic        access_ack_sync;

  pfb_synchronizer u_core_ready_sync (
    .clk      (clk_reg),
    .reset_n  (register_reset_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  pfb_synchronizer u_rx_drop_sync (
    .clk      (clk_reg),
    .reset_n  (register_reset_n),
    .data_in  (rx_drop),
    .data_out (rx_drop_sync)
  );

  pfb_synchronizer u_control_ack_sync (
    .clk      (clk_reg),
    .reset_n  (register_reset_n),
    .data_in  (control_ack),
    .data_out (control_ack_sync)
  );

  pfb_synchronizer u_access_ack_sync (
    .clk      (clk_reg),
    .reset_n  (register_reset_n),
    .data_in  (access_ack),
    .data_out (access_ack_sync)
  );

  // ACCESS DECODE
  state_t      state;
  logic        acknowledged;
  logic        start;
  logic        control_write;
  logic [2:0]  control;
  logic [2:0]  control_next;
  logic [9:0]  coef_address;
  logic        control_request;
  logic [2:0]  control_word;
  logic        round_start;
  logic        round_load;
  logic        round_end;
  logic        round_fresh;
  logic        access_request;
  logic [31:0] access_read_data;
  logic [31:0] read_value;

  // The pin registers still show a finished access in the two cycles after reg_ack. An access
  // waits out the cycle in which a round starts, so that a CTRL write taken then is not carried
  // by that round and the round still takes CTRL as it stood.
  assign start = request_in && !reg_ack && !acknowledged && (state == IDLE) && !round_start;
  assign control_write = start && write_in && (address_in == ADDRESS_CONTROL);
  assign control_next = control_write ? data_in[2:0] : control;

  always_comb begin
    case (address_in)
      ADDRESS_CONTROL: read_value = {29'd0, control};
      ADDRESS_STATUS: read_value = {30'd0, rx_drop_sync, core_ready_sync};
      ADDRESS_COEF_ADDR: read_value = {22'd0, coef_address};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_reg or negedge register_reset_n) begin
    if (!register_reset_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      acknowledged <= 1'b0;
      reg_rdata <= 32'd0;
      control <= 3'd0;
      coef_address <= 10'd0;
      access_request <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      acknowledged <= reg_ack;
      control <= control_next;
      case (state)
        IDLE: begin
          if (start) begin
            if (address_in == ADDRESS_COEF_DATA) begin
              state <= ACCESS_LOAD;
            end else if (control_write && core_reset_reg_n) begin
              state <= CONTROL_WAIT;
            end else begin
              reg_ack <= 1'b1;
              if (!write_in) begin
                reg_rdata <= read_value;
              end
              if (write_in && (address_in == ADDRESS_COEF_ADDR)) begin
                coef_address <= data_in[9:0];
              end
            end
          end
        end
        CONTROL_WAIT: begin
          if ((round_end && round_fresh) || !core_reset_reg_n) begin
            reg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        ACCESS_LOAD: begin
          state <= ACCESS_START;
        end
        ACCESS_START: begin
          if (!access_ack_sync) begin
            access_request <= 1'b1;
            state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (access_ack_sync) begin
            access_request <= 1'b0;
            reg_ack <= 1'b1;
            if (!access_write) begin
              reg_rdata <= access_read_data;
            end
            coef_address <= coef_address + 10'd1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD COEFFICIENT ACCESS
  // No reset, so that an access open at a reset of either domain is done with the host's values or
  // not at all. They load only in their own state, which a register reset leaves at once: the pin
  // registers have no reset and may still show the request, while the core may still serve it.
  always_ff @(posedge clk_reg) begin
    if (state == ACCESS_LOAD) begin
      access_address <= coef_address;
      access_write <= write_in;
      access_data <= data_in;
    end
  end

  // CONTROL WORD ROUNDS
  // The word is sent again in every round, and a round that began before a write does not carry it.
  // While the core is in reset no round runs, so the first round after it starts after every write
  // that was acknowledged without waiting.
  assign round_start = !control_request && !control_ack_sync && !round_load && core_reset_reg_n;
  assign round_end = control_request && control_ack_sync;

  always_ff @(posedge clk_reg or negedge register_reset_n) begin
    if (!register_reset_n) begin
      round_load <= 1'b0;
      control_request <= 1'b0;
      round_fresh <= 1'b0;
    end else begin
      round_load <= round_start;
      if (round_load && core_reset_reg_n) begin
        control_request <= 1'b1;
      end else if (round_end || !core_reset_reg_n) begin
        control_request <= 1'b0;
      end
      if (round_load) begin
        round_fresh <= !control_write;
      end else if (control_write) begin
        round_fresh <= 1'b0;
      end
    end
  end

  // The word has no reset and loads only in a cycle of its own, ahead of the request. A register
  // reset then never changes it while the core may still load it from the request before the reset.
  // It takes CTRL as it stood before a write in the same cycle, which waits for the next round.
  always_ff @(posedge clk_reg) begin
    if (round_load) begin
      control_word <= control;
    end
  end

  // REGISTER RESET IN THE CORE
  // The register reset clears the core side on a clk_core edge, two or three cycles after it is
  // asserted, so that no core register samples enable or access_pending while they change.
  logic register_alive;
  logic register_running;

  always_ff @(posedge clk_reg or negedge register_reset_n) begin
    if (!register_reset_n) begin
      register_alive <= 1'b0;
    end else begin
      register_alive <= 1'b1;
    end
  end

  pfb_synchronizer u_register_alive_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (register_alive),
    .data_out (register_running)
  );

  // CORE SIDE OF THE CONTROL WORD
  // The core leaves reset after this domain has seen the release, and no round runs before that,
  // so the first word that the core takes is at least as new as every acknowledged write.
  logic       control_request_sync;
  logic       control_load;
  logic [2:0] core_control;

  pfb_synchronizer u_control_request_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (control_request),
    .data_out (control_request_sync)
  );

  assign control_load = register_running && control_request_sync && !control_ack;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      control_loaded <= 1'b0;
    end else if (control_load) begin
      control_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      control_ack <= 1'b0;
      core_control <= 3'd0;
    end else if (!register_running) begin
      control_ack <= 1'b0;
      core_control <= 3'd0;
    end else begin
      control_ack <= control_request_sync;
      if (control_load) begin
        core_control <= control_word;
      end
    end
  end

  assign enable = core_control[0];
  assign coefficient_set = core_control[1];
  assign drop_clear = core_control[2];

  // CORE SIDE OF THE COEFFICIENT ACCESS
  logic       access_request_sync;
  logic       access_busy;
  logic [3:0] grant_delay;

  // The core side of an access is cleared by a reset of either domain, so that a request that the
  // register side dropped in a reset is never acknowledged late into the access that follows it.
  pfb_synchronizer u_access_request_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (access_request),
    .data_out (access_request_sync)
  );

  assign access_pending = register_running && access_request_sync && !access_ack && !access_busy;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_busy <= 1'b0;
      access_ack <= 1'b0;
      grant_delay <= 4'd0;
    end else if (!register_running) begin
      access_busy <= 1'b0;
      access_ack <= 1'b0;
      grant_delay <= 4'd0;
    end else begin
      grant_delay <= {grant_delay[2:0], access_grant};
      if (access_grant) begin
        access_busy <= 1'b1;
      end else if (grant_delay[3]) begin
        access_busy <= 1'b0;
      end
      if (grant_delay[3]) begin
        access_ack <= 1'b1;
      end else if (!access_request_sync) begin
        access_ack <= 1'b0;
      end
    end
  end

  // The bank number is copied at the grant, so that the read-back select is a core path. The
  // coefficient banks hold the word read for the register block four cycles after the grant.
  logic [1:0] access_bank;

  always_ff @(posedge clk_core) begin
    if (access_grant) begin
      access_bank <= access_address[1:0];
    end
    if (grant_delay[3]) begin
      access_read_data <= access_word[access_bank];
    end
  end

endmodule
