module wcc_pass_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_buffer,
  output logic        done,
  output logic        buffer,

  output logic        sram_en,
  output logic        sram_we,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_wdata,

  output logic        in_valid,
  output logic        in_first,
  output logic [1:0]  in_pass,

  input  logic        out_valid,
  input  logic        out_first,
  input  logic [1:0]  out_pass,
  input  logic [63:0] out_word
);

  import wcc_engine_pkg::*;

  // pass spacing rounded up to even, so every pass reads in the same slot
  localparam int GAP_0 = (PASS_START_MIN_1 + 1) / 2 * 2;
  localparam int GAP_1 = (PASS_START_MIN_2 + 1) / 2 * 2;
  localparam int GAP_2 = (PASS_START_MIN_3 + 1) / 2 * 2;

  logic        reading;
  logic [1:0]  read_pass;
  logic [10:0] elapsed;
  logic [10:0] gap_end;
  logic        read_issue;
  logic [8:0]  read_k;
  logic [8:0]  read_addr;
  logic        write_slot;
  logic        issue_delay [2];
  logic        first_delay [2];
  logic [1:0]  pass_delay [2];

  logic        hold_valid;
  logic        hold_last;
  logic [1:0]  hold_pass;
  logic [8:0]  hold_k;
  logic [63:0] hold_word;
  logic [8:0]  write_count;
  logic [8:0]  write_start;
  logic [8:0]  write_addr;
  logic        write_issue;

  // read side
  assign read_k = elapsed[9:1];
  assign read_issue = reading && !elapsed[10] && !write_slot;

  always_comb begin
    case (read_pass)
      2'd0:    gap_end = 11'(GAP_0 - 1);
      2'd1:    gap_end = 11'(GAP_1 - 1);
      default: gap_end = 11'(GAP_2 - 1);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_pass <= 2'd0;
      elapsed <= 11'd0;
      write_slot <= 1'b0;
      buffer <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_pass <= 2'd0;
      elapsed <= 11'd0;
      write_slot <= 1'b0;
      buffer <= start_buffer;
    end else begin
      write_slot <= !write_slot;
      if (reading) begin
        if ((read_pass == 2'd3) && (elapsed == 11'd1023)) begin
          reading <= 1'b0;
        end else if ((read_pass != 2'd3) && (elapsed == gap_end)) begin
          read_pass <= read_pass + 2'd1;
          elapsed <= 11'd0;
        end else begin
          elapsed <= elapsed + 11'd1;
        end
      end
    end
  end

  // read order
  always_comb begin
    if ((read_pass == 2'd1) || (read_pass == 2'd2)) begin
      read_addr = {read_k[4:0], read_k[8:5]};
    end else begin
      read_addr = read_k;
    end
  end

  // datapath input, aligned with the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay[0] <= 1'b0;
      issue_delay[1] <= 1'b0;
      first_delay[0] <= 1'b0;
      first_delay[1] <= 1'b0;
      pass_delay[0] <= 2'd0;
      pass_delay[1] <= 2'd0;
    end else begin
      issue_delay[0] <= read_issue;
      issue_delay[1] <= issue_delay[0];
      first_delay[0] <= read_issue && (read_k == 9'd0);
      first_delay[1] <= first_delay[0];
      pass_delay[0] <= read_pass;
      pass_delay[1] <= pass_delay[0];
    end
  end

  assign in_valid = issue_delay[1];
  assign in_first = first_delay[1];
  assign in_pass = pass_delay[1];

  // write side, one word held until the next write slot
  assign write_start = out_first ? 9'd0 : write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      write_count <= 9'd0;
    end else begin
      if (out_valid) begin
        hold_valid <= 1'b1;
        write_count <= write_start + 9'd1;
      end else if (write_issue) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      hold_word <= out_word;
      hold_pass <= out_pass;
      hold_k <= write_start;
      hold_last <= (out_pass == 2'd3) && (write_start == 9'd511);
    end
  end

  assign write_issue = hold_valid && write_slot;

  // write order
  always_comb begin
    if ((hold_pass == 2'd1) || (hold_pass == 2'd2)) begin
      write_addr = {hold_k[0], hold_k[1], hold_k[2], hold_k[3], hold_k[4], hold_k[8:5]};
    end else begin
      write_addr = {hold_k[8:4], hold_k[0], hold_k[1], hold_k[2], hold_k[3]};
    end
  end

  assign sram_en = read_issue || write_issue;
  assign sram_we = write_issue;
  assign sram_addr = write_slot ? write_addr : read_addr;
  assign sram_wdata = hold_word;
  assign done = write_issue && hold_last;

endmodule
