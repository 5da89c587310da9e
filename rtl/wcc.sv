module wcc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [31:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [30:0] scan_in,
  output logic [30:0] scan_out
);

  logic             core_rst_n;
  logic             port_open;
  logic             in_valid;
  logic             in_ready;
  logic             out_valid;
  logic             out_ready;
  logic [31:0]      stream_tdata;
  logic [15:0]      stream_tuser;
  logic             stream_tlast;
  logic             stream_tvalid;
  logic             stream_tready;
  logic             fabric_rst_n;
  logic             gate_test;
  logic [3:0]       engine_enable;
  logic [3:0]       engine_clk;
  logic             coeff_enable;
  logic             coeff_clk;
  logic             collect_enable;
  logic             collect_clk;
  logic             blend_enable;
  logic             blend_clk;

  logic             req;
  logic             req_write;
  logic [9:0]       req_addr;
  logic [31:0]      req_wdata;
  logic             ack;
  logic             ack_error;
  logic [31:0]      ack_rdata;
  logic             core_running;

  logic [5:0]       width;
  logic             first_beat;
  logic             tab_req;
  logic [7:0]       tab_addr;
  logic [31:0]      tab_data;
  logic             tab_ack;
  logic             tab_ok;
  logic             cnt_range;
  logic             cnt_short;
  logic             cnt_long;
  logic             cnt_tile_in;
  logic             cnt_tile_out;
  logic             idle;
  logic             packet_open;
  logic [3:0]       engine_busy;
  logic [4:0]       quad_sel;
  logic [31:0]      quad_q;

  logic             coef_start;
  logic [15:0]      coef_tuser;
  logic             coef_done;
  logic             coef_busy;
  logic [31:0]      coef_a;
  logic [31:0]      coef_b;
  logic [31:0]      coef_c;
  logic [31:0]      coef_d;
  logic [31:0]      coef_e;

  logic [3:0][37:0] fwd;
  logic [3:0]       ret_free;
  logic [3:0][33:0] ret;
  logic             tile_valid;
  logic [15:0]      tile_tuser;
  logic             tile_pop;
  logic [3:0]       credit;
  logic             collect_busy;
  logic             blend_busy;

  logic             pix_valid;
  logic             pix_ready;
  logic [31:0]      pix_data;
  logic             pix_last;
  logic [15:0]      pix_tuser;

  logic [43:0]      fwd_slot [4];
  logic [40:0]      ret_slot [4];
  logic             engine_rst_n [4];
  logic             engine_scan_en [4];
  logic             engine_test_mode [4];
  logic [43:0]      engine_fwd_e0 [4];
  logic [43:0]      engine_fwd_e1 [4];
  logic [43:0]      engine_fwd_e2 [4];
  logic [34:0]      engine_ret_w0 [4];
  logic [5:0]       engine_scan_out [4];
  logic [40:0]      engine_ret_w1 [4];
  logic [40:0]      engine_ret_w2 [4];
  logic [40:0]      engine_ret_w3 [4];

  // reset synchronizers
  wcc_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n),
    .port_open  (port_open)
  );

  // The core enters reset two clk edges after rst_n falls, but the stream handshakes close at
  // once. They open again by a synchronizer of their own, so the core sees them closed too.
  assign in_valid = s_axis_tvalid && port_open;
  assign s_axis_tready = in_ready && port_open;
  assign m_axis_tvalid = out_valid && port_open;
  assign out_ready = m_axis_tready && port_open;

  wcc_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_n),
    .port_open  ()
  );

  // root clock gates at the clock entry
  assign gate_test = scan_en | test_mode;

  wcc_clock_gate u_gate_engine0 (
    .clk         (clk),
    .enable      (engine_enable[0]),
    .test_enable (gate_test),
    .gclk        (engine_clk[0])
  );

  wcc_clock_gate u_gate_engine1 (
    .clk         (clk),
    .enable      (engine_enable[1]),
    .test_enable (gate_test),
    .gclk        (engine_clk[1])
  );

  wcc_clock_gate u_gate_engine2 (
    .clk         (clk),
    .enable      (engine_enable[2]),
    .test_enable (gate_test),
    .gclk        (engine_clk[2])
  );

  wcc_clock_gate u_gate_engine3 (
    .clk         (clk),
    .enable      (engine_enable[3]),
    .test_enable (gate_test),
    .gclk        (engine_clk[3])
  );

  wcc_clock_gate u_gate_coeff (
    .clk         (clk),
    .enable      (coeff_enable),
    .test_enable (gate_test),
    .gclk        (coeff_clk)
  );

  wcc_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (collect_enable),
    .test_enable (gate_test),
    .gclk        (collect_clk)
  );

  wcc_clock_gate u_gate_blend (
    .clk         (clk),
    .enable      (blend_enable),
    .test_enable (gate_test),
    .gclk        (blend_clk)
  );

  // register access
  wcc_ahb_bridge u_ahb_bridge (
    .hclk         (hclk),
    .hresetn      (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata),
    .core_running (core_running)
  );

  wcc_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (gate_test),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata),
    .core_running (core_running),
    .width        (width),
    .first_beat   (first_beat),
    .tab_req      (tab_req),
    .tab_addr     (tab_addr),
    .tab_data     (tab_data),
    .tab_ack      (tab_ack),
    .tab_ok       (tab_ok),
    .cnt_range    (cnt_range),
    .cnt_short    (cnt_short),
    .cnt_long     (cnt_long),
    .cnt_tile_in  (cnt_tile_in),
    .cnt_tile_out (cnt_tile_out),
    .idle         (idle),
    .packet_open  (packet_open),
    .engine_busy  (engine_busy),
    .quad_sel     (quad_sel),
    .quad_q       (quad_q)
  );

  wcc_coeff u_coeff (
    .clk      (coeff_clk),
    .rst_n    (core_rst_n),
    .start    (coef_start),
    .tuser    (coef_tuser),
    .done     (coef_done),
    .busy     (coef_busy),
    .coef_a   (coef_a),
    .coef_b   (coef_b),
    .coef_c   (coef_c),
    .coef_d   (coef_d),
    .coef_e   (coef_e),
    .quad_sel (quad_sel),
    .quad_q   (quad_q)
  );

  // input stream register beside the ports
  wcc_stream_slice #(
    .WIDTH (49)
  ) u_stream_in (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   ({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  ({stream_tlast, stream_tuser, stream_tdata}),
    .out_valid (stream_tvalid),
    .out_ready (stream_tready)
  );

  // tile path
  wcc_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .s_axis_tdata   (stream_tdata),
    .s_axis_tuser   (stream_tuser),
    .s_axis_tlast   (stream_tlast),
    .s_axis_tvalid  (stream_tvalid),
    .s_axis_tready  (stream_tready),
    .width          (width),
    .first_beat     (first_beat),
    .tab_req        (tab_req),
    .tab_addr       (tab_addr),
    .tab_data       (tab_data),
    .tab_ack        (tab_ack),
    .tab_ok         (tab_ok),
    .cnt_range      (cnt_range),
    .cnt_short      (cnt_short),
    .cnt_long       (cnt_long),
    .cnt_tile_in    (cnt_tile_in),
    .idle           (idle),
    .packet_open    (packet_open),
    .engine_busy    (engine_busy),
    .coef_start     (coef_start),
    .coef_tuser     (coef_tuser),
    .coef_done      (coef_done),
    .coef_busy      (coef_busy),
    .coef_a         (coef_a),
    .coef_b         (coef_b),
    .coef_c         (coef_c),
    .coef_d         (coef_d),
    .coef_e         (coef_e),
    .fwd            (fwd),
    .ret_free       (ret_free),
    .tile_valid     (tile_valid),
    .tile_tuser     (tile_tuser),
    .tile_pop       (tile_pop),
    .credit         (credit),
    .collect_busy   (collect_busy),
    .blend_busy     (blend_busy),
    .engine_enable  (engine_enable),
    .coeff_enable   (coeff_enable),
    .collect_enable (collect_enable),
    .blend_enable   (blend_enable)
  );

  wcc_collect u_collect (
    .clk        (collect_clk),
    .rst_n      (core_rst_n),
    .tile_valid (tile_valid),
    .tile_tuser (tile_tuser),
    .tile_pop   (tile_pop),
    .credit     (credit),
    .ret        (ret),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_last   (pix_last),
    .pix_tuser  (pix_tuser),
    .busy       (collect_busy)
  );

  wcc_blend u_blend (
    .clk           (blend_clk),
    .rst_n         (core_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_last      (pix_last),
    .pix_tuser     (pix_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (out_valid),
    .m_axis_tready (out_ready),
    .cnt_tile_out  (cnt_tile_out),
    .busy          (blend_busy)
  );

  // stations S1 at the east edge
  wcc_station #(
    .WIDTH      (38),
    .SCAN_WIDTH (6)
  ) u_station_fwd0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .slot_in  ({scan_in[5:0], fwd[0]}),
    .slot_out (fwd_slot[0])
  );

  wcc_station #(
    .WIDTH      (38),
    .SCAN_WIDTH (6)
  ) u_station_fwd1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .slot_in  ({scan_in[11:6], fwd[1]}),
    .slot_out (fwd_slot[1])
  );

  wcc_station #(
    .WIDTH      (38),
    .SCAN_WIDTH (6)
  ) u_station_fwd2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .slot_in  ({scan_in[17:12], fwd[2]}),
    .slot_out (fwd_slot[2])
  );

  wcc_station #(
    .WIDTH      (38),
    .SCAN_WIDTH (6)
  ) u_station_fwd3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .slot_in  ({scan_in[23:18], fwd[3]}),
    .slot_out (fwd_slot[3])
  );

  wcc_station #(
    .WIDTH      (35),
    .SCAN_WIDTH (6)
  ) u_station_ret0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .slot_in  ({engine_scan_out[0], engine_ret_w0[0]}),
    .slot_out (ret_slot[0])
  );

  wcc_station #(
    .WIDTH      (35),
    .SCAN_WIDTH (6)
  ) u_station_ret1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .slot_in  (engine_ret_w1[0]),
    .slot_out (ret_slot[1])
  );

  wcc_station #(
    .WIDTH      (35),
    .SCAN_WIDTH (6)
  ) u_station_ret2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .slot_in  (engine_ret_w2[0]),
    .slot_out (ret_slot[2])
  );

  wcc_station #(
    .WIDTH      (35),
    .SCAN_WIDTH (6)
  ) u_station_ret3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .slot_in  (engine_ret_w3[0]),
    .slot_out (ret_slot[3])
  );

  assign ret[0] = ret_slot[0][33:0];
  assign ret[1] = ret_slot[1][33:0];
  assign ret[2] = ret_slot[2][33:0];
  assign ret[3] = ret_slot[3][33:0];
  assign ret_free = {ret_slot[3][34], ret_slot[2][34], ret_slot[1][34], ret_slot[0][34]};

  // engine chains leave on the return slots, top chains are stitched by the flow
  assign scan_out = {7'd0, ret_slot[3][40:35], ret_slot[2][40:35], ret_slot[1][40:35], ret_slot[0][40:35]};

  // engines, each slot shifting by one position per engine
  wcc_engine u_engine0 (
    .clk            (engine_clk[0]),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .rst_n_thru     (engine_rst_n[0]),
    .scan_en_thru   (engine_scan_en[0]),
    .test_mode_thru (engine_test_mode[0]),
    .fwd_w0         (fwd_slot[0][37:0]),
    .scan_in        (fwd_slot[0][43:38]),
    .fwd_w1         (fwd_slot[1]),
    .fwd_w2         (fwd_slot[2]),
    .fwd_w3         (fwd_slot[3]),
    .fwd_e0         (engine_fwd_e0[0]),
    .fwd_e1         (engine_fwd_e1[0]),
    .fwd_e2         (engine_fwd_e2[0]),
    .ret_e0         ({engine_scan_out[1], engine_ret_w0[1]}),
    .ret_e1         (engine_ret_w1[1]),
    .ret_e2         (engine_ret_w2[1]),
    .ret_w0         (engine_ret_w0[0]),
    .scan_out       (engine_scan_out[0]),
    .ret_w1         (engine_ret_w1[0]),
    .ret_w2         (engine_ret_w2[0]),
    .ret_w3         (engine_ret_w3[0])
  );

  wcc_engine u_engine1 (
    .clk            (engine_clk[1]),
    .rst_n          (engine_rst_n[0]),
    .scan_en        (engine_scan_en[0]),
    .test_mode      (engine_test_mode[0]),
    .rst_n_thru     (engine_rst_n[1]),
    .scan_en_thru   (engine_scan_en[1]),
    .test_mode_thru (engine_test_mode[1]),
    .fwd_w0         (engine_fwd_e0[0][37:0]),
    .scan_in        (engine_fwd_e0[0][43:38]),
    .fwd_w1         (engine_fwd_e1[0]),
    .fwd_w2         (engine_fwd_e2[0]),
    .fwd_w3         (44'd0),
    .fwd_e0         (engine_fwd_e0[1]),
    .fwd_e1         (engine_fwd_e1[1]),
    .fwd_e2         (engine_fwd_e2[1]),
    .ret_e0         ({engine_scan_out[2], engine_ret_w0[2]}),
    .ret_e1         (engine_ret_w1[2]),
    .ret_e2         (engine_ret_w2[2]),
    .ret_w0         (engine_ret_w0[1]),
    .scan_out       (engine_scan_out[1]),
    .ret_w1         (engine_ret_w1[1]),
    .ret_w2         (engine_ret_w2[1]),
    .ret_w3         (engine_ret_w3[1])
  );

  wcc_engine u_engine2 (
    .clk            (engine_clk[2]),
    .rst_n          (engine_rst_n[1]),
    .scan_en        (engine_scan_en[1]),
    .test_mode      (engine_test_mode[1]),
    .rst_n_thru     (engine_rst_n[2]),
    .scan_en_thru   (engine_scan_en[2]),
    .test_mode_thru (engine_test_mode[2]),
    .fwd_w0         (engine_fwd_e0[1][37:0]),
    .scan_in        (engine_fwd_e0[1][43:38]),
    .fwd_w1         (engine_fwd_e1[1]),
    .fwd_w2         (engine_fwd_e2[1]),
    .fwd_w3         (44'd0),
    .fwd_e0         (engine_fwd_e0[2]),
    .fwd_e1         (engine_fwd_e1[2]),
    .fwd_e2         (engine_fwd_e2[2]),
    .ret_e0         ({engine_scan_out[3], engine_ret_w0[3]}),
    .ret_e1         (engine_ret_w1[3]),
    .ret_e2         (engine_ret_w2[3]),
    .ret_w0         (engine_ret_w0[2]),
    .scan_out       (engine_scan_out[2]),
    .ret_w1         (engine_ret_w1[2]),
    .ret_w2         (engine_ret_w2[2]),
    .ret_w3         (engine_ret_w3[2])
  );

  wcc_engine u_engine3 (
    .clk            (engine_clk[3]),
    .rst_n          (engine_rst_n[2]),
    .scan_en        (engine_scan_en[2]),
    .test_mode      (engine_test_mode[2]),
    .rst_n_thru     (engine_rst_n[3]),
    .scan_en_thru   (engine_scan_en[3]),
    .test_mode_thru (engine_test_mode[3]),
    .fwd_w0         (engine_fwd_e0[2][37:0]),
    .scan_in        (engine_fwd_e0[2][43:38]),
    .fwd_w1         (engine_fwd_e1[2]),
    .fwd_w2         (engine_fwd_e2[2]),
    .fwd_w3         (44'd0),
    .fwd_e0         (engine_fwd_e0[3]),
    .fwd_e1         (engine_fwd_e1[3]),
    .fwd_e2         (engine_fwd_e2[3]),
    .ret_e0         (41'd0),
    .ret_e1         (41'd0),
    .ret_e2         (41'd0),
    .ret_w0         (engine_ret_w0[3]),
    .scan_out       (engine_scan_out[3]),
    .ret_w1         (engine_ret_w1[3]),
    .ret_w2         (engine_ret_w2[3]),
    .ret_w3         (engine_ret_w3[3])
  );

endmodule
