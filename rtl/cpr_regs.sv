// ============================================================================
// cpr_regs.sv
// APB slave, control and status registers
// ============================================================================

module cpr_regs (
  input  logic        pclk,
  input  logic        prst,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        mbist_en,
  output logic        run_clk,
  output logic        qam16_clk,
  input  logic        idle_clk,
  input  logic [15:0] errors_gray_clk,
  input  logic        errors_clearing_clk,
  input  logic        mbist_done_clk,
  input  logic        mbist_fail_clk,
  input  logic [9:0]  mbist_mask_clk,
  output logic        gain_fwd_we,
  output logic        gain_rts_we,
  output logic [5:0]  gain_waddr,
  output logic [63:0] gain_wdata
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_GROUP_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_MASK   = 12'h010;
  localparam logic [31:0] ID_VALUE          = 32'h4350_5201;

  // --------------------------------------------------------------------------
  // Status into pclk
  // --------------------------------------------------------------------------

  // These synchronizers are not reset. They fill while presetn is asserted,
  // so the first access after the reset already sees the current status.
  logic        idle;
  logic        mbist_done;
  logic        mbist_fail;
  logic        mbist_enabled;
  logic [9:0]  mbist_mask;
  logic [15:0] errors_gray;
  logic [15:0] errors;

  sync_2ff u_sync_idle       (.clk(pclk), .rst(1'b0), .d(idle_clk),       .q(idle));
  sync_2ff u_sync_mbist_done (.clk(pclk), .rst(1'b0), .d(mbist_done_clk), .q(mbist_done));
  sync_2ff u_sync_mbist_fail (.clk(pclk), .rst(1'b0), .d(mbist_fail_clk), .q(mbist_fail));
  sync_2ff u_sync_mbist_en   (.clk(pclk), .rst(1'b0), .d(mbist_en),       .q(mbist_enabled));

  for (genvar index = 0; index < 10; index++) begin : g_sync_mask
    sync_2ff u_sync (.clk(pclk), .rst(1'b0), .d(mbist_mask_clk[index]), .q(mbist_mask[index]));
  end

  for (genvar index = 0; index < 16; index++) begin : g_sync_errors
    sync_2ff u_sync (.clk(pclk), .rst(1'b0), .d(errors_gray_clk[index]), .q(errors_gray[index]));
  end

  // An increment changes one bit of the Gray count, but the clk reset clears
  // every set bit at once, and the bits reach their first stages up to one
  // core period apart. The count is therefore read one pclk cycle after it
  // is synchronized, and is read as 0 once errors_clearing has been seen.
  // errors_clearing rises with the clear and stays high for at least 16 core
  // cycles, so it is seen at the latest one pclk edge after a mixed sample.
  logic        errors_clearing;
  logic [15:0] errors_gray_last;
  logic [15:0] errors_gray_taken;

  sync_2ff u_sync_errors_clearing (.clk(pclk), .rst(1'b0), .d(errors_clearing_clk), .q(errors_clearing));

  always_ff @(posedge pclk)
    errors_gray_last <= errors_gray;

  assign errors_gray_taken = errors_clearing ? 16'd0 : errors_gray_last;

  // Gray to binary
  always_comb begin
    for (int index = 0; index < 16; index++)
      errors[index] = ^(errors_gray_taken >> index);
  end

  // --------------------------------------------------------------------------
  // Control into clk
  // --------------------------------------------------------------------------

  logic run;
  logic qam16;
  logic run_synchronized;

  sync_2ff u_sync_run   (.clk(clk), .rst(rst), .d(run),   .q(run_synchronized));
  sync_2ff u_sync_qam16 (.clk(clk), .rst(rst), .d(qam16), .q(qam16_clk));

  // presetn, synchronized into clk. When both resets are asserted together,
  // the clk reset can end before presetn's internal reset has cleared CTRL,
  // so CTRL may still hold an old run. After its own reset the clk side
  // therefore keeps run low until it has seen presetn high; by then presetn
  // has been sampled low by at least four pclk edges and CTRL is clear.
  logic presetn_synchronized;
  logic ctrl_unsettled;

  sync_2ff u_sync_presetn (.clk(clk), .rst(1'b0), .d(presetn), .q(presetn_synchronized));

  always_ff @(posedge clk) begin
    if (rst)
      ctrl_unsettled <= 1'b1;
    else if (presetn_synchronized)
      ctrl_unsettled <= 1'b0;
  end

  // run takes one more cycle than qam16, so that a write that sets run and
  // changes qam16 together never shows run before the new format.
  always_ff @(posedge clk) begin
    if (rst)
      run_clk <= 1'b0;
    else
      run_clk <= run_synchronized && !ctrl_unsettled;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic        register_listed;
  logic        register_writable;
  logic [31:0] read_value;
  logic        gain_address;
  logic        gain_high;
  logic        gain_rts;
  logic        ctrl_address;

  always_comb begin
    register_listed   = 1'b1;
    register_writable = 1'b0;
    read_value        = '0;
    case (paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        register_writable = 1'b1;
        read_value        = {30'd0, qam16, run};
      end
      ADDR_STATUS: begin
        read_value = {28'd0, mbist_enabled, mbist_fail, mbist_done, idle};
      end
      ADDR_GROUP_ERRORS: begin
        read_value = {16'd0, errors};
      end
      ADDR_MBIST_MASK: begin
        read_value = {22'd0, mbist_mask};
      end
      default: begin
        register_listed = 1'b0;
      end
    endcase
  end

  assign ctrl_address = paddr == ADDR_CTRL;
  assign gain_address = (paddr[11:9] == 3'b001 || paddr[11:9] == 3'b010) && paddr[1:0] == 2'b00;
  assign gain_high    = paddr[2];
  assign gain_rts     = paddr[10];

  // --------------------------------------------------------------------------
  // Access rules
  // --------------------------------------------------------------------------

  logic gain_write_allowed;
  logic qam16_conflict;
  logic refused;

  assign gain_write_allowed = !run && idle && !mbist_enabled;
  assign qam16_conflict     = run && pwdata[1] != qam16;

  always_comb begin
    if (gain_address)
      refused = pwrite && !gain_write_allowed;
    else if (!register_listed)
      refused = 1'b1;
    else if (pwrite && !register_writable)
      refused = 1'b1;
    else if (pwrite && ctrl_address)
      refused = qam16_conflict;
    else
      refused = 1'b0;
  end

  // --------------------------------------------------------------------------
  // APB response
  // --------------------------------------------------------------------------

  // The response is decided at the edge that ends the setup phase, or a wait
  // cycle, and the access phase then completes without wait states. pready
  // rises one cycle after the internal reset, so an access that waited
  // through the reset is decided again before it completes.
  logic ready;
  logic decide;
  logic write_accepted;
  logic ctrl_pending;
  logic low_pending;
  logic high_pending;

  assign pready         = ready && !prst;
  assign decide         = psel && !(penable && pready);
  assign write_accepted = decide && pwrite && !refused;

  always_ff @(posedge pclk) begin
    if (prst) begin
      ready        <= 1'b0;
      pslverr      <= 1'b0;
      prdata       <= '0;
      ctrl_pending <= 1'b0;
      low_pending  <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      ready        <= 1'b1;
      ctrl_pending <= write_accepted && ctrl_address;
      low_pending  <= write_accepted && gain_address && !gain_high;
      high_pending <= write_accepted && gain_address && gain_high;
      if (decide)
        pslverr <= refused;
      if (decide && !pwrite)
        prdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // CTRL
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      run   <= 1'b0;
      qam16 <= 1'b0;
    end else if (ctrl_pending) begin
      run   <= pwdata[0];
      qam16 <= pwdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Gain write port
  // --------------------------------------------------------------------------

  logic        pclk_low;
  logic        pclk_high;
  logic [31:0] word_low;
  logic [31:0] word_high;

  clock_gate u_gate_low  (.clk(pclk), .enable(low_pending),  .reset(prst), .test_mode(test_mode), .gated_clk(pclk_low));
  clock_gate u_gate_high (.clk(pclk), .enable(high_pending), .reset(prst), .test_mode(test_mode), .gated_clk(pclk_high));

  // One holding register serves both tables, so a HI write commits the last
  // accepted LO write of either table.
  always_ff @(posedge pclk_low) begin
    if (prst)
      word_low <= '0;
    else
      word_low <= pwdata;
  end

  always_ff @(posedge pclk_high) begin
    gain_waddr <= paddr[8:3];
    word_high  <= pwdata;
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      gain_fwd_we <= 1'b0;
      gain_rts_we <= 1'b0;
    end else begin
      gain_fwd_we <= high_pending && !gain_rts;
      gain_rts_we <= high_pending && gain_rts;
    end
  end

  assign gain_wdata = {word_high, word_low};

endmodule
