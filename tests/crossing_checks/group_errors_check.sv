// ============================================================================
// group_errors_check.sv
// GROUP_ERRORS crossing of cpr_regs for proof
// ============================================================================

module group_errors_check #(
  parameter int RECENT_CYCLES = 4,
  parameter bit CLEARS        = 1'b1
) (
  input logic        clock,
  input logic        prst,
  input logic        presetn,
  input logic        rst,
  input logic        test_mode,
  input logic [11:0] paddr,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [31:0] pwdata,
  input logic        interval_long,
  input logic        reset_early,
  input logic [3:0]  reset_early_age,
  input logic        reset_final,
  input logic [15:0] count_before,
  input logic        increment_final,
  input logic [15:0] take_new,
  input logic        take_new_flag
);

  localparam logic [11:0] ADDR_GROUP_ERRORS = 12'h00C;

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------

  // The synchronizers have no reset and hold any value at the start. The
  // count stands still for the first three cycles, as it does under the
  // power-up reset, and reads are judged from the fourth cycle on.
  logic [1:0] steps = 2'd0;

  always_ff @(posedge clock) begin
    if (steps != 2'd3)
      steps <= steps + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Clk reset and clear flag
  // --------------------------------------------------------------------------

  // Each formal cycle is one pclk period, which holds 10 or 11 core edges
  // (10 ns over 0.970 ns). since counts the core edges after the latest one
  // at which rst was high, up to 16, and the flag is high while since is 15
  // or less, as in cpr_seq. reset_early marks rst high at an edge before the
  // last one, reset_early_age edges before the next-to-last edge, and
  // reset_final marks rst high at the last edge.
  logic [4:0] since;
  logic [4:0] core_edges;
  logic [5:0] since_carried;
  logic [4:0] since_before;
  logic [4:0] since_now;
  logic       flag_before;
  logic       flag_now;

  assign core_edges    = interval_long ? 5'd11 : 5'd10;
  assign since_carried = {1'b0, since} + {1'b0, core_edges} - 6'd1;
  assign since_before  = reset_early ? {1'b0, reset_early_age} : since_carried > 6'd16 ? 5'd16 : since_carried[4:0];
  assign since_now     = reset_final ? 5'd0 : since_before == 5'd16 ? 5'd16 : since_before + 5'd1;
  assign flag_before   = since_before <= 5'd15;
  assign flag_now      = since_now <= 5'd15;

  // CLEARS = 0 holds the clk reset idle
  always_comb begin
    assume (reset_early_age <= core_edges - 5'd2);
    if (!CLEARS)
      assume (!reset_early && !reset_final);
  end

  always_ff @(posedge clock)
    since <= since_now;

  // --------------------------------------------------------------------------
  // Error count on the clk side
  // --------------------------------------------------------------------------

  // Only the last two core edges before a pclk edge matter to its sample.
  // Before the last edge the count rises by at most one per core edge, from
  // the count at the last pclk edge or from 0 after a clear. At the last edge
  // it clears, increments or holds.
  logic [15:0] count;
  logic [15:0] count_rise;
  logic [15:0] count_now;

  assign count_rise = count_before - count;
  assign count_now  = reset_final ? 16'd0 : increment_final ? count_before + 16'd1 : count_before;

  always_comb begin
    if (reset_early)
      assume (count_before <= {12'd0, reset_early_age});
    else
      assume (count_rise <= {11'd0, core_edges} - 16'd1);
    if (steps != 2'd3)
      assume (!reset_early && !reset_final && !increment_final && count_before == count);
  end

  always_ff @(posedge clock)
    count <= count_now;

  // watched is any constant, so the proof covers every value that a read can
  // return. held_now says that the counter held it in this pclk period, from
  // the count left at the last pclk edge, or from the clear, up to the count
  // at each of the last two core edges.
  logic [15:0] watched;
  logic [15:0] watched_rise;
  logic        held_now;
  logic        held_seen = 1'b0;
  logic [2:0]  held_age  = 3'd7;

  assign watched_rise = watched - count;

  always_comb begin
    if (reset_early)
      held_now = watched == count || watched <= count_before || watched == count_now;
    else
      held_now = watched_rise <= count_rise || watched == count_now;
  end

  always_ff @(posedge clock) begin
    watched <= watched;
    if (held_now) begin
      held_seen <= 1'b1;
      held_age  <= 3'd0;
    end else if (held_age != 3'd7) begin
      held_age <= held_age + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Bits in flight
  // --------------------------------------------------------------------------

  // The constraints bound every path from clk to pclk, flag included, to one
  // core period. Each first stage therefore takes its bit from the last core
  // edge or the one before, chosen bit by bit.
  logic [15:0] gray_before;
  logic [15:0] gray_now;
  logic [15:0] gray_sampled;
  logic        flag_sampled;

  assign gray_before  = count_before ^ (count_before >> 1);
  assign gray_now     = count_now ^ (count_now >> 1);
  assign gray_sampled = (gray_now & take_new) | (gray_before & ~take_new);
  assign flag_sampled = take_new_flag ? flag_now : flag_before;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // pclk and clk share the formal clock. The clk side of cpr_regs drives only
  // run_clk and qam16_clk, which nothing on the pclk side reads, so the proof
  // does not depend on how the two clocks relate. The model above stands in
  // for cpr_seq.
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        run_clk;
  logic        qam16_clk;
  logic        gain_fwd_we;
  logic        gain_rts_we;
  logic [5:0]  gain_waddr;
  logic [63:0] gain_wdata;

  cpr_regs u_regs (
    .pclk                (clock),
    .prst                (prst),
    .presetn             (presetn),
    .clk                 (clock),
    .rst                 (rst),
    .test_mode           (test_mode),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .mbist_en            (1'b0),
    .run_clk             (run_clk),
    .qam16_clk           (qam16_clk),
    .idle_clk            (1'b1),
    .errors_gray_clk     (gray_sampled),
    .errors_clearing_clk (flag_sampled),
    .mbist_done_clk      (1'b0),
    .mbist_fail_clk      (1'b0),
    .mbist_mask_clk      (10'd0),
    .gain_fwd_we         (gain_fwd_we),
    .gain_rts_we         (gain_rts_we),
    .gain_waddr          (gain_waddr),
    .gain_wdata          (gain_wdata)
  );

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // After a setup or wait cycle the access phase follows with the same
  // transfer. penable is high only then.
  logic        deciding = 1'b0;
  logic [11:0] paddr_held;
  logic        pwrite_held;
  logic [31:0] pwdata_held;

  always_ff @(posedge clock) begin
    deciding    <= psel && !(penable && pready);
    paddr_held  <= paddr;
    pwrite_held <= pwrite;
    pwdata_held <= pwdata;
  end

  always_comb begin
    assume (penable == deciding);
    if (deciding)
      assume (psel && paddr == paddr_held && pwrite == pwrite_held && pwdata == pwdata_held);
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // prdata is decided at the edge before the access completes, so a read is
  // judged by the counts up to that edge. held_age is then the number of pclk
  // periods between the last one in which the counter held watched and the
  // period that the deciding edge ends.
  logic judged = 1'b0;

  always_ff @(posedge clock)
    judged <= steps == 2'd3;

  always_comb begin
    if (judged && psel && penable && pready && !pwrite && paddr == ADDR_GROUP_ERRORS) begin
      read_upper_zero: assert (prdata[31:16] == 16'd0);
      read_held:       assert (prdata[15:0] != watched || held_seen);
      read_recent:     assert (prdata[15:0] != watched || !held_seen || held_age < RECENT_CYCLES);
    end
  end

endmodule
