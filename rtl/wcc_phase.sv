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

  // The ky = -16 restart value phi - 16d + 272B of each column is kept as
  // column state of its own, with its own step phi_step - 16C, so the
  // recurrence has two-operand adders only.
  logic [31:0] column_restart [2];
  logic [31:0] column_restart_step [2];

  // Start values are built from the coefficients in two register steps after
  // start, with two-operand adders, and loaded in the third cycle. The steps
  // are delayed to match. The coefficients are stable from start to the end of
  // the pass.
  logic        prepare;
  logic        load;
  logic        step_held;
  logic        advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare <= 1'b0;
      load <= 1'b0;
      step_held <= 1'b0;
      advance <= 1'b0;
    end else begin
      prepare <= start;
      load <= prepare;
      step_held <= step;
      advance <= step_held;
    end
  end

  // coefficient terms
  logic [31:0] delta_first;
  logic [31:0] step_first;
  logic [31:0] phi_second;
  logic [31:0] restart_offset;
  logic [31:0] delta_increment;
  logic [31:0] column_delta_increment;
  logic [31:0] column_step_increment;

  always_ff @(posedge clk) begin
    if (start) begin
      delta_first <= coef_e + coef_b;
      step_first <= coef_a + coef_d;
      phi_second <= (coef_a << 8) - (coef_d << 4);
      restart_offset <= (coef_b << 8) + (coef_b << 4);
      delta_increment <= coef_b << 1;
      column_delta_increment <= coef_c;
      column_step_increment <= coef_a << 1;
    end
  end

  // start values of the kx = -16 column and of the restart terms
  logic [31:0] delta_second;
  logic [31:0] step_second;
  logic [31:0] restart_first;
  logic [31:0] restart_base;
  logic [31:0] restart_step_first;

  always_ff @(posedge clk) begin
    if (prepare) begin
      delta_second <= delta_first - (column_delta_increment << 4);
      step_second <= step_first - (column_step_increment << 4);
      restart_first <= restart_offset - (delta_first << 4);
      restart_base <= phi_second + restart_offset;
      restart_step_first <= step_first - (column_delta_increment << 4);
    end
  end

  // next values of the current column
  logic [31:0] phi_next;
  logic [31:0] delta_next;
  logic [31:0] column_phi_next;
  logic [31:0] column_delta_next;
  logic [31:0] column_step_next;
  logic [31:0] column_restart_next;
  logic [31:0] column_restart_step_next;

  always_comb begin
    column_phi_next = column_phi[1];
    column_delta_next = column_delta[1];
    column_step_next = column_step[1];
    column_restart_next = column_restart[1];
    column_restart_step_next = column_restart_step[1];
    if (row == 5'd15) begin
      phi_next = column_restart[1];
      delta_next = column_delta[1] - (delta_increment << 4);
    end else if (row == 5'd31) begin
      column_phi_next = column_phi[1] + column_step[1];
      column_delta_next = column_delta[1] + column_delta_increment;
      column_step_next = column_step[1] + column_step_increment;
      column_restart_next = column_restart[1] + column_restart_step[1];
      column_restart_step_next = column_restart_step[1] + column_step_increment;
      phi_next = column_phi_next;
      delta_next = column_delta_next;
    end else begin
      phi_next = phi[1] + delta[1];
      delta_next = delta[1] + delta_increment;
    end
  end

  // row counter, advanced after the second column of a pair
  logic column_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      column_odd <= 1'b0;
    end else if (load) begin
      row <= '0;
      column_odd <= 1'b0;
    end else if (advance) begin
      column_odd <= !column_odd;
      if (column_odd) begin
        row <= row + 5'd1;
      end
    end
  end

  // the kx = -16 restart terms take their last 16d and 16C here
  always_ff @(posedge clk) begin
    if (load) begin
      phi[1] <= '0;
      delta[1] <= delta_first;
      column_phi[1] <= '0;
      column_delta[1] <= delta_first;
      column_step[1] <= step_first;
      column_restart[1] <= restart_first;
      column_restart_step[1] <= restart_step_first;
      phi[0] <= phi_second;
      delta[0] <= delta_second;
      column_phi[0] <= phi_second;
      column_delta[0] <= delta_second;
      column_step[0] <= step_second;
      column_restart[0] <= restart_base - (delta_second << 4);
      column_restart_step[0] <= step_second - (column_delta_increment << 4);
    end else if (advance) begin
      phi[0] <= phi_next;
      delta[0] <= delta_next;
      column_phi[0] <= column_phi_next;
      column_delta[0] <= column_delta_next;
      column_step[0] <= column_step_next;
      column_restart[0] <= column_restart_next;
      column_restart_step[0] <= column_restart_step_next;
      phi[1] <= phi[0];
      delta[1] <= delta[0];
      column_phi[1] <= column_phi[0];
      column_delta[1] <= column_delta[0];
      column_step[1] <= column_step[0];
      column_restart[1] <= column_restart[0];
      column_restart_step[1] <= column_restart_step[0];
    end
  end

  // output register: table address and fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase <= phi[1][31:16];
    end
  end

endmodule
