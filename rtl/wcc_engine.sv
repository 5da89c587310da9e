module wcc_engine #(
  parameter int FFT_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        rst_n_thru,
  output logic        scan_en_thru,
  output logic        test_mode_thru,
  input  logic [37:0] fwd_w0,
  input  logic [5:0]  scan_in,
  input  logic [43:0] fwd_w1,
  input  logic [43:0] fwd_w2,
  input  logic [43:0] fwd_w3,
  output logic [43:0] fwd_e0,
  output logic [43:0] fwd_e1,
  output logic [43:0] fwd_e2,
  input  logic [40:0] ret_e0,
  input  logic [40:0] ret_e1,
  input  logic [40:0] ret_e2,
  output logic [34:0] ret_w0,
  output logic [5:0]  scan_out,
  output logic [40:0] ret_w1,
  output logic [40:0] ret_w2,
  output logic [40:0] ret_w3
);

  logic        rst_sync_n;

  logic [31:0] fwd_data;
  logic        fwd_valid;
  logic        fwd_first;
  logic        fwd_last;
  logic [1:0]  fwd_kind;
  logic        fwd_credit;
  logic [31:0] ret_data;
  logic        ret_valid;
  logic        ret_last;
  logic        ret_free;
  logic [31:0] ret_data_next;
  logic        ret_valid_next;
  logic        ret_last_next;
  logic        ret_free_next;

  logic        proc_start;
  logic        proc_buffer;
  logic        proc_done;
  logic [1:0]  pass_owns;
  logic        load_write;
  logic        load_buffer;
  logic [8:0]  load_addr;
  logic [63:0] load_data;
  logic        unload_read;
  logic        unload_buffer;
  logic [8:0]  unload_addr;
  logic [31:0] coef_a;
  logic [31:0] coef_b;
  logic [31:0] coef_c;
  logic [31:0] coef_d;
  logic [31:0] coef_e;
  logic        table_write;
  logic [7:0]  table_write_addr;
  logic [31:0] table_write_data;

  logic        pass_buffer;
  logic        pass_en;
  logic        pass_we;
  logic [8:0]  pass_addr;
  logic [63:0] pass_wdata;
  logic        in_valid;
  logic        in_first;
  logic [1:0]  in_pass;
  logic [63:0] in_word;
  logic        tab_read;
  logic [7:0]  tab_addr;
  logic        out_valid;
  logic        out_first;
  logic [1:0]  out_pass;
  logic [63:0] out_word;

  logic        tile_en [2];
  logic        tile_we [2];
  logic [8:0]  tile_addr [2];
  logic [63:0] tile_wdata [2];
  logic [63:0] tile_rdata [2];
  logic [63:0] tile_word [2];
  logic        table_en;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic [31:0] table_word;

  // feedthroughs
  assign rst_n_thru = rst_n;
  assign scan_en_thru = scan_en;
  assign test_mode_thru = test_mode;
  assign fwd_e0 = fwd_w1;
  assign fwd_e1 = fwd_w2;
  assign fwd_e2 = fwd_w3;
  assign ret_w1 = ret_e0;
  assign ret_w2 = ret_e1;
  assign ret_w3 = ret_e2;

  // chains are stitched by the flow
  assign scan_out = 6'd0;

  wcc_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n),
    .port_open  ()
  );

  // forward port register
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
      fwd_last <= 1'b0;
      fwd_kind <= 2'd0;
      fwd_credit <= 1'b0;
    end else begin
      fwd_valid <= fwd_w0[32];
      fwd_first <= fwd_w0[33];
      fwd_last <= fwd_w0[34];
      fwd_kind <= fwd_w0[36:35];
      fwd_credit <= fwd_w0[37];
    end
  end

  always_ff @(posedge clk) begin
    fwd_data <= fwd_w0[31:0];
  end

  // return port register
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
      ret_free <= 1'b0;
    end else begin
      ret_valid <= ret_valid_next;
      ret_last <= ret_last_next;
      ret_free <= ret_free_next;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= ret_data_next;
  end

  assign ret_w0 = {ret_free, ret_last, ret_valid, ret_data};

  wcc_xfer_seq u_xfer_seq (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .fwd_data      (fwd_data),
    .fwd_valid     (fwd_valid),
    .fwd_first     (fwd_first),
    .fwd_last      (fwd_last),
    .fwd_kind      (fwd_kind),
    .fwd_credit    (fwd_credit),
    .proc_start    (proc_start),
    .proc_buffer   (proc_buffer),
    .proc_done     (proc_done),
    .pass_owns     (pass_owns),
    .load_write    (load_write),
    .load_buffer   (load_buffer),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .unload_read   (unload_read),
    .unload_buffer (unload_buffer),
    .unload_addr   (unload_addr),
    .read_word_a   (tile_word[0]),
    .read_word_b   (tile_word[1]),
    .coef_a        (coef_a),
    .coef_b        (coef_b),
    .coef_c        (coef_c),
    .coef_d        (coef_d),
    .coef_e        (coef_e),
    .table_write   (table_write),
    .table_addr    (table_write_addr),
    .table_data    (table_write_data),
    .ret_data      (ret_data_next),
    .ret_valid     (ret_valid_next),
    .ret_last      (ret_last_next),
    .ret_free      (ret_free_next)
  );

  wcc_pass_seq u_pass_seq (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .start        (proc_start),
    .start_buffer (proc_buffer),
    .done         (proc_done),
    .buffer       (pass_buffer),
    .sram_en      (pass_en),
    .sram_we      (pass_we),
    .sram_addr    (pass_addr),
    .sram_wdata   (pass_wdata),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_pass      (in_pass),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_pass     (out_pass),
    .out_word     (out_word)
  );

  assign in_word = pass_buffer ? tile_word[1] : tile_word[0];

  wcc_datapath #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_datapath (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_pass   (in_pass),
    .in_word   (in_word),
    .coef_a    (coef_a),
    .coef_b    (coef_b),
    .coef_c    (coef_c),
    .coef_d    (coef_d),
    .coef_e    (coef_e),
    .tab_read  (tab_read),
    .tab_addr  (tab_addr),
    .tab_data  (table_word),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_pass  (out_pass),
    .out_word  (out_word)
  );

  // tile SRAM ports, owned by the pass sequencer while processing
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (pass_owns[b]) begin
        tile_en[b] = pass_en;
        tile_we[b] = pass_we;
        tile_addr[b] = pass_addr;
        tile_wdata[b] = pass_wdata;
      end else begin
        tile_en[b] = (load_write && (load_buffer == 1'(b))) || (unload_read && (unload_buffer == 1'(b)));
        tile_we[b] = load_write && (load_buffer == 1'(b));
        tile_addr[b] = (load_write && (load_buffer == 1'(b))) ? load_addr : unload_addr;
        tile_wdata[b] = load_data;
      end
    end
  end

  wcc_sram_512x64 u_tile_a (
    .clk   (clk),
    .en    (tile_en[0]),
    .we    (tile_we[0]),
    .addr  (tile_addr[0]),
    .wdata (tile_wdata[0]),
    .wmask ({64{1'b1}}),
    .rdata (tile_rdata[0])
  );

  wcc_sram_512x64 u_tile_b (
    .clk   (clk),
    .en    (tile_en[1]),
    .we    (tile_we[1]),
    .addr  (tile_addr[1]),
    .wdata (tile_wdata[1]),
    .wmask ({64{1'b1}}),
    .rdata (tile_rdata[1])
  );

  // table SRAM, written only while no pass runs
  assign table_en = tab_read || table_write;
  assign table_addr = table_write ? table_write_addr : tab_addr;

  wcc_sram_256x32 u_table (
    .clk   (clk),
    .en    (table_en),
    .we    (table_write),
    .addr  (table_addr),
    .wdata (table_write_data),
    .wmask ({32{1'b1}}),
    .rdata (table_rdata)
  );

  // read capture, straight from the macro outputs
  always_ff @(posedge clk) begin
    tile_word[0] <= tile_rdata[0];
    tile_word[1] <= tile_rdata[1];
    table_word <= table_rdata;
  end

endmodule
