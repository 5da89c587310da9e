module wcc_fft_stage #(
  parameter int FFT_WIDTH = 16,
  parameter int STAGE = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic [1:0]                  in_pass,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_valid,
  output logic                        out_first,
  output logic [1:0]                  out_pass,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int SPAN = 32 >> (STAGE - 1);
  localparam int HALF = SPAN / 2;
  localparam int HALF_BITS = 5 - STAGE;

  // Pass 1 runs one transform with delay HALF, passes 2 to 4 run two interleaved
  // transforms with delay SPAN. In pass 4 the first stage pairs the two samples
  // of one word, so its delay is 1.
  function automatic logic [5:0] delay_of(input logic [1:0] pass);
    if (STAGE == 1 && pass == 2'd3) begin
      return 6'd1;
    end
    if (pass == 2'd0) begin
      return 6'(HALF);
    end
    return 6'(SPAN);
  endfunction

  function automatic logic second_half(input logic [9:0] index, input logic [1:0] pass);
    if (STAGE == 1 && pass == 2'd3) begin
      return index[0];
    end
    if (pass == 2'd0) begin
      return index[HALF_BITS];
    end
    return index[HALF_BITS+1];
  endfunction

  function automatic logic [3:0] twiddle_of(input logic [9:0] index, input logic [1:0] pass);
    logic [9:0] position;
    if (STAGE == 1 && pass == 2'd3) begin
      position = (index >> 1) & 10'd15;
    end else if (pass == 2'd0) begin
      position = index & 10'(HALF - 1);
    end else begin
      position = (index >> 1) & 10'(HALF - 1);
    end
    return 4'(position << (STAGE - 1));
  endfunction

  // input position within the pass
  logic [9:0] in_count;
  logic [9:0] in_index;

  assign in_index = in_first ? 10'd0 : in_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_index + 10'd1;
    end
  end

  // output schedule: output k of a pass leaves when input k + delay arrives
  logic       out_on;
  logic [9:0] out_count;
  logic [1:0] out_pass_held;
  logic       out_start;
  logic       out_active;
  logic [9:0] out_index;
  logic [1:0] out_pass_now;

  assign out_start = in_valid && in_index == 10'(delay_of(in_pass));
  assign out_active = out_start || out_on;
  assign out_index = out_start ? 10'd0 : out_count;
  assign out_pass_now = out_start ? in_pass : out_pass_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_on <= 1'b0;
      out_count <= '0;
      out_pass_held <= '0;
    end else if (out_active) begin
      out_on <= out_index != 10'd1023;
      out_count <= out_index + 10'd1;
      out_pass_held <= out_pass_now;
    end
  end

  // Feedback delay line. It shifts every cycle, because every sample and
  // difference is read back a fixed number of cycles after it was pushed.
  logic signed [W:0] line_re [SPAN];
  logic signed [W:0] line_im [SPAN];
  logic signed [W:0] push_re;
  logic signed [W:0] push_im;

  always_ff @(posedge clk) begin
    line_re[0] <= push_re;
    line_im[0] <= push_im;
    for (int i = 1; i < SPAN; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  // taps
  logic signed [W:0] tap_in_re;
  logic signed [W:0] tap_in_im;
  logic signed [W:0] tap_out_re;
  logic signed [W:0] tap_out_im;

  always_comb begin
    if (STAGE == 1 && in_pass == 2'd3) begin
      tap_in_re = line_re[0];
      tap_in_im = line_im[0];
    end else if (in_pass == 2'd0) begin
      tap_in_re = line_re[HALF-1];
      tap_in_im = line_im[HALF-1];
    end else begin
      tap_in_re = line_re[SPAN-1];
      tap_in_im = line_im[SPAN-1];
    end
    if (STAGE == 1 && out_pass_now == 2'd3) begin
      tap_out_re = line_re[0];
      tap_out_im = line_im[0];
    end else if (out_pass_now == 2'd0) begin
      tap_out_re = line_re[HALF-1];
      tap_out_im = line_im[HALF-1];
    end else begin
      tap_out_re = line_re[SPAN-1];
      tap_out_im = line_im[SPAN-1];
    end
  end

  // butterfly
  logic signed [W:0] wide_re;
  logic signed [W:0] wide_im;
  logic signed [W:0] sum_re;
  logic signed [W:0] sum_im;
  logic signed [W:0] difference_re;
  logic signed [W:0] difference_im;
  logic              in_second;
  logic              out_second;
  logic signed [W:0] result_re;
  logic signed [W:0] result_im;
  logic [3:0]        twiddle;

  assign wide_re = (W+1)'(in_re);
  assign wide_im = (W+1)'(in_im);
  assign sum_re = tap_in_re + wide_re;
  assign sum_im = tap_in_im + wide_im;
  assign difference_re = tap_in_re - wide_re;
  assign difference_im = tap_in_im - wide_im;
  assign in_second = second_half(in_index, in_pass);
  assign out_second = second_half(out_index, out_pass_now);

  assign push_re = in_valid && in_second ? difference_re : wide_re;
  assign push_im = in_valid && in_second ? difference_im : wide_im;
  assign result_re = out_second ? tap_out_re : sum_re;
  assign result_im = out_second ? tap_out_im : sum_im;
  assign twiddle = out_second ? twiddle_of(out_index, out_pass_now) : 4'd0;

  wcc_fft_rotate #(
    .FFT_WIDTH (FFT_WIDTH),
    .STAGE     (STAGE)
  ) u_rotate (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (out_active),
    .in_first   (out_active && out_index == 10'd0),
    .in_pass    (out_pass_now),
    .in_twiddle (twiddle),
    .in_re      (result_re),
    .in_im      (result_im),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_pass   (out_pass),
    .out_re     (out_re),
    .out_im     (out_im)
  );

endmodule
