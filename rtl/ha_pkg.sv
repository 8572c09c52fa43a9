// ============================================================================
// ha_pkg.sv : message fields and codes
// ============================================================================

package ha_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SLICES     = 8;
  localparam int NODES      = 32;
  localparam int INDEX_W    = 6;
  localparam int NODE_W     = 5;
  localparam int ADDR_W     = 46;
  localparam int SLICE_W    = 3;

  localparam int REQ_W      = 96;
  localparam int RSP_W      = 32;
  localparam int CMP_W      = 72;
  localparam int MEM_W      = 64;

  localparam int SLICE_REQ_W = 59;
  localparam int SLICE_RSP_W = 28;
  localparam int SLICE_CMP_W = 28;
  localparam int SLICE_MEM_W = 58;

  localparam int IN_CREDITS    = 8;
  localparam int OUT_CREDITS   = 8;
  localparam int SKID_CREDITS  = 4;

  localparam int ERROR_W     = 6;

  // ---------------------------------------------------------------- request
  localparam logic [1:0] RD_SHARED = 2'd0;
  localparam logic [1:0] RD_OWN    = 2'd1;
  localparam logic [1:0] WB        = 2'd2;

  localparam int REQ_TYPE_LSB  = 0;
  localparam int REQ_NODE_LSB  = 2;
  localparam int REQ_INDEX_LSB = 7;
  localparam int REQ_ADDR_LSB  = 13;

  // ---------------------------------------------------------------- response
  localparam logic [2:0] RSP_I      = 3'd0;
  localparam logic [2:0] RSP_S      = 3'd1;
  localparam logic [2:0] RSP_FWD_I  = 3'd2;
  localparam logic [2:0] RSP_FWD_S  = 3'd3;
  localparam logic [2:0] RSP_CNFLT  = 3'd4;
  localparam logic [2:0] ACK_CNFLT  = 3'd5;

  localparam int RSP_TYPE_LSB       = 0;
  localparam int RSP_RESPONDER_LSB  = 3;
  localparam int RSP_REQUESTER_LSB  = 8;
  localparam int RSP_SLICE_LSB      = 13;
  localparam int RSP_INDEX_LSB      = 16;
  localparam int RSP_CONFLICTOR_LSB = 22;

  // ---------------------------------------------------------------- completion
  localparam logic [1:0] CMP        = 2'd0;
  localparam logic [1:0] CMP_MEM    = 2'd1;
  localparam logic [1:0] CMP_FWD_S  = 2'd2;
  localparam logic [1:0] CMP_FWD_I  = 2'd3;

  localparam int CMP_TYPE_LSB       = 0;
  localparam int CMP_NODE_LSB       = 2;
  localparam int CMP_INDEX_LSB      = 7;
  localparam int CMP_SLICE_LSB      = 13;
  localparam int CMP_ACK_BIT        = 16;
  localparam int CMP_FWD_NODE_LSB   = 17;
  localparam int CMP_FWD_INDEX_LSB  = 22;

  // ---------------------------------------------------------------- memory command
  localparam logic MEM_RD = 1'b0;
  localparam logic MEM_WR = 1'b1;

  localparam int MEM_TYPE_BIT   = 0;
  localparam int MEM_ADDR_LSB   = 1;
  localparam int MEM_NODE_LSB   = 47;
  localparam int MEM_INDEX_LSB  = 52;
  localparam int MEM_SLICE_LSB  = 58;

  // ---------------------------------------------------------------- slice errors
  localparam int ERR_BAD_TYPE     = 0;
  localparam int ERR_BAD_INDEX    = 1;
  localparam int ERR_DUP_REQUEST  = 2;
  localparam int ERR_DUP_RESPONSE = 3;
  localparam int ERR_UNEXPECTED   = 4;
  localparam int ERR_BAD_ACK      = 5;

  // ---------------------------------------------------------------- home slice fold
  function automatic logic [SLICE_W-1:0] home_slice(input logic [ADDR_W-1:0] address);
    logic [SLICE_W-1:0] fold;
    fold = '0;
    for (int bit_index = 0; bit_index < ADDR_W; bit_index++) begin
      fold[bit_index % 3] = fold[bit_index % 3] ^ address[bit_index];
    end
    return fold;
  endfunction

  // ---------------------------------------------------------------- top
  // 24 entries bring a slice nearest its planned 22,000 cells. The first
  // synthesis mapped 35,742 cells at 32, and the tables grow with the square.
  localparam int SLICE_ENTRIES  = 24;
  localparam int SCAN_CHAINS    = 36;
  localparam int SLICE_CHAINS   = 4;
  localparam int REG_ADDR_W     = 16;
  localparam int REG_DATA_W     = 32;
  localparam int REG_VERSION    = 2;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0004;
  localparam logic [15:0] REG_STATUS       = 16'h0008;
  localparam logic [15:0] REG_PARTICIPANTS = 16'h000C;
  localparam logic [15:0] REG_ERROR        = 16'h0010;
  localparam logic [15:0] REG_SLICE_ERROR  = 16'h0100;
  localparam logic [15:0] REG_SLICE_COUNT  = 16'h0200;

endpackage
