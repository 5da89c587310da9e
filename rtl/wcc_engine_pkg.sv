package wcc_engine_pkg;

  // Cycles from the first in_valid of a pass to its first out_valid.
  localparam int PASS_LATENCY_1 = 52;
  localparam int PASS_LATENCY_2 = 83;
  localparam int PASS_LATENCY_3 = 96;
  localparam int PASS_LATENCY_4 = 52;

  // Least spacing of the first in_valid of a pass and that of the next pass
  // (after pass 4, pass 1 of the next tile). After pass 3 the filter pipeline and
  // the 32-sample delay line of the first stage must drain before pass 4 starts,
  // because its first stage works with a delay of 1 and would reach the shared
  // rotator first.
  localparam int PASS_START_MIN_1 = 1024;
  localparam int PASS_START_MIN_2 = 1024;
  localparam int PASS_START_MIN_3 = 1068;
  localparam int PASS_START_MIN_4 = 1024;

  // by pass code 0 to 3, as on in_pass; Icarus takes no array parameters
  function automatic int pass_latency(input logic [1:0] pass);
    case (pass)
      2'd0: return PASS_LATENCY_1;
      2'd1: return PASS_LATENCY_2;
      2'd2: return PASS_LATENCY_3;
      default: return PASS_LATENCY_4;
    endcase
  endfunction

  function automatic int pass_start_min(input logic [1:0] pass);
    case (pass)
      2'd0: return PASS_START_MIN_1;
      2'd1: return PASS_START_MIN_2;
      2'd2: return PASS_START_MIN_3;
      default: return PASS_START_MIN_4;
    endcase
  endfunction

endpackage
