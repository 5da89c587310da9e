module wcc_reset_sync #(
  parameter logic SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic port_open
);

  logic released;
  logic open_flag;

  if (SYNC_ASSERT) begin : g_sync_assert
    logic first_stage;

    // both edges are taken at a clock edge, so every flop behind it sees the reset in the same
    // cycle and no macro input moves between clock edges
    always_ff @(posedge clk) begin
      first_stage <= rst_n;
      released <= first_stage;
    end

    // ports close as soon as rst_n falls
    wcc_sync #(
      .RESET_VALUE (1'b0)
    ) u_port (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (1'b1),
      .q     (open_flag)
    );
  end else begin : g_async_assert
    wcc_sync #(
      .RESET_VALUE (1'b0)
    ) u_release (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (1'b1),
      .q     (released)
    );

    assign open_flag = released;
  end

  // scan drives the raw reset so the release flops stay controllable
  assign rst_sync_n = test_mode ? rst_n : released;
  assign port_open = test_mode ? rst_n : open_flag;

endmodule
