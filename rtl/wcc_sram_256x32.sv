module wcc_sram_256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  // The macro samples its controls at the clock edge and corrupts a write when they move inside
  // its setup window. They must therefore stay still from the middle of a cycle to its end.
  logic [9:0] control;
  logic [9:0] control_mid;
  logic       primed = 1'b0;  // low until the first falling edge, whatever a simulator starts at

  assign control = {en, we, addr};

  always_ff @(negedge clk) begin
    control_mid <= control;
    primed <= 1'b1;
  end

  a_control_still: assert property (@(posedge clk) !primed || (control == control_mid));

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
