module wcc_datapath #(
  parameter int FFT_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_pass,
  input  logic [63:0] in_word,
  input  logic [31:0] coef_a,
  input  logic [31:0] coef_b,
  input  logic [31:0] coef_c,
  input  logic [31:0] coef_d,
  input  logic [31:0] coef_e,
  output logic        tab_read,
  output logic [7:0]  tab_addr,
  input  logic [31:0] tab_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [1:0]  out_pass,
  output logic [63:0] out_word
);

  localparam int W = FFT_WIDTH;
  localparam int GUARD = FFT_WIDTH - 16;
  localparam int FILTER_DELAY = 10;
  localparam logic [1:0] FILTER_PASS = 2'd2;

  // word split: low sample now, high sample next cycle
  logic        high_pending;
  logic [31:0] high_sample;
  logic [1:0]  high_pass;
  logic        sample_valid;
  logic        sample_first;
  logic [1:0]  sample_pass;
  logic [31:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      high_sample <= in_word[63:32];
      high_pass <= in_pass;
    end
  end

  assign sample_valid = in_valid || high_pending;
  assign sample_first = in_valid && in_first;
  assign sample_pass = in_valid ? in_pass : high_pass;
  assign sample = in_valid ? in_word[31:0] : high_sample;

  // filter: phase, table, interpolation
  logic        filter_sample;
  logic        filter_step;
  logic        phase_valid;
  logic [15:0] phase;
  logic        value_valid;
  logic signed [15:0] value_cos;
  logic signed [15:0] value_sin;

  assign filter_sample = sample_valid && sample_pass == FILTER_PASS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_step <= 1'b0;
    end else begin
      filter_step <= filter_sample;
    end
  end

  wcc_phase u_phase (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (filter_sample && sample_first),
    .step        (filter_step),
    .coef_a      (coef_a),
    .coef_b      (coef_b),
    .coef_c      (coef_c),
    .coef_d      (coef_d),
    .coef_e      (coef_e),
    .phase_valid (phase_valid),
    .phase       (phase)
  );

  wcc_interp u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase_valid (phase_valid),
    .phase       (phase),
    .tab_read    (tab_read),
    .tab_addr    (tab_addr),
    .tab_data    (tab_data),
    .value_valid (value_valid),
    .value_cos   (value_cos),
    .value_sin   (value_sin)
  );

  // samples wait for their filter value
  logic [31:0] filter_data [FILTER_DELAY];
  logic        filter_first [FILTER_DELAY];

  always_ff @(posedge clk) begin
    filter_data[0] <= sample;
    filter_first[0] <= sample_first;
    for (int i = 1; i < FILTER_DELAY; i++) begin
      filter_data[i] <= filter_data[i-1];
      filter_first[i] <= filter_first[i-1];
    end
  end

  // spectrum multiply
  logic        product_valid;
  logic        product_first;
  logic signed [W-1:0] product_re;
  logic signed [W-1:0] product_im;

  wcc_spectrum_mul #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_spectrum_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (value_valid),
    .in_first  (filter_first[FILTER_DELAY-1]),
    .in_sample (filter_data[FILTER_DELAY-1]),
    .in_cos    (value_cos),
    .in_sin    (value_sin),
    .out_valid (product_valid),
    .out_first (product_first),
    .out_re    (product_re),
    .out_im    (product_im)
  );

  // transform input: filtered samples, or samples scaled by 2^G
  logic        direct_valid;
  logic signed [W-1:0] direct_re;
  logic signed [W-1:0] direct_im;
  logic        fft_in_valid;
  logic        fft_in_first;
  logic [1:0]  fft_in_pass;
  logic signed [W-1:0] fft_in_re;
  logic signed [W-1:0] fft_in_im;

  assign direct_valid = sample_valid && sample_pass != FILTER_PASS;
  assign direct_re = W'(signed'(sample[15:0])) <<< GUARD;
  assign direct_im = W'(signed'(sample[31:16])) <<< GUARD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_in_valid <= 1'b0;
    end else begin
      fft_in_valid <= direct_valid || product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      fft_in_first <= product_first;
      fft_in_pass <= FILTER_PASS;
      fft_in_re <= product_re;
      fft_in_im <= product_im;
    end else begin
      fft_in_first <= sample_first;
      fft_in_pass <= sample_pass;
      fft_in_re <= direct_re;
      fft_in_im <= direct_im;
    end
  end

  // transform
  logic        fft_out_valid;
  logic        fft_out_first;
  logic [1:0]  fft_out_pass;
  logic signed [W-1:0] fft_out_re;
  logic signed [W-1:0] fft_out_im;

  wcc_fft #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_pass   (fft_in_pass),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_valid (fft_out_valid),
    .out_first (fft_out_first),
    .out_pass  (fft_out_pass),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im)
  );

  // output rounding to 16 bits, ties to even
  logic [31:0] result;

  if (GUARD == 0) begin : g_no_guard
    assign result = {fft_out_im[15:0], fft_out_re[15:0]};
  end else begin : g_guard
    localparam logic signed [W:0] ROUND = (W+1)'(1) <<< (GUARD - 1);
    logic signed [W:0] rounded_re;
    logic signed [W:0] rounded_im;
    logic               tie_re;
    logic               tie_im;
    logic signed [15:0] narrow_re;
    logic signed [15:0] narrow_im;

    assign rounded_re = ((W+1)'(fft_out_re) + ROUND) >>> GUARD;
    assign rounded_im = ((W+1)'(fft_out_im) + ROUND) >>> GUARD;
    assign tie_re = fft_out_re[GUARD-1:0] == ROUND[GUARD-1:0];
    assign tie_im = fft_out_im[GUARD-1:0] == ROUND[GUARD-1:0];

    always_comb begin
      if (rounded_re > (W+1)'(32767)) begin
        narrow_re = 16'sd32767;
      end else if (rounded_re < -(W+1)'(32768)) begin
        narrow_re = -16'sd32768;
      end else begin
        narrow_re = {rounded_re[15:1], rounded_re[0] && !tie_re};
      end
      if (rounded_im > (W+1)'(32767)) begin
        narrow_im = 16'sd32767;
      end else if (rounded_im < -(W+1)'(32768)) begin
        narrow_im = -16'sd32768;
      end else begin
        narrow_im = {rounded_im[15:1], rounded_im[0] && !tie_im};
      end
    end

    assign result = {narrow_im, narrow_re};
  end

  // pair consecutive results into one word, first in bits 31:0
  logic        pair_odd;
  logic        pair_first;
  logic [31:0] pair_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_odd <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= fft_out_valid && pair_odd && !fft_out_first;
      if (fft_out_valid) begin
        pair_odd <= fft_out_first || !pair_odd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fft_out_valid && !(pair_odd && !fft_out_first)) begin
      pair_low <= result;
      pair_first <= fft_out_first;
    end
    if (fft_out_valid && pair_odd && !fft_out_first) begin
      out_word <= {result, pair_low};
      out_first <= pair_first;
      out_pass <= fft_out_pass;
    end
  end

endmodule
