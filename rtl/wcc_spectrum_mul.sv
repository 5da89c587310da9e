module wcc_spectrum_mul #(
  parameter int FFT_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic [31:0]                 in_sample,
  input  logic signed [15:0]          in_cos,
  input  logic signed [15:0]          in_sin,
  output logic                        out_valid,
  output logic                        out_first,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int GUARD = FFT_WIDTH - 16;
  localparam int SHIFT = 15 - GUARD;
  localparam logic signed [33:0] MAX_VALUE = 34'((64'sd1 <<< (W - 1)) - 1);
  localparam logic signed [33:0] MIN_VALUE = -34'(64'sd1 <<< (W - 1));

  // Three multipliers: fc*(xr+xi) - xi*(fc+fs) and fc*(xr+xi) + xr*(fs-fc).
  // input register with the pre-sums
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic               valid_a;
  logic               first_a;
  logic signed [15:0] sample_re_a;
  logic signed [15:0] sample_im_a;
  logic signed [16:0] sample_sum_a;
  logic signed [15:0] cos_a;
  logic signed [16:0] filter_sum_a;
  logic signed [16:0] filter_difference_a;

  assign sample_re = in_sample[15:0];
  assign sample_im = in_sample[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_a <= in_first;
    sample_re_a <= sample_re;
    sample_im_a <= sample_im;
    sample_sum_a <= 17'(sample_re) + 17'(sample_im);
    cos_a <= in_cos;
    filter_sum_a <= 17'(in_cos) + 17'(in_sin);
    filter_difference_a <= 17'(in_sin) - 17'(in_cos);
  end

  // Products in two halves of the cosine and filter sums, low byte unsigned
  // and high byte signed, so each multiplier is 17x9 at most.
  logic               valid_b;
  logic               first_b;
  logic signed [25:0] common_low;
  logic signed [24:0] common_high;
  logic signed [24:0] re_low;
  logic signed [24:0] re_high;
  logic signed [24:0] im_low;
  logic signed [24:0] im_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    first_b <= first_a;
    common_low <= sample_sum_a * signed'({1'b0, cos_a[7:0]});
    common_high <= sample_sum_a * signed'(cos_a[15:8]);
    re_low <= sample_im_a * signed'({1'b0, filter_sum_a[7:0]});
    re_high <= sample_im_a * signed'(filter_sum_a[16:8]);
    im_low <= sample_re_a * signed'({1'b0, filter_difference_a[7:0]});
    im_high <= sample_re_a * signed'(filter_difference_a[16:8]);
  end

  // rounded sums, then shift and saturation into the transform input
  logic signed [33:0] common;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  assign common = (34'(common_high) <<< 8) + 34'(common_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= first_b;
    sum_re <= (common - (34'(re_high) <<< 8) - 34'(re_low) + (34'sd1 <<< (SHIFT - 1))) >>> SHIFT;
    sum_im <= (common + (34'(im_high) <<< 8) + 34'(im_low) + (34'sd1 <<< (SHIFT - 1))) >>> SHIFT;
  end

  always_comb begin
    if (sum_re > MAX_VALUE) begin
      out_re = MAX_VALUE[W-1:0];
    end else if (sum_re < MIN_VALUE) begin
      out_re = MIN_VALUE[W-1:0];
    end else begin
      out_re = sum_re[W-1:0];
    end
    if (sum_im > MAX_VALUE) begin
      out_im = MAX_VALUE[W-1:0];
    end else if (sum_im < MIN_VALUE) begin
      out_im = MIN_VALUE[W-1:0];
    end else begin
      out_im = sum_im[W-1:0];
    end
  end

endmodule
