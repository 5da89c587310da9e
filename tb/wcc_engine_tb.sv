`timescale 1ns/1ps

module wcc_engine_tb;

  localparam int TILES = 12;
  localparam int PIXELS = 1024;
  localparam int QUEUE_DEPTH = 8;
  localparam int CYCLE_LIMIT = 400000;
  localparam int PROGRESS_LIMIT = 20000;
  localparam logic [32:0] UNREAD = 33'h1_0000_0000;

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_COEFFICIENT = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

  // credit policies
  localparam int CREDIT_STOP = 0;
  localparam int CREDIT_EVERY = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_BURST = 3;

  // ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic rst_n_thru;
  logic scan_en_thru;
  logic test_mode_thru;
  logic [37:0] fwd_w0;
  logic [5:0] scan_in;
  logic [43:0] fwd_w1;
  logic [43:0] fwd_w2;
  logic [43:0] fwd_w3;
  logic [43:0] fwd_e0;
  logic [43:0] fwd_e1;
  logic [43:0] fwd_e2;
  logic [40:0] ret_e0;
  logic [40:0] ret_e1;
  logic [40:0] ret_e2;
  logic [34:0] ret_w0;
  logic [5:0] scan_out;
  logic [40:0] ret_w1;
  logic [40:0] ret_w2;
  logic [40:0] ret_w3;

  wcc_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rst_n_thru(rst_n_thru),
    .scan_en_thru(scan_en_thru),
    .test_mode_thru(test_mode_thru),
    .fwd_w0(fwd_w0),
    .scan_in(scan_in),
    .fwd_w1(fwd_w1),
    .fwd_w2(fwd_w2),
    .fwd_w3(fwd_w3),
    .fwd_e0(fwd_e0),
    .fwd_e1(fwd_e1),
    .fwd_e2(fwd_e2),
    .ret_e0(ret_e0),
    .ret_e1(ret_e1),
    .ret_e2(ret_e2),
    .ret_w0(ret_w0),
    .scan_out(scan_out),
    .ret_w1(ret_w1),
    .ret_w2(ret_w2),
    .ret_w3(ret_w3)
  );

  // forward bus fields
  logic word_valid;
  logic word_first;
  logic word_last;
  logic [1:0] word_kind;
  logic [31:0] word_data;
  logic credit;

  assign fwd_w0 = {credit, word_kind, word_last, word_first, word_valid, word_data};

  // return bus fields
  logic [31:0] return_data;
  logic return_valid;
  logic return_last;
  logic return_free;

  assign return_data = ret_w0[31:0];
  assign return_valid = ret_w0[32];
  assign return_last = ret_w0[33];
  assign return_free = ret_w0[34];

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real clk_half;

  // case data
  logic [32:0] pixel_mem [TILES * PIXELS];
  logic [32:0] coefficient_mem [TILES * 8];
  logic [32:0] table_mem [512];
  logic [32:0] expect_a_mem [TILES * PIXELS];
  logic [32:0] expect_b_mem [TILES * PIXELS];

  // results
  int errors;
  int mismatches;
  int cycle;
  int last_progress;
  logic checks_on;
  int low_edges = 0;
  int free_cycle;
  logic finished;

  // engine contents as the dispatcher and collector see them
  int buffer_credits;
  int tiles_sent;
  int tiles_done;
  int frees;
  int queue_tile [QUEUE_DEPTH];
  int queue_table [QUEUE_DEPTH];
  int queue_head;
  int queue_count;
  int pixel_index;
  int pixels_received;
  int table_content;
  int tiles_checked;
  int resets;

  // credit generator state
  int credit_policy;
  int credit_percent;
  int credit_on;
  int credit_off;
  int credit_phase;
  int credit_stop_at;
  int credit_quiet;
  int credits_taken;
  int credits_for_tile;

  // word driver state
  int gap_percent;
  int coefficient_delay;

  function automatic int chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic string pixel_text(input logic [31:0] data);
    return $sformatf("%08h (I %0d Q %0d)", data, $signed(data[15:0]), $signed(data[31:16]));
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("error: %s, cycle %0d: %s", test_name, cycle, text);
  endtask

  // clock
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

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run limit of %0d cycles reached (tiles sent %0d, done %0d, pixel %0d)",
                     CYCLE_LIMIT, tiles_sent, tiles_done, pixel_index));
      finish_bench();
    end
    if (checks_on && cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no forward word, pixel or free for %0d cycles (tiles sent %0d, done %0d, pixel %0d, credits %0d, buffer credits %0d)",
                     PROGRESS_LIMIT, tiles_sent, tiles_done, pixel_index, credits_taken, buffer_credits));
      finish_bench();
    end
  end

  // feedthrough slots and scan, every cycle
  always @(posedge clk) begin
    if (checks_on) begin
      if (fwd_e0 !== fwd_w1 || fwd_e1 !== fwd_w2 || fwd_e2 !== fwd_w3)
        fail($sformatf("forward slot: fwd_w1..3 %011h %011h %011h, fwd_e0..2 %011h %011h %011h",
                       fwd_w1, fwd_w2, fwd_w3, fwd_e0, fwd_e1, fwd_e2));
      if (ret_w1 !== ret_e0 || ret_w2 !== ret_e1 || ret_w3 !== ret_e2)
        fail($sformatf("return slot: ret_e0..2 %011h %011h %011h, ret_w1..3 %011h %011h %011h",
                       ret_e0, ret_e1, ret_e2, ret_w1, ret_w2, ret_w3));
      if (rst_n_thru !== rst_n || scan_en_thru !== scan_en || test_mode_thru !== test_mode)
        fail($sformatf("broadcast: rst_n %0b scan_en %0b test_mode %0b, thru %0b %0b %0b",
                       rst_n, scan_en, test_mode, rst_n_thru, scan_en_thru, test_mode_thru));
      if (scan_out !== 6'd0)
        fail($sformatf("scan_out %02h in functional mode", scan_out));
    end
  end

  // return bus, every cycle
  always @(posedge clk) begin
    logic [32:0] expected;
    int tile;
    if (checks_on) begin
      // the engine takes rst_n at its second edge, or at once when test_mode bypasses the synchronizer
      if (!rst_n) begin
        if (low_edges >= (test_mode ? 0 : 2) && ret_w0[34:32] !== 3'b000)
          fail($sformatf("return valid %0b last %0b free %0b %0d edges after rst_n fell", return_valid, return_last, return_free, low_edges));
      end
      else begin
        if ($isunknown(ret_w0[34:32]))
          fail("unknown return control bit");
        if (return_valid) begin
          last_progress = cycle;
          if (queue_count == 0)
            fail($sformatf("pixel %s with no tile in the engine", pixel_text(return_data)));
          else begin
            if (pixels_received >= credits_taken)
              fail($sformatf("pixel %0d returned with only %0d credits granted", pixels_received + 1, credits_taken));
            tile = queue_tile[queue_head];
            expected = queue_table[queue_head] == 1 ? expect_b_mem[tile * PIXELS + pixel_index]
                                                    : expect_a_mem[tile * PIXELS + pixel_index];
            if (return_data !== expected[31:0]) begin
              mismatches++;
              if (mismatches <= 8)
                $display("error: %s, cycle %0d: tile %0d (table %s) pixel %0d (y %0d, x %0d): expected %s, got %s",
                         test_name, cycle, tile, queue_table[queue_head] == 1 ? "B" : "A", pixel_index,
                         pixel_index / 32, pixel_index % 32, pixel_text(expected[31:0]), pixel_text(return_data));
            end
            if (return_last !== (pixel_index == PIXELS - 1))
              fail($sformatf("return last %0b on pixel %0d of tile %0d", return_last, pixel_index, tile));
            pixels_received++;
            pixel_index++;
            if (pixel_index == PIXELS) begin
              pixel_index = 0;
              queue_head = (queue_head + 1) % QUEUE_DEPTH;
              queue_count--;
              tiles_done++;
              tiles_checked++;
              credits_for_tile = 0;
            end
          end
        end
        else if (return_last)
          fail("return last without valid");
        if (return_free) begin
          last_progress = cycle;
          free_cycle = cycle;
          if (frees >= tiles_sent)
            fail($sformatf("free pulse %0d with %0d tiles sent", frees + 1, tiles_sent));
          frees++;
          buffer_credits++;
          if (buffer_credits > 2)
            fail($sformatf("free pulse leaves %0d buffer credits", buffer_credits));
        end
      end
    end
    if (!rst_n) low_edges++;
    else low_edges = 0;
  end

  // pixel credits and slot contents, a quarter period after the edge
  always @(posedge clk) begin
    logic grant;
    #(clk_half / 2.0);
    fwd_w1 = {$urandom, $urandom};
    fwd_w2 = {$urandom, $urandom};
    fwd_w3 = {$urandom, $urandom};
    ret_e0 = {$urandom, $urandom};
    ret_e1 = {$urandom, $urandom};
    ret_e2 = {$urandom, $urandom};
    scan_in = 6'($urandom);

    grant = 1'b0;
    if (!rst_n) begin
      // credits offered while the engine is in reset must not count
      grant = 1'($urandom);
    end
    else if (credit_quiet > 0) begin
      credit_quiet--;
    end
    else if (credits_for_tile < PIXELS && credits_for_tile != credit_stop_at) begin
      case (credit_policy)
        CREDIT_EVERY: grant = 1'b1;
        CREDIT_RANDOM: grant = 1'(chance(credit_percent));
        CREDIT_BURST: begin
          grant = credit_phase < credit_on;
          credit_phase = (credit_phase + 1) % (credit_on + credit_off);
        end
        default: grant = 1'b0;
      endcase
      if (grant) begin
        credits_taken++;
        credits_for_tile++;
      end
    end
    credit = grant;
  end

  // forward words, driven at the falling edge
  task automatic idle_cycle();
    @(negedge clk);
    word_valid = 1'b0;
    word_first = 1'($urandom);
    word_last = 1'($urandom);
    word_kind = 2'($urandom);
    word_data = $urandom;
  endtask

  task automatic send_word(input logic [1:0] kind, input logic first, input logic last, input logic [31:0] data);
    @(negedge clk);
    word_valid = 1'b1;
    word_first = first;
    word_last = last;
    word_kind = kind;
    word_data = data;
    last_progress = cycle;
  endtask

  task automatic wait_buffer();
    while (buffer_credits == 0) idle_cycle();
  endtask

  task automatic wait_idle();
    while (buffer_credits < 2 || queue_count > 0) idle_cycle();
  endtask

  // a tile of 1024 pixel words and its five coefficients; cut_at cuts it by a core reset
  task automatic send_tile(input int tile, input int cut_at = -1, input int reset_cycles = 3);
    wait_buffer();
    if (table_content < 0) fail("tile sent with no known table content");
    buffer_credits--;
    tiles_sent++;
    queue_tile[(queue_head + queue_count) % QUEUE_DEPTH] = tile;
    queue_table[(queue_head + queue_count) % QUEUE_DEPTH] = table_content;
    queue_count++;
    for (int index = 0; index < PIXELS; index++) begin
      if (index == cut_at) begin
        core_reset(reset_cycles);
        return;
      end
      while (index > 0 && chance(gap_percent)) idle_cycle();
      send_word(KIND_PIXEL, index == 0, index == PIXELS - 1, pixel_mem[tile * PIXELS + index][31:0]);
    end
    for (int delay = 0; delay < coefficient_delay; delay++) idle_cycle();
    for (int term = 0; term < 5; term++) begin
      while (term > 0 && chance(gap_percent)) idle_cycle();
      if (cut_at == PIXELS + term) begin
        core_reset(reset_cycles);
        return;
      end
      send_word(KIND_COEFFICIENT, 1'b0, term == 4, coefficient_mem[tile * 8 + term][31:0]);
    end
  endtask

  // table writes only while the engine holds no tile; entries in a random order
  task automatic write_table(input int which, input int cut_at = -1);
    int order [256];
    int swap;
    int pick;
    if (buffer_credits < 2 || queue_count > 0) fail("table write while the engine holds a tile");
    for (int n = 0; n < 256; n++) order[n] = n;
    for (int n = 255; n > 0; n--) begin
      pick = $urandom % (n + 1);
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
    end
    table_content = -1;
    for (int n = 0; n < 256; n++) begin
      if (n == cut_at) begin
        core_reset(2);
        return;
      end
      while (chance(gap_percent)) idle_cycle();
      send_word(KIND_TABLE, 1'b1, 1'b0, 32'(order[n]) | ($urandom & 32'hFFFF_FF00));
      while (chance(gap_percent)) idle_cycle();
      send_word(KIND_TABLE, 1'b0, 1'b0, table_mem[256 * which + order[n]][31:0]);
    end
    table_content = which;
  endtask

  // core reset: falls at a falling edge, so between two clock edges, and rises the same way
  task automatic core_reset(input int cycles);
    @(negedge clk);
    reset_now(cycles);
  endtask

  // reset at the first falling edge that sees a free pulse
  task automatic reset_at_free(input int cycles);
    do idle_cycle(); while (!(rst_n && return_free));
    reset_now(cycles);
  endtask

  // A free pulse that the return port register takes at the edge at which the engine takes the
  // reset, which only a cleared register hides one edge later. The tile runs once from idle to
  // find the pulse's cycle, then again with rst_n falling three edges ahead of it.
  task automatic reset_before_free(input int tile);
    int start;
    int offset;
    int seen;
    wait_idle();
    start = cycle;
    seen = frees;
    send_tile(tile);
    while (frees == seen) idle_cycle();
    offset = free_cycle - start;
    wait_idle();
    start = cycle;
    send_tile(tile);
    while (cycle < start + offset - 3) idle_cycle();
    reset_now(2);
  endtask

  task automatic reset_now(input int cycles);
    rst_n = 1'b0;
    low_edges = 0;
    checks_on = 1'b1;
    resets++;
    buffer_credits = 2;
    tiles_sent = 0;
    tiles_done = 0;
    frees = 0;
    queue_count = 0;
    pixel_index = 0;
    pixels_received = 0;
    credits_taken = 0;
    credits_for_tile = 0;
    credit_phase = 0;

    // The top's stations are cleared at the edge that lowers rst_n here, so the bus is quiet until
    // the engine has taken the reset. Words offered after that must change nothing, table writes
    // included.
    word_valid = 1'b0;
    if (!test_mode) repeat (2) @(negedge clk);
    for (int held = 0; held < cycles; held++) begin
      word_valid = 1'b1;
      word_first = 1'($urandom);
      word_last = 1'($urandom);
      word_kind = 2'($urandom);
      word_data = $urandom;
      @(negedge clk);
    end

    // The top's station S1 leaves reset with the engine, so the engine's port register sees
    // its cleared control bits at the first two edges and the first word at the third. With
    // test_mode high the synchronizer is bypassed, and the first word comes at the second edge.
    rst_n = 1'b1;
    credit = 1'b0;
    credit_quiet = test_mode ? 0 : 1;
    word_valid = 1'b0;
    word_first = 1'b0;
    word_last = 1'b0;
    word_kind = 2'd0;
    word_data = $urandom;
    if (!test_mode) begin
      @(negedge clk);
      word_data = $urandom;
    end
    last_progress = cycle;
  endtask

  task automatic wait_pixels(input int count);
    while (pixels_received < count) idle_cycle();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) idle_cycle();
  endtask

  task automatic set_credits(input int policy, input int percent = 50, input int on = 1, input int off = 0);
    credit_policy = policy;
    credit_percent = percent;
    credit_on = on;
    credit_off = off;
    credit_phase = 0;
  endtask

  // case files
  task automatic load_data();
    int missing;
    for (int i = 0; i < TILES * PIXELS; i++) begin
      pixel_mem[i] = UNREAD;
      expect_a_mem[i] = UNREAD;
      expect_b_mem[i] = UNREAD;
    end
    for (int i = 0; i < TILES * 8; i++) coefficient_mem[i] = UNREAD;
    for (int i = 0; i < 512; i++) table_mem[i] = UNREAD;
    $readmemh("tests/engine/pixels.hex", pixel_mem);
    $readmemh("tests/engine/coefficients.hex", coefficient_mem);
    $readmemh("tests/engine/tables.hex", table_mem);
    $readmemh("tests/engine/expect_a.hex", expect_a_mem);
    $readmemh("tests/engine/expect_b.hex", expect_b_mem);
    missing = 0;
    for (int i = 0; i < TILES * PIXELS; i++)
      if (pixel_mem[i][32] || expect_a_mem[i][32] || expect_b_mem[i][32]) missing++;
    for (int i = 0; i < TILES * 8; i++)
      if (coefficient_mem[i][32]) missing++;
    for (int i = 0; i < 512; i++)
      if (table_mem[i][32]) missing++;
    if (missing > 0) fail($sformatf("tests/engine: %0d words missing from the data files", missing));
  endtask

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (mismatches > 0) $display("mismatches %0d", mismatches);
    $display("RESULT %s: %0d tiles checked, %0d resets, %0d errors, %0d mismatches, %0d cycles",
             test_name, tiles_checked, resets, errors, mismatches, cycle);
    if (errors == 0 && mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic final_checks(input int tiles_expected);
    wait_idle();
    wait_cycles(20);
    if (frees != tiles_sent)
      fail($sformatf("%0d free pulses for %0d tiles", frees, tiles_sent));
    if (tiles_checked != tiles_expected)
      fail($sformatf("%0d tiles checked, %0d expected", tiles_checked, tiles_expected));
  endtask

  // runs
  task automatic test_tiles();
    write_table(0);
    set_credits(CREDIT_EVERY);
    for (int tile = 0; tile < 4; tile++) send_tile(tile);
    wait_idle();

    gap_percent = 25;
    coefficient_delay = 300;
    set_credits(CREDIT_RANDOM, 50);
    send_tile(4);
    coefficient_delay = 0;
    send_tile(10);
    send_tile(11);
    final_checks(7);
  endtask

  task automatic test_credits();
    write_table(0);

    // every credit granted long before the unload starts
    set_credits(CREDIT_EVERY);
    send_tile(5);
    wait_idle();

    // a slow trickle, then bursts
    set_credits(CREDIT_RANDOM, 12);
    send_tile(6);
    send_tile(7);
    wait_pixels(PIXELS);
    set_credits(CREDIT_BURST, 0, 3, 17);
    wait_idle();

    // an odd number of credits, then a stop with both buffers full
    set_credits(CREDIT_EVERY);
    credit_stop_at = 501;
    send_tile(8);
    send_tile(9);
    wait_cycles(9000);
    if (pixels_received > credits_taken) fail("more pixels than credits");
    credit_stop_at = -1;
    wait_pixels(pixels_received + 600);
    send_tile(3);
    final_checks(6);
  endtask

  task automatic test_table();
    write_table(0);
    set_credits(CREDIT_EVERY);
    send_tile(0);
    wait_idle();

    gap_percent = 20;
    write_table(1);
    gap_percent = 0;
    send_tile(0);
    send_tile(1);
    wait_idle();

    // back to the first table, with credits of the next tile arriving during the writes
    write_table(0);
    send_tile(2);
    final_checks(4);
  endtask

  task automatic test_reset();
    write_table(0);
    set_credits(CREDIT_EVERY);

    // in a load while the other buffer is processed, then a tile in the first cycle after
    send_tile(0);
    send_tile(1, 500, 4);
    send_tile(2);
    wait_idle();

    // during processing, then a table write in the first cycle after
    send_tile(3);
    wait_cycles(3000);
    core_reset(1);
    write_table(1);
    send_tile(3);
    wait_idle();

    // in mid-unload with credits outstanding
    set_credits(CREDIT_RANDOM, 40);
    send_tile(4);
    send_tile(5);
    wait_pixels(300);
    core_reset(6);
    send_tile(6);
    wait_idle();

    // in the cycle of a free pulse, and three edges ahead of one
    set_credits(CREDIT_EVERY);
    send_tile(7);
    reset_at_free(2);
    send_tile(8);
    wait_idle();
    reset_before_free(8);
    send_tile(8);
    wait_idle();
    send_tile(9, PIXELS + 2, 2);
    send_tile(10);
    wait_idle();

    // in a table load; the cut write has no defined outcome, so the table is written again
    write_table(0, 100);
    write_table(0);
    send_tile(11);
    final_checks(8);
  endtask

  // reset synchronizer bypassed, as in scan capture
  task automatic test_bypass();
    write_table(1);
    set_credits(CREDIT_EVERY);
    send_tile(9);
    wait_cycles(2000);
    core_reset(2);
    send_tile(10);
    send_tile(2);
    wait_pixels(PIXELS + 500);
    core_reset(1);
    send_tile(4);
    final_checks(2);
  endtask

  task automatic test_random();
    int tiles_expected;
    int action;
    write_table($urandom % 2);
    tiles_expected = 0;
    for (int step = 0; step < 16; step++) begin
      gap_percent = chance(40) ? $urandom % 30 : 0;
      coefficient_delay = chance(30) ? $urandom % 500 : 0;
      case ($urandom % 3)
        0: set_credits(CREDIT_EVERY);
        1: set_credits(CREDIT_RANDOM, 25 + $urandom % 75);
        default: set_credits(CREDIT_BURST, 0, 1 + $urandom % 20, $urandom % 16);
      endcase
      action = $urandom % 20;
      if (action < 13) begin
        send_tile($urandom % TILES);
        tiles_expected++;
      end
      else if (action < 15) begin
        wait_idle();
        write_table($urandom % 2);
      end
      else if (action < 16) begin
        wait_cycles($urandom % 8000);
      end
      else if (action < 18) begin
        send_tile($urandom % TILES, $urandom % (PIXELS + 5), 1 + $urandom % 6);
        tiles_expected = tiles_checked;
      end
      else begin
        send_tile($urandom % TILES);
        wait_cycles($urandom % 6000);
        core_reset(1 + $urandom % 6);
        tiles_expected = tiles_checked;
      end
    end
    final_checks(tiles_expected);
  endtask

  initial begin
    test_name = "tiles";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    errors = 0;
    mismatches = 0;
    cycle = 0;
    last_progress = 0;
    checks_on = 1'b0;
    resets = 0;
    tiles_checked = 0;
    queue_head = 0;
    table_content = -1;
    credit_policy = CREDIT_STOP;
    credit_stop_at = -1;
    credit_quiet = 0;
    gap_percent = 0;
    coefficient_delay = 0;

    scan_en = 1'b0;
    test_mode = test_name == "bypass";
    credit = 1'b0;
    rst_n = 1'b1;
    word_valid = 1'b0;
    word_first = 1'b0;
    word_last = 1'b0;
    word_kind = 2'd0;
    word_data = 32'd0;

    finished = 1'b0;

    load_data();
    if (errors == 0) begin
      repeat (2) @(negedge clk);
      core_reset(4);

      case (test_name)
        "tiles": test_tiles();
        "credits": test_credits();
        "table": test_table();
        "reset": test_reset();
        "random": test_random();
        "bypass": test_bypass();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_bench();
  end

endmodule
