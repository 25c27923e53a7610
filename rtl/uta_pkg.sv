// Shared sizes and counter indices of the analyzer
package uta_pkg;

  localparam int DESKEW_DEPTH = 12;
  localparam int GRANT_QUEUE_DEPTH = DESKEW_DEPTH + 4;

  // Event counters
  localparam int COUNTERS = 13;
  localparam int CNT_RECORDS = 0;
  localparam int CNT_HDR_ERROR = 1;
  localparam int CNT_DROP_LATE = 2;
  localparam int CNT_DROP_RANGE = 3;
  localparam int CNT_DROP_SWEEP = 4;
  localparam int CNT_DROP_RECORD = 5;
  localparam int CNT_GRANTS = 6;
  localparam int CNT_GRANT_REPLACED = 7;
  localparam int CNT_GRANT_RANGE = 8;
  localparam int CNT_GRANT_OVERFLOW = 9;
  localparam int CNT_FRAMES_GOOD = 10;
  localparam int CNT_FRAMES_BAD = 11;
  localparam int CNT_TRUNCATED = 12;

endpackage
