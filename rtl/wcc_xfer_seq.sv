module wcc_xfer_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] fwd_data,
  input  logic        fwd_valid,
  input  logic        fwd_first,
  input  logic        fwd_last,
  input  logic [1:0]  fwd_kind,
  input  logic        fwd_credit,

  output logic        proc_start,
  output logic        proc_buffer,
  input  logic        proc_done,
  output logic [1:0]  pass_owns,

  output logic        load_write,
  output logic        load_buffer,
  output logic [8:0]  load_addr,
  output logic [63:0] load_data,

  output logic        unload_read,
  output logic        unload_buffer,
  output logic [8:0]  unload_addr,
  input  logic [63:0] read_word_a,
  input  logic [63:0] read_word_b,

  output logic [31:0] coef_a,
  output logic [31:0] coef_b,
  output logic [31:0] coef_c,
  output logic [31:0] coef_d,
  output logic [31:0] coef_e,

  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_data,

  output logic [31:0] ret_data,
  output logic        ret_valid,
  output logic        ret_last,
  output logic        ret_free
);

  typedef enum logic [2:0] {
    EMPTY,
    LOADING,
    FULL,
    PROCESSING,
    DONE,
    UNLOADING
  } buffer_state_t;

  buffer_state_t state [2];
  logic          load_sel;
  logic          proc_sel;
  logic          unload_sel;

  logic          pixel_word;
  logic          coef_word;
  logic          table_word;
  logic          load_open;
  logic          load_end;
  logic [9:0]    pixel_index;
  logic [9:0]    pixel_count;
  logic [31:0]   even_pixel;
  logic [2:0]    coef_count;
  logic [31:0]   coef_set [2][5];

  logic          unload_begin;
  logic          unload_end;
  logic [8:0]    unload_count;
  logic [10:0]   credits;
  logic          read_spacing;
  logic          read_delay [2];
  logic          last_delay [2];
  logic          buffer_delay [2];
  logic          high_half;
  logic          high_last;
  logic          high_buffer;
  logic [63:0]   read_word;

  // word kinds
  assign pixel_word = fwd_valid && (fwd_kind == 2'd0);
  assign coef_word = fwd_valid && (fwd_kind == 2'd1);
  assign table_word = fwd_valid && (fwd_kind == 2'd2);

  // tile load
  assign pixel_index = fwd_first ? 10'd0 : pixel_count;
  assign load_open = (state[load_sel] == LOADING) || (fwd_first && (state[load_sel] == EMPTY));
  assign load_write = pixel_word && load_open && pixel_index[0];
  assign load_buffer = load_sel;
  assign load_addr = pixel_index[9:1];
  assign load_data = {fwd_data, even_pixel};
  assign load_end = coef_word && fwd_last && (state[load_sel] == LOADING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= 10'd0;
    end else if (pixel_word) begin
      pixel_count <= pixel_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_word && !pixel_index[0]) begin
      even_pixel <= fwd_data;
    end
  end

  // coefficient sets, one per buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_count <= 3'd0;
    end else if (pixel_word && fwd_first) begin
      coef_count <= 3'd0;
    end else if (coef_word && (coef_count != 3'd5)) begin
      coef_count <= coef_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_word && (state[load_sel] == LOADING) && (coef_count != 3'd5)) begin
      coef_set[load_sel][coef_count] <= fwd_data;
    end
  end

  assign coef_a = coef_set[proc_sel][0];
  assign coef_b = coef_set[proc_sel][1];
  assign coef_c = coef_set[proc_sel][2];
  assign coef_d = coef_set[proc_sel][3];
  assign coef_e = coef_set[proc_sel][4];

  // processing hand-off
  assign proc_start = (state[proc_sel] == FULL);
  assign proc_buffer = proc_sel;
  assign pass_owns[0] = (state[0] == PROCESSING);
  assign pass_owns[1] = (state[1] == PROCESSING);

  // unload reads, two pixel credits per word
  assign unload_begin = (state[unload_sel] == DONE);
  assign unload_read = (state[unload_sel] == UNLOADING) && (credits > 11'd1) && !read_spacing;
  assign unload_end = unload_read && (unload_count == 9'd511);
  assign unload_buffer = unload_sel;
  assign unload_addr = unload_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 11'd0;
    end else if (unload_read) begin
      credits <= credits + {10'd0, fwd_credit} - 11'd2;
    end else begin
      credits <= credits + {10'd0, fwd_credit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_count <= 9'd0;
      read_spacing <= 1'b0;
    end else begin
      read_spacing <= unload_read;
      if (unload_read) begin
        unload_count <= unload_count + 9'd1;
      end
    end
  end

  // buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      load_sel <= 1'b0;
      proc_sel <= 1'b0;
      unload_sel <= 1'b0;
    end else begin
      if (pixel_word && fwd_first && (state[load_sel] == EMPTY)) begin
        state[load_sel] <= LOADING;
      end
      if (load_end) begin
        state[load_sel] <= FULL;
        load_sel <= !load_sel;
      end
      if (proc_start) begin
        state[proc_sel] <= PROCESSING;
      end
      if (proc_done) begin
        state[proc_sel] <= DONE;
        proc_sel <= !proc_sel;
      end
      if (unload_begin) begin
        state[unload_sel] <= UNLOADING;
      end
      if (unload_end) begin
        state[unload_sel] <= EMPTY;
        unload_sel <= !unload_sel;
      end
    end
  end

  // pixel return, low half two cycles after the read, high half one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay[0] <= 1'b0;
      read_delay[1] <= 1'b0;
      last_delay[0] <= 1'b0;
      last_delay[1] <= 1'b0;
      buffer_delay[0] <= 1'b0;
      buffer_delay[1] <= 1'b0;
      high_half <= 1'b0;
      high_last <= 1'b0;
      high_buffer <= 1'b0;
    end else begin
      read_delay[0] <= unload_read;
      read_delay[1] <= read_delay[0];
      last_delay[0] <= unload_end;
      last_delay[1] <= last_delay[0];
      buffer_delay[0] <= unload_sel;
      buffer_delay[1] <= buffer_delay[0];
      high_half <= read_delay[1];
      high_last <= last_delay[1];
      high_buffer <= buffer_delay[1];
    end
  end

  // the capture register still holds the word in the cycle after, because reads are two cycles apart
  assign read_word = (high_half ? high_buffer : buffer_delay[1]) ? read_word_b : read_word_a;
  assign ret_data = high_half ? read_word[63:32] : read_word[31:0];
  assign ret_valid = read_delay[1] || high_half;
  assign ret_last = high_half && high_last;
  assign ret_free = unload_end;

  // table writes, dropped while a pass runs
  always_ff @(posedge clk) begin
    if (table_word && fwd_first) begin
      table_addr <= fwd_data[7:0];
    end
  end

  assign table_write = table_word && !fwd_first && (pass_owns == 2'b00);
  assign table_data = fwd_data;

endmodule
