module wcc_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_running
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   running_sync;
  logic   [1:0] running_delay;
  logic   running_seen;
  logic   accept;
  logic   refuse;
  logic   [2:0] request_age;
  logic   core_lost;
  logic   raise;
  logic   access_write;
  logic   [9:0] access_addr;

  // both synchronizers reset to busy
  wcc_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_seen)
  );

  // reset to running, so an access right after a fabric reset waits for the real value
  wcc_sync #(.RESET_VALUE(1'b1)) u_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_running),
    .q     (running_sync)
  );

  // The running flag is seen two cycles after the acknowledge. An acknowledge that rose just
  // before a core reset then always arrives first, and its answer stands.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      running_delay <= 2'b11;
    end else begin
      running_delay <= {running_delay[0], running_sync};
    end
  end

  assign running_seen = running_delay[1];

  // address phase of a NONSEQ or SEQ transfer
  assign accept = hsel && hready && ((htrans == 2'b10) || (htrans == 2'b11));
  assign refuse = (hsize != 3'd2) || (haddr[1:0] != 2'd0) || !running_seen;

  // a low running flag is stale for the first four cycles of a request, because a core reset
  // that ends before the request arrives still lets the core take it
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_age <= '0;
    end else if (!req) begin
      request_age <= '0;
    end else if (request_age != 3'd4) begin
      request_age <= request_age + 3'd1;
    end
  end

  assign core_lost = !running_seen && (!req || (request_age == 3'd4));
  assign raise = (state == WAIT) && !core_lost && !req && !ack_seen;

  // The request words have no reset and change only when a request rises, because the core may
  // still take a request that a fabric reset has just dropped and must then see its own words.
  always_ff @(posedge hclk) begin
    if (accept && ((state == IDLE) || (state == ERROR_SECOND))) begin
      access_write <= hwrite;
      access_addr <= haddr[11:2];
    end
    if (raise) begin
      req_write <= access_write;
      req_addr <= access_addr;
      req_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (accept) begin
            hreadyout <= 1'b0;
            if (refuse) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end

        // data phase, held until the core answers or stops running
        WAIT: begin
          if (req && ack_seen) begin
            req <= 1'b0;
            if (ack_error) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              hrdata <= ack_rdata;
              hreadyout <= 1'b1;
              state <= IDLE;
            end
          end else if (core_lost) begin
            req <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (raise) begin
            req <= 1'b1;
          end
        end

        // first cycle of an ERROR response
        default: begin
          hreadyout <= 1'b1;
          state <= ERROR_SECOND;
        end
      endcase
    end
  end

endmodule
