// ----------------------------------------------------------------------------
// dispatcher_pkg.sv : shared widths, field positions and defaults
// ----------------------------------------------------------------------------

package dispatcher_pkg;

  // Sizes
  localparam int ENGINES        = 8;
  localparam int CLASSES        = 4;
  localparam int ALGORITHMS     = 16;
  localparam int TENANTS        = 64;
  localparam int DESCRIPTORS    = 1024;
  localparam int RECORDS        = 256;
  localparam int HEAP_ENTRIES   = 255;
  localparam int HEAD_DEPTH     = 4;
  localparam int MAX_BATCH      = 8;
  localparam int MAX_CREDITS    = 16;

  // Widths
  localparam int BEAT_W         = 256;
  localparam int DESC_W         = 10;
  localparam int REC_W          = 8;
  localparam int TIME_W         = 24;
  localparam int BUDGET_W       = 22;
  localparam int PASID_W        = 20;
  localparam int TENANT_W       = 6;
  localparam int CLASS_W        = 2;
  localparam int ALG_W          = 4;
  localparam int DICT_W         = 16;
  localparam int KEY_W          = CLASS_W + ALG_W + DICT_W;
  localparam int COUNT_W        = 4;
  localparam int ENGINE_W       = 3;
  localparam int CREDIT_W       = 5;
  localparam int MARGIN_W       = 16;
  localparam int RING_W         = 64;
  localparam int RING_ADDR_W    = 16;
  localparam int SCAN_CHAINS    = 17;

  // Header fields of beat 0
  localparam int HDR_PASID_LSB  = 0;
  localparam int HDR_TENANT_LSB = 20;
  localparam int HDR_CLASS_LSB  = 26;
  localparam int HDR_ALG_LSB    = 28;
  localparam int HDR_DICT_LSB   = 32;

  // Closed-batch record word
  localparam int REC_HEAD_LSB   = 0;
  localparam int REC_COUNT_LSB  = 10;
  localparam int REC_ALG_LSB    = 13;
  localparam int REC_DICT_LSB   = 17;

  // Link RAM entry
  localparam int LINK_W         = DESC_W + TIME_W;

  // Time base
  localparam int TICK_CYCLES    = 16;
  localparam int CLASS_TIME_STOP = (1 << 22) - 2;

  // Ring frame
  localparam int FRAME_WRITE    = 63;
  localparam int FRAME_SERVED   = 62;
  localparam int FRAME_ADDR_LSB = 32;

  // Register map
  localparam logic [15:0] REG_BUDGET_BASE   = 16'h0000;
  localparam logic [15:0] REG_CAP_MASK_BASE = 16'h0100;
  localparam logic [15:0] REG_DEFAULT_ENG   = 16'h0110;
  localparam logic [15:0] REG_CREDIT_BASE   = 16'h0118;
  localparam logic [15:0] REG_MARGIN_BASE   = 16'h0120;
  localparam logic [15:0] REG_MAX_BATCH     = 16'h0124;
  localparam logic [15:0] REG_STATUS_BASE   = 16'h0200;

  // Reset values
  localparam logic [BUDGET_W-1:0] DEFAULT_BUDGET  = 22'd1024;
  localparam logic [7:0]          DEFAULT_CAP     = 8'hFF;
  localparam logic [CREDIT_W-1:0] DEFAULT_CREDITS = 5'd16;
  localparam logic [MARGIN_W-1:0] DEFAULT_MARGIN  = 16'd16;
  localparam logic [COUNT_W-1:0]  DEFAULT_BATCH   = 4'd8;

endpackage
