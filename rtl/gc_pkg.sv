// Shared sizes and register addresses of the ghost canceller.
package gc_pkg;

  // SAMPLES AND TAPS
  localparam int SAMPLE_BITS = 10;
  localparam int TAP_BITS = 12;                 // working tap, 1024 = 1.0
  localparam int FULL_TAP_BITS = 24;            // tap in u_taps, 2^22 = 1.0
  localparam int TAP_SHIFT = FULL_TAP_BITS - TAP_BITS;
  localparam int FIR_TAPS = 48;
  localparam int CLUSTER_TAPS = 16;
  localparam int MAX_CLUSTERS = 5;
  localparam int NUM_CLUSTERS = 3;
  localparam int DELAY_BITS = 10;
  localparam int DELAY_MIN = 2;
  localparam int DELAY_MAX = 1008;

  // GCR WINDOW
  localparam int WINDOW = 1024;
  localparam int ADAPT_LEN = 512;
  localparam int SEQ_FIELDS = 8;
  localparam logic [7:0] GCR_SIGNS = 8'b1010_0101;   // bit 7 is field 1, 1 means plus

  // TAPS MEMORY MAP
  localparam int TAPS_FIR_BASE = 0;
  localparam int TAPS_IIR_BASE = 48;
  localparam int TAPS_DELAY_BASE = 128;
  localparam int MAIN_TAP = 1;
  localparam int LOAD_OFFSET = 255;             // load address of the level offset, not a u_taps word
  localparam int OFFSET_BITS = 24;

  // SPI TARGETS
  localparam logic [3:0] TGT_REGS = 4'd0;
  localparam logic [3:0] TGT_HIST = 4'd1;
  localparam logic [3:0] TGT_REF = 4'd2;
  localparam logic [3:0] TGT_CAP_IN = 4'd3;
  localparam logic [3:0] TGT_CAP_OUT = 4'd4;
  localparam logic [3:0] TGT_ACC_A = 4'd5;
  localparam logic [3:0] TGT_ACC_B = 4'd6;
  localparam logic [3:0] TGT_EST = 4'd7;
  localparam logic [3:0] TGT_TAPS = 4'd8;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SYNC_LEVEL = 8'h03;
  localparam logic [7:0] REG_GCR_LINE = 8'h04;
  localparam logic [7:0] REG_GCR_OFFSET = 8'h05;
  localparam logic [7:0] REG_ADAPT_FIRST = 8'h06;
  localparam logic [7:0] REG_STEP = 8'h07;
  localparam logic [7:0] REG_LEAK_SHIFT = 8'h08;
  localparam logic [7:0] REG_IIR_CLAMP = 8'h09;
  localparam logic [7:0] REG_GHOST_MIN = 8'h0A;
  localparam logic [7:0] REG_FIELD_COUNT = 8'h0B;
  localparam logic [7:0] REG_UPDATE_COUNT = 8'h0C;
  localparam logic [7:0] REG_SEQ_COUNT = 8'h0D;
  localparam logic [7:0] REG_MAIN_LAG = 8'h0E;
  localparam logic [7:0] REG_LEVEL = 8'h0F;
  localparam logic [7:0] REG_DELAY0 = 8'h10;        // 0x10 to 0x14, one per cluster

  localparam logic [31:0] CHIP_ID = 32'h4C47_0001;

  // REGISTER RESET VALUES
  localparam logic [9:0] SYNC_LEVEL_RESET = 10'd128;
  localparam logic [9:0] GCR_LINE_RESET = 10'd19;
  localparam logic [9:0] GCR_OFFSET_RESET = 10'd130;
  localparam logic [9:0] ADAPT_FIRST_RESET = 10'd16;
  localparam logic [5:0] STEP_RESET = 6'd4;
  localparam logic [4:0] LEAK_SHIFT_RESET = 5'd12;
  localparam logic [11:0] IIR_CLAMP_RESET = 12'd768;
  localparam logic [31:0] GHOST_MIN_RESET = 32'h0000_4000;

endpackage
