`timescale 1ns/1ps

module wcc_tb;

  localparam int SCRIPT_DEPTH = 131072;
  localparam int EXPECT_DEPTH = 65536;
  localparam int TILE_BEATS = 1024;
  localparam int OUT_BEATS = 576;
  localparam int MAX_TILES = 256;
  localparam int MAX_SEGMENTS = 4096;
  localparam int STREAM_DEPTH = 16;
  localparam real HCLK_PERIOD = 20.0;
  localparam logic [63:0] UNREAD = 64'hEEEE_EEEE_EEEE_EEEE;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] WIDTH = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] RANGE_DROPS = 12'h010;
  localparam logic [11:0] SHORT_TILES = 12'h014;
  localparam logic [11:0] LONG_TILES = 12'h018;
  localparam logic [11:0] TABLE_REFUSED = 12'h01C;
  localparam logic [11:0] TILES_IN = 12'h020;
  localparam logic [11:0] TILES_OUT = 12'h024;
  localparam logic [11:0] QUAD_BASE = 12'h100;
  localparam logic [11:0] TABLE_BASE = 12'h400;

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

  // single slave, so the bus ready is the slave's own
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
  string test_name;
  string case_name;
  string run_name;
  int seed;
  real period_ns;
  real clk_half;

  // results
  int errors;
  int mismatches;
  int protocol_errors;
  int notes;
  int cycle;
  int cycle_limit;
  int last_progress;
  logic checks_on;

  // case data
  logic [63:0] script_mem [0:SCRIPT_DEPTH-1];
  logic [63:0] expect_mem [0:EXPECT_DEPTH-1];
  int script_count;
  int expect_count;
  int last_write_index;
  string loaded_case;

  // output checker state
  int out_index;
  int tiles_out;
  real tile_end_ns [0:MAX_TILES-1];
  int max_abs_diff;
  int last_mismatch_tile;
  int mismatch_tiles;
  logic probe_on;
  longint probe_energy;
  int probe_beats;

  // player state
  logic abort_play;
  logic cut_source;
  logic cut_first_pending;
  int unchecked_beats;
  logic [15:0] unchecked_tuser;
  logic play_done;
  int play_index;
  int beats_in;
  int packet_beat;
  logic packet_dropped;
  int dispatched;
  int range_drops;
  int short_tiles;
  int long_tiles;
  int table_refused;
  logic length_ambiguous;
  logic [5:0] width_mirror;
  logic [31:0] quad_mirror [0:29];
  logic commit_pending;
  int segment;
  int tile_segment [0:MAX_TILES-1];
  int segment_first_tile [0:MAX_SEGMENTS-1];
  logic pad_armed;
  real pad_from_ns;
  int pad_cycles;
  int pad_taken;
  localparam int INPUT_REGISTER_BEATS = 2;

  // stream driver
  logic [63:0] stream_fifo [0:STREAM_DEPTH-1];
  int stream_pushed;
  int stream_popped;
  logic stream_staged;
  logic stream_busy;
  int stream_gap;
  logic [63:0] stream_beat;
  logic next_is_first;

  // stimulus options
  int in_gap_mode;
  int in_gap_percent;
  logic idle_between_tiles;
  int idle_gap_cycles;
  logic overlap_table_write;
  logic skip_table_writes;
  int out_mode;
  int out_ready_percent;
  int out_hold;
  logic [31:0] in_random;
  logic [31:0] out_random;

  // ahb master state
  logic ahb_busy;
  logic trace_ahb;
  int ahb_state;
  logic ahb_cmd_valid;
  logic ahb_cmd_done;
  logic ahb_cmd_select;
  logic ahb_cmd_write;
  logic [11:0] ahb_cmd_addr;
  logic [31:0] ahb_cmd_data;
  logic [2:0] ahb_cmd_size;
  logic [1:0] ahb_cmd_trans;
  logic [31:0] ahb_cmd_rdata;
  logic ahb_cmd_error;
  logic ahb_cmd_aborted;
  logic ahb_in_data;
  int ahb_data_edges;
  int waits_of_last;
  real ahb_addr_end_ns;
  real addr_end_of_last;
  int ahb_accesses;
  logic overlap_request;
  logic overlap_done;
  logic [11:0] overlap_addr;
  logic [31:0] overlap_data;

  // protocol monitor state
  logic rst_n_seen;
  logic m_hold;
  logic [48:0] m_hold_beat;
  logic ahb_data_phase;
  logic ahb_error_first;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 200) $display("error: %s: %s", run_name, message);
    if (errors == 200) $display("error: %s: further errors are counted only", run_name);
  endfunction

  function automatic void note(input string message);
    notes++;
    $display("note: %s: %s", run_name, message);
  endfunction

  function automatic string choose(input logic condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic logic [11:0] quad_address(input int i, input int j);
    return QUAD_BASE + 12'(4 * (6 * i + j));
  endfunction

  function automatic string pixel_text(input logic [31:0] data);
    return $sformatf("%08h (I %0d Q %0d)", data, $signed(data[15:0]), $signed(data[31:16]));
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_half = period_ns / 2.0;
    forever begin
      #(clk_half);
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

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run limit of %0d cycles reached (script command %0d of %0d, beats in %0d, out %0d of %0d)",
                     cycle_limit, play_index, script_count, beats_in, out_index, expect_count));
      finish_bench();
    end
    if (checks_on && cycle - last_progress > 60000) begin
      fail($sformatf("watchdog: no stream beat and no AHB answer for 60000 cycles (script command %0d of %0d, beats in %0d, out %0d of %0d, s_axis_tvalid %0b tready %0b, m_axis_tvalid %0b tready %0b)",
                     play_index, script_count, beats_in, out_index, expect_count, s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready));
      finish_bench();
    end
  end

  // output checker
  always @(posedge clk) begin
    logic [63:0] expected;
    int tile;
    int position;
    int difference;
    if (checks_on && rst_n && m_axis_tvalid && m_axis_tready) begin
      last_progress = cycle;
      if (probe_on) begin
        difference = $signed(m_axis_tdata[15:0]);
        probe_energy += longint'(difference < 0 ? -difference : difference);
        difference = $signed(m_axis_tdata[31:16]);
        probe_energy += longint'(difference < 0 ? -difference : difference);
        probe_beats++;
      end
      else if (out_index >= expect_count + unchecked_beats) begin
        mismatches++;
        if (out_index - expect_count - unchecked_beats < 8)
          $display("error: %s: extra output beat %0d (expected %0d beats): data %s tuser %04h tlast %0b",
                   run_name, out_index, expect_count + unchecked_beats, pixel_text(m_axis_tdata), m_axis_tuser, m_axis_tlast);
      end
      else if (out_index < unchecked_beats) begin
        if (m_axis_tuser != unchecked_tuser || m_axis_tlast != (out_index == unchecked_beats - 1)) begin
          mismatches++;
          if (mismatches <= 8)
            $display("error: %s: beat %0d of the tile cut by the core reset: expected tuser %04h tlast %0b, got tuser %04h tlast %0b",
                     run_name, out_index, unchecked_tuser, out_index == unchecked_beats - 1, m_axis_tuser, m_axis_tlast);
        end
      end
      else begin
        expected = expect_mem[out_index - unchecked_beats];
        if (m_axis_tdata != expected[31:0] || m_axis_tuser != expected[47:32] || m_axis_tlast != expected[48]) begin
          mismatches++;
          tile = out_index / OUT_BEATS;
          position = out_index % OUT_BEATS;
          difference = $signed(m_axis_tdata[15:0]) - $signed(expected[15:0]);
          if (difference < 0) difference = -difference;
          if (difference > max_abs_diff) max_abs_diff = difference;
          difference = $signed(m_axis_tdata[31:16]) - $signed(expected[31:16]);
          if (difference < 0) difference = -difference;
          if (difference > max_abs_diff) max_abs_diff = difference;
          if (tile != last_mismatch_tile) mismatch_tiles++;
          if (mismatches <= 8 || (tile != last_mismatch_tile && mismatch_tiles <= 24))
            $display("error: %s: case %s beat %0d (tile %0d, y %0d, x %0d): expected data %s tuser %04h tlast %0b, got data %s tuser %04h tlast %0b",
                     run_name, loaded_case, out_index, tile, position / 24, position % 24, pixel_text(expected[31:0]), expected[47:32],
                     expected[48], pixel_text(m_axis_tdata), m_axis_tuser, m_axis_tlast);
          last_mismatch_tile = tile;
        end
      end
      if (m_axis_tlast) begin
        if (tiles_out < MAX_TILES) tile_end_ns[tiles_out] = $realtime;
        tiles_out++;
      end
      out_index++;
    end
  end

  // output ready
  always @(posedge clk) begin
    out_random = next_random(out_random);
    if (out_hold > 0) begin
      out_hold = out_hold - 1;
      m_axis_tready <= 1'b0;
    end
    else if (out_mode == 1) m_axis_tready <= (out_random % 100) < out_ready_percent;
    else m_axis_tready <= 1'b1;
  end

  // stream protocol
  always @(posedge clk) begin
    if (checks_on) begin
      if (rst_n && rst_n_seen && m_hold) begin
        if (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != m_hold_beat) begin
          protocol_errors++;
          fail($sformatf("m_axis beat %0d changed or withdrawn before it was taken: held %013h, now tvalid %0b beat %013h",
                         out_index, m_hold_beat, m_axis_tvalid, {m_axis_tlast, m_axis_tuser, m_axis_tdata}));
        end
      end
      if (!rst_n && !rst_n_seen && (s_axis_tready || m_axis_tvalid)) begin
        protocol_errors++;
        fail($sformatf("during core reset s_axis_tready %0b m_axis_tvalid %0b", s_axis_tready, m_axis_tvalid));
      end
      // the input register may take two more beats while the tile is padded, then must close;
      // a beat taken in this cycle is counted where it is accounted
      if (rst_n && pad_armed && s_axis_tready && !s_axis_tvalid && pad_taken >= INPUT_REGISTER_BEATS
          && ($realtime - pad_from_ns) / period_ns < real'(pad_cycles) - 0.5) begin
        protocol_errors++;
        fail($sformatf("s_axis_tready high %0.0f cycles after a short packet's TLAST, with %0d beats taken, but padding it takes %0d cycles",
                       ($realtime - pad_from_ns) / period_ns, pad_taken, pad_cycles));
      end
      if (rst_n && rst_n_seen && $isunknown({s_axis_tready, m_axis_tvalid})) begin
        protocol_errors++;
        fail("unknown value on s_axis_tready or m_axis_tvalid");
      end
      if (rst_n && rst_n_seen && m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
        protocol_errors++;
        fail("unknown value on an m_axis beat");
      end
    end
    m_hold = rst_n && m_axis_tvalid && !m_axis_tready;
    m_hold_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    rst_n_seen = rst_n;
  end

  // ahb protocol
  always @(posedge hclk) begin
    if (checks_on) begin
      if (!hresetn) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          protocol_errors++;
          fail($sformatf("during fabric reset hreadyout %0b hresp %0b", ahb_hreadyout, ahb_hresp));
        end
      end
      else begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
          protocol_errors++;
          fail("unknown value on hreadyout or hresp");
        end
        if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) begin
          protocol_errors++;
          fail($sformatf("ERROR response not completed in its second cycle: hresp %0b hreadyout %0b", ahb_hresp, ahb_hreadyout));
        end
        if (!ahb_error_first && ahb_hresp && ahb_hreadyout) begin
          protocol_errors++;
          fail("ERROR response without its first cycle (hreadyout low)");
        end
        if (!ahb_data_phase && (!ahb_hreadyout || ahb_hresp)) begin
          protocol_errors++;
          fail($sformatf("no transfer in data phase but hreadyout %0b hresp %0b", ahb_hreadyout, ahb_hresp));
        end
        if (ahb_data_phase && ahb_hreadyout && !ahb_hresp && $isunknown(ahb_hrdata)) begin
          protocol_errors++;
          fail("unknown value on hrdata");
        end
      end
    end
    if (!hresetn) begin
      ahb_data_phase = 1'b0;
      ahb_error_first = 1'b0;
    end
    else begin
      ahb_error_first = ahb_hresp && !ahb_hreadyout;
      if (ahb_hreadyout) ahb_data_phase = ahb_hsel && ahb_htrans[1];
    end
  end

  // ahb master
  task automatic ahb_acquire();
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  // ahb pins change on the falling edge of hclk, because verilator runs a nonblocking
  // assignment of an initial process as a blocking one and the design would see it early
  always @(negedge hclk) begin
    if (ahb_state != 0 && !hresetn) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_in_data = 1'b0;
      ahb_cmd_aborted = 1'b1;
      ahb_state = 0;
      ahb_cmd_done = 1'b1;
    end
    else begin
      case (ahb_state)
        0: if (ahb_cmd_valid && !ahb_cmd_done) begin
          ahb_hsel = ahb_cmd_select;
          ahb_htrans = ahb_cmd_trans;
          ahb_haddr = ahb_cmd_addr;
          ahb_hwrite = ahb_cmd_write;
          ahb_hsize = ahb_cmd_size;
          ahb_state = ahb_hreadyout ? 2 : 1;
        end
        1: if (ahb_hreadyout) ahb_state = 2;
        2: begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwdata = ahb_cmd_write ? ahb_cmd_data : ~ahb_cmd_data;
          if (ahb_cmd_select && ahb_cmd_trans[1]) begin
            ahb_in_data = 1'b1;
            ahb_data_edges = 0;
            ahb_addr_end_ns = $realtime - HCLK_PERIOD / 2.0;
            ahb_state = 3;
          end
          else begin
            ahb_state = 0;
            ahb_cmd_done = 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (ahb_state == 3) begin
        if (ahb_hreadyout) begin
          ahb_cmd_rdata = ahb_hrdata;
          ahb_cmd_error = ahb_hresp;
          ahb_in_data = 1'b0;
          ahb_state = 0;
          ahb_cmd_done = 1'b1;
          last_progress = cycle;
        end
        else begin
          ahb_data_edges++;
          if (ahb_data_edges > 1000) begin
            fail($sformatf("AHB access to %03h never completed", ahb_cmd_addr));
            ahb_hsel = 1'b0;
            ahb_in_data = 1'b0;
            ahb_cmd_aborted = 1'b1;
            ahb_state = 0;
            ahb_cmd_done = 1'b1;
          end
        end
      end
    end
  end

  task automatic ahb_transfer(input logic select, input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input logic [1:0] trans, output logic [31:0] read_data, output logic error,
                              output logic aborted);
    ahb_cmd_select = select;
    ahb_cmd_write = write;
    ahb_cmd_addr = address;
    ahb_cmd_data = data;
    ahb_cmd_size = size;
    ahb_cmd_trans = trans;
    ahb_cmd_rdata = 32'h0;
    ahb_cmd_error = 1'b0;
    ahb_cmd_aborted = 1'b0;
    ahb_cmd_done = 1'b0;
    ahb_addr_end_ns = -1.0;
    ahb_cmd_valid = 1'b1;
    wait (ahb_cmd_done);
    addr_end_of_last = ahb_addr_end_ns;
    ahb_cmd_valid = 1'b0;
    read_data = ahb_cmd_rdata;
    error = ahb_cmd_error;
    waits_of_last = ahb_data_edges;
    aborted = ahb_cmd_aborted;
    ahb_accesses++;
    if (trace_ahb)
      $display("ahb %0.1f ns: %s %03h wdata %08h hsize %0d htrans %0d: %s rdata %08h after %0d wait cycles", $realtime,
               choose(write, "write", "read"), address, data, size, trans,
               choose(aborted, "abandoned", choose(error, "ERROR", "OKAY")), read_data, ahb_data_edges);
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                            input logic [1:0] trans, output logic [31:0] read_data, output logic error, output logic aborted);
    ahb_transfer(1'b1, write, address, data, size, trans, read_data, error, aborted);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error, input string what);
    logic [31:0] read_data;
    logic error;
    logic aborted;
    ahb_access(1'b1, address, data, 3'd2, 2'b10, read_data, error, aborted);
    if (aborted) fail($sformatf("%s: write of %08h to %03h abandoned", what, data, address));
    else if (error != expect_error) fail($sformatf("%s: write of %08h to %03h answered %s, expected %s", what, data, address,
                                                   choose(error, "ERROR", "OKAY"), choose(expect_error, "ERROR", "OKAY")));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input string what);
    logic error;
    logic aborted;
    ahb_access(1'b0, address, 32'h0, 3'd2, 2'b10, data, error, aborted);
    if (aborted || error) fail($sformatf("%s: read of %03h answered %s", what, address, choose(aborted, "nothing", "ERROR")));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data, what);
    if ((data & mask) != (value & mask)) fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, value, mask));
  endtask

  task automatic reg_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    logic error;
    logic aborted;
    ahb_access(write, address, 32'hDEAD_0000 | 32'(address), size, 2'b10, data, error, aborted);
    if (aborted || !error) fail($sformatf("%s: %s of %03h with hsize %0d answered OKAY, expected ERROR", what, choose(write, "write", "read"), address, size));
  endtask

  // a write that the player starts and leaves running while it offers the next beat
  initial begin
    overlap_request = 1'b0;
    overlap_done = 1'b0;
    forever begin
      @(posedge hclk);
      if (overlap_request) begin
        overlap_request = 1'b0;
        reg_write(overlap_addr, overlap_data, 1'b0, "table write overlapping an input beat");
        ahb_release();
        overlap_done = 1'b1;
      end
    end
  end

  // case files
  task automatic load_case(input string name);
    string path;
    for (int i = 0; i < SCRIPT_DEPTH; i++) script_mem[i] = UNREAD;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = UNREAD;
    path = {"tests/cases/", name, "/script.hex"};
    $readmemh(path, script_mem);
    path = {"tests/cases/", name, "/expect.hex"};
    $readmemh(path, expect_mem);
    script_count = -1;
    last_write_index = -1;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      if (script_mem[i][63:60] == 4'hF) begin
        script_count = i;
        break;
      end
      if (script_mem[i] == UNREAD) break;
      if (script_mem[i][63:60] == 4'h1) last_write_index = i;
      if (script_mem[i][63:60] > 4'h3) begin
        fail($sformatf("case %s: script entry %0d has unknown command %016h", name, i + 1, script_mem[i]));
        finish_bench();
      end
    end
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_mem[i][63:60] == 4'hF) begin
        expect_count = i;
        break;
      end
      if (expect_mem[i] == UNREAD) break;
      if (expect_mem[i][63:60] != 4'h0) begin
        fail($sformatf("case %s: expect entry %0d is not a beat: %016h", name, i + 1, expect_mem[i]));
        finish_bench();
      end
    end
    if (script_count < 0 || expect_count < 0) begin
      fail($sformatf("case %s: tests/cases/%s/script.hex or expect.hex missing or without its end line", name, name));
      finish_bench();
    end
    loaded_case = name;
    $display("case %s: %0d script commands, %0d expected beats", name, script_count, expect_count);
  endtask

  // fresh accounting after a core reset
  task automatic restart_accounting();
    out_index = 0;
    tiles_out = 0;
    play_index = 0;
    beats_in = 0;
    packet_beat = 0;
    packet_dropped = 1'b0;
    dispatched = 0;
    range_drops = 0;
    short_tiles = 0;
    long_tiles = 0;
    table_refused = 0;
    length_ambiguous = 1'b0;
    width_mirror = 6'd40;
    for (int i = 0; i < 30; i++) quad_mirror[i] = 32'h0;
    commit_pending = 1'b0;
    segment = 0;
    segment_first_tile[0] = 0;
    pad_armed = 1'b0;
    play_done = 1'b0;
    next_is_first = 1'b1;
    cut_first_pending = 1'b0;
    unchecked_beats = 0;
    unchecked_tuser = 16'h0;
  endtask

  // input beats
  task automatic account_beat(input logic [63:0] command);
    real elapsed;
    if (pad_armed) begin
      elapsed = ($realtime - pad_from_ns) / period_ns;
      if (elapsed < real'(pad_cycles) - 0.5) begin
        pad_taken++;
        if (pad_taken > INPUT_REGISTER_BEATS)
          fail($sformatf("beat %0d taken %0.0f cycles after a short packet's TLAST, the %0d taken during padding of %0d cycles", beats_in, elapsed, pad_taken, pad_cycles));
      end else begin
        pad_armed = 1'b0;
      end
    end
    if (packet_beat == 0) begin
      commit_pending = 1'b0;
      packet_dropped = command[37:32] >= width_mirror;
      if (cut_first_pending) begin
        cut_first_pending = 1'b0;
        if (!packet_dropped) begin
          unchecked_beats = OUT_BEATS;
          unchecked_tuser = command[47:32];
        end
      end
      if (packet_dropped) range_drops++;
      else begin
        if (dispatched < MAX_TILES) tile_segment[dispatched] = segment;
        dispatched++;
      end
    end
    packet_beat++;
    beats_in++;
    last_progress = cycle;
    if (command[48]) begin
      if (packet_dropped) begin
        if (packet_beat != TILE_BEATS) length_ambiguous = 1'b1;
      end
      else if (packet_beat < TILE_BEATS) begin
        short_tiles++;
        pad_armed = 1'b1;
        pad_taken = 0;
        pad_from_ns = $realtime;
        pad_cycles = TILE_BEATS - packet_beat;
      end
      else if (packet_beat > TILE_BEATS) long_tiles++;
      packet_beat = 0;
    end
  endtask

  // the player only queues beats, and this block drives the pins with true nonblocking assignments
  always @(posedge clk) begin
    if (stream_busy && s_axis_tvalid && s_axis_tready && rst_n) begin
      account_beat(stream_beat);
      stream_busy = 1'b0;
    end
    if (abort_play) begin
      stream_popped = stream_pushed;
      stream_staged = 1'b0;
      stream_busy = 1'b0;
      stream_gap = 0;
      s_axis_tvalid <= 1'b0;
    end
    else if (!stream_busy) begin
      if (!stream_staged && stream_pushed != stream_popped) begin
        stream_beat = stream_fifo[stream_popped % STREAM_DEPTH];
        stream_popped++;
        stream_staged = 1'b1;
        if (in_gap_mode == 1) begin
          in_random = next_random(in_random);
          if ((in_random % 100) < in_gap_percent) stream_gap = 1 + (in_random >> 8) % 6;
          if ((in_random >> 20) % 1000 == 0) stream_gap = 50 + (in_random >> 10) % 400;
        end
      end
      if (stream_staged && stream_gap == 0) begin
        s_axis_tdata <= stream_beat[31:0];
        s_axis_tuser <= stream_beat[47:32];
        s_axis_tlast <= stream_beat[48];
        s_axis_tvalid <= 1'b1;
        stream_staged = 1'b0;
        stream_busy = 1'b1;
      end
      else begin
        s_axis_tvalid <= 1'b0;
        if (stream_gap > 0) stream_gap--;
      end
    end
  end

  task automatic stream_drain();
    while (!abort_play && (stream_pushed != stream_popped || stream_staged || stream_busy)) @(posedge clk);
  endtask

  task automatic send_beat(input logic [63:0] command);
    if (idle_between_tiles && next_is_first && beats_in > 0) begin
      stream_drain();
      wait_drain();
      repeat (idle_gap_cycles) @(posedge clk);
      new_segment();
    end
    while (!abort_play && stream_pushed - stream_popped >= STREAM_DEPTH - 1) @(posedge clk);
    if (abort_play) return;
    stream_fifo[stream_pushed % STREAM_DEPTH] = command;
    stream_pushed++;
    next_is_first = command[48];
  endtask

  task automatic new_segment();
    segment++;
    if (segment < MAX_SEGMENTS) segment_first_tile[segment] = dispatched;
  endtask

  task automatic wait_drain();
    logic [31:0] status;
    int polls;
    int waited;
    waited = 0;
    while (!abort_play && out_index < OUT_BEATS * dispatched) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("waiting for output: %0d of %0d beats after 200000 cycles", out_index, OUT_BEATS * dispatched));
        finish_bench();
      end
    end
    polls = 0;
    status = 32'h0;
    while (!abort_play && !status[0]) begin
      ahb_acquire();
      reg_read(STATUS, status, "idle poll");
      ahb_release();
      polls++;
      if (polls > 400) begin
        fail($sformatf("STATUS never reads idle after the output drained (last %08h)", status));
        finish_bench();
      end
      if (!status[0]) repeat (16) @(posedge clk);
    end
  endtask

  task automatic script_write(input int index);
    logic [63:0] command;
    logic [11:0] address;
    logic [31:0] data;
    logic expect_error;
    logic [31:0] read_data;
    logic error;
    logic aborted;
    command = script_mem[index];
    address = command[43:32];
    data = command[31:0];
    expect_error = command[56];
    ahb_acquire();
    if (overlap_table_write && address >= TABLE_BASE && !expect_error && index + 1 < script_count && script_mem[index + 1][63:60] == 4'h0
        && packet_beat == 0) begin
      overlap_addr = address;
      overlap_data = data;
      overlap_done = 1'b0;
      overlap_request = 1'b1;
      while (!overlap_done && !(ahb_in_data && ahb_data_edges >= 5)) @(posedge hclk);
      $display("table: next input beat offered while the write to %03h is %s", address, choose(overlap_done, "already answered", "waiting"));
      return;
    end
    ahb_access(1'b1, address, data, 3'd2, 2'b10, read_data, error, aborted);
    ahb_release();
    if (aborted) fail($sformatf("script entry %0d: write of %08h to %03h abandoned", index + 1, data, address));
    else if (error != expect_error)
      fail($sformatf("script entry %0d: write of %08h to %03h answered %s, expected %s", index + 1, data, address,
                     choose(error, "ERROR", "OKAY"), choose(expect_error, "ERROR", "OKAY")));
    if (!aborted && !error) begin
      if (address == WIDTH) width_mirror = data[5:0];
      if (address == CTRL && data[0]) commit_pending = 1'b1;
      if (address >= QUAD_BASE && address < QUAD_BASE + 12'd120) quad_mirror[(address - QUAD_BASE) / 4] = data;
    end
    if (!aborted && error && address >= TABLE_BASE) table_refused++;
  endtask

  // a cut source ends the script with the TLAST of the packet in flight
  task automatic play();
    logic [63:0] command;
    logic cut_done;
    play_done = 1'b0;
    cut_done = 1'b0;
    for (int i = 0; i < script_count && !abort_play && !cut_done; i++) begin
      command = script_mem[i];
      play_index = i;
      if (command[63:60] != 4'h0) stream_drain();
      case (command[63:60])
        4'h0: begin
          send_beat(command);
          cut_done = cut_source && command[48];
        end
        4'h1: begin
          if (!(skip_table_writes && command[43:32] >= TABLE_BASE)) begin
            script_write(i);
            new_segment();
          end
        end
        4'h2: begin
          wait_drain();
          new_segment();
        end
        4'h3: begin
          repeat (command[31:0]) @(posedge clk);
          new_segment();
        end
        default: fail($sformatf("script entry %0d: unknown command %016h", i + 1, command));
      endcase
    end
    stream_drain();
    if (!abort_play && !cut_done) begin
      play_index = script_count;
      play_done = 1'b1;
    end
  endtask

  // end of a case: all output, nothing extra, counters and status
  task automatic finish_case(input logic check_counters);
    int waited;
    logic [31:0] status;
    int stalled;
    int last_out;
    stalled = 0;
    last_out = out_index;
    while (out_index < expect_count + unchecked_beats) begin
      @(posedge clk);
      if (out_index != last_out) begin
        last_out = out_index;
        stalled = 0;
      end
      else stalled++;
      if (stalled > 40000) begin
        fail($sformatf("output stopped at beat %0d of %0d (tile %0d)", out_index, expect_count + unchecked_beats, out_index / OUT_BEATS));
        return;
      end
    end
    repeat (300) @(posedge clk);
    if (OUT_BEATS * dispatched != expect_count + unchecked_beats)
      fail($sformatf("case %s: the script dispatches %0d tiles (%0d beats), but expect.hex holds %0d beats and %0d are unchecked",
                     loaded_case, dispatched, OUT_BEATS * dispatched, expect_count, unchecked_beats));
    if (!check_counters) return;
    ahb_acquire();
    waited = 0;
    status = 32'h0;
    while (!status[0] && waited < 100) begin
      reg_read(STATUS, status, "final status");
      waited++;
    end
    if ((status & 32'hF7) != {24'h0, 4'h0, 1'b0, 1'b0, commit_pending, 1'b1})
      fail($sformatf("STATUS reads %08h at the end, expected idle, no packet open, no engine busy, commit pending %0b", status, commit_pending));
    reg_expect(CTRL, {31'h0, commit_pending}, 32'h1, "final CTRL");
    reg_expect(RANGE_DROPS, range_drops, 32'hFFFF, "RANGE_DROPS");
    if (!length_ambiguous) begin
      reg_expect(SHORT_TILES, short_tiles, 32'hFFFF, "SHORT_TILES");
      reg_expect(LONG_TILES, long_tiles, 32'hFFFF, "LONG_TILES");
    end
    else note("a range-dropped packet had a malformed length, so SHORT_TILES and LONG_TILES are not checked");
    reg_expect(TABLE_REFUSED, table_refused, 32'hFFFF, "TABLE_REFUSED");
    reg_expect(TILES_IN, dispatched, 32'hFFFF, "TILES_IN");
    reg_expect(TILES_OUT, dispatched, 32'hFFFF, "TILES_OUT");
    reg_expect(WIDTH, width_mirror, 32'h3F, "final WIDTH");
    ahb_release();
  endtask

  task automatic summary(input string what);
    $display("SUMMARY %s case %s: beats in %0d, out %0d of %0d, tiles %0d, mismatches %0d, protocol errors %0d, errors %0d, AHB accesses %0d, cycles %0d",
             what, loaded_case, beats_in, out_index, expect_count + unchecked_beats, tiles_out, mismatches, protocol_errors, errors, ahb_accesses, cycle);
  endtask

  task automatic finish_bench();
    if (mismatches > 0) $display("mismatches %0d in %0d tiles, largest I or Q difference %0d", mismatches, mismatch_tiles, max_abs_diff);
    $display("RESULT %s: %0d errors, %0d mismatches, %0d protocol errors, %0d notes, %0d cycles", run_name, errors, mismatches,
             protocol_errors, notes, cycle);
    if (errors == 0 && mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // resets
  task automatic reset_both();
    // each reset falls once, whatever the power-up state of the bench's own signals, since the
    // design's reset synchronizers clear on an edge in simulation
    rst_n = 1'b1;
    hresetn = 1'b1;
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
    last_progress = cycle;
    checks_on = 1'b1;
  endtask

  // called a few ns after a rising edge. The bridge leaves reset at the second hclk edge after
  // hresetn rises, so release_edges of 2 puts the next address phase in the first cycle after
  // the reset ends, and 1 puts it one cycle too early to be taken.
  task automatic fabric_pulse(input int edges, input int release_edges);
    hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #5.0;
    hresetn = 1'b1;
    repeat (release_edges) @(posedge hclk);
    #1.0;
  endtask

  // waits in the player's own terms
  task automatic wait_traffic(input int min_beats_in, input int min_out, input int min_packet_beat);
    while (!(play_index > last_write_index && beats_in >= min_beats_in && out_index >= min_out
             && packet_beat >= min_packet_beat && packet_beat < TILE_BEATS - 100) && !play_done)
      @(posedge clk);
    if (play_done) fail($sformatf("the case ended before the traffic point (beats %0d, out %0d)", min_beats_in, min_out));
  endtask

  // core reset while an AHB write waits, then an access in the first cycle after. A kept source
  // goes on offering the packet in flight, whose rest the block must take as a short packet.
  task automatic core_reset_during_access(input int offset, input int hold, input string next_case, input logic keep_source);
    logic [31:0] read_data;
    logic error;
    logic aborted;
    logic waiting;
    logic finished;
    int waited;
    real released_ns;
    real data_edge_ns;
    real asserted_ns;
    logic inside_error;
    logic inside_aborted;
    logic first_error;
    logic [31:0] first_value;
    int start;
    ahb_acquire();
    waiting = 1'b0;
    finished = 1'b0;
    fork
      begin
        ahb_access(1'b1, quad_address(4, 5), 32'h5A5A_0000 + 32'(offset), 3'd2, 2'b10, read_data, error, aborted);
        waited = waits_of_last;
        finished = 1'b1;
      end
      begin
        while (!ahb_in_data) @(posedge hclk);
        data_edge_ns = $realtime;
        repeat (offset) @(posedge hclk);
        #5.0;
        waiting = ahb_in_data && !ahb_hreadyout;
        if (keep_source) cut_source = 1'b1;
        else abort_play = 1'b1;
        rst_n = 1'b0;
        asserted_ns = $realtime;
        $display("core reset at %0.1f ns with an AHB write %s, %0d beats in, %0d beats out, %0d beats of the packet in flight taken, source %s",
                 $realtime, choose(waiting, "waiting", "already answered"), beats_in, out_index, packet_beat,
                 choose(keep_source, "kept running", "restarted"));
        start = cycle;
        if (!keep_source) load_case(next_case);
        restart_accounting();
        cut_first_pending = keep_source;
        if (hold > 30) begin
          while (!finished) @(posedge hclk);
          ahb_access(1'b1, quad_address(1, 1), 32'h1111_0000 + 32'(offset), 3'd2, 2'b10, read_data, inside_error, inside_aborted);
          if (rst_n) fail("the access started inside the core reset outlasted it; make the reset longer");
          else if (inside_aborted || !inside_error) fail("an access started while the core was in reset answered OKAY, expected ERROR");
        end
        while (cycle - start < hold) @(posedge clk);
        @(posedge hclk);
        #2.0;
        rst_n = 1'b1;
        released_ns = $realtime;
      end
    join
    // a waiting write may end OKAY only if the core answered it before the bridge saw the reset.
    // Its data cross a two-flop synchronizer, so a reset within one clk period of the data edge
    // leaves the core no time to answer, and a reset over three hclk cycles is seen while it waits.
    if (aborted) fail("the write waiting at the core reset was abandoned");
    else if (waiting && !error && asserted_ns - data_edge_ns < period_ns && released_ns - asserted_ns > 3.0 * HCLK_PERIOD)
      fail($sformatf("the write waiting at the core reset (asserted %0.1f ns after its data were sampled) ended OKAY after %0d wait cycles, expected ERROR",
                     asserted_ns - data_edge_ns, waited));
    else if (!waiting) note("the write had been answered before the core reset, so its ERROR is not checked");

    // first access after the core reset, performed or refused as a whole
    if ($realtime - released_ns > HCLK_PERIOD / 2.0)
      note($sformatf("the waiting write ended %0.1f ns after the core reset, so the next access starts then", $realtime - released_ns));
    first_value = 32'hC0DE_0000 + 32'(offset);
    ahb_access(1'b1, quad_address(0, 1), first_value, 3'd2, 2'b10, read_data, first_error, aborted);
    if (aborted) fail("the first access after the core reset was abandoned");
    repeat (12) @(posedge hclk);
    reg_expect(quad_address(0, 1), first_error ? 32'h0 : first_value, 32'hFFFF_FFFF,
               choose(first_error, "first write after core reset answered ERROR, so no effect", "first write after core reset answered OKAY, so performed"));
    reg_expect(quad_address(4, 5), 32'h0, 32'hFFFF_FFFF,
               $sformatf("write waiting at the core reset, answered %s, leaves the reset value", choose(error, "ERROR", "OKAY")));
    if (hold > 30) reg_expect(quad_address(1, 1), 32'h0, 32'hFFFF_FFFF, "write started inside the core reset is not performed");
    reg_expect(WIDTH, 32'd40, 32'h3F, "WIDTH after core reset");
    reg_expect(TILES_IN, dispatched, 32'hFFFF, "TILES_IN after core reset");
    reg_write(quad_address(0, 1), 32'h0, 1'b0, "restore QUAD_0_1");
    $display("core reset: waiting write %s, first write after it %s", choose(error, "ERROR", "OKAY"), choose(first_error, "ERROR (no effect)", "OKAY (performed)"));
    ahb_release();
  endtask

  // fabric resets while tiles flow
  task automatic fabric_reset_sequence();
    logic [31:0] read_data;
    logic error;
    logic aborted;
    logic [31:0] mirror [0:5];
    logic [31:0] value;
    logic [31:0] old_value;
    int performed;
    int swept_performed;
    real reset_ns;
    real edge_ns;
    performed = 0;
    swept_performed = 0;
    ahb_acquire();
    reg_write(quad_address(2, 0), 32'h2000_0001, 1'b0, "fabric reset setup");
    reg_write(quad_address(2, 1), 32'h2100_0002, 1'b0, "fabric reset setup");
    for (int j = 0; j < 6; j++) begin
      reg_read(quad_address(3, j), mirror[j], "fabric reset setup");
    end

    // long fabric reset during a read
    fork
      ahb_access(1'b0, quad_address(2, 0), 32'h0, 3'd2, 2'b10, read_data, error, aborted);
      begin
        while (!ahb_in_data) @(posedge hclk);
        repeat (2) @(posedge hclk);
        #5.0;
        if (!ahb_in_data) note("the read had been answered before the fabric reset");
        fabric_pulse(5, 2);
      end
    join
    ahb_access(1'b1, quad_address(2, 2), 32'h2200_0003, 3'd2, 2'b10, read_data, error, aborted);
    if (aborted || error) fail("first access after a 5-cycle fabric reset was not performed (ERROR or abandoned)");
    reg_expect(quad_address(2, 2), 32'h2200_0003, 32'hFFFF_FFFF,
               $sformatf("first write after a 5-cycle fabric reset, answered OKAY after %0d wait cycles", waits_of_last));

    // one-cycle fabric resets at every point of a waiting access
    for (int k = 1; k <= 8; k++) begin
      value = 32'h3000_0000 | (32'(k) << 8);
      fork
        if (k % 2 == 1) ahb_access(1'b1, quad_address(3, k % 6), value, 3'd2, 2'b10, read_data, error, aborted);
        else ahb_access(1'b0, quad_address(2, 0), 32'h0, 3'd2, 2'b10, read_data, error, aborted);
        begin
          while (!ahb_in_data) @(posedge hclk);
          repeat (k - 1) @(posedge hclk);
          #5.0;
          fabric_pulse(1, 2);
        end
      join
      if (!aborted) note($sformatf("access %0d had been answered before its one-cycle fabric reset", k));
      if (k % 2 == 1) begin
        ahb_access(1'b0, quad_address(2, 1), 32'h0, 3'd2, 2'b10, read_data, error, aborted);
        if (aborted || error || read_data != 32'h2100_0002)
          fail($sformatf("first access after one-cycle fabric reset %0d (read QUAD_2_1): %s data %08h after %0d wait cycles, expected OKAY 21000002",
                         k, choose(aborted, "abandoned", choose(error, "ERROR", "OKAY")), read_data, waits_of_last));
        reg_read(quad_address(3, k % 6), read_data, "abandoned write read back");
        if (read_data == value) performed++;
        else if (read_data != mirror[k % 6])
          fail($sformatf("abandoned write to QUAD_3_%0d: reads %08h, expected old %08h or new %08h", k % 6, read_data, mirror[k % 6], value));
        mirror[k % 6] = read_data;
      end
      else begin
        ahb_access(1'b1, quad_address(2, 3), value, 3'd2, 2'b10, read_data, error, aborted);
        if (aborted || error) fail($sformatf("first access after one-cycle fabric reset %0d (write QUAD_2_3) not performed", k));
        reg_expect(quad_address(2, 3), value, 32'hFFFF_FFFF,
                   $sformatf("first write after one-cycle fabric reset %0d, answered OKAY after %0d wait cycles", k, waits_of_last));
      end
    end
    $display("fabric resets: %0d of 4 abandoned writes were performed by the core", performed);

    // a fabric reset at every eighth of a clk period over the core's capture of a write. After an
    // idle gap the request rises at the first hclk edge of the data phase, and the core takes it
    // within three clk cycles of that edge. The reset spans a falling hclk edge, where the master
    // sees it.
    for (int step = 0; step < 32; step++) begin
      value = 32'h3300_0000 | (32'(step) << 8) | 32'(step % 6);
      repeat (8) @(posedge hclk);
      fork
        ahb_access(1'b1, quad_address(3, step % 6), value, 3'd2, 2'b10, read_data, error, aborted);
        begin
          while (!ahb_in_data) @(posedge hclk);
          edge_ns = $realtime;
          #(period_ns / 16.0 + period_ns * step / 8.0);
          reset_ns = $realtime;
          fabric_pulse(2, 2);
        end
      join
      if (!aborted) fail($sformatf("write swept by a fabric reset %0.2f ns after its data phase began was answered", reset_ns - edge_ns));
      reg_read(quad_address(3, step % 6), read_data, "swept write read back");
      if (read_data == value) swept_performed++;
      else if (read_data != mirror[step % 6])
        fail($sformatf("write of %08h to QUAD_3_%0d with a fabric reset %0.2f ns after its data phase began: reads %08h, expected old %08h or new",
                       value, step % 6, reset_ns - edge_ns, read_data, mirror[step % 6]));
      mirror[step % 6] = read_data;
    end
    for (int j = 0; j < 6; j++) reg_expect(quad_address(3, j), mirror[j], 32'hFFFF_FFFF, "QUAD_3 after the swept fabric resets");
    reg_expect(quad_address(2, 0), 32'h2000_0001, 32'hFFFF_FFFF, "QUAD_2_0 after the swept fabric resets");
    reg_expect(quad_address(2, 1), 32'h2100_0002, 32'hFFFF_FFFF, "QUAD_2_1 after the swept fabric resets");
    reg_expect(CTRL, 32'h0, 32'h1, "CTRL after the swept fabric resets");
    reg_expect(WIDTH, width_mirror, 32'h3F, "WIDTH after the swept fabric resets");
    $display("fabric reset sweep: %0d of 32 writes performed, the rest not", swept_performed);

    // a transfer whose address phase ends at the release edge is not taken
    reg_read(quad_address(2, 4), old_value, "early transfer setup");
    @(posedge hclk);
    #5.0;
    fabric_pulse(1, 1);
    ahb_access(1'b1, quad_address(2, 4), ~old_value, 3'd2, 2'b10, read_data, error, aborted);
    reg_expect(quad_address(2, 4), old_value, 32'hFFFF_FFFF, "write with its address phase before the fabric reset ended");

    // restore the live copy
    for (int j = 0; j < 6; j++) reg_write(quad_address(2, j), quad_mirror[12 + j], 1'b0, "restore QUAD_2");
    for (int j = 0; j < 6; j++) reg_write(quad_address(3, j), quad_mirror[18 + j], 1'b0, "restore QUAD_3");
    ahb_release();
  endtask

  // register map checks from reset
  task automatic register_checks();
    logic [31:0] read_data;
    logic error;
    logic aborted;
    ahb_acquire();
    reg_expect(CTRL, 32'h0, 32'h1, "CTRL after reset");
    reg_expect(WIDTH, 32'd40, 32'h3F, "WIDTH after reset");
    reg_expect(STATUS, 32'h1, 32'hF7, "STATUS after reset");
    for (int a = 'h10; a <= 'h24; a += 4) reg_expect(12'(a), 32'h0, 32'hFFFF, "counter after reset");
    for (int i = 0; i < 30; i++) reg_expect(QUAD_BASE + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "QUAD after reset");

    // width range
    reg_write(WIDTH, 32'd0, 1'b1, "WIDTH 0");
    reg_write(WIDTH, 32'd41, 1'b1, "WIDTH 41");
    reg_write(WIDTH, 32'd63, 1'b1, "WIDTH 63");
    reg_expect(WIDTH, 32'd40, 32'h3F, "WIDTH after refused writes");
    reg_write(WIDTH, 32'd1, 1'b0, "WIDTH 1");
    reg_expect(WIDTH, 32'd1, 32'h3F, "WIDTH 1");
    reg_write(WIDTH, 32'd40, 1'b0, "WIDTH 40");

    // sizes, alignment and holes
    reg_error(1'b0, WIDTH, 3'd0, "byte read");
    reg_error(1'b1, WIDTH, 3'd1, "halfword write");
    reg_error(1'b1, WIDTH + 12'd2, 3'd2, "unaligned write");
    reg_error(1'b0, QUAD_BASE + 12'd1, 3'd2, "unaligned read");
    reg_error(1'b0, 12'h00C, 3'd2, "unmapped read");
    reg_error(1'b1, 12'h028, 3'd2, "unmapped write");
    reg_error(1'b0, 12'h0FC, 3'd2, "unmapped read");
    reg_error(1'b1, QUAD_BASE + 12'd120, 3'd2, "write past the last QUAD");
    reg_error(1'b0, 12'h3FC, 3'd2, "unmapped read");
    reg_error(1'b0, TABLE_BASE, 3'd2, "TABLE read");
    reg_error(1'b0, TABLE_BASE + 12'h3FC, 3'd2, "TABLE read");
    reg_error(1'b1, TABLE_BASE + 12'h1, 3'd2, "unaligned TABLE write");
    reg_expect(WIDTH, 32'd40, 32'h3F, "WIDTH after refused accesses");

    // read-only registers
    reg_write(STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write");
    reg_write(RANGE_DROPS, 32'h1234, 1'b0, "RANGE_DROPS write");
    reg_write(TILES_OUT, 32'h55, 1'b0, "TILES_OUT write");
    reg_expect(STATUS, 32'h1, 32'hF7, "STATUS after write");
    reg_expect(RANGE_DROPS, 32'h0, 32'hFFFF, "RANGE_DROPS after write");
    reg_expect(TILES_OUT, 32'h0, 32'hFFFF, "TILES_OUT after write");

    // idle transfer and a deselected one
    ahb_access(1'b1, WIDTH, 32'd5, 3'd2, 2'b00, read_data, error, aborted);
    ahb_transfer(1'b0, 1'b1, WIDTH, 32'd6, 3'd2, 2'b10, read_data, error, aborted);
    reg_expect(WIDTH, 32'd40, 32'h3F, "WIDTH after idle and deselected transfers");

    // quadratic registers
    for (int i = 0; i < 30; i++) reg_write(QUAD_BASE + 12'(4 * i), 32'h9E37_79B9 * 32'(i + 1), 1'b0, "QUAD pattern");
    for (int i = 0; i < 30; i++) reg_expect(QUAD_BASE + 12'(4 * i), 32'h9E37_79B9 * 32'(i + 1), 32'hFFFF_FFFF, "QUAD pattern");
    for (int i = 0; i < 30; i++) reg_write(QUAD_BASE + 12'(4 * i), 32'h0, 1'b0, "QUAD clear");

    // commit request
    reg_write(CTRL, 32'h0, 1'b0, "CTRL 0");
    reg_expect(CTRL, 32'h0, 32'h1, "CTRL after writing 0");
    reg_write(CTRL, 32'h1, 1'b0, "CTRL commit");
    reg_expect(CTRL, 32'h1, 32'h1, "CTRL commit pending");
    reg_expect(STATUS, 32'h3, 32'hF7, "STATUS commit pending");
    commit_pending = 1'b1;
    ahb_release();
  endtask

  // refused table writes while a packet is open
  task automatic refuse_table_writes(input int count);
    int done;
    int last;
    logic [31:0] read_data;
    logic error;
    logic aborted;
    logic [7:0] entry;
    done = 0;
    last = -100000;
    while (done < count && !play_done) begin
      @(posedge clk);
      if (!packet_dropped && packet_beat >= 200 && packet_beat < 700 && beats_in - last > 1500) begin
        ahb_acquire();
        if (!packet_dropped && packet_beat >= 200 && packet_beat < 800) begin
          entry = 8'(64 * done);
          ahb_access(1'b1, TABLE_BASE + 12'(4 * entry), 32'h7FFF_8000 ^ 32'(done), 3'd2, 2'b10, read_data, error, aborted);
          if (aborted || !error) fail($sformatf("TABLE_%0d write in mid-packet (beat %0d) answered OKAY, expected ERROR", entry, packet_beat));
          else table_refused++;
          done++;
          last = beats_in;
        end
        ahb_release();
      end
    end
    if (done < count) fail($sformatf("only %0d of %0d busy table writes could be placed", done, count));
    $display("table: %0d table writes refused while a packet was open", done);
  endtask

  // sustained rate from the tile ends of one unbroken segment
  task automatic report_rate();
    int windows;
    real total;
    real worst;
    real span;
    int first_window;
    int last_window;
    int limit;
    windows = 0;
    total = 0.0;
    worst = 0.0;
    first_window = -1;
    last_window = -1;
    limit = tiles_out < dispatched ? tiles_out : dispatched;
    if (limit > MAX_TILES) limit = MAX_TILES;
    for (int n = limit - 5; n >= 0 && windows < 8; n--) begin
      if (tile_segment[n] == tile_segment[n + 4] && tile_segment[n] < MAX_SEGMENTS && n - segment_first_tile[tile_segment[n]] >= 4) begin
        span = (tile_end_ns[n + 4] - tile_end_ns[n]) / period_ns;
        total += span;
        if (span > worst) worst = span;
        windows++;
        if (last_window < 0) last_window = n;
        first_window = n;
      end
    end
    if (windows == 0) begin
      fail("no steady-state window of five tiles in one unbroken run of input");
      return;
    end
    $display("four_tile_cycles over %0d windows (tiles %0d to %0d): mean %0.1f, worst %0.0f", windows, first_window, last_window + 4,
             total / windows, worst);
    $display("FIGURE four_tile_cycles %0d", $rtoi(total / windows + 0.999));
    $display("FIGURE steady_from_ns %0d", $rtoi(tile_end_ns[first_window]));
    $display("FIGURE steady_to_ns %0d", $rtoi(tile_end_ns[last_window + 4]));
  endtask

  // runs
  task automatic run_workload();
    real idle_from;
    load_case(case_name == "" ? "workload" : case_name);
    restart_accounting();
    play();
    finish_case(1'b1);
    report_rate();
    repeat (200) @(posedge clk);
    idle_from = $realtime;
    repeat (2000) @(posedge clk);
    $display("FIGURE idle_from_ns %0d", $rtoi(idle_from));
    $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
  endtask

  task automatic run_backpressure();
    int accepted_before;
    load_case(case_name == "" ? "workload" : case_name);
    restart_accounting();
    out_mode = 1;
    out_ready_percent = 75;
    fork
      play();
      begin
        // stop in mid-unload of the first tile until every engine has finished both of its tiles
        while (out_index < 300 && !play_done) @(posedge clk);
        out_hold = 10000;
        $display("backpressure: m_axis_tready low for 10000 cycles from beat %0d, %0d beats in", out_index, beats_in);
        repeat (9000) @(posedge clk);
        accepted_before = beats_in;
        repeat (900) @(posedge clk);
        // the input register may hold the first beats of a ninth tile
        if (beats_in != accepted_before
            || !(dispatched - tiles_out == 8 || (dispatched - tiles_out == 9 && packet_beat <= INPUT_REGISTER_BEATS)))
          fail($sformatf("%0d tiles held and %0d beats taken in the last 900 cycles of a 10000-cycle output stop, expected 8 and none",
                         dispatched - tiles_out, beats_in - accepted_before));
        while (out_hold > 0) @(posedge clk);

        // long stop in mid-unload of the fifth tile
        while (out_index < 4 * OUT_BEATS + 300 && !play_done) @(posedge clk);
        out_hold = 2000;
        $display("backpressure: m_axis_tready low for 2000 cycles from beat %0d, %0d beats in", out_index, beats_in);
        while (out_hold > 0) @(posedge clk);

        // longer stop until the input must stop
        while (out_index < 10 * OUT_BEATS + 100 && !play_done) @(posedge clk);
        if (!play_done) begin
          out_hold = 9000;
          $display("backpressure: m_axis_tready low for 9000 cycles from beat %0d, %0d beats in", out_index, beats_in);
          repeat (8000) @(posedge clk);
          accepted_before = beats_in;
          repeat (900) @(posedge clk);
          if (beats_in != accepted_before && !play_done)
            fail($sformatf("input still taken %0d beats in the last 900 cycles of a 9000-cycle output stop", beats_in - accepted_before));
          while (out_hold > 0) @(posedge clk);
        end
        out_ready_percent = 40;
      end
    join
    finish_case(1'b1);
  endtask

  task automatic run_idle();
    load_case(case_name == "" ? "table" : case_name);
    restart_accounting();
    idle_between_tiles = 1'b1;
    idle_gap_cycles = 300;
    play();
    finish_case(1'b1);
  endtask

  task automatic run_plain(input string default_case);
    load_case(case_name == "" ? default_case : case_name);
    restart_accounting();
    play();
    finish_case(1'b1);
  endtask

  task automatic run_table();
    restart_accounting();
    register_checks();
    load_case(case_name == "" ? "table" : case_name);
    overlap_table_write = 1'b1;
    fork
      play();
      refuse_table_writes(4);
    join
    finish_case(1'b1);
  endtask

  // TABLE writes of a wrong value cut by a core reset, each to its own entry and at its own time
  // into the data phase, so that some meet the write on its way to the engines. An ERROR answer
  // must leave every engine's entry as it was, and an OKAY one is written back.
  task automatic table_write_reset_sweep(input int count);
    logic [11:0] address;
    logic [31:0] kept;
    logic [31:0] read_data;
    logic error;
    logic aborted;
    real delay_ns;
    int refused;
    int performed;
    refused = 0;
    performed = 0;
    ahb_acquire();
    for (int k = 0; k < count; k++) begin
      address = TABLE_BASE + 12'(4 * (k % 256));
      kept = 32'h0;
      for (int i = 0; i < script_count; i++) begin
        if (script_mem[i][63:60] == 4'h1 && script_mem[i][43:32] == address) kept = script_mem[i][31:0];
      end
      delay_ns = 40.0 + (0.77 * k) - 60.0 * $floor(0.77 * k / 60.0);
      fork
        ahb_access(1'b1, address, ~kept, 3'd2, 2'b10, read_data, error, aborted);
        begin
          while (!ahb_in_data) @(posedge hclk);
          #(delay_ns);
          rst_n = 1'b0;
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      repeat (12) @(posedge hclk);
      if (aborted) fail($sformatf("TABLE write to %03h cut by a core reset %0.1f ns into its data phase was abandoned", address, delay_ns));
      else if (error) refused++;
      else begin
        performed++;
        reg_write(address, kept, 1'b0, "TABLE entry written back after a core reset");
      end
    end
    ahb_release();
    $display("core reset: %0d TABLE writes cut by a core reset, %0d answered ERROR, %0d OKAY and written back", count, refused, performed);
  endtask

  // TABLE_0 written with the intended entry or with zero while a core reset falls at a step of
  // 0.17 hclk cycles over the write and its answer. After the reset every phase coefficient is
  // zero, so a tile reads entry 0 alone and comes out near its input or all zero. OKAY must leave
  // the new entry in every engine and ERROR the old one.
  task automatic table_entry_reset_sweep(input int count);
    logic [31:0] intended;
    logic [31:0] current;
    logic [31:0] written;
    logic [31:0] read_data;
    logic [31:0] pixel;
    logic error;
    logic aborted;
    logic zero_out;
    real delay_ns;
    int hold;
    int answered_ok;
    int answered_error;
    longint threshold;
    intended = 32'h0;
    for (int i = 0; i < script_count; i++) begin
      if (script_mem[i][63:60] == 4'h1 && script_mem[i][43:32] == TABLE_BASE) intended = script_mem[i][31:0];
    end
    if (intended == 32'h0) fail("no TABLE_0 write in the loaded case");
    current = intended;
    answered_ok = 0;
    answered_error = 0;
    threshold = longint'(OUT_BEATS) * 200;
    ahb_acquire();
    for (int k = 0; k < count; k++) begin
      written = (current == intended) ? 32'h0 : intended;
      delay_ns = HCLK_PERIOD * (1.0 + 0.17 * k);
      hold = 3 + k % 5;
      fork
        ahb_access(1'b1, TABLE_BASE, written, 3'd2, 2'b10, read_data, error, aborted);
        begin
          while (!ahb_in_data) @(posedge hclk);
          #(delay_ns);
          rst_n = 1'b0;
          repeat (hold) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      repeat (12) @(posedge hclk);
      if (aborted) begin
        fail($sformatf("TABLE_0 write cut by a core reset %0.1f ns into its data phase was abandoned", delay_ns));
        break;
      end
      if (error) answered_error++;
      else answered_ok++;

      // one tile of constant pixels at (0, 0), where no band tag matches after the reset
      restart_accounting();
      probe_energy = 0;
      probe_beats = 0;
      probe_on = 1'b1;
      pixel = {16'(-2000), 16'(3000)};
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        send_beat({15'h0, beat == TILE_BEATS - 1, 16'h0000, pixel});
      end
      while (probe_beats < OUT_BEATS && cycle - last_progress < 20000) @(posedge clk);
      repeat (4) @(posedge clk);
      probe_on = 1'b0;
      if (probe_beats != OUT_BEATS) begin
        fail($sformatf("tile after the TABLE_0 write cut %0.1f ns into its data phase gave %0d of %0d beats", delay_ns, probe_beats, OUT_BEATS));
        break;
      end
      zero_out = probe_energy < threshold;

      // the engine stays busy for a while after its last beat, and TABLE is written only while idle
      read_data = 32'h0;
      for (int poll = 0; poll < 400 && !read_data[0]; poll++) begin
        reg_read(STATUS, read_data, "idle poll after the tile");
        if (!read_data[0]) repeat (16) @(posedge clk);
      end
      if (!read_data[0]) fail("STATUS never reads idle after the tile");
      if (error && zero_out == (written == 32'h0))
        fail($sformatf("TABLE_0 write of %08h cut by a core reset %0.1f ns into its data phase answered ERROR, but the tables hold the new entry",
                       written, delay_ns));
      if (!error && zero_out != (written == 32'h0))
        fail($sformatf("TABLE_0 write of %08h cut by a core reset %0.1f ns into its data phase answered OKAY, but the tables hold the old entry",
                       written, delay_ns));
      current = zero_out ? 32'h0 : intended;
    end
    if (current != intended) reg_write(TABLE_BASE, intended, 1'b0, "TABLE_0 restored after the sweep");
    ahb_release();
    $display("core reset: %0d TABLE_0 writes cut by a core reset, %0d answered OKAY, %0d ERROR, each read back through a tile",
             count, answered_ok, answered_error);
  endtask

  // First access after a core reset, with the block idle (Interface, First access after a core
  // reset). Core reset k stays low for 3 + k % 7 clk cycles. A write to a QUAD term has its address
  // phase end from four hclk cycles before the rise of rst_n to four after, in steps of 8/(count-1)
  // hclk cycles, and reads of the same term follow back to back. Every access whose address phase
  // ends more than five clk and five hclk cycles after the rise must be performed. An ERROR write
  // leaves the reset value, and every read answered after the rise gives the same value. With
  // fabric set, hresetn falls one hclk cycle before rst_n and rises 2 to 10 ns after it, and rst_n
  // stays low for 7 to 9 clk cycles: the bridge raises its first request after a fabric reset only
  // once its acknowledge synchronizer has seen the acknowledge low, and only a core reset that long
  // can still hold the core when that request rises.
  task automatic first_access_sweep(input int count, input logic fabric);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] settled_value;
    logic write_error;
    logic write_aborted;
    logic error;
    logic aborted;
    logic have_value;
    logic after_release;
    real bound_ns;
    real offset_ns;
    real end_ns;
    real rise_ns;
    real fall_ns;
    real fabric_end_ns;
    real since_rise;
    real latest_refused;
    real write_end;
    int hold;
    int write_waits;
    int late_refused;
    int window_refused;
    int writes_performed;
    int writes_refused;
    int writes_untaken;
    int reads;
    string label;
    address = QUAD_BASE + 12'h068;
    bound_ns = 5.0 * period_ns + 5.0 * HCLK_PERIOD;
    label = fabric ? "core and fabric reset" : "core reset";
    late_refused = 0;
    window_refused = 0;
    writes_performed = 0;
    writes_refused = 0;
    writes_untaken = 0;
    reads = 0;
    latest_refused = -1.0e9;
    ahb_acquire();
    for (int k = 0; k < count; k++) begin
      hold = fabric ? 7 + k % 3 : 3 + k % 7;
      offset_ns = HCLK_PERIOD * (-4.0 + 8.0 * real'(k) / real'(count - 1));
      value = 32'h5A00_0000 | (32'(fabric) << 16) | 32'(k);
      repeat (2) @(posedge hclk);
      // the write's address phase ends at the hclk edge ten cycles from this one
      end_ns = $realtime + 10.0 * HCLK_PERIOD;
      rise_ns = end_ns - offset_ns;
      fall_ns = rise_ns - real'(hold) * period_ns;
      fabric_end_ns = fall_ns + 2.0 + 2.0 * real'(k % 5);
      fork
        begin
          if (fabric) begin
            #(fall_ns - HCLK_PERIOD - $realtime);
            hresetn = 1'b0;
          end
          #(fall_ns - $realtime);
          rst_n = 1'b0;
          if (fabric) begin
            #(fabric_end_ns - $realtime);
            hresetn = 1'b1;
          end
          #(rise_ns - $realtime);
          rst_n = 1'b1;
        end
        begin
          repeat (9) @(posedge hclk);
          #1.0;
          ahb_access(1'b1, address, value, 3'd2, 2'b10, read_data, write_error, write_aborted);
          write_waits = waits_of_last;
          write_end = addr_end_of_last;
        end
      join
      if (!write_aborted && (write_end < end_ns - 0.01 || write_end > end_ns + 0.01))
        fail($sformatf("%s %0d: the write's address phase ended at %0.1f ns, planned %0.1f ns", label, k, write_end, end_ns));

      // reads back to back until well past the bound
      have_value = 1'b0;
      settled_value = 32'h0;
      do begin
        ahb_access(1'b0, address, 32'h0, 3'd2, 2'b10, read_data, error, aborted);
        reads++;
        since_rise = addr_end_of_last - rise_ns;
        after_release = !fabric || (addr_end_of_last > fabric_end_ns + 3.0 * HCLK_PERIOD);
        if (aborted) begin
          if (after_release) fail($sformatf("%s %0d: a read %0.1f ns after the rise was abandoned", label, k, since_rise));
        end
        else if (error) begin
          if (since_rise > bound_ns) begin
            late_refused++;
            if (since_rise > latest_refused) latest_refused = since_rise;
            fail($sformatf("%s %0d (%0d clk cycles, write %0.2f hclk cycles from the rise): a read whose address phase ended %0.1f ns after the rise got ERROR, bound %0.1f ns",
                           label, k, hold, offset_ns / HCLK_PERIOD, since_rise, bound_ns));
          end
          else if (since_rise > 0.0) window_refused++;
        end
        else if (since_rise > 0.0) begin
          if (have_value && read_data != settled_value)
            fail($sformatf("%s %0d: a read %0.1f ns after the rise gives %08h, an earlier one %08h", label, k, since_rise, read_data, settled_value));
          have_value = 1'b1;
          settled_value = read_data;
        end
      end while (addr_end_of_last - rise_ns < bound_ns + 5.0 * HCLK_PERIOD || aborted);
      if (!have_value) fail($sformatf("%s %0d: no read after the rise was answered OKAY", label, k));

      // the write's outcome
      since_rise = write_end - rise_ns;
      if (write_aborted) begin
        if (!fabric) fail($sformatf("%s %0d: the write was abandoned without a fabric reset", label, k));
        else if (settled_value != 32'h0 && settled_value != value) fail($sformatf("%s %0d: abandoned write, the term reads %08h", label, k, settled_value));
      end
      else if (write_error) begin
        writes_refused++;
        if (since_rise > bound_ns) begin
          late_refused++;
          if (since_rise > latest_refused) latest_refused = since_rise;
          fail($sformatf("%s %0d: the write whose address phase ended %0.1f ns after the rise got ERROR, bound %0.1f ns", label, k, since_rise, bound_ns));
        end
        if (settled_value != 32'h0) fail($sformatf("%s %0d: the write answered ERROR left %08h in place", label, k, settled_value));
      end
      else if (fabric && write_waits == 0) begin
        writes_untaken++;
        if (settled_value != 32'h0) fail($sformatf("%s %0d: a write not taken by the bridge left %08h in place", label, k, settled_value));
      end
      else begin
        writes_performed++;
        // OKAY before the rise may come from a write that the core performed before it took the
        // reset, which then cleared it; OKAY for a later address phase must be in place
        if (settled_value != value && (since_rise > 0.0 || settled_value != 32'h0))
          fail($sformatf("%s %0d: the write whose address phase ended %0.1f ns after the rise got OKAY, the term reads %08h",
                         label, k, since_rise, settled_value));
      end
      repeat (4) @(posedge hclk);
    end
    ahb_release();
    $display("first access after a %s: %0d resets, writes %0d OKAY, %0d ERROR, %0d not taken; %0d reads; %0d accesses inside the window got ERROR, %0d after the bound (latest %0.1f ns after the rise, bound %0.1f ns)",
             label, count, writes_performed, writes_refused, writes_untaken, reads, window_refused, late_refused,
             late_refused > 0 ? latest_refused : 0.0, bound_ns);
  endtask

  // Both bands still hold short's last tiles when a core reset falls on the idle block: the
  // column band tile (1, 1), and the row band tile row 1 at tile columns 0 and 1. The reset
  // invalidates every band tag, so in resume tile (2, 1) must come out with no band blended in
  // and tile row 2 of columns 0 and 1 with no row band, as the model gives them.
  task automatic band_tag_reset();
    if (loaded_case != "short") fail($sformatf("band tag check after case %s, expected short", loaded_case));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    repeat (6) @(posedge hclk);
    $display("core reset: band tags after case %s", loaded_case);
    load_case("resume");
    restart_accounting();
    play_done = 1'b0;
    play();
    finish_case(1'b1);
  endtask

  task automatic run_core_reset();
    string second;
    second = case_name == "" ? "short" : case_name;
    load_case("workload");
    restart_accounting();
    fork
      play();
      begin
        wait_traffic(0, 700, 100);
        core_reset_during_access(1, 8, second, 1'b0);
      end
    join
    abort_play = 1'b0;
    play_done = 1'b0;
    fork
      play();
      begin
        wait_traffic(1200, 0, 100);
        core_reset_during_access(0, 8, second, 1'b0);
      end
    join
    abort_play = 1'b0;
    play_done = 1'b0;
    fork
      play();
      begin
        wait_traffic(2048, 0, 490);
        core_reset_during_access(3, 80, second, 1'b1);
      end
    join

    // the rest of the cut packet leaves as one tile, whose pixels no case holds. The next case
    // starts a stripe at (0, 0) in raster order, so its band tags never select the cut tile.
    wait_drain();
    cut_source = 1'b0;
    load_case(second);
    play_done = 1'b0;
    play();
    finish_case(1'b1);

    // the tables keep their content over a core reset, so the case plays again without its TABLE writes
    table_entry_reset_sweep(84);
    table_write_reset_sweep(64);
    restart_accounting();
    skip_table_writes = 1'b1;
    play_done = 1'b0;
    play();
    finish_case(1'b1);
    skip_table_writes = 1'b0;

    // band tags after a core reset
    band_tag_reset();

    // the block is idle: first accesses after core resets, alone and with a fabric reset
    first_access_sweep(48, 1'b0);
    first_access_sweep(48, 1'b1);
  endtask

  task automatic run_fabric_reset();
    load_case(case_name == "" ? "short" : case_name);
    restart_accounting();
    fork
      play();
      begin
        wait_traffic(300, 0, 100);
        fabric_reset_sequence();
      end
    join
    finish_case(1'b1);
  endtask

  // uncommitted terms in the live registers during the first tile
  task automatic check_uncommitted(input string when);
    while (beats_in == 0 && !play_done) @(posedge clk);
    ahb_acquire();
    for (int i = 0; i < 30; i++) begin
      if (quad_mirror[i] == 32'h0) fail($sformatf("%s: the case leaves QUAD term %0d zero before the first tile", when, i));
      reg_expect(QUAD_BASE + 12'(4 * i), quad_mirror[i], 32'hFFFF_FFFF, {when, ": live QUAD during the first tile"});
    end
    ahb_release();
  endtask

  // test_mode bypasses the reset synchronizers, the stream port's included, so the input opens at
  // the first clk edge after rst_n rises; then a functional reset
  task automatic bypass_release();
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("with test_mode high s_axis_tready is %0b one edge after rst_n rose, expected 1", s_axis_tready));
    test_mode = 1'b0;
    checks_on = 1'b0;
    reset_both();
  endtask

  task automatic run_first_tile();
    int differing;
    bypass_release();
    load_case(case_name == "" ? "first_tile" : case_name);

    // both tiles carry the same pixels, so a quadratic that leaked into the first tile gives the second
    differing = 0;
    for (int k = 0; k < OUT_BEATS; k++) begin
      if (expect_mem[k] != expect_mem[OUT_BEATS + k]) differing++;
    end
    $display("first tile: %0d of %0d expected beats change with the committed quadratic", differing, OUT_BEATS);
    if (expect_count != 2 * OUT_BEATS || differing < OUT_BEATS / 2)
      fail($sformatf("case %s: expected two tiles that differ in most beats, got %0d beats with %0d differing",
                     loaded_case, expect_count, differing));

    restart_accounting();
    fork
      play();
      check_uncommitted("after power-up");
    join
    finish_case(1'b1);
    summary({run_name, " after power-up"});

    // a core reset while the shadow copy holds the quadratic, then the case again from its start
    ahb_acquire();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(posedge hclk);
    ahb_release();
    $display("first tile: core reset with the quadratic committed, case played again");
    restart_accounting();
    fork
      play();
      check_uncommitted("after a core reset");
    join
    finish_case(1'b1);
  endtask

  task automatic run_random();
    load_case(case_name == "" ? "workload" : case_name);
    restart_accounting();
    in_gap_mode = 1;
    in_gap_percent = 20 + seed % 30;
    out_mode = 1;
    out_ready_percent = 50 + seed % 40;
    play();
    finish_case(1'b1);
  endtask

  // main
  initial begin
    errors = 0;
    mismatches = 0;
    protocol_errors = 0;
    notes = 0;
    cycle = 0;
    cycle_limit = 400000;
    last_progress = 0;
    checks_on = 1'b0;
    max_abs_diff = 0;
    last_mismatch_tile = -1;
    mismatch_tiles = 0;
    probe_on = 1'b0;
    probe_energy = 0;
    probe_beats = 0;
    abort_play = 1'b0;
    cut_source = 1'b0;
    in_gap_mode = 0;
    in_gap_percent = 0;
    idle_between_tiles = 1'b0;
    idle_gap_cycles = 0;
    overlap_table_write = 1'b0;
    out_mode = 0;
    out_ready_percent = 100;
    out_hold = 0;
    stream_pushed = 0;
    stream_popped = 0;
    stream_staged = 1'b0;
    stream_busy = 1'b0;
    stream_gap = 0;
    stream_beat = 64'h0;
    next_is_first = 1'b1;
    ahb_busy = 1'b0;
    ahb_state = 0;
    ahb_cmd_valid = 1'b0;
    ahb_cmd_done = 1'b1;
    ahb_cmd_select = 1'b0;
    ahb_cmd_write = 1'b0;
    ahb_cmd_addr = 12'h0;
    ahb_cmd_data = 32'h0;
    ahb_cmd_size = 3'd2;
    ahb_cmd_trans = 2'b00;
    ahb_cmd_rdata = 32'h0;
    ahb_cmd_error = 1'b0;
    ahb_cmd_aborted = 1'b0;
    ahb_in_data = 1'b0;
    ahb_data_edges = 0;
    waits_of_last = 0;
    ahb_accesses = 0;
    rst_n_seen = 1'b0;
    m_hold = 1'b0;
    m_hold_beat = '0;
    ahb_data_phase = 1'b0;
    ahb_error_first = 1'b0;
    loaded_case = "";
    script_count = 0;
    expect_count = 0;
    last_write_index = -1;
    restart_accounting();

    rst_n = 1'b0;
    hresetn = 1'b0;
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

    skip_table_writes = 1'b0;
    test_name = "workload";
    case_name = "";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("case=%s", case_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    trace_ahb = $test$plusargs("trace_ahb");
    run_name = {"test=", test_name};
    in_random = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    out_random = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
    if (in_random == 0) in_random = 1;
    if (out_random == 0) out_random = 1;

    reset_both();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "idle": run_idle();
      "stripes": run_plain("stripes");
      "malformed": run_plain("malformed");
      "table": run_table();
      "core_reset": begin
        cycle_limit = 1200000;
        run_core_reset();
      end
      "fabric_reset": run_fabric_reset();
      "first_tile": run_first_tile();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    summary(run_name);
    finish_bench();
  end

endmodule
