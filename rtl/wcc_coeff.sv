module wcc_coeff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] tuser,
  output logic        done,
  output logic        busy,
  output logic [31:0] coef_a,
  output logic [31:0] coef_b,
  output logic [31:0] coef_c,
  output logic [31:0] coef_d,
  output logic [31:0] coef_e,
  output logic [4:0]  quad_sel,
  input  logic [31:0] quad_q
);

  // what a product is used for, carried along the multiplier
  typedef enum logic [2:0] {
    NONE,
    SQUARE_U,
    PRODUCT_UV,
    SQUARE_V,
    TERM_FIRST,
    TERM,
    TERM_LAST,
    TERM_FINAL
  } kind_t;

  logic [10:0] u;
  logic [14:0] v;
  logic [21:0] uu;
  logic [25:0] uv;
  logic [29:0] vv;

  logic        issuing;
  logic [1:0]  square_step;
  logic [2:0]  term;
  kind_t       issue_kind;
  logic [31:0] issue_a;
  logic [31:0] issue_b;

  logic [31:0] op_a;
  logic [31:0] op_b;
  kind_t       op_kind;
  logic [31:0] low_rows [44];
  logic [15:0] high_rows [44];
  logic [31:0] low_sum;
  logic [31:0] low_carry;
  logic [15:0] high_sum;
  logic [15:0] high_carry;
  kind_t       mid_kind;
  logic [31:0] final_rows [8];
  logic [31:0] product;
  kind_t       product_kind;

  logic [31:0] accumulator;
  logic [31:0] total;
  logic [31:0] pending [4];

  // operand selection
  always_comb begin
    issue_kind = NONE;
    issue_a = 32'(u);
    issue_b = 32'(u);
    if (issuing) begin
      case (square_step)
        2'd0: begin
          issue_kind = SQUARE_U;
        end
        2'd1: begin
          issue_b = 32'(v);
          issue_kind = PRODUCT_UV;
        end
        2'd2: begin
          issue_a = 32'(v);
          issue_b = 32'(v);
          issue_kind = SQUARE_V;
        end
        default: begin
          issue_a = quad_q;
          case (term)
            3'd0: issue_b = 32'd1;
            3'd1: issue_b = 32'(u);
            3'd2: issue_b = 32'(v);
            3'd3: issue_b = 32'(uu);
            3'd4: issue_b = 32'(uv);
            default: issue_b = 32'(vv);
          endcase
          if (term == 3'd0) begin
            issue_kind = TERM_FIRST;
          end else if (term != 3'd5) begin
            issue_kind = TERM;
          end else if (quad_sel != 5'd29) begin
            issue_kind = TERM_LAST;
          end else begin
            issue_kind = TERM_FINAL;
          end
        end
      endcase
    end
  end

  // sequence: u*u, u*v, v*v, then the 30 terms q(6i+j) * m(j)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      square_step <= '0;
      term <= '0;
      quad_sel <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      square_step <= '0;
      term <= '0;
      quad_sel <= '0;
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      if (issuing) begin
        if (square_step != 2'd3) begin
          square_step <= square_step + 2'd1;
        end else begin
          quad_sel <= quad_sel + 5'd1;
          term <= (term == 3'd5) ? 3'd0 : term + 3'd1;
          if (quad_sel == 5'd29) begin
            issuing <= 1'b0;
          end
        end
      end
      if (product_kind == TERM_FINAL) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      u <= 11'(tuser[5:0]) * 11'd24 + 11'd16;
      v <= 15'(tuser[15:6]) * 15'd24 + 15'd16;
    end
  end

  // multiplier operands
  always_ff @(posedge clk) begin
    if (issuing) begin
      op_a <= issue_a;
      op_b <= issue_b;
    end
  end

  // low half of the 32x32 product, rows 0 to 15 and 16 to 31 reduced apart
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      low_rows[r] = op_b[r] ? op_a << r : 32'd0;
      high_rows[r] = op_b[16 + r] ? op_a[15:0] << r : 16'd0;
    end
    for (int k = 0; k < 14; k++) begin
      low_rows[16 + 2 * k] = low_rows[3 * k] ^ low_rows[3 * k + 1] ^ low_rows[3 * k + 2];
      low_rows[17 + 2 * k] = ((low_rows[3 * k] & low_rows[3 * k + 1]) | (low_rows[3 * k + 2] & (low_rows[3 * k] | low_rows[3 * k + 1]))) << 1;
      high_rows[16 + 2 * k] = high_rows[3 * k] ^ high_rows[3 * k + 1] ^ high_rows[3 * k + 2];
      high_rows[17 + 2 * k] = ((high_rows[3 * k] & high_rows[3 * k + 1]) | (high_rows[3 * k + 2] & (high_rows[3 * k] | high_rows[3 * k + 1]))) << 1;
    end
  end

  always_ff @(posedge clk) begin
    low_sum <= low_rows[42];
    low_carry <= low_rows[43];
    high_sum <= high_rows[42];
    high_carry <= high_rows[43];
  end

  // merge of the two halves
  always_comb begin
    final_rows[0] = low_sum;
    final_rows[1] = low_carry;
    final_rows[2] = {high_sum, 16'd0};
    final_rows[3] = {high_carry, 16'd0};
    for (int k = 0; k < 2; k++) begin
      final_rows[4 + 2 * k] = final_rows[3 * k] ^ final_rows[3 * k + 1] ^ final_rows[3 * k + 2];
      final_rows[5 + 2 * k] = ((final_rows[3 * k] & final_rows[3 * k + 1]) | (final_rows[3 * k + 2] & (final_rows[3 * k] | final_rows[3 * k + 1]))) << 1;
    end
  end

  always_ff @(posedge clk) begin
    product <= final_rows[6] + final_rows[7];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind <= NONE;
      mid_kind <= NONE;
      product_kind <= NONE;
    end else if (start) begin
      op_kind <= NONE;
      mid_kind <= NONE;
      product_kind <= NONE;
    end else begin
      op_kind <= issue_kind;
      mid_kind <= op_kind;
      product_kind <= mid_kind;
    end
  end

  // accumulate, and publish all five at once
  assign total = accumulator + product;

  always_ff @(posedge clk) begin
    case (product_kind)
      SQUARE_U: begin
        uu <= product[21:0];
      end
      PRODUCT_UV: begin
        uv <= product[25:0];
      end
      SQUARE_V: begin
        vv <= product[29:0];
      end
      TERM_FIRST: begin
        accumulator <= product;
      end
      TERM: begin
        accumulator <= total;
      end
      TERM_LAST: begin
        pending[0] <= pending[1];
        pending[1] <= pending[2];
        pending[2] <= pending[3];
        pending[3] <= total;
      end
      TERM_FINAL: begin
        coef_a <= pending[0];
        coef_b <= pending[1];
        coef_c <= pending[2];
        coef_d <= pending[3];
        coef_e <= total;
      end
      default: begin
      end
    endcase
  end

endmodule
