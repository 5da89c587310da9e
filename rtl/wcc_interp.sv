module wcc_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_valid,
  input  logic [15:0]        phase,
  output logic               tab_read,
  output logic [7:0]         tab_addr,
  input  logic [31:0]        tab_data,
  output logic               value_valid,
  output logic signed [15:0] value_cos,
  output logic signed [15:0] value_sin
);

  // table read straight from the phase register
  assign tab_read = phase_valid;
  assign tab_addr = phase[15:8];

  // slope while the table is read, 201 is one fraction step in units of 2^-21 rad
  logic        valid_slope;
  logic        valid_table;
  logic [15:0] slope;
  logic [15:0] slope_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_slope <= 1'b0;
      valid_table <= 1'b0;
    end else begin
      valid_slope <= phase_valid;
      valid_table <= valid_slope;
    end
  end

  always_ff @(posedge clk) begin
    slope <= phase[7:0] * 8'd201;
    slope_table <= slope;
  end

  // The table word is registered here again, so the multipliers do not see
  // the wire from the table's capture register.
  logic               valid_entry;
  logic signed [15:0] entry_cos;
  logic signed [15:0] entry_sin;
  logic [15:0]        slope_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_entry <= 1'b0;
    end else begin
      valid_entry <= valid_table;
    end
  end

  always_ff @(posedge clk) begin
    entry_cos <= tab_data[15:0];
    entry_sin <= tab_data[31:16];
    slope_entry <= slope_table;
  end

  // Products in two halves of the slope, so each multiplier is 16x9. The
  // halves and the rounding meet in the correction register.
  logic signed [8:0]  slope_low;
  logic signed [8:0]  slope_high;
  logic               valid_product;
  logic signed [15:0] held_cos;
  logic signed [15:0] held_sin;
  logic signed [24:0] sin_low;
  logic signed [24:0] sin_high;
  logic signed [24:0] cos_low;
  logic signed [24:0] cos_high;

  assign slope_low = {1'b0, slope_entry[7:0]};
  assign slope_high = {1'b0, slope_entry[15:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= valid_entry;
    end
  end

  always_ff @(posedge clk) begin
    held_cos <= entry_cos;
    held_sin <= entry_sin;
    sin_low <= entry_sin * slope_low;
    sin_high <= entry_sin * slope_high;
    cos_low <= entry_cos * slope_low;
    cos_high <= entry_cos * slope_high;
  end

  // rounded corrections
  logic               valid_correction;
  logic signed [15:0] base_cos;
  logic signed [15:0] base_sin;
  logic signed [32:0] sin_product;
  logic signed [32:0] cos_product;
  logic signed [11:0] cos_correction;
  logic signed [11:0] sin_correction;

  assign sin_product = (33'(sin_high) <<< 8) + 33'(sin_low) + 33'sd1048576;
  assign cos_product = (33'(cos_high) <<< 8) + 33'(cos_low) + 33'sd1048576;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_correction <= 1'b0;
    end else begin
      valid_correction <= valid_product;
    end
  end

  always_ff @(posedge clk) begin
    base_cos <= held_cos;
    base_sin <= held_sin;
    cos_correction <= 12'(sin_product >>> 21);
    sin_correction <= 12'(cos_product >>> 21);
  end

  // sums and saturation
  logic signed [16:0] cos_sum;
  logic signed [16:0] sin_sum;

  assign cos_sum = 17'(base_cos) - 17'(cos_correction);
  assign sin_sum = 17'(base_sin) + 17'(sin_correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= valid_correction;
    end
  end

  always_ff @(posedge clk) begin
    if (cos_sum > 17'sd32767) begin
      value_cos <= 16'sd32767;
    end else if (cos_sum < -17'sd32768) begin
      value_cos <= -16'sd32768;
    end else begin
      value_cos <= cos_sum[15:0];
    end
    if (sin_sum > 17'sd32767) begin
      value_sin <= 16'sd32767;
    end else if (sin_sum < -17'sd32768) begin
      value_sin <= -16'sd32768;
    end else begin
      value_sin <= sin_sum[15:0];
    end
  end

endmodule
