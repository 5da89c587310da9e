module wcc_fft_rotate #(
  parameter int FFT_WIDTH = 18,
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
  function automatic logic signed [W-1:0] round_sat(input logic signed [SUM-1:0] value, input logic forward);
    logic signed [SUM-1:0] rounded;
    logic signed [SUM-1:0] shifted;
    rounded = value + (forward ? SUM'(64'sd1 <<< 14) : SUM'(64'sd1 <<< 13));
    shifted = forward ? rounded >>> 15 : rounded >>> 14;
    if (shifted > MAX_VALUE) begin
      return MAX_VALUE[W-1:0];
    end
    if (shifted < MIN_VALUE) begin
      return MIN_VALUE[W-1:0];
    end
    return shifted[W-1:0];
  endfunction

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

      // Twiddle lookup. The complex product takes three multipliers,
      // tr*(dr+di) - di*(tr+ti) and tr*(dr+di) + dr*(ti-tr), with the twiddle
      // sums from the table.
      logic signed [15:0] cos_k;
      logic signed [15:0] sin_k;
      logic signed [15:0] twiddle_re;
      logic signed [15:0] twiddle_im;

      always_comb begin
        if (in_twiddle <= 4'd8) begin
          cos_k = quarter(in_twiddle);
          sin_k = quarter(4'd8 - in_twiddle);
        end else begin
          cos_k = -quarter(4'(5'd16 - 5'(in_twiddle)));
          sin_k = quarter(in_twiddle - 4'd8);
        end
        twiddle_re = cos_k;
        twiddle_im = in_pass[1] ? sin_k : -sin_k;
      end

      logic signed [15:0]  twiddle_re_a;
      logic signed [16:0]  twiddle_sum_a;
      logic signed [16:0]  twiddle_difference_a;
      logic signed [W+1:0] data_sum_a;

      always_ff @(posedge clk) begin
        twiddle_re_a <= twiddle_re;
        twiddle_sum_a <= 17'(twiddle_re) + 17'(twiddle_im);
        twiddle_difference_a <= 17'(twiddle_im) - 17'(twiddle_re);
        data_sum_a <= (W+2)'(in_re) + (W+2)'(in_im);
      end

      // products
      logic                 valid_b;
      logic                 first_b;
      logic [1:0]           pass_b;
      logic signed [W+17:0] product_common;
      logic signed [W+17:0] product_re;
      logic signed [W+17:0] product_im;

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
        product_common <= data_sum_a * twiddle_re_a;
        product_im <= re_a * twiddle_difference_a;
        product_re <= im_a * twiddle_sum_a;
      end

      // sum, round and saturate
      logic signed [SUM-1:0] sum_re;
      logic signed [SUM-1:0] sum_im;

      assign sum_re = SUM'(product_common) - SUM'(product_re);
      assign sum_im = SUM'(product_common) + SUM'(product_im);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= valid_b;
        end
      end

      always_ff @(posedge clk) begin
        out_first <= first_b;
        out_pass <= pass_b;
        out_re <= round_sat(sum_re, !pass_b[1]);
        out_im <= round_sat(sum_im, !pass_b[1]);
      end

    end else if (STAGE == 3) begin : g_eighth

      // k is a multiple of 4 here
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

      // operand selection
      logic signed [SUM-1:0] unit_re;
      logic signed [SUM-1:0] unit_im;
      logic signed [SUM-1:0] p_term;
      logic signed [SUM-1:0] q_term;
      logic signed [SUM-1:0] first_re;
      logic signed [SUM-1:0] second_re;
      logic signed [SUM-1:0] first_im;
      logic signed [SUM-1:0] second_im;
      logic signed [SUM-1:0] sum_re;
      logic signed [SUM-1:0] sum_im;
      logic                  inverse;

      assign unit_re = SUM'(re_b) <<< 14;
      assign unit_im = SUM'(im_b) <<< 14;
      assign p_term = SUM'(scaled_re);
      assign q_term = SUM'(scaled_im);
      assign inverse = pass_b[1];

      always_comb begin
        case (octant_b)
          2'd0: begin
            first_re = unit_re;
            second_re = '0;
            first_im = unit_im;
            second_im = '0;
          end
          2'd1: begin
            if (inverse) begin
              first_re = p_term;
              second_re = -q_term;
              first_im = p_term;
              second_im = q_term;
            end else begin
              first_re = p_term;
              second_re = q_term;
              first_im = q_term;
              second_im = -p_term;
            end
          end
          2'd2: begin
            if (inverse) begin
              first_re = -unit_im;
              second_re = '0;
              first_im = unit_re;
              second_im = '0;
            end else begin
              first_re = unit_im;
              second_re = '0;
              first_im = -unit_re;
              second_im = '0;
            end
          end
          default: begin
            if (inverse) begin
              first_re = -p_term;
              second_re = -q_term;
              first_im = p_term;
              second_im = -q_term;
            end else begin
              first_re = q_term;
              second_re = -p_term;
              first_im = -p_term;
              second_im = -q_term;
            end
          end
        endcase
        sum_re = first_re + second_re;
        sum_im = first_im + second_im;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= valid_b;
        end
      end

      always_ff @(posedge clk) begin
        out_first <= first_b;
        out_pass <= pass_b;
        out_re <= round_sat(sum_re, !pass_b[1]);
        out_im <= round_sat(sum_im, !pass_b[1]);
      end

    end else begin : g_quarter

      // k is 0 or 8 here
      /* verilator lint_off UNUSEDSIGNAL */
      logic [3:0] twiddle_a;
      /* verilator lint_on UNUSEDSIGNAL */

      always_ff @(posedge clk) begin
        twiddle_a <= in_twiddle;
      end

      // quarter-turn twiddles: k is 0 or 8
      logic signed [SUM-1:0] unit_re;
      logic signed [SUM-1:0] unit_im;
      logic signed [SUM-1:0] sum_re;
      logic signed [SUM-1:0] sum_im;

      assign unit_re = SUM'(re_a) <<< 14;
      assign unit_im = SUM'(im_a) <<< 14;

      always_comb begin
        if (!twiddle_a[3]) begin
          sum_re = unit_re;
          sum_im = unit_im;
        end else if (pass_a[1]) begin
          sum_re = -unit_im;
          sum_im = unit_re;
        end else begin
          sum_re = unit_im;
          sum_im = -unit_re;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= valid_a;
        end
      end

      always_ff @(posedge clk) begin
        out_first <= first_a;
        out_pass <= pass_a;
        out_re <= round_sat(sum_re, !pass_a[1]);
        out_im <= round_sat(sum_im, !pass_a[1]);
      end

    end
  endgenerate

endmodule
