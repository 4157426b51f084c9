package csf_pkg;

  localparam int RESULT_DEPTH = 24;
  localparam int TAG_ENTRIES = 32;
  localparam int BANKS = 8;

endpackage
