module wcc_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_last,
  input  logic [15:0] pix_tuser,
  output logic [31:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        cnt_tile_out,
  output logic        busy
);

  localparam int COLUMNS = 40;
  // queue and output register cover the nine cycles from acceptance to a taken beat
  localparam int DEPTH = 9;
  localparam int CAPACITY = DEPTH + 1;

  // raised-cosine weights, 1.0 = 32768
  function automatic logic [14:0] weight(input logic [2:0] index);
    case (index)
      3'd0: weight = 15'd315;
      3'd1: weight = 15'd2761;
      3'd2: weight = 15'd7282;
      3'd3: weight = 15'd13188;
      3'd4: weight = 15'd19580;
      3'd5: weight = 15'd25486;
      3'd6: weight = 15'd30007;
      default: weight = 15'd32453;
    endcase
  endfunction

  logic        running;
  logic [9:0]  position;
  logic [4:0]  in_x;
  logic [4:0]  in_y;
  logic        in_first;
  logic        in_output;
  logic        accept;

  logic [15:0] tile_user;
  logic [8:0]  tile_base;
  logic        tile_inside;
  logic [8:0]  input_base;
  logic        input_inside;
  logic [8:0]  band_address;
  logic        band_inside;

  logic [15:0] column_tag;
  logic        column_tag_valid;
  logic [COLUMNS-1:0] row_tag_valid;
  logic        row_tag_valid_input;
  logic        row_tag_seen;
  logic [9:0]  row_tag_stored;
  logic        column_match;
  logic        row_match;
  logic        column_hit;
  logic        row_hit;
  logic        column_hit_now;
  logic        row_hit_now;

  logic        column_request;
  logic        column_write;
  logic [2:0]  column_sram;
  logic [8:0]  column_address;
  logic        row_read_request;
  logic        row_write_request;
  logic        tag_request;
  logic [2:0]  tag_sram;
  logic [8:0]  tag_address;
  logic [31:0] column_pair;
  logic [31:0] row_pair;
  logic [63:0] column_wdata;
  logic [63:0] row_wdata;
  logic [63:0] tag_wdata;
  logic [31:0] horizontal_held;
  logic [7:0]  column_select;
  logic [7:0]  row_read_select;
  logic [7:0]  row_write_select;
  logic [7:0]  tag_select;

  logic [7:0]  sram_enable;
  logic [7:0]  sram_write;
  logic [7:0]  sram_source;
  logic [8:0]  sram_address [8];
  logic [63:0] sram_wdata [8];
  logic [63:0] sram_rdata [8];
  logic [63:0] capture [8];

  logic        s1_valid;
  logic        s1_first;
  logic [4:0]  s1_x;
  logic [4:0]  s1_y;
  logic [31:0] s1_pixel;
  logic [8:0]  s1_address;

  logic        s2_first;
  logic        s2_output;
  logic        s2_last;
  logic        s2_row_write;
  logic        s2_mix_column;
  logic        s2_row_zone;
  logic [2:0]  s2_x;
  logic [2:0]  s2_y;
  logic [31:0] s2_pixel;
  logic [8:0]  s2_address;

  logic        s3_first;
  logic        s3_output;
  logic        s3_last;
  logic        s3_row_write;
  logic        s3_mix_column;
  logic        s3_row_zone;
  logic [2:0]  s3_x;
  logic [2:0]  s3_y;
  logic [31:0] s3_pixel;
  logic [8:0]  s3_address;

  logic [63:0] column_word;
  logic [63:0] row_word;
  logic [31:0] column_old;
  logic [31:0] row_old;

  logic        s4_output;
  logic        s4_last;
  logic        s4_row_write;
  logic        s4_mix_row;
  logic        s4_odd;
  logic [2:0]  s4_y;
  logic [8:0]  s4_address;
  logic [14:0] column_weight;

  logic        s5_output;
  logic        s5_last;
  logic        s5_row_write;
  logic        s5_mix_row;
  logic        s5_odd;
  logic [2:0]  s5_y;
  logic [8:0]  s5_address;

  logic        s6_output;
  logic        s6_last;
  logic        s6_row_write;
  logic        s6_mix_row;
  logic        s6_odd;
  logic [2:0]  s6_y;
  logic [8:0]  s6_address;
  logic [14:0] row_weight;

  logic        s7_output;
  logic        s7_last;
  logic        s7_mix_row;

  logic [31:0] horizontal;
  logic [31:0] result;

  logic [32:0] fifo [DEPTH];
  logic [3:0]  fifo_write;
  logic [3:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        fifo_pop;
  logic        beat_taken;
  logic [3:0]  reserved;
  logic [15:0] user_queue [2];
  logic        user_write;
  logic        user_read;

  // input handshake
  assign in_x = position[4:0];
  assign in_y = position[9:5];
  assign in_first = position == 10'd0;
  assign in_output = in_y < 5'd24 && in_x < 5'd24;
  assign pix_ready = running && !(in_output && reserved == CAPACITY[3:0]);
  assign accept = pix_valid && pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= 10'd0;
    end else begin
      running <= 1'b1;
      if (accept) begin
        position <= pix_last ? 10'd0 : position + 10'd1;
      end
    end
  end

  // tile registers, taken with the first pixel
  assign input_base = {pix_tuser[5:0], 3'b000} + {1'b0, pix_tuser[5:0], 2'b00};
  assign input_inside = pix_tuser[5:0] < COLUMNS[5:0];

  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      tile_user <= pix_tuser;
      tile_base <= input_base;
      tile_inside <= input_inside;
    end
  end

  assign band_address = in_first ? input_base : tile_base + {5'd0, in_x[4:1]};
  assign band_inside = in_first ? input_inside : tile_inside;

  // band requests at acceptance
  assign column_request = accept && ((in_x[4:3] == 2'b00 && !in_x[0]) || (in_x[4:3] == 2'b11 && in_x[0]));
  assign column_write = in_x[4:3] == 2'b11;
  assign column_sram = {1'b0, in_y[1], !in_y[0]};
  assign column_address = {4'b1111, in_y[4:2], in_x[2:1]};
  assign row_read_request = accept && in_y < 5'd8 && in_x < 5'd24 && !in_x[0] && band_inside;
  assign row_write_request = s6_row_write && s6_odd;

  // row tag of the tile column, read with pixel 0 and written with pixel 1
  assign tag_request = accept && ((in_first && input_inside) || (position == 10'd1 && tile_inside));
  assign tag_sram = in_first ? {2'b10, pix_tuser[5]} : {2'b10, tile_user[5]};
  assign tag_address = in_first ? {4'b1111, pix_tuser[4:0]} : {4'b1111, tile_user[4:0]};

  // Write data comes straight from the stage and pair registers in the cycle of the write.
  // A pair register changes at the earliest on the edge that writes the SRAM.
  always_ff @(posedge clk) begin
    if (accept && in_x[4:3] == 2'b11 && !in_x[0]) begin
      column_pair <= pix_data;
    end
    if (s6_row_write && !s6_odd) begin
      row_pair <= horizontal;
    end
  end

  assign column_wdata = {s1_pixel, column_pair};
  assign row_wdata = {horizontal_held, row_pair};
  assign tag_wdata = {54'd0, tile_user[15:6]};

  // sram ports
  // The row band write of row y comes six cycles after its acceptance, when the input is at
  // most six pixels further along the same row. The column band of row y is never in SRAM y mod 8.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      column_select[s] = column_request && column_sram == 3'(s);
      row_read_select[s] = row_read_request && in_y[2:0] == 3'(s);
      row_write_select[s] = row_write_request && s6_y == 3'(s);
      tag_select[s] = tag_request && tag_sram == 3'(s);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 8'd0;
      sram_write <= 8'd0;
      sram_source <= 8'd0;
    end else begin
      sram_enable <= column_select | row_read_select | row_write_select | tag_select;
      sram_write <= (column_write ? column_select : 8'd0) | row_write_select | (in_first ? 8'd0 : tag_select);
      sram_source <= row_write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (row_write_select[s]) begin
        sram_address[s] <= s6_address;
      end else if (column_select[s]) begin
        sram_address[s] <= column_address;
      end else if (tag_select[s]) begin
        sram_address[s] <= tag_address;
      end else begin
        sram_address[s] <= band_address;
      end
    end
  end

  // column band in SRAMs 0 to 3, row tags in SRAMs 4 and 5
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (sram_source[s]) begin
        sram_wdata[s] = row_wdata;
      end else if (s < 4) begin
        sram_wdata[s] = column_wdata;
      end else begin
        sram_wdata[s] = tag_wdata;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_sram
    wcc_sram_512x64 u_sram (
      .clk   (clk),
      .en    (sram_enable[s]),
      .we    (sram_write[s]),
      .addr  (sram_address[s]),
      .wdata (sram_wdata[s]),
      .wmask ({64{1'b1}}),
      .rdata (sram_rdata[s])
    );

    // the macro holds its output until the next read, so the capture needs no enable
    always_ff @(posedge clk) begin
      capture[s] <= sram_rdata[s];
    end
  end

  // stage 1, accepted pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= in_first;
    s1_x <= in_x;
    s1_y <= in_y;
    s1_pixel <= pix_data;
    s1_address <= band_address;
  end

  // column tag
  assign column_match = column_tag_valid && column_tag[15:6] == tile_user[15:6]
                        && {1'b0, column_tag[5:0]} + 7'd1 == {1'b0, tile_user[5:0]};
  assign column_hit_now = s1_first ? column_match : column_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_tag_valid <= 1'b0;
      column_hit <= 1'b0;
    end else if (s1_valid && s1_first) begin
      column_tag_valid <= 1'b1;
      column_hit <= column_match;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_first) begin
      column_tag <= tile_user;
    end
  end

  // row tags, valid bits in flip-flops and tile rows in the band SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag_valid <= '0;
    end else if (tag_request && !in_first) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (tile_user[5:0] == 6'(c)) begin
          row_tag_valid[c] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    row_tag_valid_input = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (pix_tuser[5:0] == 6'(c)) begin
        row_tag_valid_input = row_tag_valid[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      row_tag_seen <= row_tag_valid_input;
    end
  end

  assign row_tag_stored = capture[{2'b10, tile_user[5]}][9:0];
  assign row_match = row_tag_seen && {1'b0, row_tag_stored} + 11'd1 == {1'b0, tile_user[15:6]};
  assign row_hit_now = s3_first ? row_match : row_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_hit <= 1'b0;
    end else if (s3_first && s3_output) begin
      row_hit <= row_match;
    end
  end

  // stages 2 and 3, waiting for the band words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_output <= 1'b0;
      s2_row_write <= 1'b0;
      s3_output <= 1'b0;
      s3_row_write <= 1'b0;
    end else begin
      s2_output <= s1_valid && s1_y < 5'd24 && s1_x < 5'd24;
      s2_row_write <= s1_valid && s1_y >= 5'd24 && s1_x < 5'd24 && tile_inside;
      s3_output <= s2_output;
      s3_row_write <= s2_row_write;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_last <= s1_y == 5'd23 && s1_x == 5'd23;
    s2_mix_column <= s1_x < 5'd8 && column_hit_now;
    s2_row_zone <= s1_y < 5'd8 && s1_x < 5'd24;
    s2_x <= s1_x[2:0];
    s2_y <= s1_y[2:0];
    s2_pixel <= s1_pixel;
    s2_address <= s1_address;

    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_mix_column <= s2_mix_column;
    s3_row_zone <= s2_row_zone;
    s3_x <= s2_x;
    s3_y <= s2_y;
    s3_pixel <= s2_pixel;
    s3_address <= s2_address;
  end

  // band words of the pixel pair
  assign column_word = capture[{1'b0, s3_y[1], !s3_y[0]}];
  assign row_word = capture[s3_y];
  assign column_old = s3_x[0] ? column_word[63:32] : column_word[31:0];
  assign row_old = s3_x[0] ? row_word[63:32] : row_word[31:0];

  // stages 4 to 7, mix
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_output <= 1'b0;
      s4_row_write <= 1'b0;
      s5_output <= 1'b0;
      s5_row_write <= 1'b0;
      s6_output <= 1'b0;
      s6_row_write <= 1'b0;
      s7_output <= 1'b0;
    end else begin
      s4_output <= s3_output;
      s4_row_write <= s3_row_write;
      s5_output <= s4_output;
      s5_row_write <= s4_row_write;
      s6_output <= s5_output;
      s6_row_write <= s5_row_write;
      s7_output <= s6_output;
    end
  end

  always_ff @(posedge clk) begin
    s4_last <= s3_last;
    s4_mix_row <= s3_row_zone && row_hit_now;
    s4_odd <= s3_x[0];
    s4_y <= s3_y;
    s4_address <= s3_address;
    column_weight <= weight(s3_x);

    s5_last <= s4_last;
    s5_mix_row <= s4_mix_row;
    s5_odd <= s4_odd;
    s5_y <= s4_y;
    s5_address <= s4_address;

    s6_last <= s5_last;
    s6_mix_row <= s5_mix_row;
    s6_odd <= s5_odd;
    s6_y <= s5_y;
    s6_address <= s5_address;
    row_weight <= weight(s5_y);

    s7_last <= s6_last;
    s7_mix_row <= s6_mix_row;
  end

  for (genvar k = 0; k < 2; k++) begin : g_lane
    wcc_blend_lane u_lane (
      .clk             (clk),
      .pixel           (s3_pixel[16*k +: 16]),
      .column_old      (column_old[16*k +: 16]),
      .row_old         (row_old[16*k +: 16]),
      .mix_column      (s3_mix_column),
      .column_weight   (column_weight),
      .row_weight      (row_weight),
      .mix_row         (s7_mix_row),
      .horizontal      (horizontal[16*k +: 16]),
      .horizontal_held (horizontal_held[16*k +: 16]),
      .result          (result[16*k +: 16])
    );
  end

  // output queue
  // Every output pixel reserves a place from acceptance until its beat is taken, so the queue
  // never overflows and the pipeline never stalls.
  assign beat_taken = m_axis_tvalid && m_axis_tready;
  assign fifo_pop = fifo_count != 4'd0 && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (s7_output) begin
      fifo[fifo_write] <= {s7_last, result};
    end
    if (fifo_pop) begin
      m_axis_tdata <= fifo[fifo_read][31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
      fifo_count <= 4'd0;
      reserved <= 4'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      cnt_tile_out <= 1'b0;
    end else begin
      if (s7_output) begin
        fifo_write <= fifo_write == 4'(DEPTH - 1) ? 4'd0 : fifo_write + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read == 4'(DEPTH - 1) ? 4'd0 : fifo_read + 4'd1;
      end
      fifo_count <= fifo_count + {3'd0, s7_output} - {3'd0, fifo_pop};
      reserved <= reserved + {3'd0, accept && in_output} - {3'd0, beat_taken};
      if (fifo_pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= fifo[fifo_read][32];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      cnt_tile_out <= beat_taken && m_axis_tlast;
    end
  end

  // tile user of the queued beats, at most two tiles deep
  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      user_queue[user_write] <= pix_tuser;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_write <= 1'b0;
      user_read <= 1'b0;
    end else begin
      if (accept && in_first) begin
        user_write <= !user_write;
      end
      if (beat_taken && m_axis_tlast) begin
        user_read <= !user_read;
      end
    end
  end

  assign m_axis_tuser = user_queue[user_read];

  assign busy = s1_valid || s2_output || s2_row_write || s3_output || s3_row_write
                || s4_output || s4_row_write || s5_output || s5_row_write
                || s6_output || s6_row_write || s7_output
                || sram_enable != 8'd0
                || fifo_count != 4'd0 || m_axis_tvalid || cnt_tile_out;

endmodule
