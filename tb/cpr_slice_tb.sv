// ============================================================================
// cpr_slice_tb.sv
// Self-checking top-level testbench of cpr_slice
// ============================================================================

`timescale 1ns/1ps

module cpr_slice_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES           = 4;
  localparam int GROUP           = 240;
  localparam int STIM_DEPTH      = 32768;
  localparam int EXPECT_DEPTH    = 8192;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int BEAT_TIMEOUT    = 1500;
  localparam int NEVER           = 32'h7fff_ffff;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_GROUP_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_MASK   = 12'h010;
  localparam logic [11:0] ADDR_FWD_GAIN     = 12'h200;
  localparam logic [11:0] ADDR_RTS_GAIN     = 12'h400;

  localparam logic [31:0] ID_VALUE          = 32'h4350_5201;

  // Reset lengths at their specified minimum
  localparam int RST_N_CYCLES   = 16;
  localparam int PRESETN_CYCLES = 4;

  // The reset synchronizer releases after two edges, so a symbol sampled at the third rising
  // edge after rst_n rises is the first one that the slice can take.
  localparam int FIRST_ACCEPT_EDGE = 5;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               clk              = 1'b0;
  logic               rst_n            = 1'b0;
  logic               pclk             = 1'b0;
  logic               presetn          = 1'b0;
  logic               sym_in_valid     = 1'b0;
  logic               sym_in_start     = 1'b0;
  logic [8*LANES-1:0] sym_in_i         = '0;
  logic [8*LANES-1:0] sym_in_q         = '0;
  wire                sym_out_valid;
  wire  [5:0]         sym_out_position;
  wire  [2:0]         sym_out_slot;
  wire  [8*LANES-1:0] sym_out_i;
  wire  [8*LANES-1:0] sym_out_q;
  logic [255:0]       tap_in_data      = '0;
  logic               tap_in_valid     = 1'b0;
  wire  [255:0]       tap_out_data;
  wire                tap_out_valid;
  logic [11:0]        apb_paddr        = '0;
  logic               apb_psel         = 1'b0;
  logic               apb_penable      = 1'b0;
  logic               apb_pwrite       = 1'b0;
  logic [31:0]        apb_pwdata       = '0;
  wire  [31:0]        apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  logic               test_mode        = 1'b0;
  logic               test_scan_en     = 1'b0;
  logic [16:0]        test_scan_in     = '0;
  wire  [16:0]        test_scan_out;
  logic               test_mbist_en    = 1'b0;
  wire                test_mbist_done;
  wire                test_mbist_fail;

  cpr_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .sym_in_valid     (sym_in_valid),
    .sym_in_start     (sym_in_start),
    .sym_in_i         (sym_in_i),
    .sym_in_q         (sym_in_q),
    .sym_out_valid    (sym_out_valid),
    .sym_out_position (sym_out_position),
    .sym_out_slot     (sym_out_slot),
    .sym_out_i        (sym_out_i),
    .sym_out_q        (sym_out_q),
    .tap_in_data      (tap_in_data),
    .tap_in_valid     (tap_in_valid),
    .tap_out_data     (tap_out_data),
    .tap_out_valid    (tap_out_valid),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out),
    .test_mbist_en    (test_mbist_en),
    .test_mbist_done  (test_mbist_done),
    .test_mbist_fail  (test_mbist_fail)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name    = "";
  int          seed         = 1;
  real         clk_period   = 0.96969;
  real         pclk_offset  = 1.0;
  logic [31:0] random_state = 32'h1;
  logic [31:0] tap_state    = 32'h2;
  int          error_count  = 0;
  int          cycle        = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // xorshift32, so that both simulators draw the same sequence
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [31:0] next_tap_random();
    tap_state = tap_state ^ (tap_state << 13);
    tap_state = tap_state ^ (tap_state >> 17);
    tap_state = tap_state ^ (tap_state << 5);
    return tap_state;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(next_random() % limit);
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  initial begin : clock_clk
    real half;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.96969;
    half = clk_period / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  end

  // pclk starts at an offset drawn from the seed and drifts against clk, because 10 ns is no multiple of the clk period
  initial begin : clock_pclk
    int pclk_seed;
    if (!$value$plusargs("seed=%d", pclk_seed))
      pclk_seed = 1;
    pclk_offset = 0.5 + 0.1 * ((pclk_seed * 37) % 95);
    #(pclk_offset);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog expired after %0d clk cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Test cases
  // ==========================================================================

  // Slot 0 holds the main case of a run, slot 1 its second case (resets_b, gain_b)
  // and slot 2 a third (resets_c).
  logic [31:0] cfg_a    [0:3];
  logic [31:0] cfg_b    [0:3];
  logic [31:0] cfg_c    [0:3];
  logic [63:0] gain_a   [0:127];
  logic [63:0] gain_b   [0:127];
  logic [63:0] gain_c   [0:127];
  logic [71:0] stim_a   [0:STIM_DEPTH-1];
  logic [71:0] stim_b   [0:STIM_DEPTH-1];
  logic [71:0] stim_c   [0:STIM_DEPTH-1];
  logic [79:0] expect_a [0:EXPECT_DEPTH-1];
  logic [79:0] expect_b [0:EXPECT_DEPTH-1];
  logic [79:0] expect_c [0:EXPECT_DEPTH-1];
  logic [79:0] tx_a     [0:EXPECT_DEPTH-1];

  string case_name     [0:2];
  int    stim_count    [0:2];
  int    expect_count  [0:2];
  int    group_count   [0:2];
  int    drops_count   [0:2];
  int    first_group   [0:2];
  bit    qam16_of      [0:2];
  bit    tx_present    [0:2];

  function automatic logic [71:0] stim_line(input int slot, input int index);
    case (slot)
      0:       return stim_a[index];
      1:       return stim_b[index];
      default: return stim_c[index];
    endcase
  endfunction

  function automatic logic [63:0] gain_word(input int slot, input int index);
    case (slot)
      0:       return gain_a[index];
      1:       return gain_b[index];
      default: return gain_c[index];
    endcase
  endfunction

  function automatic logic [79:0] expect_line(input int slot, input int index);
    case (slot)
      0:       return expect_a[index];
      1:       return expect_b[index];
      default: return expect_c[index];
    endcase
  endfunction

  task automatic load_case(input int slot, input string name);
    string       base;
    logic [31:0] cfg [0:3];
    base = {"tests/cases/", name};

    // Configuration
    for (int n = 0; n < 4; n++) begin
      cfg_a[n] = 'x;
      cfg_b[n] = 'x;
      cfg_c[n] = 'x;
    end
    case (slot)
      0:       $readmemh({base, ".cfg.hex"}, cfg_a);
      1:       $readmemh({base, ".cfg.hex"}, cfg_b);
      default: $readmemh({base, ".cfg.hex"}, cfg_c);
    endcase
    for (int n = 0; n < 4; n++)
      case (slot)
        0:       cfg[n] = cfg_a[n];
        1:       cfg[n] = cfg_b[n];
        default: cfg[n] = cfg_c[n];
      endcase
    if (^{cfg[0], cfg[1], cfg[2], cfg[3]} === 1'bx) begin
      fail($sformatf("%s.cfg.hex is missing or short", name));
      return;
    end
    if (cfg[0] > 1 || cfg[1] == 0 || cfg[1] > STIM_DEPTH || cfg[2] > EXPECT_DEPTH || cfg[3] > 1) begin
      fail($sformatf("%s.cfg.hex holds values out of range", name));
      return;
    end
    case_name[slot]    = name;
    qam16_of[slot]     = cfg[0][0];
    stim_count[slot]   = cfg[1];
    expect_count[slot] = cfg[2];
    tx_present[slot]   = cfg[3][0];

    // Gains, stimulus and expectation
    case (slot)
      0: begin
        $readmemh({base, ".gain.hex"}, gain_a);
        $readmemh({base, ".stim.hex"}, stim_a, 0, stim_count[0] - 1);
        if (expect_count[0] > 0)
          $readmemh({base, ".expect.hex"}, expect_a, 0, expect_count[0] - 1);
        if (tx_present[0])
          $readmemh({base, ".tx.hex"}, tx_a, 0, expect_count[0] - 1);
      end
      1: begin
        $readmemh({base, ".gain.hex"}, gain_b);
        $readmemh({base, ".stim.hex"}, stim_b, 0, stim_count[1] - 1);
        if (expect_count[1] > 0)
          $readmemh({base, ".expect.hex"}, expect_b, 0, expect_count[1] - 1);
      end
      default: begin
        $readmemh({base, ".gain.hex"}, gain_c);
        $readmemh({base, ".stim.hex"}, stim_c, 0, stim_count[2] - 1);
        if (expect_count[2] > 0)
          $readmemh({base, ".expect.hex"}, expect_c, 0, expect_count[2] - 1);
      end
    endcase
    if (tx_present[slot] && slot != 0)
      fail($sformatf("%s carries transmitted symbols, which only a main case may", name));

    analyze_case(slot, name);
  endtask

  // Sequencer states replayed on the stimulus, to count complete groups and drops
  task automatic analyze_case(input int slot, input string name);
    logic [71:0] line;
    int          state;
    int          address;
    state              = 0;
    address            = 0;
    group_count[slot]  = 0;
    drops_count[slot]  = 0;
    first_group[slot]  = 0;
    for (int n = 0; n < stim_count[slot]; n++) begin
      line = stim_line(slot, n);
      if (^line[65:64] === 1'bx) begin
        fail($sformatf("%s.stim.hex line %0d is unknown", name, n));
        return;
      end
      if (line[64]) begin
        case (state)
          0: if (line[65]) begin
               state   = 2;
               address = 0;
             end
          1: if (line[65]) begin
               state   = 2;
               address = 0;
             end else begin
               drops_count[slot]++;
               state = 0;
             end
          default: if (line[65]) begin
               drops_count[slot]++;
               address = 0;
             end else begin
               address++;
             end
        endcase
        if (state == 2 && address == GROUP - 1) begin
          group_count[slot]++;
          if (group_count[slot] == 1)
            first_group[slot] = n + 1;
          state = 1;
        end
      end
    end
    if (group_count[slot] * GROUP != expect_count[slot])
      fail($sformatf("%s: the stimulus completes %0d groups but the expectation holds %0d beats",
                     name, group_count[slot], expect_count[slot]));
  endtask

  // ==========================================================================
  // Symbol input
  // ==========================================================================

  int line_index = 0;

  function automatic void drive_raw(input logic [71:0] line);
    sym_in_start = line[65];
    sym_in_valid = line[64];
    sym_in_i     = line[63:32];
    sym_in_q     = line[31:0];
  endfunction

  function automatic void drive_idle();
    sym_in_start = 1'b0;
    sym_in_valid = 1'b0;
  endfunction

  task automatic send_lines(input int slot, input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      @(negedge clk);
      drive_raw(stim_line(slot, n));
      line_index = n + 1;
    end
  endtask

  task automatic send_idle();
    @(negedge clk);
    drive_idle();
  endtask

  // A start, eleven symbols and a second start: two errors once run is cleared, if the lanes take symbols
  task automatic probe_lanes();
    repeat (8) @(negedge clk);
    @(negedge clk);
    drive_raw({6'b0, 2'b11, stim_b[0][63:0]});
    for (int n = 1; n < 12; n++) begin
      @(negedge clk);
      drive_raw({6'b0, 2'b01, stim_b[n][63:0]});
    end
    @(negedge clk);
    drive_raw({6'b0, 2'b11, stim_b[0][63:0]});
    send_idle();
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Written by the test sequence only in cycles without a beat
  int  check_slot       = 0;
  int  check_index      = 0;
  int  check_limit      = 0;
  int  quiet_from_cycle = NEVER;
  bit  tx_check         = 1'b0;

  logic [72:0] held            = '0;
  bit          beat_seen       = 1'b0;
  int          window_first    = NEVER;
  int          window_last     = 0;
  real         window_first_ns = 0.0;
  real         window_last_ns  = 0.0;
  int          tx_beats        = 0;
  int          tx_match [0:LANES-1];

  function automatic logic [7:0] slice_level(input logic signed [7:0] value, input bit qam16);
    if (!qam16)
      return (value >= 0) ? 8'sd64 : -8'sd64;
    if (value >= 64)
      return 8'sd96;
    if (value >= 0)
      return 8'sd32;
    if (value >= -64)
      return -8'sd32;
    return -8'sd96;
  endfunction

  task automatic set_check(input int slot, input int limit);
    check_slot       = slot;
    check_index      = 0;
    check_limit      = limit;
    quiet_from_cycle = NEVER;
  endtask

  // Outputs are judged from the fourth cycle on, once the power-up reset has acted
  always @(negedge clk) begin : output_monitor
    logic [72:0] outputs;
    logic [79:0] beat;
    logic [79:0] wanted;
    logic [79:0] sent;
    outputs = {sym_out_position, sym_out_slot, sym_out_i, sym_out_q};

    if (cycle >= 4) begin
      if (sym_out_valid !== 1'b0 && sym_out_valid !== 1'b1)
        fail("sym_out_valid is unknown");
      if (^{test_mbist_done, test_mbist_fail} === 1'bx)
        fail("test_mbist_done or test_mbist_fail is unknown");
      if (sym_out_valid === 1'b0 && outputs !== held)
        fail($sformatf("sym_out tags or data changed from %h to %h while sym_out_valid was low", held, outputs));
      if (beat_seen && ^outputs === 1'bx)
        fail("sym_out tags or data are unknown after the first beat");
    end
    held = outputs;

    if (cycle >= 4 && sym_out_valid === 1'b1) begin
      beat_seen = 1'b1;
      beat = {2'b0, sym_out_position, 5'b0, sym_out_slot, sym_out_i, sym_out_q};
      if (cycle >= quiet_from_cycle) begin
        fail($sformatf("beat %h left after the clk domain reset had acted", beat));
      end else if (check_index >= check_limit) begin
        fail($sformatf("extra beat %h, %0d were expected", beat, check_limit));
      end else begin
        wanted = expect_line(check_slot, check_index);
        if (beat !== wanted)
          fail($sformatf("beat %0d is position %0d slot %0d i %h q %h, expected position %0d slot %0d i %h q %h",
                         check_index, beat[77:72], beat[66:64], beat[63:32], beat[31:0],
                         wanted[77:72], wanted[66:64], wanted[63:32], wanted[31:0]));
        if (tx_check && check_index >= GROUP) begin
          sent = tx_a[check_index];
          tx_beats++;
          for (int lane = 0; lane < LANES; lane++)
            if (slice_level(beat[32+8*lane +: 8], qam16_of[0]) == sent[32+8*lane +: 8] &&
                slice_level(beat[8*lane +: 8], qam16_of[0]) == sent[8*lane +: 8])
              tx_match[lane]++;
        end
        if (check_index == GROUP) begin
          window_first    = cycle;
          window_first_ns = $realtime;
        end
        window_last    = cycle;
        window_last_ns = $realtime;
        check_index++;
      end
    end
  end

  // ==========================================================================
  // Tap bus
  // ==========================================================================

  logic [256:0] tap_sent_1   = '0;
  logic [256:0] tap_sent_2   = '0;
  int           tap_driven   = 0;

  // Each word driven at a falling edge must appear two rising edges later
  always @(negedge clk) begin : tap_traffic
    logic [256:0] word;
    if (tap_driven >= 2 && {tap_out_valid, tap_out_data} !== tap_sent_2) begin
      fail($sformatf("tap_out is valid %b data %h, expected valid %b data %h",
                     tap_out_valid, tap_out_data, tap_sent_2[256], tap_sent_2[255:0]));
    end
    for (int n = 0; n < 8; n++)
      word[32*n +: 32] = next_tap_random();
    word[256] = next_tap_random() > 32'h6000_0000;
    tap_sent_2   = tap_sent_1;
    tap_sent_1   = word;
    tap_in_data  = word[255:0];
    tap_in_valid = word[256];
    tap_driven++;
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  int pclk_edges        = 0;
  int preset_low_edges  = 0;
  bit apb_wait_allowed  = 1'b0;

  always @(posedge pclk) begin : apb_monitor
    pclk_edges++;
    if (presetn === 1'b0)
      preset_low_edges++;
    else
      preset_low_edges = 0;
    if (pclk_edges >= 4 && apb_pready !== 1'b0 && apb_pready !== 1'b1)
      fail("apb_pready is unknown");
    if (preset_low_edges >= PRESETN_CYCLES && apb_pready !== 1'b0)
      fail("apb_pready is high while presetn's reset acts");
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic refused);
    int waits;
    @(negedge pclk);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? write_data : 32'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge pclk);
    end
    read_data = apb_prdata;
    refused   = apb_pslverr;

    // The bus goes idle between edges, so that a following transfer still starts at the next falling edge
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;

    if (waits >= 64)
      fail($sformatf("APB access to 0x%03h got no pready", address));
    else if (waits > 0 && !apb_wait_allowed)
      fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
    if (refused !== 1'b0 && refused !== 1'b1)
      fail($sformatf("apb_pslverr is unknown at an access to 0x%03h", address));
    if (!write && ^read_data === 1'bx)
      fail($sformatf("apb_prdata is unknown at a read of 0x%03h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit refusal);
    logic [31:0] unused;
    logic        refused;
    apb_transfer(1'b1, address, data, unused, refused);
    if (refused !== refusal)
      fail($sformatf("write of 0x%08h to 0x%03h gave pslverr %b, expected %b", data, address, refused, refusal));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit refusal);
    logic refused;
    apb_transfer(1'b0, address, 32'h0, data, refused);
    if (refused !== refusal)
      fail($sformatf("read of 0x%03h gave pslverr %b, expected %b", address, refused, refusal));
    if (refusal && data !== 32'h0)
      fail($sformatf("refused read of 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  // Reads until the masked value appears, because status crosses from clk with a latency of its own
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                          input int attempts);
    logic [31:0] data;
    int          tries;
    tries = 0;
    data  = ~value;
    while ((data & mask) !== (value & mask) && tries < attempts) begin
      apb_read(address, data, 1'b0);
      tries++;
    end
    if ((data & mask) !== (value & mask))
      fail($sformatf("0x%03h read 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h",
                     address, data, tries, value, mask));
  endtask

  task automatic wait_idle();
    apb_poll(ADDR_STATUS, 32'h1, 32'h1, 100);
  endtask

  function automatic logic [11:0] gain_address(input logic [11:0] base, input int position, input bit high);
    return base + 12'(8 * position) + (high ? 12'd4 : 12'd0);
  endfunction

  // Positions 40 to 63 are never read, so only 0 to 39 are written
  task automatic load_gains(input int slot, input bit refusal);
    logic [63:0] word;
    for (int p = 0; p < 40; p++) begin
      word = gain_word(slot, 64 + p);
      apb_write(gain_address(ADDR_RTS_GAIN, p, 1'b0), word[31:0],  refusal);
      apb_write(gain_address(ADDR_RTS_GAIN, p, 1'b1), word[63:32], refusal);
    end
    for (int p = 0; p < 40; p++) begin
      word = gain_word(slot, p);
      apb_write(gain_address(ADDR_FWD_GAIN, p, 1'b0), word[31:0],  refusal);
      apb_write(gain_address(ADDR_FWD_GAIN, p, 1'b1), word[63:32], refusal);
    end
  endtask

  function automatic logic [31:0] ctrl_value(input bit run, input bit qam16);
    return {30'b0, qam16, run};
  endfunction

  // ==========================================================================
  // Quiet windows
  // ==========================================================================

  // Set only where both resets have released, no symbol, BIST or gain write
  // is in flight and STATUS.idle holds, so that every clock gate's enable and
  // reset are low. The clock gate watch (tb/clock_gate_watch.sv) judges them.
  bit    gates_quiet  = 1'b0;
  string quiet_window = "";

  task automatic open_quiet_window(input string where);
    quiet_window = where;
    gates_quiet  = 1'b1;
  endtask

  task automatic close_quiet_window();
    gates_quiet = 1'b0;
  endtask

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  task automatic power_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (PRESETN_CYCLES + 1) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    while (cycle < RST_N_CYCLES + 8)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    apb_wait_allowed = 1'b1;
    apb_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff);
    apb_wait_allowed = 1'b0;

    // The first read takes more than ten clk cycles, so the clk reset has released
    open_quiet_window("after power-up");
    apb_expect(ADDR_CTRL, 32'h0, 32'h3);
    apb_expect(ADDR_GROUP_ERRORS, 32'h0, 32'hffff);
    apb_expect(ADDR_MBIST_MASK, 32'h0, 32'h3ff);
    apb_poll(ADDR_STATUS, 32'h1, 32'hf, 20);
    close_quiet_window();
  endtask

  task automatic start_lanes(input bit qam16);
    apb_write(ADDR_CTRL, ctrl_value(1'b1, qam16), 1'b0);
    repeat (16) @(negedge clk);
  endtask

  task automatic stop_lanes(input bit qam16);
    apb_write(ADDR_CTRL, ctrl_value(1'b0, qam16), 1'b0);
    wait_idle();
  endtask

  task automatic wait_beats();
    int last_index;
    int last_change;
    last_index  = check_index;
    last_change = cycle;
    while (check_index < check_limit && cycle - last_change < BEAT_TIMEOUT) begin
      @(negedge clk);
      if (check_index != last_index) begin
        last_index  = check_index;
        last_change = cycle;
      end
    end
    if (check_index < check_limit)
      fail($sformatf("%0d of %0d expected beats arrived", check_index, check_limit));
    repeat (64) @(negedge clk);
  endtask

  task automatic pulse_rst_n();
    rst_n            = 1'b0;
    quiet_from_cycle = cycle + 3;
    repeat (RST_N_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (PRESETN_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic first_read_after_presetn();
    apb_wait_allowed = 1'b1;
    apb_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff);
    apb_wait_allowed = 1'b0;
  endtask

  task automatic final_register_checks(input int errors, input bit qam16);
    apb_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff);
    apb_expect(ADDR_CTRL, ctrl_value(1'b1, qam16), 32'h3);
    apb_expect(ADDR_STATUS, 32'h0, 32'hf);
    apb_poll(ADDR_GROUP_ERRORS, errors, 32'hffff, 4);
    apb_expect(ADDR_MBIST_MASK, 32'h0, 32'h3ff);
    stop_lanes(qam16);
    open_quiet_window("after the lanes stopped");
    apb_expect(ADDR_CTRL, ctrl_value(1'b0, qam16), 32'h3);
    apb_expect(ADDR_GROUP_ERRORS, errors, 32'hffff);
    close_quiet_window();
  endtask

  // ==========================================================================
  // Vector runs
  // ==========================================================================

  task automatic run_vectors(input string name);
    load_case(0, name);
    if (error_count > 0)
      return;
    power_up();
    load_gains(0, 1'b0);
    start_lanes(qam16_of[0]);

    for (int lane = 0; lane < LANES; lane++)
      tx_match[lane] = 0;
    tx_beats = 0;
    tx_check = tx_present[0];
    set_check(0, expect_count[0]);
    send_lines(0, 0, stim_count[0]);
    send_idle();
    wait_beats();

    if (tx_check) begin
      if (tx_beats == 0)
        fail("no beat after the first group to hold against the transmitted symbols");
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane %0d: %0d of %0d symbols after the first group slice to the transmitted point",
                 lane, tx_match[lane], tx_beats);
        if (tx_match[lane] * 100 < tx_beats * 95)
          fail($sformatf("lane %0d recovers only %0d of %0d transmitted symbols", lane, tx_match[lane], tx_beats));
      end
    end

    if (name == "workload") begin
      if (window_first == NEVER || window_last <= window_first) begin
        fail("the workload gave no steady-state window");
      end else begin
        $display("FIGURE symbols_per_cycle %0.4f",
                 LANES * real'(check_index - GROUP) / real'(window_last - window_first + 1));
        $display("FIGURE window_start_ns %0.3f", window_first_ns);
        $display("FIGURE window_end_ns %0.3f", window_last_ns);
      end
    end

    final_register_checks(drops_count[0], qam16_of[0]);

    if (name == "qpsk")
      continue_with_case("gain_stress", drops_count[0]);
    if (name == "early_start")
      drop_burst(drops_count[0], qam16_of[0]);
  endtask

  // A second case after the lanes have stopped, with its own gains and format
  task automatic continue_with_case(input string name, input int errors_before);
    load_case(1, name);
    if (error_count > 0)
      return;
    load_gains(1, 1'b0);
    start_lanes(qam16_of[1]);
    tx_check = 1'b0;
    set_check(1, expect_count[1]);
    send_lines(1, 0, stim_count[1]);
    send_idle();
    wait_beats();
    final_register_checks(errors_before + drops_count[1], qam16_of[1]);
  endtask

  // A start in every cycle drops the open group each time, so GROUP_ERRORS counts one a cycle past 2^15
  localparam int DROP_BURST = 40000;

  task automatic drop_burst(input int errors_before, input bit qam16);
    int errors;
    start_lanes(qam16);
    for (int n = 0; n < DROP_BURST; n++) begin
      @(negedge clk);
      drive_raw({6'b0, 2'b11, stim_a[n % stim_count[0]][63:0]});
    end
    send_idle();
    apb_write(ADDR_CTRL, ctrl_value(1'b0, qam16), 1'b0);
    wait_idle();
    errors = (errors_before + DROP_BURST) % 65536;
    apb_expect(ADDR_GROUP_ERRORS, errors, 32'hffff);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int errors_now   = 0;
  int reset_line   = 0;
  int sweep_offset = 0;
  bit traffic_stop = 1'b0;

  // resets_a from its first line until traffic_stop, one line a cycle
  task automatic send_until_stop();
    int n;
    n = 0;
    while (!traffic_stop && n < stim_count[0]) begin
      @(negedge clk);
      drive_raw(stim_a[n]);
      n++;
      line_index = n;
    end
    send_idle();
  endtask

  // Restart from WAIT_FRESH, as the expectation of a case assumes
  task automatic restart_lanes();
    stop_lanes(1'b1);
    start_lanes(1'b1);
  endtask

  task automatic send_first_group_b();
    set_check(1, GROUP);
    send_lines(1, 0, first_group[1]);
    send_idle();
    wait_beats();
  endtask

  // rst_n alone at a random point of the traffic, then resets_b from the first cycle it can be taken
  task automatic reset_clk_alone();
    reset_line = GROUP * 2 + random_below(stim_count[0] - GROUP * 2 - RST_N_CYCLES - 4);
    $display("rst_n alone at resets_a line %0d", reset_line);
    set_check(0, expect_count[0]);
    send_lines(0, 0, reset_line);

    fork
      begin
        @(negedge clk);
        drive_raw(stim_a[reset_line]);
        pulse_rst_n_with_traffic(reset_line + 1);

        // Starts sampled while the synchronizer still holds the reset must be ignored
        for (int n = 1; n < FIRST_ACCEPT_EDGE; n++) begin
          drive_raw({6'b0, 2'b11, stim_b[0][63:0]});
          @(negedge clk);
        end
        set_check(1, expect_count[1]);
        drive_raw(stim_b[0]);
        send_lines(1, 1, stim_count[1] - 1);
        send_idle();
      end
      begin
        apb_expect(ADDR_CTRL, ctrl_value(1'b1, 1'b1), 32'h3);
        apb_expect(ADDR_STATUS, 32'h0, 32'h1);
      end
    join
    wait_beats();
    apb_poll(ADDR_GROUP_ERRORS, 32'h0, 32'hffff, 4);
  endtask

  // rst_n low for its minimum with resets_a still driven, released at a falling edge
  task automatic pulse_rst_n_with_traffic(input int next_line);
    bit streaming;
    streaming        = sym_out_valid === 1'b1 && check_index + 2 < check_limit;
    rst_n            = 1'b0;
    quiet_from_cycle = cycle + 3;
    for (int n = 0; n < RST_N_CYCLES; n++) begin
      @(posedge clk);
      @(negedge clk);

      // The internal reset asserts through both synchronizer stages, so two more beats leave
      if (n < 2 && streaming && sym_out_valid !== 1'b1)
        fail($sformatf("the output stopped %0d edges after rst_n fell, before the internal reset could act", n + 1));
      if (n < RST_N_CYCLES - 1)
        drive_raw(stim_a[next_line + n]);
    end
    rst_n = 1'b1;
  endtask

  // presetn alone at a random point inside a group, then firmware starts the lanes again
  task automatic reset_apb_alone();
    int complete;
    reset_line = GROUP * (2 + random_below(group_count[0] - 3)) + 24 + random_below(136);
    complete   = reset_line / GROUP;
    $display("presetn alone at resets_a line %0d", reset_line);
    restart_lanes();
    set_check(0, expect_count[0]);
    traffic_stop = 1'b0;
    line_index   = 0;
    fork
      send_until_stop();
      begin
        wait (line_index >= reset_line);
        pulse_presetn();
        traffic_stop = 1'b1;
      end
    join
    first_read_after_presetn();
    apb_expect(ADDR_CTRL, 32'h0, 32'h3);
    wait_idle();
    if (check_index != complete * GROUP)
      fail($sformatf("%0d beats of resets_a left around presetn, expected the %0d complete groups",
                     check_index, complete));
    errors_now = errors_now + 1;
    apb_poll(ADDR_GROUP_ERRORS, errors_now, 32'hffff, 4);
    start_lanes(1'b1);
    send_first_group_b();
    apb_expect(ADDR_GROUP_ERRORS, errors_now, 32'hffff);
  endtask

  // Both resets at once, each at its own minimum
  task automatic reset_both();
    reset_line = GROUP + random_below(stim_count[0] - GROUP - RST_N_CYCLES - 4);
    $display("rst_n and presetn at resets_a line %0d", reset_line);
    restart_lanes();
    set_check(0, expect_count[0]);
    traffic_stop = 1'b0;
    line_index   = 0;
    fork
      send_until_stop();
      begin
        wait (line_index >= reset_line);
        @(negedge clk);
        presetn = 1'b0;
        fork
          begin
            pulse_rst_n();
            traffic_stop = 1'b1;
          end
          begin
            repeat (PRESETN_CYCLES) @(posedge pclk);
            @(negedge pclk);
            presetn = 1'b1;
          end
        join
      end
    join
    errors_now = 0;
    first_read_after_presetn();
    apb_expect(ADDR_CTRL, 32'h0, 32'h3);
    wait_idle();
    apb_expect(ADDR_GROUP_ERRORS, 32'h0, 32'hffff);
    start_lanes(1'b1);
    send_first_group_b();
    apb_expect(ADDR_GROUP_ERRORS, 32'h0, 32'hffff);
  endtask

  // rst_n around a CTRL write that sets run on its way into clk
  task automatic sweep_clk_reset_on_run();
    for (int k = -4; k <= 5; k++) begin
      sweep_offset = k;
      set_check(1, 0);
      fork
        apb_write(ADDR_CTRL, ctrl_value(1'b1, 1'b1), 1'b0);
        begin
          @(negedge pclk);
          #(15.0 + sweep_offset * clk_period);
          @(negedge clk);
          pulse_rst_n();
        end
      join
      errors_now = 0;
      probe_lanes();
      apb_write(ADDR_CTRL, ctrl_value(1'b0, 1'b1), 1'b0);
      wait_idle();
      errors_now = 2;
      apb_poll(ADDR_GROUP_ERRORS, errors_now, 32'hffff, 4);
    end
  endtask

  // rst_n around a CTRL write that clears run, while idle travels back to pclk
  task automatic sweep_clk_reset_on_idle();
    for (int k = -3; k <= 20; k++) begin
      sweep_offset = k;
      set_check(1, 0);
      start_lanes(1'b1);
      apb_expect(ADDR_STATUS, 32'h0, 32'h1);
      fork
        apb_write(ADDR_CTRL, ctrl_value(1'b0, 1'b1), 1'b0);
        begin
          @(negedge pclk);
          #(15.0 + sweep_offset * clk_period);
          @(negedge clk);
          pulse_rst_n();
        end
      join
      errors_now = 0;
      wait_idle();
      probe_lanes();
      repeat (40) @(negedge clk);
      apb_expect(ADDR_GROUP_ERRORS, 32'h0, 32'hffff);
    end
  endtask

  // presetn in each pclk cycle around a CTRL write that clears run, while idle travels back to pclk
  task automatic sweep_apb_reset_on_idle();
    for (int m = -2; m <= 3; m++) begin
      sweep_offset = m;
      set_check(1, 0);
      start_lanes(1'b1);
      apb_expect(ADDR_STATUS, 32'h0, 32'h1);
      apb_wait_allowed = 1'b1;
      fork
        begin
          repeat ((sweep_offset < 0) ? -sweep_offset : 0) @(negedge pclk);
          apb_write(ADDR_CTRL, ctrl_value(1'b0, 1'b1), 1'b0);
        end
        begin
          repeat ((sweep_offset > 0) ? sweep_offset : 0) @(negedge pclk);
          pulse_presetn();
        end
      join
      first_read_after_presetn();
      apb_expect(ADDR_CTRL, 32'h0, 32'h1);
      wait_idle();
      apb_write(gain_address(ADDR_FWD_GAIN, 20, 1'b0), gain_a[20][31:0],  1'b0);
      apb_write(gain_address(ADDR_FWD_GAIN, 20, 1'b1), gain_a[20][63:32], 1'b0);
      probe_lanes();
      repeat (40) @(negedge clk);
      apb_expect(ADDR_GROUP_ERRORS, errors_now, 32'hffff);
    end
  endtask

  // presetn in each pclk cycle around a CTRL write that sets run on its way into clk
  task automatic sweep_apb_reset_on_run();
    logic [31:0] ctrl;
    for (int m = -2; m <= 2; m++) begin
      sweep_offset = m;
      set_check(1, 0);
      apb_wait_allowed = 1'b1;
      fork
        begin
          repeat ((sweep_offset < 0) ? -sweep_offset : 0) @(negedge pclk);
          apb_write(ADDR_CTRL, ctrl_value(1'b1, 1'b1), 1'b0);
        end
        begin
          repeat ((sweep_offset > 0) ? sweep_offset : 0) @(negedge pclk);
          pulse_presetn();
        end
      join
      first_read_after_presetn();

      // A write held over the reset lands after it, so run may be set or clear, and the lanes must agree
      apb_read(ADDR_CTRL, ctrl, 1'b0);
      repeat (16) @(negedge clk);
      probe_lanes();
      apb_write(ADDR_CTRL, ctrl_value(1'b0, 1'b1), 1'b0);
      wait_idle();
      if (ctrl[0] === 1'b1)
        errors_now = errors_now + 2;
      apb_poll(ADDR_GROUP_ERRORS, errors_now, 32'hffff, 4);
    end
  endtask

  task automatic run_resets();
    load_case(0, "resets_a");
    load_case(1, "resets_b");
    if (error_count > 0)
      return;
    for (int n = 0; n < 128; n++)
      if (gain_a[n] !== gain_b[n])
        fail($sformatf("resets_a and resets_b differ in gain word %0d", n));
    if (!qam16_of[0] || !qam16_of[1] || group_count[0] < 5 || group_count[1] < 1 || drops_count[0] != 0)
      fail("resets_a must hold five clean 16QAM groups and resets_b at least one");
    if (error_count > 0)
      return;

    power_up();
    load_gains(0, 1'b0);
    start_lanes(1'b1);

    // rst_n alone in mid-traffic
    reset_clk_alone();

    // Resets in each cycle of a transfer between the clocks
    stop_lanes(1'b1);
    errors_now = 0;
    sweep_clk_reset_on_run();
    sweep_clk_reset_on_idle();
    errors_now = 0;
    sweep_apb_reset_on_idle();
    sweep_apb_reset_on_run();
    apb_wait_allowed = 1'b0;

    // presetn alone in mid-traffic, then both
    reset_apb_alone();
    reset_both();

    final_register_checks(0, 1'b1);

    // presetn at the end of a group, then both resets with run set
    sweep_presetn_group_end();
    sweep_resets_together();
    start_lanes(1'b1);
    final_register_checks(0, 1'b1);

    // Drops at every rate
    group_errors_rate(0);
  endtask

  // ==========================================================================
  // Crossings at reset
  // ==========================================================================

  // E0 to the edge after which a gapless group's first transfer is driven
  localparam int GROUP_LATENCY = 18;

  // pclk edges from the reference edge to the one before presetn falls
  localparam int PRESETN_LEAD = 21;

  real clk_period_ns  = 0.0;
  real pclk_period_ns = 0.0;
  real pclk_rise_ns   = 0.0;

  always @(posedge pclk)
    pclk_rise_ns = $realtime;

  // Periods as simulated, which round the half periods to the time precision
  task automatic measure_periods();
    real first_ns;
    @(posedge clk);
    first_ns = $realtime;
    @(posedge clk);
    clk_period_ns = $realtime - first_ns;
    @(posedge pclk);
    first_ns = $realtime;
    @(posedge pclk);
    pclk_period_ns = $realtime - first_ns;
  endtask

  // The slot's first group from WAIT_FRESH, with presetn timed so that run
  // falls at the sequencer the given number of edges after E0
  task automatic presetn_at_group_end(input int edges, input int slot);
    real reference_ns;
    real acting_ns;
    real group_end_ns;
    int  lead_edges;
    int  first_beat;
    int  last_beat;
    int  beats;
    int  seen;

    start_lanes(1'b1);
    set_check(slot, GROUP);
    $display("presetn at the end of a group of %s, run low at the sequencer %0d edges after E0",
             case_name[slot], edges);

    // Place line 0 against a pclk edge
    @(posedge pclk);
    reference_ns = $realtime;
    @(negedge clk);
    lead_edges = int'($ceil((reference_ns + (PRESETN_LEAD + 3) * pclk_period_ns - $realtime
                             - (GROUP - 0.5) * clk_period_ns) / clk_period_ns)) + 2 - edges;
    if (lead_edges < 0) begin
      fail($sformatf("presetn cannot act %0d edges after E0 from this pclk edge", edges));
      return;
    end

    fork
      begin
        repeat (lead_edges) @(negedge clk);
        drive_raw(stim_line(slot, 0));
        send_lines(slot, 1, GROUP - 1);
        @(posedge clk);
        group_end_ns = $realtime;
        send_idle();

        // Output window
        first_beat = -1;
        last_beat  = -1;
        beats      = 0;
        for (int n = 1; n <= GROUP_LATENCY + GROUP + 8; n++) begin
          @(negedge clk);
          if (sym_out_valid === 1'b1) begin
            if (first_beat < 0)
              first_beat = n;
            last_beat = n;
            beats++;
          end
        end
      end
      begin
        repeat (PRESETN_LEAD) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        acting_ns = $realtime;
        repeat (PRESETN_CYCLES - 3) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // CTRL clears at the third pclk edge that samples presetn low, and run
    // reaches the sequencer three clk edges later
    seen = int'($ceil((acting_ns - group_end_ns) / clk_period_ns)) + 2;
    if (seen != edges)
      fail($sformatf("run fell at the sequencer %0d edges after E0, %0d were aimed at", seen, edges));
    if (beats != GROUP || first_beat != GROUP_LATENCY || last_beat != GROUP_LATENCY + GROUP - 1)
      fail($sformatf("%0d beats left from E0 + %0d to E0 + %0d, expected %0d from E0 + %0d",
                     beats, first_beat, last_beat, GROUP, GROUP_LATENCY));
    wait_beats();

    first_read_after_presetn();
    apb_expect(ADDR_CTRL, 32'h0, 32'h3);
    wait_idle();
    apb_expect(ADDR_GROUP_ERRORS, 32'h0, 32'hffff);
  endtask

  // resets_c is resets_b with position 39 written as a plain position. Its
  // last symbols then take decision weights, which depend on the format.
  task automatic sweep_presetn_group_end();
    logic [63:0] last_b;
    logic [63:0] last_c;
    load_case(2, "resets_c");
    if (error_count > 0)
      return;
    last_b = gain_b[39];
    last_c = gain_c[39];
    if (!qam16_of[1] || first_group[1] != GROUP || last_b[31] !== 1'b1) begin
      fail("resets_b must open with a gapless 16QAM group and have a pilot at position 39");
      return;
    end
    if (!qam16_of[2] || first_group[2] != GROUP || last_c[31] !== 1'b0) begin
      fail("resets_c must open with a gapless 16QAM group and have no pilot at position 39");
      return;
    end
    for (int n = 0; n < GROUP; n++)
      if (stim_c[n] !== stim_b[n]) begin
        fail($sformatf("resets_c and resets_b differ at stimulus line %0d", n));
        return;
      end
    measure_periods();

    // Pilot at position 39
    for (int edges = 1; edges <= 8; edges++)
      presetn_at_group_end(edges, 1);

    // Decision at position 39
    load_gains(2, 1'b0);
    for (int edges = 1; edges <= 8; edges++)
      presetn_at_group_end(edges, 2);
    load_gains(1, 1'b0);
  endtask

  // Both resets at their minimums with run set and symbols in every cycle,
  // then resets_b's first group with its start sampled at E1 + offset
  task automatic resets_together(input int offset, input real phase);
    int          line;
    logic [31:0] data;

    start_lanes(1'b1);
    set_check(1, 0);

    // resets_a's first group is open when both resets fall
    line = 0;
    do begin
      @(negedge clk);
      drive_raw(stim_a[line]);
      line++;
    end while (line < 8 || $realtime - pclk_rise_ns < phase || $realtime - pclk_rise_ns >= phase + 1.0);
    rst_n            = 1'b0;
    presetn          = 1'b0;
    quiet_from_cycle = cycle + 3;

    fork
      begin
        repeat (PRESETN_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        for (int n = 0; n < RST_N_CYCLES; n++) begin
          @(posedge clk);
          @(negedge clk);
          if (n < RST_N_CYCLES - 1) begin
            drive_raw({6'b0, 2'b01, stim_a[line][63:0]});
            line++;
          end
        end
        rst_n = 1'b1;

        // The symbol driven at the release is sampled at E1
        for (int n = 0; n < offset; n++) begin
          drive_raw({6'b0, 2'b01, stim_a[line][63:0]});
          line++;
          @(negedge clk);
        end
        drive_raw(stim_b[0]);
        send_lines(1, 1, GROUP - 1);
        send_idle();
      end
    join
    repeat (GROUP_LATENCY + 24) @(negedge clk);

    first_read_after_presetn();
    apb_read(ADDR_CTRL, data, 1'b0);
    if (data[1:0] !== 2'b00)
      fail($sformatf("CTRL reads 0x%08h after both resets, start at E1 + %0d, pclk phase %0.1f ns",
                     data, offset, phase));
    wait_idle();
    apb_read(ADDR_GROUP_ERRORS, data, 1'b0);
    if (data[15:0] !== 16'h0)
      fail($sformatf("GROUP_ERRORS reads %0d after both resets, start at E1 + %0d, pclk phase %0.1f ns",
                     data[15:0], offset, phase));
  endtask

  // Three pclk phases for each offset, and every phase step over the sweep
  task automatic sweep_resets_together();
    for (int offset = 0; offset <= 22; offset++)
      for (int n = 0; n < 3; n++)
        resets_together(offset, 0.2 + 0.9 * ((3 * offset + n) % 10));
  endtask

  task automatic run_reset_crossings(input string name);
    load_case(0, "resets_a");
    load_case(1, "resets_b");
    if (error_count > 0)
      return;
    power_up();
    load_gains(1, 1'b0);
    if (name == "presetn_group_end")
      sweep_presetn_group_end();
    else
      sweep_resets_together();
    start_lanes(1'b1);
    final_register_checks(0, 1'b1);
  endtask

  // ==========================================================================
  // GROUP_ERRORS at high error rates
  // ==========================================================================

  localparam int RATE_STREAM_CYCLES = 3000;
  localparam int READ_AGE_PCLK      = 4;

  // A start reaches the sequencer through the boundary register, so the count
  // can change one clk edge after the edge that samples the start at the pins,
  // and never sooner. The specification does not name that edge, so the
  // count it replaces is still accepted for two more clk cycles.
  localparam int COUNT_MARGIN = 2;

  real count_step_ns [$];
  int  rate_base        = 0;
  int  rate_oldest      = 0;
  int  rate_newest      = 0;
  int  rate_reads       = 0;
  int  rate_wrong       = 0;
  bit  rate_group_open  = 1'b0;
  bit  rate_stream_done = 1'b0;

  // count_step_ns holds the clk edge that sampled each counted start
  task automatic send_start_stream(input int spacing);
    bit start;
    for (int n = 0; n < RATE_STREAM_CYCLES; n++) begin
      start = n % spacing == 0;
      @(negedge clk);
      drive_raw({6'b0, start, 1'b1, stim_a[n % stim_count[0]][63:0]});
      @(posedge clk);
      if (start && rate_group_open)
        count_step_ns.push_back($realtime);
      if (start)
        rate_group_open = 1'b1;
    end
    send_idle();
  endtask

  // Any count from the oldest held at the window's start to the newest held at its end
  task automatic check_rate_read(input int spacing, input logic [31:0] data, input real decided_ns);
    real window_ns;
    int  oldest;
    int  offset;
    window_ns = decided_ns - READ_AGE_PCLK * pclk_period_ns;
    while (rate_oldest < count_step_ns.size() &&
           count_step_ns[rate_oldest] + (1 + COUNT_MARGIN) * clk_period_ns < window_ns)
      rate_oldest++;
    while (rate_newest < count_step_ns.size() && count_step_ns[rate_newest] + clk_period_ns <= decided_ns)
      rate_newest++;

    oldest = (rate_base + rate_oldest) % 65536;
    offset = (int'(data[15:0]) - oldest + 65536) % 65536;
    rate_reads++;
    if (data[31:16] !== 16'h0 || offset > rate_newest - rate_oldest) begin
      rate_wrong++;
      fail($sformatf("spacing %0d: GROUP_ERRORS read %0d, decided at %0.3f ns, the counter held %0d to %0d from %0.3f ns",
                     spacing, data, decided_ns, oldest, (rate_base + rate_newest) % 65536, window_ns));
    end
  endtask

  // Back to back until a read is decided four pclk periods after the last count
  task automatic read_during_stream(input int spacing);
    logic [31:0] data;
    bit          settled;
    settled = 1'b0;
    while (!settled) begin
      apb_read(ADDR_GROUP_ERRORS, data, 1'b0);
      check_rate_read(spacing, data, pclk_rise_ns - pclk_period_ns);
      settled = rate_stream_done && rate_oldest == count_step_ns.size();
    end
    if (data[15:0] !== 16'((rate_base + count_step_ns.size()) % 65536))
      fail($sformatf("spacing %0d: GROUP_ERRORS settled at %0d, expected %0d",
                     spacing, data[15:0], (rate_base + count_step_ns.size()) % 65536));
  endtask

  // Streams with a start every k-th symbol, so every start after the first drops a group of k symbols
  task automatic group_errors_rate(input int errors_before);
    int spacings [8] = '{16, 12, 10, 8, 6, 4, 2, 1};
    int first_count;
    int last_count;

    measure_periods();
    count_step_ns.delete();
    rate_base       = errors_before;
    rate_oldest     = 0;
    rate_newest     = 0;
    rate_group_open = 1'b0;
    set_check(0, 0);
    start_lanes(1'b0);

    foreach (spacings[s]) begin
      first_count      = rate_base + count_step_ns.size();
      rate_reads       = 0;
      rate_wrong       = 0;
      rate_stream_done = 1'b0;
      fork
        begin
          send_start_stream(spacings[s]);
          rate_stream_done = 1'b1;
        end
        read_during_stream(spacings[s]);
      join
      last_count = rate_base + count_step_ns.size();
      $display("spacing %0d: GROUP_ERRORS rose from %0d to %0d, %0d of %0d reads outside the window",
               spacings[s], first_count, last_count, rate_wrong, rate_reads);
      if (last_count - first_count < RATE_STREAM_CYCLES / spacings[s] - 1 || rate_reads < 100)
        fail($sformatf("spacing %0d: %0d counts and %0d reads are too few to judge",
                       spacings[s], last_count - first_count, rate_reads));
    end

    // Clearing run drops the open group
    stop_lanes(1'b0);
    apb_expect(ADDR_GROUP_ERRORS, (rate_base + count_step_ns.size() + 1) % 65536, 32'hffff);
  endtask

  task automatic run_group_errors_rate();
    load_case(0, "resets_a");
    if (error_count > 0)
      return;
    power_up();
    load_gains(0, 1'b0);
    group_errors_rate(0);
  endtask

  // ==========================================================================
  // Gain write rules
  // ==========================================================================

  // A position whose forward and smoother words differ between the two gain sets
  function automatic int differing_position();
    for (int p = 1; p < 39; p++)
      if (gain_a[p] != gain_b[p] && gain_a[64 + p] != gain_b[64 + p])
        return p;
    return -1;
  endfunction

  task automatic try_gain_pair(input int position, input bit refusal);
    apb_write(gain_address(ADDR_FWD_GAIN, position, 1'b0), gain_b[position][31:0],       refusal);
    apb_write(gain_address(ADDR_FWD_GAIN, position, 1'b1), gain_b[position][63:32],      refusal);
    apb_write(gain_address(ADDR_RTS_GAIN, position, 1'b0), gain_b[64 + position][31:0],  refusal);
    apb_write(gain_address(ADDR_RTS_GAIN, position, 1'b1), gain_b[64 + position][63:32], refusal);
  endtask

  task automatic register_rules();
    logic [31:0] data;
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hf, 1'b1);
    apb_write(ADDR_GROUP_ERRORS, 32'h1, 1'b1);
    apb_write(ADDR_MBIST_MASK, 32'h3ff, 1'b1);
    apb_write(12'h014, 32'h1, 1'b1);
    apb_write(12'h600, 32'h1, 1'b1);
    apb_read(12'h014, data, 1'b1);
    apb_read(12'h100, data, 1'b1);
    apb_read(12'h600, data, 1'b1);
    apb_read(12'hffc, data, 1'b1);
    apb_read(12'h006, data, 1'b1);
    apb_read(ADDR_FWD_GAIN, data, 1'b0);
    if (data !== 32'h0)
      fail($sformatf("a read of a gain address returned 0x%08h", data));
    apb_read(gain_address(ADDR_RTS_GAIN, 63, 1'b1), data, 1'b0);
    if (data !== 32'h0)
      fail($sformatf("a read of a gain address returned 0x%08h", data));
    apb_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff);
    apb_expect(ADDR_GROUP_ERRORS, 32'h0, 32'hffff);
  endtask

  task automatic run_gain_rules();
    int          position;
    logic [31:0] holding;
    load_case(0, "gain_a");
    load_case(1, "gain_b");
    if (error_count > 0)
      return;
    position = differing_position();
    if (position < 0 || stim_count[0] != stim_count[1] || qam16_of[0] != qam16_of[1] || drops_count[0] != 0) begin
      fail("gain_a and gain_b must share a clean stimulus and differ in their gains");
      return;
    end
    $display("gain words of position %0d differ between the sets", position);

    power_up();
    load_gains(0, 1'b0);

    // presetn clears the holding register, so a high half alone then writes a low half of 0
    if (gain_a[20][31:0] !== 32'h0)
      fail("gain_a must hold a plain position 20, without pilot fields");
    apb_write(gain_address(ADDR_FWD_GAIN, 20, 1'b0), 32'h8000_8040, 1'b0);
    pulse_presetn();
    first_read_after_presetn();
    apb_write(gain_address(ADDR_FWD_GAIN, 20, 1'b1), gain_a[20][63:32], 1'b0);
    register_rules();

    // The holding register takes gain_a's low half of position 20, and a refused low write must not replace it
    holding = gain_a[20][31:0];
    apb_write(gain_address(ADDR_FWD_GAIN, 20, 1'b0), holding, 1'b0);

    // Writes while run is set, during traffic
    start_lanes(1'b1);
    apb_expect(ADDR_STATUS, 32'h0, 32'h1);
    apb_write(ADDR_CTRL, ctrl_value(1'b1, 1'b0), 1'b1);
    apb_expect(ADDR_CTRL, ctrl_value(1'b1, 1'b1), 32'h3);
    apb_write(ADDR_CTRL, ctrl_value(1'b1, 1'b1), 1'b0);
    set_check(0, expect_count[0]);
    fork
      begin
        send_lines(0, 0, stim_count[0]);
        send_idle();
      end
      begin
        apb_write(gain_address(ADDR_FWD_GAIN, 20, 1'b0), holding ^ 32'h8000_0000, 1'b1);
        load_gains(1, 1'b1);
      end
    join
    wait_beats();

    // Writes after run is cleared, while the last group is still smoothed
    restart_lanes();
    set_check(0, expect_count[0]);
    send_lines(0, 0, stim_count[0]);
    send_idle();
    apb_write(ADDR_CTRL, ctrl_value(1'b0, 1'b1), 1'b0);
    try_gain_pair(position, 1'b1);
    apb_expect(ADDR_STATUS, 32'h0, 32'h1);
    wait_beats();
    wait_idle();

    // A high half alone writes the word from the holding register
    apb_write(gain_address(ADDR_FWD_GAIN, 20, 1'b1), gain_a[20][63:32], 1'b0);

    // Old contents kept
    start_lanes(1'b1);
    set_check(0, expect_count[0]);
    send_lines(0, 0, stim_count[0]);
    send_idle();
    wait_beats();
    stop_lanes(1'b1);

    // Writes while test_mbist_en is high
    raise_mbist_en();
    apb_poll(ADDR_STATUS, 32'h8, 32'h8, 8);
    try_gain_pair(position, 1'b1);
    wait_mbist_done();
    if (test_mbist_fail !== 1'b0)
      fail("BIST failed after refused gain writes");
    @(negedge clk);
    test_mbist_en = 1'b0;
    apb_poll(ADDR_STATUS, 32'h1, 32'hf, 8);

    // gain_b loaded properly
    load_gains(1, 1'b0);
    start_lanes(1'b1);
    set_check(1, expect_count[1]);
    send_lines(1, 0, stim_count[1]);
    send_idle();
    wait_beats();

    final_register_checks(0, 1'b1);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // Counted from the edge that samples the synchronizer's input high: two synchronizer edges, one
  // start cycle, 2 x 10 x 256 March C- operations, four drain cycles and the done register
  localparam int MBIST_EDGES = 5128;

  int mbist_armed = 0;

  // test_mbist_en rises at a falling edge, so the next rising edge is the first to sample it
  task automatic raise_mbist_en();
    @(negedge clk);
    test_mbist_en = 1'b1;
    mbist_armed   = cycle;
  endtask

  task automatic wait_mbist_done();
    while (test_mbist_done !== 1'b1 && cycle - mbist_armed < MBIST_EDGES + 64)
      @(negedge clk);
    if (test_mbist_done !== 1'b1)
      fail("test_mbist_done did not rise");
    else if (cycle - mbist_armed != MBIST_EDGES)
      fail($sformatf("BIST took %0d clk edges, expected %0d", cycle - mbist_armed, MBIST_EDGES));
    else
      $display("BIST done after %0d clk edges", cycle - mbist_armed);
  endtask

  // rst_n alone while test_mbist_en stays high: results clear once the reset acts, and BIST runs again
  task automatic restart_mbist_by_reset(input bit fault);
    int asserted;
    rst_n    = 1'b0;
    asserted = cycle;
    for (int n = 0; n < RST_N_CYCLES; n++) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle >= asserted + 3 && (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0))
        fail($sformatf("BIST result is done %b fail %b %0d edges into rst_n",
                       test_mbist_done, test_mbist_fail, cycle - asserted));
    end
    rst_n = 1'b1;

    // The synchronized enable restarts from the third edge after the release, as after power-up
    mbist_armed = cycle + 2;
    while (cycle < mbist_armed + MBIST_EDGES - 1) begin
      @(negedge clk);
      if (test_mbist_done !== 1'b0)
        fail("test_mbist_done is high while BIST runs again after rst_n");
      if (!fault && test_mbist_fail !== 1'b0)
        fail("test_mbist_fail is high while BIST runs again after rst_n");
    end
    wait_mbist_done();
    if (test_mbist_fail !== fault)
      fail($sformatf("test_mbist_fail is %b after the restarted BIST, expected %b", test_mbist_fail, fault));
  endtask

  task automatic run_mbist();
    bit          fault;
    logic [31:0] mask;
    fault = $test$plusargs("mbist_fault");
    power_up();
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      fail("BIST outputs are set before BIST ran");

    raise_mbist_en();
    repeat (4) @(negedge clk);
    if (test_mbist_done !== 1'b0)
      fail("test_mbist_done is high as BIST starts");
    fork
      wait_mbist_done();
      begin
        apb_poll(ADDR_STATUS, 32'h8, 32'h8, 8);
        apb_write(gain_address(ADDR_FWD_GAIN, 0, 1'b0), 32'h1, 1'b1);
        apb_write(gain_address(ADDR_FWD_GAIN, 0, 1'b1), 32'h1, 1'b1);
        apb_write(gain_address(ADDR_RTS_GAIN, 0, 1'b0), 32'h1, 1'b1);
        apb_write(gain_address(ADDR_RTS_GAIN, 0, 1'b1), 32'h1, 1'b1);
      end
    join

    if (test_mbist_fail !== fault)
      fail($sformatf("test_mbist_fail is %b, expected %b", test_mbist_fail, fault));
    mask = fault ? 32'h200 : 32'h0;
    apb_poll(ADDR_STATUS, {28'b0, 1'b1, fault, 1'b1, 1'b0}, 32'he, 4);
    apb_expect(ADDR_MBIST_MASK, mask, 32'h3ff);

    // Results hold while test_mbist_en stays high
    repeat (64) @(negedge clk);
    if (test_mbist_done !== 1'b1 || test_mbist_fail !== fault)
      fail("BIST results did not hold");

    restart_mbist_by_reset(fault);
    apb_poll(ADDR_STATUS, {28'b0, 1'b1, fault, 1'b1, 1'b0}, 32'he, 4);
    apb_expect(ADDR_MBIST_MASK, mask, 32'h3ff);

    // Results clear once test_mbist_en falls
    @(negedge clk);
    test_mbist_en = 1'b0;
    repeat (16) @(negedge clk);
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      fail("BIST results did not clear after test_mbist_en fell");
    apb_poll(ADDR_STATUS, 32'h1, 32'hf, 8);
    open_quiet_window("after BIST");
    apb_expect(ADDR_GROUP_ERRORS, 32'h0, 32'hffff);
    close_quiet_window();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ seed;
    tap_state    = 32'h85eb_ca6b ^ (seed << 8);
    $display("test %s, seed %0d, clk period %0.5f ns, pclk offset %0.1f ns", test_name, seed, clk_period, pclk_offset);

    // Any other name is a vector case in tests/cases
    if (test_name == "resets")
      run_resets();
    else if (test_name == "presetn_group_end" || test_name == "resets_together")
      run_reset_crossings(test_name);
    else if (test_name == "group_errors_rate")
      run_group_errors_rate();
    else if (test_name == "gain_rules")
      run_gain_rules();
    else if (test_name == "mbist")
      run_mbist();
    else
      run_vectors(test_name);

    repeat (4) @(negedge clk);
    if (tap_driven < 16)
      fail("tap traffic did not run");
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
