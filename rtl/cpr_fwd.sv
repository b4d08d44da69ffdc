// ============================================================================
// cpr_fwd.sv
// Forward Kalman filter of one lane
// ============================================================================

module cpr_fwd (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        s1_valid,
  input  logic [2:0]  s1_slot,
  input  logic        s1_first,
  input  logic        s1_last,
  input  logic        s1_fresh,
  input  logic        s1_qam16,
  input  logic        s3_pilot,
  input  logic [8:0]  s3_weight_i,
  input  logic [8:0]  s3_weight_q,
  input  logic [15:0] s5_k_theta,
  input  logic [15:0] s5_k_omega,
  output logic        word_valid,
  output logic [63:0] word,
  output logic        busy
);

  localparam int SLOTS = 6;

  // --------------------------------------------------------------------------
  // Valid bits and slot write enables
  // --------------------------------------------------------------------------

  logic             s2_valid;
  logic             s3_valid;
  logic             s4_valid;
  logic             s5_valid;
  logic             s6_valid;
  logic [SLOTS-1:0] s6_write;
  logic [2:0]       s5_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      s5_valid   <= 1'b0;
      s6_valid   <= 1'b0;
      s6_write   <= '0;
      word_valid <= 1'b0;
    end else begin
      s2_valid   <= s1_valid;
      s3_valid   <= s2_valid;
      s4_valid   <= s3_valid;
      s5_valid   <= s4_valid;
      s6_valid   <= s5_valid;
      s6_write   <= s5_valid ? SLOTS'(1 << s5_slot) : '0;
      word_valid <= s6_valid;
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | word_valid;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic clk_s1;
  logic clk_s2;
  logic clk_s3;
  logic clk_s4;
  logic clk_s5;
  logic clk_s6;
  logic clk_word;

  clock_gate u_gate_s1   (.clk(clk), .enable(in_valid), .reset(rst), .test_mode(test_mode), .gated_clk(clk_s1));
  clock_gate u_gate_s2   (.clk(clk), .enable(s1_valid), .reset(rst), .test_mode(test_mode), .gated_clk(clk_s2));
  clock_gate u_gate_s3   (.clk(clk), .enable(s2_valid), .reset(rst), .test_mode(test_mode), .gated_clk(clk_s3));
  clock_gate u_gate_s4   (.clk(clk), .enable(s3_valid), .reset(rst), .test_mode(test_mode), .gated_clk(clk_s4));
  clock_gate u_gate_s5   (.clk(clk), .enable(s4_valid), .reset(rst), .test_mode(test_mode), .gated_clk(clk_s5));
  clock_gate u_gate_s6   (.clk(clk), .enable(s5_valid), .reset(rst), .test_mode(test_mode), .gated_clk(clk_s6));
  clock_gate u_gate_word (.clk(clk), .enable(s6_valid), .reset(rst), .test_mode(test_mode), .gated_clk(clk_word));

  // --------------------------------------------------------------------------
  // Slot state register
  // --------------------------------------------------------------------------

  logic [23:0] slot_theta [SLOTS];
  logic [23:0] slot_omega [SLOTS];
  logic [23:0] s6_theta_next;
  logic [23:0] s6_omega_filtered;

  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    logic        clk_slot;
    logic [23:0] theta;
    logic [23:0] omega;

    clock_gate u_gate (.clk(clk), .enable(s6_write[n]), .reset(rst), .test_mode(test_mode), .gated_clk(clk_slot));

    always_ff @(posedge clk_slot) begin
      theta <= s6_theta_next;
      omega <= s6_omega_filtered;
    end

    assign slot_theta[n] = theta;
    assign slot_omega[n] = omega;
  end

  // --------------------------------------------------------------------------
  // Stage 1: slot state read, cos and sin
  // --------------------------------------------------------------------------

  logic signed [7:0] s1_i;
  logic signed [7:0] s1_q;

  always_ff @(posedge clk_s1) begin
    s1_i <= in_i;
    s1_q <= in_q;
  end

  logic              s1_reset_state;
  logic [23:0]       s1_theta;
  logic [23:0]       s1_omega;
  logic signed [8:0] s1_cosine;
  logic signed [8:0] s1_sine;

  assign s1_reset_state = s1_first & s1_fresh;
  assign s1_theta       = s1_reset_state ? '0 : slot_theta[s1_slot];
  assign s1_omega       = s1_reset_state ? '0 : slot_omega[s1_slot];

  cpr_phase_table u_table (
    .phase  (s1_theta[23:12]),
    .cosine (s1_cosine),
    .sine   (s1_sine)
  );

  // --------------------------------------------------------------------------
  // Stage 2: rotation partial products
  // --------------------------------------------------------------------------

  logic signed [7:0]  s2_i;
  logic signed [7:0]  s2_q;
  logic signed [8:0]  s2_cosine;
  logic signed [8:0]  s2_sine;
  logic [23:0]        s2_theta;
  logic [23:0]        s2_omega;
  logic [2:0]         s2_slot;
  logic               s2_first;
  logic               s2_last;
  logic               s2_qam16;

  always_ff @(posedge clk_s2) begin
    s2_i      <= s1_i;
    s2_q      <= s1_q;
    s2_cosine <= s1_cosine;
    s2_sine   <= s1_sine;
    s2_theta  <= s1_theta;
    s2_omega  <= s1_omega;
    s2_slot   <= s1_slot;
    s2_first  <= s1_first;
    s2_last   <= s1_last;
    s2_qam16  <= s1_qam16;
  end

  logic signed [16:0] s2_i_cos;
  logic signed [16:0] s2_q_sin;
  logic signed [16:0] s2_q_cos;
  logic signed [16:0] s2_i_sin;

  assign s2_i_cos = s2_i * s2_cosine;
  assign s2_q_sin = s2_q * s2_sine;
  assign s2_q_cos = s2_q * s2_cosine;
  assign s2_i_sin = s2_i * s2_sine;

  // --------------------------------------------------------------------------
  // Stage 3: rotation sums, slicer and weight
  // --------------------------------------------------------------------------

  logic signed [16:0] s3_i_cos;
  logic signed [16:0] s3_q_sin;
  logic signed [16:0] s3_q_cos;
  logic signed [16:0] s3_i_sin;
  logic [7:0]         s3_i;
  logic [7:0]         s3_q;
  logic [23:0]        s3_theta;
  logic [23:0]        s3_omega;
  logic [2:0]         s3_slot;
  logic               s3_first;
  logic               s3_last;
  logic               s3_qam16;

  always_ff @(posedge clk_s3) begin
    s3_i_cos <= s2_i_cos;
    s3_q_sin <= s2_q_sin;
    s3_q_cos <= s2_q_cos;
    s3_i_sin <= s2_i_sin;
    s3_i     <= s2_i;
    s3_q     <= s2_q;
    s3_theta <= s2_theta;
    s3_omega <= s2_omega;
    s3_slot  <= s2_slot;
    s3_first <= s2_first;
    s3_last  <= s2_last;
    s3_qam16 <= s2_qam16;
  end

  logic signed [16:0] s3_sum_i;
  logic signed [16:0] s3_sum_q;
  logic signed [8:0]  s3_y_i;
  logic signed [8:0]  s3_y_q;

  assign s3_sum_i = s3_i_cos + s3_q_sin;
  assign s3_sum_q = s3_q_cos - s3_i_sin;
  assign s3_y_i   = s3_sum_i[16:8];
  assign s3_y_q   = s3_sum_q[16:8];

  // Decision weight magnitudes, in the format that the symbol's group
  // opened with
  logic              s3_outer_i;
  logic              s3_outer_q;
  logic signed [8:0] s3_magnitude_i;
  logic signed [8:0] s3_magnitude_q;

  assign s3_outer_i = (s3_y_i >= 9'sd64) || (s3_y_i < -9'sd64);
  assign s3_outer_q = (s3_y_q >= 9'sd64) || (s3_y_q < -9'sd64);

  always_comb begin
    if (!s3_qam16) begin
      s3_magnitude_i = 9'sd64;
      s3_magnitude_q = 9'sd64;
    end else begin
      case ({s3_outer_i, s3_outer_q})
        2'b00: begin
          s3_magnitude_i = 9'sd128;
          s3_magnitude_q = 9'sd128;
        end
        2'b01: begin
          s3_magnitude_i = 9'sd26;
          s3_magnitude_q = 9'sd77;
        end
        2'b10: begin
          s3_magnitude_i = 9'sd77;
          s3_magnitude_q = 9'sd26;
        end
        default: begin
          s3_magnitude_i = 9'sd43;
          s3_magnitude_q = 9'sd43;
        end
      endcase
    end
  end

  // Weight is the conjugate, so wq takes the opposite sign of dq
  logic signed [8:0] s3_decision_w_i;
  logic signed [8:0] s3_decision_w_q;
  logic signed [8:0] s3_w_i;
  logic signed [8:0] s3_w_q;

  assign s3_decision_w_i = s3_y_i[8] ? -s3_magnitude_i : s3_magnitude_i;
  assign s3_decision_w_q = s3_y_q[8] ? s3_magnitude_q : -s3_magnitude_q;
  assign s3_w_i          = s3_pilot ? s3_weight_i : s3_decision_w_i;
  assign s3_w_q          = s3_pilot ? s3_weight_q : s3_decision_w_q;

  // --------------------------------------------------------------------------
  // Stage 4: phase error and pilot real part
  // --------------------------------------------------------------------------

  logic signed [8:0] s4_y_i;
  logic signed [8:0] s4_y_q;
  logic signed [8:0] s4_w_i;
  logic signed [8:0] s4_w_q;
  logic              s4_first_pilot;
  logic [7:0]        s4_i;
  logic [7:0]        s4_q;
  logic [23:0]       s4_theta;
  logic [23:0]       s4_omega;
  logic [2:0]        s4_slot;
  logic              s4_last;

  always_ff @(posedge clk_s4) begin
    s4_y_i         <= s3_y_i;
    s4_y_q         <= s3_y_q;
    s4_w_i         <= s3_w_i;
    s4_w_q         <= s3_w_q;
    s4_first_pilot <= s3_first & s3_pilot;
    s4_i           <= s3_i;
    s4_q           <= s3_q;
    s4_theta       <= s3_theta;
    s4_omega       <= s3_omega;
    s4_slot        <= s3_slot;
    s4_last        <= s3_last;
  end

  logic signed [18:0] s4_error_full;
  logic signed [18:0] s4_real_full;
  logic               s4_error_in_range;
  logic               s4_real_in_range;
  logic signed [11:0] s4_error;
  logic signed [11:0] s4_real;

  assign s4_error_full = s4_y_i * s4_w_q + s4_y_q * s4_w_i;
  assign s4_real_full  = s4_y_i * s4_w_i - s4_y_q * s4_w_q;

  // Saturation is read from the top bits of each sum rather than from two
  // comparisons, so that no second carry chain follows the adder.
  assign s4_error_in_range = s4_error_full[18:15] == 4'b0000 || s4_error_full[18:15] == 4'b1111;
  assign s4_real_in_range  = s4_real_full[18:15] == 4'b0000 || s4_real_full[18:15] == 4'b1111;

  assign s4_error = s4_error_in_range ? s4_error_full[15:4] : {s4_error_full[18], {11{!s4_error_full[18]}}};
  assign s4_real  = s4_real_in_range ? s4_real_full[15:4] : {s4_real_full[18], {11{!s4_real_full[18]}}};

  // Radix-4 Booth digits of e and r for the stage 5 products. Each digit is
  // {negative, double, single}: the row is 0, the gain or twice the gain,
  // complemented when negative. The digits are formed here and registered,
  // so that stage 5 starts its products from the digits (run full5 closed
  // that stage 21.7 ps short at SS with the digits formed there). Each is
  // taken from the unsaturated sum and from the saturated value apart, and
  // chosen by the same range bit as e and r, so that the choice, not the
  // digit logic, follows the range check.
  function automatic logic [17:0] booth_digits(input logic signed [11:0] factor);
    logic [12:0] bits;
    logic [2:0]  window;
    logic [17:0] digits;

    bits = {factor, 1'b0};
    for (int k = 0; k < 6; k++) begin
      window            = bits[2*k +: 3];
      digits[3*k + 2]   = window[2] && window != 3'b111;
      digits[3*k + 1]   = window == 3'b011 || window == 3'b100;
      digits[3*k]       = window[1] != window[0];
    end
    return digits;
  endfunction

  logic [17:0] s4_error_digits;
  logic [17:0] s4_real_digits;

  assign s4_error_digits = s4_error_in_range ? booth_digits(s4_error_full[15:4])
                                             : booth_digits({s4_error_full[18], {11{!s4_error_full[18]}}});
  assign s4_real_digits  = s4_real_in_range ? booth_digits(s4_real_full[15:4])
                                            : booth_digits({s4_real_full[18], {11{!s4_real_full[18]}}});

  // The frequency step of the last symbol, m w with m = 201, is formed here
  // from the registered w, a stage before the state prediction that adds it.
  logic [23:0] s4_omega_step;

  assign s4_omega_step = s4_last ? 24'(s4_omega * 24'd201) : s4_omega;

  // --------------------------------------------------------------------------
  // Stage 5: turn decision, gain products and state prediction
  // --------------------------------------------------------------------------

  logic signed [11:0] s5_error;
  logic signed [11:0] s5_real;
  logic [17:0]        s5_error_digits;
  logic [17:0]        s5_real_digits;
  logic [23:0]        s5_omega_step;
  logic               s5_first_pilot;
  logic [7:0]         s5_i;
  logic [7:0]         s5_q;
  logic [23:0]        s5_theta;
  logic [23:0]        s5_omega;
  logic               s5_last;

  always_ff @(posedge clk_s5) begin
    s5_error        <= s4_error;
    s5_real         <= s4_real;
    s5_error_digits <= s4_error_digits;
    s5_real_digits  <= s4_real_digits;
    s5_omega_step   <= s4_omega_step;
    s5_first_pilot  <= s4_first_pilot;
    s5_i            <= s4_i;
    s5_q            <= s4_q;
    s5_theta        <= s4_theta;
    s5_omega        <= s4_omega;
    s5_slot         <= s4_slot;
    s5_last         <= s4_last;
  end

  // Turn decision, e' = e, -e, -r or r
  logic [11:0] s5_error_magnitude;
  logic [11:0] s5_real_magnitude;
  logic [1:0]  s5_turn;
  logic        s5_use_real;
  logic        s5_negate;

  assign s5_error_magnitude = s5_error[11] ? 12'(-s5_error) : 12'(s5_error);
  assign s5_real_magnitude  = s5_real[11] ? 12'(-s5_real) : 12'(s5_real);

  always_comb begin
    if (!s5_first_pilot) begin
      s5_turn     = 2'd0;
      s5_use_real = 1'b0;
      s5_negate   = 1'b0;
    end else if (s5_real_magnitude >= s5_error_magnitude) begin
      s5_turn     = s5_real[11] ? 2'd2 : 2'd0;
      s5_use_real = 1'b0;
      s5_negate   = s5_real[11];
    end else begin
      s5_turn     = s5_error > 12'sd0 ? 2'd1 : 2'd3;
      s5_use_real = 1'b1;
      s5_negate   = s5_error > 12'sd0;
    end
  end

  // The products are radix-4 Booth sums of six rows, which synthesize
  // faster here than the plain product. A negated row is its complement with
  // the + 1 as a separate addend, so that the rows and the final add form one
  // adder tree. The digits come registered from stage 4.
  function automatic logic signed [27:0] booth_product(input logic signed [15:0] gain, input logic [17:0] digits);
    logic signed [16:0] row;
    logic               negative;
    logic signed [27:0] total;

    total = '0;
    for (int k = 0; k < 6; k++) begin
      negative = digits[3*k + 2];
      if (digits[3*k + 1]) begin
        row = 17'(gain) <<< 1;
      end else if (digits[3*k]) begin
        row = 17'(gain);
      end else begin
        row = '0;
      end
      row   = negative ? ~row : row;
      total = total + (28'(row) <<< (2 * k)) + (28'(negative) << (2 * k));
    end
    return total;
  endfunction

  // Products of e and r are both formed, then chosen once the turn is known
  logic signed [27:0] s5_theta_error;
  logic signed [27:0] s5_theta_real;
  logic signed [27:0] s5_omega_error;
  logic signed [27:0] s5_omega_real;
  logic signed [27:0] s5_product_theta;
  logic signed [27:0] s5_product_omega;

  assign s5_theta_error   = booth_product(s5_k_theta, s5_error_digits);
  assign s5_theta_real    = booth_product(s5_k_theta, s5_real_digits);
  assign s5_omega_error   = booth_product(s5_k_omega, s5_error_digits);
  assign s5_omega_real    = booth_product(s5_k_omega, s5_real_digits);
  assign s5_product_theta = s5_use_real ? s5_theta_real : s5_theta_error;
  assign s5_product_omega = s5_use_real ? s5_omega_real : s5_omega_error;

  // A quarter turn is 2^22
  logic [23:0] s5_theta_turned;
  logic [23:0] s5_theta_base;

  assign s5_theta_turned = {s5_theta[23:22] + s5_turn, s5_theta[21:0]};
  assign s5_theta_base   = s5_theta_turned + s5_omega_step;

  // --------------------------------------------------------------------------
  // Stage 6: state update, slot state and bank word
  // --------------------------------------------------------------------------

  logic [23:0] s6_product_theta;
  logic [27:0] s6_product_omega;
  logic        s6_negate;
  logic [23:0] s6_theta;
  logic [23:0] s6_omega;
  logic [23:0] s6_theta_base;
  logic [7:0]  s6_i;
  logic [7:0]  s6_q;
  logic        s6_last;

  always_ff @(posedge clk_s6) begin
    s6_product_theta <= s5_product_theta[23:0];
    s6_product_omega <= s5_product_omega;
    s6_negate        <= s5_negate;
    s6_theta         <= s5_theta_turned;
    s6_omega         <= s5_omega;
    s6_theta_base    <= s5_theta_base;
    s6_i             <= s5_i;
    s6_q             <= s5_q;
    s6_last          <= s5_last;
  end

  // A negated product is ~P + 1. Its + 1 carries into dw (bits 27:8) only
  // when the low 8 bits of P are zero. Both carries stay separate addends so
  // that each sum below is a single adder tree.
  logic [23:0] s6_theta_term;
  logic [23:0] s6_theta_carry;
  logic [23:0] s6_omega_term;
  logic [23:0] s6_omega_carry;
  logic [23:0] s6_omega_term_last;
  logic [23:0] s6_omega_carry_step;
  logic [23:0] s6_theta_filtered;

  assign s6_theta_term  = s6_product_theta ^ {24{s6_negate}};
  assign s6_theta_carry = 24'(s6_negate);
  assign s6_omega_term  = 24'($signed(s6_product_omega[27:8] ^ {20{s6_negate}}));
  assign s6_omega_carry = 24'(s6_negate && s6_product_omega[7:0] == 8'd0);

  assign s6_theta_filtered = s6_theta + s6_theta_term + s6_theta_carry;
  assign s6_omega_filtered = s6_omega + s6_omega_term + s6_omega_carry;

  // m dw with m = 1 + 200 at position 39, and 200 dw as shifted terms
  assign s6_omega_term_last  = s6_last ? s6_omega_term : 24'd0;
  assign s6_omega_carry_step = s6_last ? s6_omega_carry * 24'd201 : s6_omega_carry;
  assign s6_theta_next       = s6_theta_base + s6_theta_term + s6_theta_carry
                               + s6_omega_term + s6_omega_carry_step
                               + (s6_omega_term_last << 7) + (s6_omega_term_last << 6)
                               + (s6_omega_term_last << 3);

  always_ff @(posedge clk_word) begin
    word <= {s6_i, s6_q, s6_theta_filtered, s6_omega_filtered};
  end

endmodule
