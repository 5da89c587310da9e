module wcc_collect #(
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tile_valid,
  input  logic [15:0]      tile_tuser,
  output logic             tile_pop,

  output logic [3:0]       credit,
  input  logic [3:0][33:0] ret,

  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [31:0]      pix_data,
  output logic             pix_last,
  output logic [15:0]      pix_tuser,

  output logic             busy
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic               active;
  logic [1:0]         engine;
  logic [10:0]        credits_left;
  logic [COUNT-1:0]   reserved;
  logic               grant;
  logic               take;

  logic [33:0]        ret_selected;
  logic               port_valid;
  logic               port_last;
  logic [31:0]        port_data;

  logic [32:0]        fifo [DEPTH];
  logic [POINTER-1:0] fifo_write;
  logic [POINTER-1:0] fifo_read;
  logic [COUNT-1:0]   fifo_count;

  logic [15:0]        tile_queue [2];
  logic               queue_head;
  logic [1:0]         queue_count;

  // one tile at a time, in rotation
  assign tile_pop = !active && tile_valid && (queue_count != 2'd2);

  // a credit only for space that the return FIFO still has free
  assign grant = active && (credits_left != 11'd0) && (reserved < COUNT'(DEPTH));

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      credit[e] = grant && (engine == 2'(e));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      engine <= '0;
      credits_left <= '0;
      reserved <= '0;
    end else begin
      if (tile_pop) begin
        active <= 1'b1;
        credits_left <= 11'd1024;
      end else if (port_valid && port_last) begin
        active <= 1'b0;
        engine <= engine + 2'd1;
      end
      if (grant) begin
        credits_left <= credits_left - 11'd1;
      end
      reserved <= reserved + COUNT'(grant) - COUNT'(take);
    end
  end

  // return port register
  always_comb begin
    ret_selected = ret[0];
    for (int e = 1; e < 4; e++) begin
      if (engine == 2'(e)) begin
        ret_selected = ret[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= ret_selected[32];
      port_last <= ret_selected[33];
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ret_selected[31:0];
  end

  // return FIFO
  assign take = pix_valid && pix_ready;
  assign pix_valid = fifo_count != '0;
  assign pix_data = fifo[fifo_read][31:0];
  assign pix_last = fifo[fifo_read][32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (port_valid) begin
        fifo_write <= (fifo_write == POINTER'(DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (take) begin
        fifo_read <= (fifo_read == POINTER'(DEPTH - 1)) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + COUNT'(port_valid) - COUNT'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      fifo[fifo_write] <= {port_last, port_data};
    end
  end

  // TUSER of the tile being credited and of the tile being output
  assign pix_tuser = tile_queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= '0;
    end else begin
      if (take && pix_last) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(tile_pop) - 2'(take && pix_last);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_pop) begin
      tile_queue[queue_head ^ queue_count[0]] <= tile_tuser;
    end
  end

  assign busy = active || (queue_count != 2'd0) || (reserved != '0);

endmodule
