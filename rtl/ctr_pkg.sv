// =============================================================================
// ctr_pkg.sv  --  sizes, field positions and codes
// =============================================================================

package ctr_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  // Banks per level. Only 2 and 4 are legal, because a bank is chosen by the
  // low index bits.
  localparam int BANKS = 4;

  localparam int SLICES         = 4;
  localparam int FLOW_ROWS      = 128;
  localparam int VF_ROWS        = 128;
  localparam int TENANT_ROWS    = 64;
  localparam int FLOW_ENTRIES   = FLOW_ROWS * BANKS;
  localparam int VF_ENTRIES     = VF_ROWS * BANKS;
  localparam int TENANT_ENTRIES = TENANT_ROWS * BANKS;
  localparam int PC_ENTRIES     = 8;
  localparam int BANK_BITS      = $clog2(BANKS);

  // Top wide tiers
  localparam int TOP_VF_BANKS     = BANKS;
  localparam int TOP_TENANT_BANKS = BANKS / 2;

  // ---------------------------------------------------------------------------
  // Event word
  // ---------------------------------------------------------------------------
  localparam int EV_FLOW_LSB   = 0;
  localparam int EV_FLOW_W     = 9;
  localparam int EV_VF_LSB     = 9;
  localparam int EV_VF_W       = 9;
  localparam int EV_TENANT_LSB = 18;
  localparam int EV_TENANT_W   = 8;
  localparam int EV_PC_LSB     = 26;
  localparam int EV_PC_W       = 3;
  localparam int EV_BYTES_LSB  = 29;
  localparam int EV_BYTES_W    = 14;
  localparam int EV_PKT_BIT    = 43;
  localparam int EV_RSVD_LSB   = 44;
  localparam int EV_RSVD_W     = 20;

  // ---------------------------------------------------------------------------
  // Narrow word
  // ---------------------------------------------------------------------------
  localparam int NW_BYTES_W   = 22;
  localparam int NW_PKTS_W    = 6;
  localparam int NW_ING_BYTES = 0;
  localparam int NW_ING_PKTS  = 22;
  localparam int NW_EGR_BYTES = 28;
  localparam int NW_EGR_PKTS  = 50;
  localparam int NW_TAG_BIT   = 56;
  localparam int NW_DATA_W    = 57;
  localparam int NW_CHECK_LSB = 57;
  localparam int NW_CHECK_W   = 7;

  // ---------------------------------------------------------------------------
  // Count block: slice wide word, up-link counts, control data
  // ---------------------------------------------------------------------------
  localparam int CB_BYTES_W   = 40;
  localparam int CB_PKTS_W    = 24;
  localparam int CB_ING_BYTES = 0;
  localparam int CB_ING_PKTS  = 40;
  localparam int CB_EGR_BYTES = 64;
  localparam int CB_EGR_PKTS  = 104;
  localparam int CB_W         = 128;

  // ---------------------------------------------------------------------------
  // Top wide word and stream record counts
  // ---------------------------------------------------------------------------
  localparam int TW_BYTES_W   = 48;
  localparam int TW_PKTS_W    = 32;
  localparam int TW_ING_BYTES = 0;
  localparam int TW_ING_PKTS  = 48;
  localparam int TW_EGR_BYTES = 80;
  localparam int TW_EGR_PKTS  = 128;
  localparam int TW_COUNT_W   = 160;
  localparam int TW_SAT_BIT   = 160;

  // ---------------------------------------------------------------------------
  // Levels
  // ---------------------------------------------------------------------------
  localparam logic [1:0] LVL_FLOW   = 2'd0;
  localparam logic [1:0] LVL_VF     = 2'd1;
  localparam logic [1:0] LVL_TENANT = 2'd2;
  localparam logic [1:0] LVL_PC     = 2'd3;

  // ---------------------------------------------------------------------------
  // Up-link message
  // ---------------------------------------------------------------------------
  localparam int UP_W         = 144;
  localparam int UP_INDEX_LSB = 128;
  localparam int UP_LEVEL_LSB = 137;
  localparam int UP_PARITY    = 139;
  localparam int UP_CLEARED   = 140;
  localparam int UP_SATURATED = 141;
  localparam int UP_TYPE_LSB  = 142;

  localparam logic [1:0] UP_SPILL = 2'd0;
  localparam logic [1:0] UP_DONE  = 2'd1;
  localparam logic [1:0] UP_FLOW  = 2'd2;

  localparam int UP_CREDITS = 8;

  // ---------------------------------------------------------------------------
  // Control port
  // ---------------------------------------------------------------------------
  localparam int CTL_REQ_W     = 144;
  localparam int CTL_RSP_W     = 130;
  localparam int CTL_OP_LSB    = 0;
  localparam int CTL_TGT_LSB   = 3;
  localparam int CTL_PARITY    = 6;
  localparam int CTL_INDEX_LSB = 7;
  localparam int CTL_DATA_LSB  = 16;

  localparam logic [2:0] CTL_READ        = 3'd0;
  localparam logic [2:0] CTL_CLEAR       = 3'd1;
  localparam logic [2:0] CTL_RAW_WRITE   = 3'd2;
  localparam logic [2:0] CTL_READ_STATUS = 3'd3;

  localparam logic [2:0] TGT_FLOW      = 3'd0;
  localparam logic [2:0] TGT_VF        = 3'd1;
  localparam logic [2:0] TGT_TENANT    = 3'd2;
  localparam logic [2:0] TGT_PC        = 3'd3;
  localparam logic [2:0] TGT_FLOW_WIDE = 3'd4;

  localparam logic [1:0] RSP_OK        = 2'd0;
  localparam logic [1:0] RSP_CORRECTED = 2'd1;
  localparam logic [1:0] RSP_ERROR     = 2'd2;
  localparam logic [1:0] RSP_REFUSED   = 2'd3;

  // ---------------------------------------------------------------------------
  // Stream record
  // ---------------------------------------------------------------------------
  localparam int REC_TYPE_LSB  = 160;
  localparam int REC_PORT_LSB  = 164;
  localparam int REC_INDEX_LSB = 176;
  localparam int REC_EPOCH_LSB = 192;
  localparam int REC_FLAGS_LSB = 224;

  localparam logic [3:0] REC_FLOW    = 4'd0;
  localparam logic [3:0] REC_VF      = 4'd1;
  localparam logic [3:0] REC_TENANT  = 4'd2;
  localparam logic [3:0] REC_PC      = 4'd3;
  localparam logic [3:0] REC_CLEARED = 4'd4;
  localparam logic [3:0] REC_TRAILER = 4'd15;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  localparam logic [5:0] RING_NODE_ID = 6'h2A;

  localparam logic [1:0] RING_EMPTY    = 2'd0;
  localparam logic [1:0] RING_REQUEST  = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;

  localparam logic [15:0] RING_DONE    = 16'd0;
  localparam logic [15:0] RING_REFUSED = 16'd1;
  localparam logic [15:0] RING_ERROR   = 16'd2;
  localparam logic [15:0] RING_BUSY    = 16'd3;

  localparam logic [31:0] BLOCK_ID = 32'h4B43_5452;

endpackage
