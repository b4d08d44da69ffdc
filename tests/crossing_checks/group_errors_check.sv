// ============================================================================
// group_errors_check.sv
// GROUP_ERRORS crossing of cpr_regs for proof
// ============================================================================

module group_errors_check (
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
  input logic        change,
  input logic        clear,
  input logic        clear_after_increment,
  input logic [15:0] take_new,
  input logic [15:0] take_passed
);

  localparam logic [11:0] ADDR_GROUP_ERRORS = 12'h00C;

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------

  // The synchronizers and the filter have no reset, so they hold any value at
  // the start. Changes wait one cycle and reads are judged from the fourth
  // cycle on, once two clean samples have passed both stages.
  logic [1:0] steps = 2'd0;

  always_ff @(posedge clock) begin
    if (steps != 2'd3)
      steps <= steps + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Error count on the clk side
  // --------------------------------------------------------------------------

  // The count changes at most once per pclk cycle, by an increment or by the
  // clk reset's clear. A clear can follow an increment within the same pclk
  // cycle, and the incremented count is then kept as passed.
  logic [15:0] count;
  logic [15:0] count_before;
  logic [15:0] passed;
  logic        in_flight = 1'b0;
  logic [2:0]  quiet = 3'd0;

  always_comb begin
    if (steps == 2'd0)
      assume (!change);
  end

  always_ff @(posedge clock) begin
    in_flight <= change;
    if (change) begin
      count        <= clear ? 16'd0 : count + 16'd1;
      count_before <= count;
      passed       <= clear && clear_after_increment ? count + 16'd1 : count;
    end
  end

  // pclk cycles since the latest change, up to 4
  always_ff @(posedge clock) begin
    if (change)
      quiet <= 3'd0;
    else if (quiet != 3'd4)
      quiet <= quiet + 3'd1;
  end

  // watched is any constant. A read of watched is allowed only once the count
  // has held it, so the proof covers every value that a read can return.
  logic [15:0] watched;
  logic        watched_now;
  logic        watched_seen = 1'b0;

  assign watched_now = count == watched || (in_flight && passed == watched);

  always_ff @(posedge clock) begin
    watched <= watched;
    if (watched_now)
      watched_seen <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Bits in flight
  // --------------------------------------------------------------------------

  // The constraints bound the skew between the bits to one core period
  // (0.970 ns), far less than the 10 ns pclk period. Only the first pclk edge
  // after a change can see it partly, and there each first stage takes its
  // bit of the old, the new or the passed count.
  logic [15:0] gray_new;
  logic [15:0] gray_old;
  logic [15:0] gray_passed;
  logic [15:0] gray_sampled;

  assign gray_new    = count ^ (count >> 1);
  assign gray_old    = count_before ^ (count_before >> 1);
  assign gray_passed = passed ^ (passed >> 1);

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (!in_flight || take_new[index])
        gray_sampled[index] = gray_new[index];
      else if (take_passed[index])
        gray_sampled[index] = gray_passed[index];
      else
        gray_sampled[index] = gray_old[index];
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // pclk and clk share the formal clock. The clk side of cpr_regs drives only
  // run_clk and qam16_clk, which nothing on the pclk side reads, so the proof
  // does not depend on how the two clocks relate. The count above stands in
  // for the clk side.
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
    .pclk            (clock),
    .prst            (prst),
    .presetn         (presetn),
    .clk             (clock),
    .rst             (rst),
    .test_mode       (test_mode),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .mbist_en        (1'b0),
    .run_clk         (run_clk),
    .qam16_clk       (qam16_clk),
    .idle_clk        (1'b1),
    .errors_gray_clk (gray_sampled),
    .mbist_done_clk  (1'b0),
    .mbist_fail_clk  (1'b0),
    .mbist_mask_clk  (10'd0),
    .gain_fwd_we     (gain_fwd_we),
    .gain_rts_we     (gain_rts_we),
    .gain_waddr      (gain_waddr),
    .gain_wdata      (gain_wdata)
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

  // prdata is decided one cycle before the access completes, so it is judged
  // by the count of that cycle.
  logic        judged = 1'b0;
  logic        read_seen;
  logic        read_settled;
  logic [15:0] read_count;

  always_ff @(posedge clock) begin
    judged       <= steps == 2'd3;
    read_seen    <= watched_seen || watched_now;
    read_settled <= quiet == 3'd4;
    read_count   <= count;
  end

  // A read returns a count that the counter held, and the current count once
  // it has stood for four pclk cycles.
  always_comb begin
    if (judged && psel && penable && pready && !pwrite && paddr == ADDR_GROUP_ERRORS) begin
      read_upper_zero: assert (prdata[31:16] == 16'd0);
      read_held:       assert (prdata[15:0] != watched || read_seen);
      if (read_settled)
        read_current: assert (prdata[15:0] == read_count);
    end
  end

  // The kept count is one that the counter held. Without this, induction
  // would have to follow samples that never agree back to the start.
  logic [15:0] kept;

  always_comb begin
    for (int index = 0; index < 16; index++)
      kept[index] = ^(u_regs.errors_gray_held >> index);
  end

  always_comb begin
    if (judged)
      kept_held: assert (kept != watched || watched_seen);
  end

endmodule
