module wcc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        core_running,
  output logic [5:0]  width,
  input  logic        first_beat,
  output logic        tab_req,
  output logic [7:0]  tab_addr,
  output logic [31:0] tab_data,
  input  logic        tab_ack,
  input  logic        tab_ok,
  input  logic        cnt_range,
  input  logic        cnt_short,
  input  logic        cnt_long,
  input  logic        cnt_tile_in,
  input  logic        cnt_tile_out,
  input  logic        idle,
  input  logic        packet_open,
  input  logic [3:0]  engine_busy,
  input  logic [4:0]  quad_sel,
  output logic [31:0] quad_q
);

  localparam int QUADS = 30;

  typedef enum logic [2:0] {
    READY,
    EXECUTE,
    TABLE,
    SETTLE,
    ANSWER
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        armed;
  logic [1:0]  settle_req;
  logic        settled;
  logic        stale;
  logic        abandoned;
  logic        settle_count;
  logic        answer;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;

  logic        commit_pending;
  logic [31:0] quad_live [QUADS];
  logic [31:0] quad_shadow [QUADS];
  logic [15:0] counter [6];
  logic [5:0]  counter_step;

  logic        hit_ctrl;
  logic        hit_width;
  logic        hit_status;
  logic        hit_counter;
  logic        hit_quad;
  logic        hit_table;
  logic [2:0]  counter_index;
  logic [4:0]  quad_index;
  logic        width_valid;
  logic        refused;
  logic [31:0] read_value;
  logic        commit_write;
  logic        width_write;
  logic        quad_write;
  logic        shadow_copy;
  logic [QUADS-1:0] live_clk;
  logic        shadow_clk;

  // request synchronizer, reset to busy
  wcc_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // The request synchronizer resets to busy, so it holds the bridge's own level from the third
  // edge after the release; the core arms then whatever that level is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_req <= 2'b00;
    end else begin
      settle_req <= {settle_req[0], 1'b1};
    end
  end

  assign settled = settle_req[1];

  // A request already up when the core arms was raised before it: it is refused with an ERROR
  // answer, or keeps the answer given before the reset, and the core waits for it to fall.
  assign stale = (state == READY) && !armed && settled && req_seen;

  // running from the arming edge on
  assign core_running = armed;

  // address decode on the word address
  assign hit_ctrl = cmd_addr == 10'h000;
  assign hit_width = cmd_addr == 10'h001;
  assign hit_status = cmd_addr == 10'h002;
  assign counter_index = 3'(cmd_addr[3:0] - 4'd4);
  assign hit_counter = (cmd_addr[9:4] == 6'h00) && (cmd_addr[3:0] >= 4'd4) && (cmd_addr[3:0] <= 4'd9);
  assign quad_index = cmd_addr[4:0];
  assign hit_quad = (cmd_addr[9:5] == 5'b00010) && (quad_index < 5'(QUADS));
  assign hit_table = cmd_addr[9:8] == 2'b01;
  assign width_valid = (cmd_wdata >= 32'd1) && (cmd_wdata <= 32'd40);

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = commit_pending;
    end
    if (hit_width) begin
      read_value[5:0] = width;
    end
    if (hit_status) begin
      read_value[0] = idle;
      read_value[1] = commit_pending;
      read_value[2] = packet_open;
      read_value[7:4] = engine_busy;
    end
    if (hit_counter) begin
      read_value[15:0] = counter[counter_index];
    end
    if (hit_quad) begin
      read_value = quad_live[quad_index];
    end
  end

  // unmapped addresses, a bad width and table reads are refused
  always_comb begin
    refused = !(hit_ctrl || hit_width || hit_status || hit_counter || hit_quad || hit_table);
    if (hit_width && cmd_write && !width_valid) begin
      refused = 1'b1;
    end
    if (hit_table && !cmd_write) begin
      refused = 1'b1;
    end
  end

  assign commit_write = (state == EXECUTE) && cmd_write && hit_ctrl && cmd_wdata[0];
  assign width_write = (state == EXECUTE) && cmd_write && hit_width && width_valid;
  assign quad_write = (state == EXECUTE) && cmd_write && hit_quad;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      armed <= 1'b0;
      abandoned <= 1'b0;
      settle_count <= 1'b0;
      tab_req <= 1'b0;
    end else begin
      case (state)
        READY: begin
          abandoned <= 1'b0;
          if (armed) begin
            if (req_seen) begin
              state <= EXECUTE;
            end
          end else if (settled) begin
            armed <= 1'b1;
            if (req_seen) begin
              state <= ANSWER;
            end
          end
        end

        EXECUTE: begin
          if (hit_table && cmd_write) begin
            tab_req <= 1'b1;
            abandoned <= !req_seen;
            state <= TABLE;
          end else if (req_seen) begin
            state <= ANSWER;
          end else begin
            state <= READY;
          end
        end

        // a request that fell meanwhile belongs to a fabric reset, so its answer is dropped
        TABLE: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end
          if (tab_ack) begin
            tab_req <= 1'b0;
            settle_count <= 1'b1;
            if (tab_ok) begin
              state <= SETTLE;
            end else if (req_seen && !abandoned) begin
              state <= ANSWER;
            end else begin
              state <= READY;
            end
          end
        end

        // The entry is answered once it has left the top's stations for the engines' port
        // registers. A core reset after that edge reaches the engines too late to stop the write,
        // and one before it clears both the entry and this state.
        SETTLE: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end
          settle_count <= 1'b0;
          if (!settle_count) begin
            if (req_seen && !abandoned) begin
              state <= ANSWER;
            end else begin
              state <= READY;
            end
          end
        end

        default: begin
          if (!req_seen) begin
            state <= READY;
          end
        end
      endcase
    end
  end

  // The acknowledge has no core reset, so that an answer given before a core reset reaches the
  // bridge whatever the reset does next. It falls once the request is seen low.
  assign answer = (stale && !ack)
                  || ((state == EXECUTE) && !(hit_table && cmd_write) && req_seen)
                  || ((state == TABLE) && tab_ack && !tab_ok && req_seen && !abandoned)
                  || ((state == SETTLE) && !settle_count && req_seen && !abandoned);

  always_ff @(posedge clk) begin
    if (answer) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // request capture and answer. The answer has no reset, so a core reset can never change it
  // while the bridge takes it on an acknowledge that rose just before the reset.
  always_ff @(posedge clk) begin
    if ((state == READY) && armed && req_seen) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
    if (stale && !ack) begin
      ack_error <= 1'b1;
      ack_rdata <= '0;
    end
    if (state == EXECUTE) begin
      ack_error <= refused;
      ack_rdata <= cmd_write ? 32'd0 : read_value;
    end
    if ((state == TABLE) && tab_ack) begin
      ack_error <= !tab_ok;
      ack_rdata <= '0;
    end
  end

  assign tab_addr = cmd_addr[7:0];
  assign tab_data = cmd_wdata;

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      width <= 6'd40;
    end else begin
      commit_pending <= (commit_pending && !first_beat) || commit_write;
      if (width_write) begin
        width <= cmd_wdata[5:0];
      end
    end
  end

  // quadratic terms and their shadow copy, clocked only when written or in reset
  assign shadow_copy = first_beat && commit_pending;

  // the gates are open in reset, because a reset synchronizer that powers up low gives these
  // flops no falling reset edge, and a simulation then clears them only on a clock edge
  for (genvar i = 0; i < QUADS; i++) begin : g_quad
    logic [31:0] live;
    logic [31:0] shadow;

    wcc_clock_gate u_live_gate (
      .clk         (clk),
      .enable      ((quad_write && (quad_index == 5'(i))) || !rst_n),
      .test_enable (test_enable),
      .gclk        (live_clk[i])
    );

    always_ff @(posedge live_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        live <= '0;
      end else begin
        live <= cmd_wdata;
      end
    end

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= '0;
      end else begin
        shadow <= live;
      end
    end

    assign quad_live[i] = live;
    assign quad_shadow[i] = shadow;
  end

  wcc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_copy || !rst_n),
    .test_enable (test_enable),
    .gclk        (shadow_clk)
  );

  assign quad_q = quad_shadow[quad_sel];

  // counters in address order
  assign counter_step[0] = cnt_range;
  assign counter_step[1] = cnt_short;
  assign counter_step[2] = cnt_long;
  assign counter_step[3] = (state == TABLE) && tab_ack && !tab_ok;
  assign counter_step[4] = cnt_tile_in;
  assign counter_step[5] = cnt_tile_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (counter_step[i] && (counter[i] != 16'hffff)) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

endmodule
