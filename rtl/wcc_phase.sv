module wcc_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        step,
  input  logic [31:0] coef_a,
  input  logic [31:0] coef_b,
  input  logic [31:0] coef_c,
  input  logic [31:0] coef_d,
  input  logic [31:0] coef_e,
  output logic        phase_valid,
  output logic [15:0] phase
);

  // The samples alternate between column f (kx = f) and column f+16 (kx = f-16),
  // so each column has its own state and the two sets rotate every step. Entry 1
  // belongs to the sample of this step. Along ky the phase advances by
  // phi += d, d += 2B, and the sample before ky = -16 and the last sample of a
  // column load the restart values instead.
  logic [31:0] phi [2];
  logic [31:0] delta [2];
  logic [31:0] column_phi [2];
  logic [31:0] column_delta [2];
  logic [31:0] column_step [2];
  logic [4:0]  row;

  // start values at kx = 0 and kx = -16
  logic [31:0] delta_first;
  logic [31:0] step_first;
  logic [31:0] phi_second;
  logic [31:0] delta_second;
  logic [31:0] step_second;

  assign delta_first = coef_e + coef_b;
  assign step_first = coef_a + coef_d;
  assign phi_second = (coef_a << 8) - (coef_d << 4);
  assign delta_second = coef_e + coef_b - (coef_c << 4);
  assign step_second = coef_d + coef_a - (coef_a << 5);

  // 272B, the ky = -16 restart term, held to keep the restart to one adder
  logic [31:0] restart_offset;

  always_ff @(posedge clk) begin
    if (start) begin
      restart_offset <= (coef_b << 8) + (coef_b << 4);
    end
  end

  // next values of the current column
  logic [31:0] phi_next;
  logic [31:0] delta_next;
  logic [31:0] column_phi_next;
  logic [31:0] column_delta_next;
  logic [31:0] column_step_next;

  always_comb begin
    column_phi_next = column_phi[1];
    column_delta_next = column_delta[1];
    column_step_next = column_step[1];
    if (row == 5'd15) begin
      phi_next = column_phi[1] - (column_delta[1] << 4) + restart_offset;
      delta_next = column_delta[1] - (coef_b << 5);
    end else if (row == 5'd31) begin
      column_phi_next = column_phi[1] + column_step[1];
      column_delta_next = column_delta[1] + coef_c;
      column_step_next = column_step[1] + (coef_a << 1);
      phi_next = column_phi_next;
      delta_next = column_delta_next;
    end else begin
      phi_next = phi[1] + delta[1];
      delta_next = delta[1] + (coef_b << 1);
    end
  end

  // row counter, advanced after the second column of a pair
  logic column_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      column_odd <= 1'b0;
    end else if (start) begin
      row <= '0;
      column_odd <= 1'b0;
    end else if (step) begin
      column_odd <= !column_odd;
      if (column_odd) begin
        row <= row + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phi[1] <= '0;
      delta[1] <= delta_first;
      column_phi[1] <= '0;
      column_delta[1] <= delta_first;
      column_step[1] <= step_first;
      phi[0] <= phi_second;
      delta[0] <= delta_second;
      column_phi[0] <= phi_second;
      column_delta[0] <= delta_second;
      column_step[0] <= step_second;
    end else if (step) begin
      phi[0] <= phi_next;
      delta[0] <= delta_next;
      column_phi[0] <= column_phi_next;
      column_delta[0] <= column_delta_next;
      column_step[0] <= column_step_next;
      phi[1] <= phi[0];
      delta[1] <= delta[0];
      column_phi[1] <= column_phi[0];
      column_delta[1] <= column_delta[0];
      column_step[1] <= column_step[0];
    end
  end

  // output register: table address and fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      phase <= phi[1][31:16];
    end
  end

endmodule
