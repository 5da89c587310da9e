module wcc_blend_lane (
  input  logic        clk,
  input  logic [15:0] pixel,
  input  logic [15:0] column_old,
  input  logic [15:0] row_old,
  input  logic        mix_column,
  input  logic [14:0] column_weight,
  input  logic [14:0] row_weight,
  input  logic        mix_row,
  output logic [15:0] horizontal,
  output logic [15:0] horizontal_held,
  output logic [15:0] result
);

  logic        [15:0] base;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] column_product;
  logic signed [31:0] row_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [16:0] column_step;
  logic        [15:0] row_step;

  logic        [15:0] diff_base;
  logic signed [16:0] diff_column;
  logic signed [16:0] diff_row;

  logic        [15:0] scaled_base;
  logic        [17:0] scaled_column;
  logic        [16:0] scaled_row;

  logic signed [16:0] horizontal_row;

  logic        [16:0] final_product;
  logic        [15:0] final_horizontal;
  logic        [15:0] final_row;

  // difference stage
  // without a column mix the old value is the pixel itself, so the step is zero
  assign base = mix_column ? column_old : pixel;

  always_ff @(posedge clk) begin
    diff_base   <= base;
    diff_column <= $signed({pixel[15], pixel}) - $signed({base[15], base});
    diff_row    <= $signed({base[15], base}) - $signed({row_old[15], row_old});
  end

  // column multiply, bits below 2^14 only feed the rounding carry
  assign column_product = $signed({2'b00, column_weight}) * diff_column;

  always_ff @(posedge clk) begin
    scaled_base   <= diff_base;
    scaled_column <= column_product[31:14];
    scaled_row    <= diff_row;
  end

  // horizontal result and its distance to the row band
  assign column_step = scaled_column[17:1] + {16'd0, scaled_column[0]};

  always_ff @(posedge clk) begin
    horizontal     <= scaled_base + column_step[15:0];
    horizontal_row <= scaled_row + column_step;
  end

  // row multiply
  assign row_product = $signed({2'b00, row_weight}) * horizontal_row;

  always_ff @(posedge clk) begin
    final_product    <= row_product[30:14];
    final_horizontal <= horizontal;
    final_row        <= horizontal_row[15:0];
  end

  assign horizontal_held = final_horizontal;

  // the row band value is horizontal minus its distance, exact modulo 2^16
  assign row_step = final_product[16:1] + {15'd0, final_product[0]};
  assign result = mix_row ? final_horizontal - final_row + row_step : final_horizontal;

endmodule
