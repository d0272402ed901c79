package ermine_pkg;

  // Readout side, fixed for every lane count
  localparam int RO_LANES = 8;
  localparam int RO_SLOTS = 32;
  localparam int SLOTS = RO_LANES * RO_SLOTS;
  localparam int GROUPS = 8;
  localparam int GROUP_SLOTS = SLOTS / GROUPS;

  // Number formats, all with 3 fraction bits
  localparam int LLR_W = 8;
  localparam int INDEX_W = 5;
  localparam int MAG_W = 6;
  localparam int PRIOR_W = 8;
  localparam int WEIGHT_W = 8;
  localparam int SCALE_W = 3;

  // Map and bank geometry
  localparam int ENTRIES = 256;
  localparam int ENTRY_W = 64;
  localparam int WORD_W = 64;
  localparam int BANK_ADDR_W = 7;
  localparam int ROUND_SLOTS = 4;

  // Map entry fields
  localparam int F_SLOT_A = 0;
  localparam int F_SLOT_B = 8;
  localparam int F_PRIOR_A = 16;
  localparam int F_PRIOR_B = 24;
  localparam int F_EDGE = 32;
  localparam int F_VALID = 40;

  // Scan
  localparam int CHAINS = 12;

endpackage
