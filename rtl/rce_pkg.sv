// Pampas-RCE constants and layouts

package rce_pkg;

  // sizing
  parameter int WAYS = 7;
  parameter int PIPES = 8;
  parameter int RULE_ROWS = 64;
  parameter int FLOWS = 512;
  parameter int FLOW_BANKS = 4;
  parameter int FLOW_ROWS = 128;

  // descriptor
  parameter int DESC_W = 432;
  parameter int KEY_W = 328;
  parameter int D_SRC_ADDR = 0;
  parameter int D_DST_ADDR = 128;
  parameter int D_SRC_PORT = 256;
  parameter int D_DST_PORT = 272;
  parameter int D_PROTO = 288;
  parameter int D_PATH = 296;
  parameter int D_INDEX = 320;
  parameter int D_BASE = 328;
  parameter int D_HANDLE = 360;
  parameter int D_LENGTH = 416;

  // NSH base header, TTL field within it
  parameter int BASE_TTL = 22;
  parameter int TTL_W = 6;

  // descriptor bits that a pipe reads: all but the base header around its TTL
  parameter int BASE_UPPER_W = D_HANDLE - D_BASE - BASE_TTL - TTL_W;
  parameter int DESC_READ_W = DESC_W - BASE_TTL - BASE_UPPER_W;

  // result
  parameter int RESULT_W = 128;
  parameter int R_HANDLE = 0;
  parameter int R_PATH = 56;
  parameter int R_INDEX = 80;
  parameter int R_TTL = 88;
  parameter int R_DROP = 94;
  parameter int R_PUNT = 95;
  parameter int R_STATUS = 96;
  parameter int R_WAY = 100;
  parameter int R_FLOW = 103;
  parameter int R_SEQ = 112;

  // result status codes
  parameter logic [3:0] ST_HIT = 4'd0;
  parameter logic [3:0] ST_MISS = 4'd1;
  parameter logic [3:0] ST_NOT_READY = 4'd2;
  parameter logic [3:0] ST_RULE_PARITY = 4'd3;
  parameter logic [3:0] ST_FLOW_BAD = 4'd4;
  parameter logic [3:0] ST_TTL_EXPIRED = 4'd5;
  parameter logic [3:0] ST_MULTI_HIT = 4'd6;

  // rule entry, 512 bits over macro A (255:0) and macro B (511:256)
  parameter int RULE_W = 512;
  parameter int RULE_HALF_W = 256;
  parameter int E_KEY = 0;
  parameter int E_PATH = 328;
  parameter int E_INDEX = 352;
  parameter int E_ACTION = 360;
  parameter int E_POINTER = 362;
  parameter int E_ENABLE = 371;
  parameter int E_VALID = 372;
  parameter int RULE_DATA_W = 373;
  parameter int RULE_PARITY_GROUP = 16;
  parameter int RULE_PARITY_W = 24;
  parameter int E_PARITY = 373;
  parameter int RULE_USED_W = 397;

  // way payload sent to the way select
  parameter int PAYLOAD_W = 44;
  parameter int P_PATH = 0;
  parameter int P_INDEX = 24;
  parameter int P_ACTION = 32;
  parameter int P_POINTER = 34;
  parameter int P_ENABLE = 43;

  // rule action bits
  parameter int A_DROP = 0;
  parameter int A_PUNT = 1;

  // flow entry, 128 bits over bank macro L (63:0) and macro H (127:64)
  parameter int FLOW_W = 128;
  parameter int FLOW_HALF_W = 64;
  parameter int F_VALID = 0;
  parameter int F_BAD = 1;
  parameter int F_PATH = 2;
  parameter int F_INDEX = 26;
  parameter int F_SEQ = 34;
  parameter int F_COUNT = 50;
  parameter int F_AGE = 74;
  parameter int F_BYTES = 82;
  parameter int FLOW_DATA_W = 114;
  parameter int FLOW_PARITY_GROUP = 16;
  parameter int FLOW_PARITY_W = 8;
  // staged fields and the parity injection of a flow write
  parameter int FLOW_OP_W = FLOW_DATA_W + 1;
  parameter int F_PARITY = 114;
  parameter int FLOW_USED_W = 122;
  parameter int COUNT_W = 24;
  parameter int BYTES_W = 32;
  parameter int AGE_W = 8;
  parameter int SEQ_W = 16;

  // flow write field mask
  parameter int M_PIN = 0;
  parameter int M_SEQ = 1;
  parameter int M_COUNT = 2;
  parameter int M_AGE = 3;
  parameter int M_BYTES = 4;
  parameter int M_BAD = 5;
  parameter int MASK_W = 6;

  // table operations
  parameter logic [2:0] OP_RULE_WRITE = 3'd0;
  parameter logic [2:0] OP_RULE_READ = 3'd1;
  parameter logic [2:0] OP_FLOW_WRITE = 3'd2;
  parameter logic [2:0] OP_FLOW_READ = 3'd3;

  // kinds of flow access
  parameter logic [1:0] FK_LOOKUP = 2'd0;
  parameter logic [1:0] FK_AGING = 2'd1;
  parameter logic [1:0] FK_WRITE = 2'd2;
  parameter logic [1:0] FK_READ = 2'd3;
  parameter int TAG_W = 4;
  parameter int BEATS = 16;
  parameter int TIMEOUT_CYCLES = 1024;

  // aging interval unit in clk cycles
  parameter int AGE_UNIT = 64;

  // resets and scan
  parameter int RESET_DEPTH = 4;
  parameter int PIPE_CHAINS = 6;
  parameter int TOP_CLK_CHAINS = 7;
  parameter int TOP_AXI_CHAINS = 1;
  parameter int SCAN_CHAINS = PIPES * PIPE_CHAINS + TOP_CLK_CHAINS + TOP_AXI_CHAINS;

  // per-way index polynomials, x^6 term implied
  parameter logic [5:0] HASH_POLY [0:6] = '{6'h03, 6'h21, 6'h27, 6'h1B, 6'h2D, 6'h33, 6'h17};

  // error event classes
  parameter int ERR_RULE_PARITY = 0;
  parameter int ERR_MULTI_HIT = 1;
  parameter int ERR_FLOW_PARITY = 2;
  parameter int ERR_CONTRACT = 3;
  parameter int ERR_AGE_OVERRUN = 4;
  parameter int ERR_W = 5;

  // way index: CRC of the key, bit 327 first, initial value zero
  function automatic logic [5:0] way_index(input logic [KEY_W-1:0] key, input int way);
    logic [5:0] crc;
    logic feedback;
    crc = 6'd0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      feedback = crc[5] ^ key[i];
      crc = {crc[4:0], 1'b0} ^ (feedback ? HASH_POLY[way] : 6'd0);
    end
    return crc;
  endfunction

  // even parity over 16-bit groups of a rule entry
  function automatic logic [RULE_PARITY_W-1:0] rule_parity(input logic [RULE_DATA_W-1:0] data);
    logic [RULE_PARITY_W-1:0] parity;
    parity = '0;
    for (int i = 0; i < RULE_DATA_W; i++) begin
      parity[i / RULE_PARITY_GROUP] ^= data[i];
    end
    return parity;
  endfunction

  // even parity over 16-bit groups of a flow entry
  function automatic logic [FLOW_PARITY_W-1:0] flow_parity(input logic [FLOW_DATA_W-1:0] data);
    logic [FLOW_PARITY_W-1:0] parity;
    parity = '0;
    for (int i = 0; i < FLOW_DATA_W; i++) begin
      parity[i / FLOW_PARITY_GROUP] ^= data[i];
    end
    return parity;
  endfunction

endpackage
