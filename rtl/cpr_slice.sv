// ============================================================================
// cpr_slice.sv
// Carrier-phase recovery slice, top level
// ============================================================================

module cpr_slice #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               sym_in_valid,
  input  logic               sym_in_start,
  input  logic [8*LANES-1:0] sym_in_i,
  input  logic [8*LANES-1:0] sym_in_q,
  output logic               sym_out_valid,
  output logic [5:0]         sym_out_position,
  output logic [2:0]         sym_out_slot,
  output logic [8*LANES-1:0] sym_out_i,
  output logic [8*LANES-1:0] sym_out_q,
  input  logic [255:0]       tap_in_data,
  input  logic               tap_in_valid,
  output logic [255:0]       tap_out_data,
  output logic               tap_out_valid,
  input  logic [11:0]        apb_paddr,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,
  input  logic               test_mode,
  input  logic               test_scan_en,
  input  logic [16:0]        test_scan_in,
  output logic [16:0]        test_scan_out,
  input  logic               test_mbist_en,
  output logic               test_mbist_done,
  output logic               test_mbist_fail
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic prst;

  reset_sync u_clk_reset  (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst(rst));
  reset_sync u_pclk_reset (.clk(pclk), .rst_n(presetn), .test_mode(test_mode), .rst(prst));

  // Scan chains are stitched after synthesis.
  assign test_scan_out = '0;

  // --------------------------------------------------------------------------
  // Input boundary registers
  // --------------------------------------------------------------------------

  logic               in_valid;
  logic [LANES-1:0]   lane_in_valid;
  logic               in_start;
  logic [8*LANES-1:0] in_i;
  logic [8*LANES-1:0] in_q;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= sym_in_valid;
  end

  // Each lane's stage 1 clock gate has its own copy of the valid bit, kept
  // apart in synthesis so that it is placed by that lane.
  for (genvar n = 0; n < LANES; n++) begin : g_in_valid
    (* keep *) always_ff @(posedge clk) begin
      if (rst)
        lane_in_valid[n] <= 1'b0;
      else
        lane_in_valid[n] <= sym_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_start <= sym_in_start;
    in_i     <= sym_in_i;
    in_q     <= sym_in_q;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        run;
  logic        qam16;
  logic        idle;
  logic [15:0] errors_gray;
  logic        errors_clearing;
  logic        mbist_done;
  logic        mbist_fail;
  logic [9:0]  mbist_mask;
  logic        gain_fwd_we;
  logic        gain_rts_we;
  logic [5:0]  gain_waddr;
  logic [63:0] gain_wdata;

  cpr_regs u_regs (
    .pclk                (pclk),
    .prst                (prst),
    .presetn             (presetn),
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .paddr               (apb_paddr),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .mbist_en            (test_mbist_en),
    .run_clk             (run),
    .qam16_clk           (qam16),
    .idle_clk            (idle),
    .errors_gray_clk     (errors_gray),
    .errors_clearing_clk (errors_clearing),
    .mbist_done_clk      (mbist_done),
    .mbist_fail_clk      (mbist_fail),
    .mbist_mask_clk      (mbist_mask),
    .gain_fwd_we         (gain_fwd_we),
    .gain_rts_we         (gain_rts_we),
    .gain_waddr          (gain_waddr),
    .gain_wdata          (gain_wdata)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic        mbist_active;
  logic [7:0]  mbist_address;
  logic [63:0] mbist_wdata;
  logic        mbist_ce;
  logic        mbist_we;
  logic        mbist_gain_we;
  logic        mbist_gain_re;
  logic        mbist_check;
  logic [63:0] mbist_expect;
  logic [9:0]  mbist_fail_pulse;

  cpr_mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .mbist_en   (test_mbist_en),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .mask       (mbist_mask),
    .active     (mbist_active),
    .addr       (mbist_address),
    .wdata      (mbist_wdata),
    .ce         (mbist_ce),
    .we         (mbist_we),
    .gain_we    (mbist_gain_we),
    .gain_re    (mbist_gain_re),
    .check      (mbist_check),
    .expected   (mbist_expect),
    .fail_pulse (mbist_fail_pulse)
  );

  assign test_mbist_done = mbist_done;
  assign test_mbist_fail = mbist_fail;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [LANES-1:0]           s1_valid;
  logic [LANES-1:0][2:0]      s1_slot;
  logic [LANES-1:0]           s1_first;
  logic [LANES-1:0]           s1_last;
  logic [LANES-1:0]           s1_fresh;
  logic [LANES-1:0]           s1_qam16;
  logic                       fwd_gain_read;
  logic [5:0]                 fwd_gain_position;
  logic [LANES-1:0][1:0]      ram_ce;
  logic [LANES-1:0][1:0]      ram_we;
  logic [LANES-1:0][1:0][7:0] ram_address;
  logic [LANES-1:0]           read_valid;
  logic [LANES-1:0]           read_select;
  logic [LANES-1:0]           s2_valid;
  logic [LANES-1:0][2:0]      s2_slot;
  logic [LANES-1:0][5:0]      s2_position;
  logic                       rts_gain_read;
  logic [5:0]                 rts_gain_position;
  logic                       lanes_busy;

  cpr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk),
    .rst               (rst),
    .run               (run),
    .qam16             (qam16),
    .in_valid          (in_valid),
    .in_start          (in_start),
    .s1_valid          (s1_valid),
    .s1_slot           (s1_slot),
    .s1_first          (s1_first),
    .s1_last           (s1_last),
    .s1_fresh          (s1_fresh),
    .s1_qam16          (s1_qam16),
    .fwd_gain_read     (fwd_gain_read),
    .fwd_gain_position (fwd_gain_position),
    .ram_ce            (ram_ce),
    .ram_we            (ram_we),
    .ram_address       (ram_address),
    .read_valid        (read_valid),
    .read_select       (read_select),
    .s2_valid          (s2_valid),
    .s2_slot           (s2_slot),
    .s2_position       (s2_position),
    .rts_gain_read     (rts_gain_read),
    .rts_gain_position (rts_gain_position),
    .lanes_busy        (lanes_busy),
    .idle              (idle),
    .errors_gray       (errors_gray),
    .errors_clearing   (errors_clearing)
  );

  // --------------------------------------------------------------------------
  // Gain tables
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       s3_pilot;
  logic [LANES-1:0][8:0]  s3_weight_i;
  logic [LANES-1:0][8:0]  s3_weight_q;
  logic [LANES-1:0][15:0] s5_k_theta;
  logic [LANES-1:0][15:0] s5_k_omega;
  logic [LANES-1:0][15:0] s3_c11;
  logic [LANES-1:0][15:0] s3_c12;
  logic [LANES-1:0][15:0] s3_c21;
  logic [LANES-1:0][15:0] s3_c22;

  cpr_gain #(
    .LANES (LANES)
  ) u_gain (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .pclk          (pclk),
    .mbist_enable  (test_mbist_en),
    .write_fwd     (gain_fwd_we),
    .write_rts     (gain_rts_we),
    .write_address (gain_waddr),
    .write_data    (gain_wdata),
    .fwd_read      (fwd_gain_read),
    .fwd_position  (fwd_gain_position),
    .rts_read      (rts_gain_read),
    .rts_position  (rts_gain_position),
    .s3_pilot      (s3_pilot),
    .s3_weight_i   (s3_weight_i),
    .s3_weight_q   (s3_weight_q),
    .s5_k_theta    (s5_k_theta),
    .s5_k_omega    (s5_k_omega),
    .s3_c11        (s3_c11),
    .s3_c12        (s3_c12),
    .s3_c21        (s3_c21),
    .s3_c22        (s3_c22),
    .mbist_active  (mbist_active),
    .mbist_address (mbist_address[5:0]),
    .mbist_wdata   (mbist_wdata),
    .mbist_write   (mbist_gain_we),
    .mbist_read    (mbist_gain_re),
    .mbist_check   (mbist_check),
    .mbist_expect  (mbist_expect),
    .mbist_fail    (mbist_fail_pulse[9:8])
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      fwd_busy;
  logic [LANES-1:0]      rts_busy;
  logic [LANES-1:0][1:0] bank_fail;
  logic [LANES-1:0]      out_valid;
  logic [LANES-1:0][5:0] out_position;
  logic [LANES-1:0][2:0] out_slot;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic        word_valid;
    logic [63:0] word;
    logic [63:0] lane_word;

    cpr_fwd u_fwd (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .in_valid    (lane_in_valid[n]),
      .in_i        (in_i[8*n +: 8]),
      .in_q        (in_q[8*n +: 8]),
      .s1_valid    (s1_valid[n]),
      .s1_slot     (s1_slot[n]),
      .s1_first    (s1_first[n]),
      .s1_last     (s1_last[n]),
      .s1_fresh    (s1_fresh[n]),
      .s1_qam16    (s1_qam16[n]),
      .s3_pilot    (s3_pilot[n]),
      .s3_weight_i (s3_weight_i[n]),
      .s3_weight_q (s3_weight_q[n]),
      .s5_k_theta  (s5_k_theta[n]),
      .s5_k_omega  (s5_k_omega[n]),
      .word_valid  (word_valid),
      .word        (word),
      .busy        (fwd_busy[n])
    );

    cpr_bank u_bank (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .word_valid    (word_valid),
      .word          (word),
      .ram_ce        (ram_ce[n]),
      .ram_we        (ram_we[n]),
      .ram_address   (ram_address[n]),
      .read_valid    (read_valid[n]),
      .read_select   (read_select[n]),
      .lane_word     (lane_word),
      .mbist_active  (mbist_active),
      .mbist_address (mbist_address),
      .mbist_wdata   (mbist_wdata),
      .mbist_ce      (mbist_ce),
      .mbist_we      (mbist_we),
      .mbist_check   (mbist_check),
      .mbist_expect  (mbist_expect),
      .mbist_fail    (bank_fail[n])
    );

    cpr_rts u_rts (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .s2_valid     (s2_valid[n]),
      .s2_slot      (s2_slot[n]),
      .s2_position  (s2_position[n]),
      .s2_word      (lane_word),
      .s3_c11       (s3_c11[n]),
      .s3_c12       (s3_c12[n]),
      .s3_c21       (s3_c21[n]),
      .s3_c22       (s3_c22[n]),
      .out_valid    (out_valid[n]),
      .out_position (out_position[n]),
      .out_slot     (out_slot[n]),
      .out_i        (sym_out_i[8*n +: 8]),
      .out_q        (sym_out_q[8*n +: 8]),
      .busy         (rts_busy[n])
    );
  end

  assign lanes_busy = |{fwd_busy, rts_busy};

  // Every lane carries the same valid and tags, so lane 0's output registers
  // drive the shared sym_out_ ports and the copies in other lanes are removed.
  assign sym_out_valid    = out_valid[0];
  assign sym_out_position = out_position[0];
  assign sym_out_slot     = out_slot[0];

  // The mask has room for four lanes. A fifth lane reports on lane 0's bits.
  logic [3:0][1:0] bank_fail_folded;

  always_comb begin
    bank_fail_folded = '0;
    for (int n = 0; n < LANES; n++)
      bank_fail_folded[n%4] = bank_fail_folded[n%4] | bank_fail[n];
  end

  assign mbist_fail_pulse[7:0] = bank_fail_folded;

  // --------------------------------------------------------------------------
  // Tap bus
  // --------------------------------------------------------------------------

  cpr_tap u_tap (
    .clk       (clk),
    .in_data   (tap_in_data),
    .in_valid  (tap_in_valid),
    .out_data  (tap_out_data),
    .out_valid (tap_out_valid)
  );

endmodule
