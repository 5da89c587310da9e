module wcc_fft #(
  parameter int FFT_WIDTH = 16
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

  logic                        valid [6];
  logic                        first [6];
  logic [1:0]                  pass [6];
  logic signed [FFT_WIDTH-1:0] re [6];
  logic signed [FFT_WIDTH-1:0] im [6];

  assign valid[0] = in_valid;
  assign first[0] = in_first;
  assign pass[0] = in_pass;
  assign re[0] = in_re;
  assign im[0] = in_im;

  for (genvar s = 1; s <= 5; s++) begin : g_stage
    wcc_fft_stage #(
      .FFT_WIDTH (FFT_WIDTH),
      .STAGE     (s)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (valid[s-1]),
      .in_first  (first[s-1]),
      .in_pass   (pass[s-1]),
      .in_re     (re[s-1]),
      .in_im     (im[s-1]),
      .out_valid (valid[s]),
      .out_first (first[s]),
      .out_pass  (pass[s]),
      .out_re    (re[s]),
      .out_im    (im[s])
    );
  end

  assign out_valid = valid[5];
  assign out_first = first[5];
  assign out_pass = pass[5];
  assign out_re = re[5];
  assign out_im = im[5];

endmodule
