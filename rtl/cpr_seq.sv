// ============================================================================
// cpr_seq.sv
// Group sequencer, bank control and error count
// ============================================================================

module cpr_seq #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       run,
  input  logic                       qam16,
  input  logic                       in_valid,
  input  logic                       in_start,
  output logic [LANES-1:0]           s1_valid,
  output logic [LANES-1:0][2:0]      s1_slot,
  output logic [LANES-1:0]           s1_first,
  output logic [LANES-1:0]           s1_last,
  output logic [LANES-1:0]           s1_fresh,
  output logic [LANES-1:0]           s1_qam16,
  output logic                       fwd_gain_read,
  output logic [5:0]                 fwd_gain_position,
  output logic [LANES-1:0][1:0]      ram_ce,
  output logic [LANES-1:0][1:0]      ram_we,
  output logic [LANES-1:0][1:0][7:0] ram_address,
  output logic [LANES-1:0]           read_valid,
  output logic [LANES-1:0]           read_select,
  output logic [LANES-1:0]           s2_valid,
  output logic [LANES-1:0][2:0]      s2_slot,
  output logic [LANES-1:0][5:0]      s2_position,
  output logic                       rts_gain_read,
  output logic [5:0]                 rts_gain_position,
  input  logic                       lanes_busy,
  output logic                       idle,
  output logic [15:0]                errors_gray,
  output logic                       errors_clearing
);

  typedef enum logic [1:0] {
    WAIT_FRESH = 2'd0,
    WAIT       = 2'd1,
    RUN        = 2'd2
  } state_t;

  localparam int STAGES        = 8;
  localparam int LAST_SLOT     = 5;
  localparam int LAST_POSITION = 39;
  localparam int LAST_ADDRESS  = 239;

  // --------------------------------------------------------------------------
  // Input sequencer
  // --------------------------------------------------------------------------

  state_t     state;
  state_t     state_next;
  logic [2:0] slot;
  logic [5:0] position;
  logic       group_fresh;
  logic       group_qam16;
  logic       opening;
  logic       accept;
  logic       drop;
  logic       stray;
  logic       fresh;
  logic       complete;
  logic [2:0] symbol_slot;
  logic [5:0] symbol_position;

  assign opening         = run && in_valid && in_start;
  assign accept          = run && in_valid && (in_start || state == RUN);
  assign drop            = state == RUN && (!run || (in_valid && in_start));
  assign stray           = run && in_valid && !in_start && state == WAIT;
  assign fresh           = state != WAIT;
  assign symbol_slot     = opening ? 3'd0 : slot;
  assign symbol_position = opening ? 6'd0 : position;
  assign complete        = accept && symbol_slot == 3'(LAST_SLOT) && symbol_position == 6'(LAST_POSITION);

  always_comb begin
    state_next = state;
    if (!run || stray)
      state_next = WAIT_FRESH;
    else if (complete)
      state_next = WAIT;
    else if (opening)
      state_next = RUN;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= WAIT_FRESH;
      slot        <= 3'd0;
      position    <= 6'd0;
      group_fresh <= 1'b0;
    end else begin
      state <= state_next;
      if (accept) begin
        slot     <= symbol_slot == 3'(LAST_SLOT) ? 3'd0 : symbol_slot + 3'd1;
        position <= symbol_slot == 3'(LAST_SLOT) ? symbol_position + 6'd1 : symbol_position;
      end
      if (opening)
        group_fresh <= fresh;
    end
  end

  // Each group keeps the format that held when it opened, and each symbol
  // carries it down the forward filter. When presetn clears CTRL, qam16
  // reaches clk one cycle before run, so the live format can change while
  // the last symbols of a complete group are still in the filter.
  always_ff @(posedge clk) begin
    if (opening)
      group_qam16 <= qam16;
  end

  // Stage 1 controls use a load enable rather than a clock gate, because
  // accept is not a registered condition. Each lane has its own copy, kept
  // apart in synthesis, so that the copy is placed by the lane it drives.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage1
    (* keep *) always_ff @(posedge clk) begin
      if (rst)
        s1_valid[lane] <= 1'b0;
      else
        s1_valid[lane] <= accept;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (accept) begin
        s1_slot[lane]  <= symbol_slot;
        s1_first[lane] <= symbol_position == 6'd0;
        s1_last[lane]  <= symbol_position == 6'(LAST_POSITION);
        s1_fresh[lane] <= opening ? fresh : group_fresh;
        s1_qam16[lane] <= opening ? qam16 : group_qam16;
      end
    end
  end

  assign fwd_gain_read     = accept && symbol_slot == 3'd0;
  assign fwd_gain_position = symbol_position;

  // --------------------------------------------------------------------------
  // Group tags of words in flight
  // --------------------------------------------------------------------------

  // Stages 1 to 6 are the forward filter, 7 is its bank word and 8 the write
  // staging register. A drop clears the live bit of every word of the open
  // group, and a completed group is closed so that a later drop spares it.
  // The write staging stage keeps only its valid bit, because its live bit
  // is held in the SRAM pin registers.
  logic [STAGES:1]   stage_valid;
  logic [STAGES-1:1] stage_live;
  logic [STAGES-1:1] stage_open;
  logic [STAGES-1:1] stage_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_live  <= '0;
      stage_open  <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], accept};
      stage_live  <= {stage_live[STAGES-2:1] & ~(stage_open[STAGES-2:1] & {(STAGES-2){drop}}), accept};
      stage_open  <= {stage_open[STAGES-2:1] & ~{(STAGES-2){complete}}, accept && !complete};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[STAGES-2:1], opening};
  end

  // --------------------------------------------------------------------------
  // Write address
  // --------------------------------------------------------------------------

  logic       write_enter;
  logic [7:0] write_address;
  logic [7:0] write_address_next;
  logic       write_last;

  assign write_enter        = stage_live[7] && !(drop && stage_open[7]);
  assign write_address_next = stage_first[7] ? 8'd0 : write_address + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 8'd0;
      write_last    <= 1'b0;
    end else begin
      if (stage_live[7])
        write_address <= write_address_next;
      write_last <= write_enter && write_address_next == 8'(LAST_ADDRESS);
    end
  end

  // --------------------------------------------------------------------------
  // Bank flags and swap
  // --------------------------------------------------------------------------

  logic       write_bank;
  logic       write_bank_next;
  logic [1:0] full;
  logic [1:0] full_next;
  logic       swap;
  logic       reading;
  logic       reading_next;
  logic       read_done;
  logic [7:0] read_address;
  logic [7:0] read_address_next;
  logic [2:0] read_slot;
  logic [5:0] read_position;

  assign reading   = full[!write_bank];
  assign read_done = reading && read_address == 8'd0;

  always_comb begin
    full_next = full;
    if (write_last)
      full_next[write_bank] = 1'b1;
    if (read_done)
      full_next[!write_bank] = 1'b0;
  end

  assign swap              = full_next[write_bank] && !full_next[!write_bank];
  assign write_bank_next   = write_bank ^ swap;
  assign reading_next      = full_next[!write_bank_next];
  assign read_address_next = read_done ? 8'(LAST_ADDRESS) : reading ? read_address - 8'd1 : read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank    <= 1'b0;
      full          <= 2'b00;
      read_address  <= 8'(LAST_ADDRESS);
      read_slot     <= 3'(LAST_SLOT);
      read_position <= 6'(LAST_POSITION);
    end else begin
      write_bank   <= write_bank_next;
      full         <= full_next;
      read_address <= read_address_next;
      if (reading) begin
        read_slot <= read_slot == 3'd0 ? 3'(LAST_SLOT) : read_slot - 3'd1;
        if (read_slot == 3'd0)
          read_position <= read_position == 6'd0 ? 6'(LAST_POSITION) : read_position - 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pin registers
  // --------------------------------------------------------------------------

  // A word that a drop kills in its write cycle is still written. It never
  // holds address 239, and the next group rewrites that address before the
  // bank can fill. Each lane has its own set, placed by its macros.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pins
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        ram_ce[lane] <= 2'b00;
        ram_we[lane] <= 2'b00;
      end else begin
        for (int bank = 0; bank < 2; bank++) begin
          ram_ce[lane][bank] <= write_bank_next == 1'(bank) ? write_enter : reading_next;
          ram_we[lane][bank] <= write_bank_next == 1'(bank) && write_enter;
        end
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      for (int bank = 0; bank < 2; bank++)
        ram_address[lane][bank] <= write_bank_next == 1'(bank) ? write_address_next : read_address_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  logic [2:0] read_slot_delayed;
  logic [5:0] read_position_delayed;

  always_ff @(posedge clk) begin
    if (reading) begin
      read_slot_delayed     <= read_slot;
      read_position_delayed <= read_position;
    end
  end

  // The read controls and the smoother's stage 2 tags are copied per lane
  // like the stage 1 controls. Lane 0's copies also serve the idle flag.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        read_valid[lane] <= 1'b0;
        s2_valid[lane]   <= 1'b0;
      end else begin
        read_valid[lane] <= reading;
        s2_valid[lane]   <= read_valid[lane];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      read_select[lane] <= !write_bank;
      if (read_valid[lane]) begin
        s2_slot[lane]     <= read_slot_delayed;
        s2_position[lane] <= read_position_delayed;
      end
    end
  end

  assign rts_gain_read     = reading && read_slot == 3'(LAST_SLOT);
  assign rts_gain_position = read_position;

  // --------------------------------------------------------------------------
  // Error count and idle
  // --------------------------------------------------------------------------

  logic [15:0] errors;
  logic [15:0] errors_next;

  assign errors_next = errors + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors      <= 16'd0;
      errors_gray <= 16'd0;
    end else if (drop || stray) begin
      errors      <= errors_next;
      errors_gray <= errors_next ^ (errors_next >> 1);
    end
  end

  // The clear changes many bits of the Gray count at once, so pclk must not
  // take the count while it crosses. errors_clearing marks the clear and
  // stays high for 15 cycles after the reset, because a reset of one cycle
  // is shorter than a pclk period.
  logic [3:0] clear_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_tail      <= 4'd15;
      errors_clearing <= 1'b1;
    end else begin
      if (clear_tail != 4'd0)
        clear_tail <= clear_tail - 4'd1;
      errors_clearing <= clear_tail != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b0;
    else
      idle <= !run && stage_valid == '0 && full == 2'b00 && !read_valid[0] && !s2_valid[0] && !lanes_busy;
  end

endmodule
