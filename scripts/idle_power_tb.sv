`timescale 1ns/1ps

module idle_power_tb;

  localparam int SCRIPT_DEPTH = 131072;
  localparam int EXPECT_DEPTH = 65536;
  localparam int OUT_BEATS = 576;
  localparam real HCLK_PERIOD = 20.0;
  localparam logic [63:0] UNREAD = 64'hEEEE_EEEE_EEEE_EEEE;
  localparam logic [11:0] STATUS = 12'h008;

  // ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic [31:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [30:0] scan_in;
  logic [30:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  wcc dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string mode;
  string case_dir;
  string dump_file;
  real period_ns;
  int settle_cycles;
  int window_cycles;
  int first_tile;
  int window_tiles;
  int cycle_limit;

  // case data
  logic [63:0] script_mem [0:SCRIPT_DEPTH-1];
  logic [63:0] expect_mem [0:EXPECT_DEPTH-1];
  int script_count;
  int expect_count;

  // counts
  int cycle;
  int errors;
  int mismatches;
  int beats_in;
  int beats_out;
  int tiles_out;
  int writes;
  logic [31:0] status;

  // window
  logic window_open;
  logic window_done;
  int window_start_cycle;
  int window_end_cycle;
  real window_start_ns;
  real window_end_ns;
  int window_beats_in;
  int window_beats_out;

  // stream position in the script
  int stream_position;
  int stream_end;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("error: %s", message);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #3.7;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("run limit of %0d cycles reached: beats in %0d, out %0d, tiles out %0d", cycle_limit, beats_in, beats_out, tiles_out));
      finish_run();
    end
  end

  // input stream, one beat a cycle while the script has beats
  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      beats_in++;
      if (window_open) window_beats_in++;
      stream_position++;
    end
    if (stream_position < stream_end) begin
      s_axis_tdata <= script_mem[stream_position][31:0];
      s_axis_tuser <= script_mem[stream_position][47:32];
      s_axis_tlast <= script_mem[stream_position][48];
      s_axis_tvalid <= 1'b1;
    end
    else s_axis_tvalid <= 1'b0;
  end

  // output beats against the model
  always @(posedge clk) begin
    logic [63:0] expected;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      expected = beats_out < expect_count ? expect_mem[beats_out] : UNREAD;
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != expected[48:0]) begin
        mismatches++;
        if (mismatches <= 8)
          $display("error: output beat %0d: expected %013h, got %013h", beats_out, expected[48:0], {m_axis_tlast, m_axis_tuser, m_axis_tdata});
      end
      beats_out++;
      if (window_open) window_beats_out++;
      if (m_axis_tlast) tiles_out++;

      // workload window, from the last beat of one tile to the last beat of a later one
      if (mode == "workload" && m_axis_tlast) begin
        if (!window_open && !window_done && tiles_out == first_tile + 1) open_window();
        else if (window_open && tiles_out == first_tile + 1 + window_tiles) close_window();
      end
    end
  end

  // ahb master, pins change on the falling edge of hclk
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            output logic error);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waited = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("AHB access to %03h never completed", address));
        finish_run();
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    @(posedge hclk);
  endtask

  task automatic script_write(input logic [63:0] command);
    logic [31:0] read_data;
    logic error;
    ahb_access(1'b1, command[43:32], command[31:0], read_data, error);
    writes++;
    if (error != command[56])
      fail($sformatf("write of %08h to %03h answered %s", command[31:0], command[43:32], error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_status();
    logic error;
    ahb_access(1'b0, STATUS, 32'h0, status, error);
    if (error) fail("STATUS read answered ERROR");
  endtask

  // case files
  task automatic load_case();
    for (int i = 0; i < SCRIPT_DEPTH; i++) script_mem[i] = UNREAD;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = UNREAD;
    $readmemh({case_dir, "/script.hex"}, script_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    script_count = -1;
    for (int i = 0; i < SCRIPT_DEPTH && script_count < 0; i++)
      if (script_mem[i][63:60] == 4'hF) script_count = i;
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_count < 0; i++)
      if (expect_mem[i][63:60] == 4'hF) expect_count = i;
    if (script_count < 0 || expect_count < 0) begin
      fail($sformatf("%s/script.hex or expect.hex missing or without its end line", case_dir));
      finish_run();
    end
    $display("case %s: %0d script commands, %0d expected beats", case_dir, script_count, expect_count);
  endtask

  // the script's writes and gaps, with each run of beats streamed back to back
  task automatic play(input logic writes_only);
    int index;
    index = 0;
    while (index < script_count) begin
      case (script_mem[index][63:60])
        4'h0: begin
          if (writes_only) return;
          stream_end = index;
          while (stream_end < script_count && script_mem[stream_end][63:60] == 4'h0) stream_end++;
          stream_position = index;
          index = stream_end;
          while (stream_position < stream_end) @(posedge clk);
        end
        4'h1: begin
          script_write(script_mem[index]);
          index++;
        end
        4'h2: begin
          while (beats_out < expect_count) @(posedge clk);
          index++;
        end
        4'h3: begin
          repeat (script_mem[index][31:0]) @(posedge clk);
          index++;
        end
        default: begin
          fail($sformatf("script line %0d: unknown command %016h", index + 1, script_mem[index]));
          finish_run();
        end
      endcase
    end
  endtask

  task automatic open_window();
    window_start_cycle = cycle;
    window_start_ns = $realtime;
    window_beats_in = 0;
    window_beats_out = 0;
    window_open = 1'b1;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
  endtask

  task automatic close_window();
    window_open = 1'b0;
    window_done = 1'b1;
    window_end_cycle = cycle;
    window_end_ns = $realtime;
    finish_run();
  endtask

  task automatic finish_run();
    $display("WINDOW mode %s start_ns %0.3f end_ns %0.3f cycles %0d beats_in %0d beats_out %0d", mode, window_start_ns,
             window_end_ns, window_end_cycle - window_start_cycle, window_beats_in, window_beats_out);
    $display("RUN beats_in %0d beats_out %0d tiles_out %0d writes %0d status %08h mismatches %0d errors %0d cycles %0d",
             beats_in, beats_out, tiles_out, writes, status, mismatches, errors, cycle);
    if (window_done && errors == 0 && mismatches == 0) $display("IDLE POWER BENCH PASS");
    else $display("IDLE POWER BENCH FAIL");
    $finish;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    mismatches = 0;
    beats_in = 0;
    beats_out = 0;
    tiles_out = 0;
    writes = 0;
    status = 32'h0;
    window_open = 1'b0;
    window_done = 1'b0;
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    window_beats_in = 0;
    window_beats_out = 0;
    stream_position = 0;
    stream_end = 0;

    mode = "workload";
    case_dir = "tests/cases/workload";
    dump_file = "activity.saif";
    settle_cycles = 1000;
    window_cycles = 4400;
    first_tile = 8;
    window_tiles = 4;
    cycle_limit = 200000;
    if ($value$plusargs("mode=%s", mode)) begin
    end
    if ($value$plusargs("case_dir=%s", case_dir)) begin
    end
    if ($value$plusargs("dump=%s", dump_file)) begin
    end
    if ($value$plusargs("settle_cycles=%d", settle_cycles)) begin
    end
    if ($value$plusargs("window_cycles=%d", window_cycles)) begin
    end
    if ($value$plusargs("first_tile=%d", first_tile)) begin
    end
    if ($value$plusargs("window_tiles=%d", window_tiles)) begin
    end
    if ($value$plusargs("cycle_limit=%d", cycle_limit)) begin
    end

    rst_n = 1'b1;
    hresetn = 1'b1;
    s_axis_tdata = 32'h0;
    s_axis_tuser = 16'h0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 31'h0;
    load_case();

    // both resets fall once, since the reset synchronizers clear on an edge
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge clk);
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    m_axis_tready = 1'b1;

    if (mode == "idle") begin
      play(1'b1);
      repeat (settle_cycles) @(posedge clk);
      read_status();
      if (status[0] != 1'b1 || status[7:4] != 4'h0)
        fail($sformatf("STATUS reads %08h before the idle window, expected idle with no engine holding a tile", status));
      repeat (200) @(posedge clk);
      open_window();
      repeat (window_cycles) @(posedge clk);
      close_window();
    end
    else if (mode == "workload") begin
      play(1'b0);
      fail($sformatf("the case ended before tile %0d left, so the workload window never closed", first_tile + window_tiles));
      finish_run();
    end
    else begin
      fail($sformatf("unknown mode %s", mode));
      finish_run();
    end
  end

endmodule
