module wcc_fft_rotate #(
  parameter int FFT_WIDTH = 16,
  parameter int STAGE = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic [1:0]                  in_pass,
  input  logic [3:0]                  in_twiddle,
  input  logic signed [FFT_WIDTH:0]   in_re,
  input  logic signed [FFT_WIDTH:0]   in_im,
  output logic                        out_valid,
  output logic                        out_first,
  output logic [1:0]                  out_pass,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int SUM = W + 19;
  localparam logic signed [SUM-1:0] MAX_VALUE = SUM'((64'sd1 <<< (W - 1)) - 1);
  localparam logic signed [SUM-1:0] MIN_VALUE = -SUM'(64'sd1 <<< (W - 1));

  // input register
  logic                valid_a;
  logic                first_a;
  logic [1:0]          pass_a;
  logic signed [W:0]   re_a;
  logic signed [W:0]   im_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_a <= in_first;
    pass_a <= in_pass;
    re_a <= in_re;
    im_a <= in_im;
  end

  // rounding per stage: forward passes halve
  function automatic logic signed [SUM-1:0] rounding(input logic forward);
    return forward ? SUM'(64'sd1 <<< 14) : SUM'(64'sd1 <<< 13);
  endfunction

  // The sum carries the half-up constant, so dropped bits that are all zero
  // mark a tie, and clearing the LSB then rounds it to even. MAX_VALUE is odd
  // and MIN_VALUE even, so the clear never changes a saturation. The tie is
  // found ahead of the sum register, so that the dropped bits need no flops.
  function automatic logic tie_of(input logic signed [SUM-1:0] value, input logic forward);
    return forward ? value[14:0] == 15'd0 : value[13:0] == 14'd0;
  endfunction

  function automatic logic signed [W-1:0] shift_sat(input logic signed [SUM-1:0] value, input logic forward,
                                                    input logic tie);
    logic signed [SUM-1:0] shifted;
    shifted = forward ? value >>> 15 : value >>> 14;
    if (shifted > MAX_VALUE) begin
      return MAX_VALUE[W-1:0];
    end
    if (shifted < MIN_VALUE) begin
      return MIN_VALUE[W-1:0];
    end
    return {shifted[W-1:1], shifted[0] && !tie};
  endfunction

  // rounded sum register, then shift and saturation
  logic                  valid_c;
  logic                  first_c;
  logic [1:0]            pass_c;
  logic signed [SUM-1:0] sum_re_c;
  logic signed [SUM-1:0] sum_im_c;
  logic                  tie_re_c;
  logic                  tie_im_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= first_c;
    out_pass <= pass_c;
    out_re <= shift_sat(sum_re_c, !pass_c[1], tie_re_c);
    out_im <= shift_sat(sum_im_c, !pass_c[1], tie_im_c);
  end

  generate
    if (STAGE <= 2) begin : g_general

      // twiddle cosine over one quarter turn, 1.0 = 16384
      function automatic logic signed [15:0] quarter(input logic [3:0] k);
        case (k)
          4'd0: return 16'sd16384;
          4'd1: return 16'sd16069;
          4'd2: return 16'sd15137;
          4'd3: return 16'sd13623;
          4'd4: return 16'sd11585;
          4'd5: return 16'sd9102;
          4'd6: return 16'sd6270;
          4'd7: return 16'sd3196;
          default: return 16'sd0;
        endcase
      endfunction

      // Twiddle lookup and re + im, registered ahead of the products. The
      // complex product takes three multipliers, tr*(dr+di) - di*(tr+ti) and
      // tr*(dr+di) + dr*(ti-tr), with the twiddle sums from the table.
      logic [3:0]          twiddle_a;
      logic signed [15:0]  cos_k;
      logic signed [15:0]  sin_k;
      logic signed [15:0]  twiddle_re;
      logic signed [15:0]  twiddle_im;

      always_ff @(posedge clk) begin
        twiddle_a <= in_twiddle;
      end

      always_comb begin
        if (twiddle_a <= 4'd8) begin
          cos_k = quarter(twiddle_a);
          sin_k = quarter(4'd8 - twiddle_a);
        end else begin
          cos_k = -quarter(4'(5'd16 - 5'(twiddle_a)));
          sin_k = quarter(twiddle_a - 4'd8);
        end
        twiddle_re = cos_k;
        twiddle_im = pass_a[1] ? sin_k : -sin_k;
      end

      logic                valid_s;
      logic                first_s;
      logic [1:0]          pass_s;
      logic signed [W:0]   re_s;
      logic signed [W:0]   im_s;
      logic signed [15:0]  twiddle_re_s;
      logic signed [16:0]  twiddle_sum_s;
      logic signed [16:0]  twiddle_difference_s;
      logic signed [W+1:0] data_sum_s;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_s <= 1'b0;
        end else begin
          valid_s <= valid_a;
        end
      end

      always_ff @(posedge clk) begin
        first_s <= first_a;
        pass_s <= pass_a;
        re_s <= re_a;
        im_s <= im_a;
        twiddle_re_s <= twiddle_re;
        twiddle_sum_s <= 17'(twiddle_re) + 17'(twiddle_im);
        twiddle_difference_s <= 17'(twiddle_im) - 17'(twiddle_re);
        data_sum_s <= (W+2)'(re_a) + (W+2)'(im_a);
      end

      // Products in two halves of the twiddle, low byte unsigned and high
      // byte signed, so a multiplier fits one cycle. The halves meet in the sum.
      logic                 valid_b;
      logic                 first_b;
      logic [1:0]           pass_b;
      logic signed [W+10:0] common_low;
      logic signed [W+9:0]  common_high;
      logic signed [W+9:0]  re_low;
      logic signed [W+9:0]  re_high;
      logic signed [W+9:0]  im_low;
      logic signed [W+9:0]  im_high;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_b <= 1'b0;
        end else begin
          valid_b <= valid_s;
        end
      end

      always_ff @(posedge clk) begin
        first_b <= first_s;
        pass_b <= pass_s;
        common_low <= data_sum_s * signed'({1'b0, twiddle_re_s[7:0]});
        common_high <= data_sum_s * signed'(twiddle_re_s[15:8]);
        re_low <= im_s * signed'({1'b0, twiddle_sum_s[7:0]});
        re_high <= im_s * signed'(twiddle_sum_s[16:8]);
        im_low <= re_s * signed'({1'b0, twiddle_difference_s[7:0]});
        im_high <= re_s * signed'(twiddle_difference_s[16:8]);
      end

      // rounded sums
      logic signed [SUM-1:0] common;
      logic signed [SUM-1:0] sum_re_b;
      logic signed [SUM-1:0] sum_im_b;

      assign common = (SUM'(common_high) <<< 8) + SUM'(common_low);
      assign sum_re_b = common - (SUM'(re_high) <<< 8) - SUM'(re_low) + rounding(!pass_b[1]);
      assign sum_im_b = common + (SUM'(im_high) <<< 8) + SUM'(im_low) + rounding(!pass_b[1]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_c <= 1'b0;
        end else begin
          valid_c <= valid_b;
        end
      end

      always_ff @(posedge clk) begin
        first_c <= first_b;
        pass_c <= pass_b;
        sum_re_c <= sum_re_b;
        sum_im_c <= sum_im_b;
        tie_re_c <= tie_of(sum_re_b, !pass_b[1]);
        tie_im_c <= tie_of(sum_im_b, !pass_b[1]);
      end

    end else if (STAGE == 3) begin : g_eighth

      // k is a multiple of 4, so only bits 3:2 are used
      /* verilator lint_off UNUSEDSIGNAL */
      logic [3:0] twiddle_a;
      /* verilator lint_on UNUSEDSIGNAL */

      always_ff @(posedge clk) begin
        twiddle_a <= in_twiddle;
      end

      // eighth-turn twiddles: k is 0, 4, 8 or 12, and 11585 is cos(pi/4)
      logic               valid_b;
      logic               first_b;
      logic [1:0]         pass_b;
      logic [1:0]         octant_b;
      logic signed [W:0]  re_b;
      logic signed [W:0]  im_b;
      logic signed [W+15:0] scaled_re;
      logic signed [W+15:0] scaled_im;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_b <= 1'b0;
        end else begin
          valid_b <= valid_a;
        end
      end

      always_ff @(posedge clk) begin
        first_b <= first_a;
        pass_b <= pass_a;
        octant_b <= twiddle_a[3:2];
        re_b <= re_a;
        im_b <= im_a;
        scaled_re <= re_a * 16'sd11585;
        scaled_im <= im_a * 16'sd11585;
      end

      // Operand selection. A negated operand enters as its complement, and
      // the missing ones go with the rounding constant, to keep one adder.
      logic signed [SUM-1:0] unit_re;
      logic signed [SUM-1:0] unit_im;
      logic signed [SUM-1:0] p_term;
      logic signed [SUM-1:0] q_term;
      logic signed [SUM-1:0] first_re;
      logic signed [SUM-1:0] second_re;
      logic signed [SUM-1:0] first_im;
      logic signed [SUM-1:0] second_im;
      logic [1:0]            negate_re;
      logic [1:0]            negate_im;
      logic                  inverse;

      assign unit_re = SUM'(re_b) <<< 14;
      assign unit_im = SUM'(im_b) <<< 14;
      assign p_term = SUM'(scaled_re);
      assign q_term = SUM'(scaled_im);
      assign inverse = pass_b[1];

      always_comb begin
        second_re = '0;
        second_im = '0;
        negate_re = 2'b00;
        negate_im = 2'b00;
        case (octant_b)
          2'd0: begin
            first_re = unit_re;
            first_im = unit_im;
          end
          2'd1: begin
            first_re = p_term;
            second_re = q_term;
            first_im = p_term;
            second_im = q_term;
            if (inverse) begin
              negate_re = 2'b10;
            end else begin
              first_im = q_term;
              second_im = p_term;
              negate_im = 2'b10;
            end
          end
          2'd2: begin
            first_re = unit_im;
            first_im = unit_re;
            if (inverse) begin
              negate_re = 2'b01;
            end else begin
              negate_im = 2'b01;
            end
          end
          default: begin
            first_re = p_term;
            second_re = q_term;
            first_im = p_term;
            second_im = q_term;
            if (inverse) begin
              negate_re = 2'b11;
              negate_im = 2'b10;
            end else begin
              first_re = q_term;
              second_re = p_term;
              negate_re = 2'b10;
              negate_im = 2'b11;
            end
          end
        endcase
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_c <= 1'b0;
        end else begin
          valid_c <= valid_b;
        end
      end

      logic signed [SUM-1:0] sum_re_b;
      logic signed [SUM-1:0] sum_im_b;

      assign sum_re_b = (first_re ^ {SUM{negate_re[0]}}) + (second_re ^ {SUM{negate_re[1]}}) + (rounding(!pass_b[1]) + SUM'(negate_re[0]) + SUM'(negate_re[1]));
      assign sum_im_b = (first_im ^ {SUM{negate_im[0]}}) + (second_im ^ {SUM{negate_im[1]}}) + (rounding(!pass_b[1]) + SUM'(negate_im[0]) + SUM'(negate_im[1]));

      always_ff @(posedge clk) begin
        first_c <= first_b;
        pass_c <= pass_b;
        sum_re_c <= sum_re_b;
        sum_im_c <= sum_im_b;
        tie_re_c <= tie_of(sum_re_b, !pass_b[1]);
        tie_im_c <= tie_of(sum_im_b, !pass_b[1]);
      end

    end else begin : g_quarter

      // only bit 3 of k is used
      /* verilator lint_off UNUSEDSIGNAL */
      logic [3:0] twiddle_a;
      /* verilator lint_on UNUSEDSIGNAL */

      always_ff @(posedge clk) begin
        twiddle_a <= in_twiddle;
      end

      // quarter-turn twiddles: k is 0 or 8, and a negated operand enters as its complement
      logic signed [SUM-1:0] unit_re;
      logic signed [SUM-1:0] unit_im;
      logic signed [SUM-1:0] first_re;
      logic signed [SUM-1:0] first_im;
      logic                  negate_re;
      logic                  negate_im;

      assign unit_re = SUM'(re_a) <<< 14;
      assign unit_im = SUM'(im_a) <<< 14;

      always_comb begin
        negate_re = 1'b0;
        negate_im = 1'b0;
        if (!twiddle_a[3]) begin
          first_re = unit_re;
          first_im = unit_im;
        end else begin
          first_re = unit_im;
          first_im = unit_re;
          negate_re = pass_a[1];
          negate_im = !pass_a[1];
        end
      end

      // one adder here, so no sum register
      assign valid_c = valid_a;
      assign first_c = first_a;
      assign pass_c = pass_a;
      assign sum_re_c = (first_re ^ {SUM{negate_re}}) + (rounding(!pass_a[1]) + SUM'(negate_re));
      assign sum_im_c = (first_im ^ {SUM{negate_im}}) + (rounding(!pass_a[1]) + SUM'(negate_im));
      assign tie_re_c = tie_of(sum_re_c, !pass_a[1]);
      assign tie_im_c = tie_of(sum_im_c, !pass_a[1]);

    end
  endgenerate

endmodule
