module wcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  wcc_sync #(
    .RESET_VALUE (1'b0)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan drives the raw reset so the release flops stay controllable
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
