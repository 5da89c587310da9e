module wcc_station #(
  parameter int WIDTH = 38,
  parameter int SCAN_WIDTH = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [WIDTH+SCAN_WIDTH-1:0]   slot_in,
  output logic [WIDTH+SCAN_WIDTH-1:0]   slot_out
);

  logic [31:0]       data_q;
  logic [WIDTH-1:32] control_q;

  // data field
  always_ff @(posedge clk) begin
    data_q <= slot_in[31:0];
  end

  // control field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
    end else begin
      control_q <= slot_in[WIDTH-1:32];
    end
  end

  // scan chains pass the station unregistered
  assign slot_out = {slot_in[WIDTH+SCAN_WIDTH-1:WIDTH], control_q, data_q};

endmodule
