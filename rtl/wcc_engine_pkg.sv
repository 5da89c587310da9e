package wcc_engine_pkg;

  // cycles from the first in_valid of a pass to its first out_valid
  localparam int PASS_LATENCY [4] = '{47, 78, 86, 47};

  // least spacing of first in_valid from pass p to the next pass (index 3: to pass 1 of the next tile)
  // 1064 after the filtered pass drains its 32-sample delay line and the filter pipeline
  // before the 1-sample first stage of the inverse row pass takes the rotator.
  localparam int PASS_START_MIN [4] = '{1024, 1024, 1064, 1024};

endpackage
