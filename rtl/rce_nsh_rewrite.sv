// NSH rewrite

module rce_nsh_rewrite
  import rce_pkg::*;
(
  input  logic                       ready,
  input  logic                       any_hit,
  input  logic                       multi_hit,
  input  logic                       rule_parity_error,
  input  logic [2:0]                 way,
  input  logic [PAYLOAD_W-1:0]       rule,
  input  logic [D_LENGTH-D_HANDLE-1:0] handle,
  input  logic [D_INDEX-D_PATH-1:0]  path,
  input  logic [D_BASE-D_INDEX-1:0]  index,
  input  logic [TTL_W-1:0]           ttl,
  input  logic                       miss_punt,
  input  logic [FLOW_DATA_W-1:0]     flow_entry,
  input  logic                       flow_parity_error,
  output logic [RESULT_W-1:0]        result
);

  localparam int PATH_W = D_INDEX - D_PATH;
  localparam int INDEX_W = D_BASE - D_INDEX;
  localparam int POINTER_W = P_ENABLE - P_POINTER;

  logic                 hit;
  logic                 miss;
  logic                 flow_used;
  logic                 flow_bad;
  logic                 flow_good;
  logic                 ttl_expired;
  logic [TTL_W-1:0]     ttl_next;
  logic [PATH_W-1:0]    path_next;
  logic [INDEX_W-1:0]   index_next;
  logic                 drop;
  logic                 punt;
  logic [3:0]           status;

  // outcome of the lookup
  assign hit = ready & !rule_parity_error & any_hit;
  assign miss = ready & !rule_parity_error & !any_hit;
  assign flow_used = hit & rule[P_ENABLE];
  assign flow_bad = flow_used & (flow_parity_error | flow_entry[F_BAD]);
  assign flow_good = flow_used & !flow_bad;

  // TTL, kept as it is when the pipe was not ready
  assign ttl_expired = (ttl <= TTL_W'(1));
  assign ttl_next = (!ready || ttl == '0) ? ttl : ttl - 1'b1;

  // path and index
  always_comb begin
    if (flow_good) begin
      path_next = flow_entry[F_PATH +: PATH_W];
      index_next = flow_entry[F_INDEX +: INDEX_W];
    end else if (hit && !flow_bad) begin
      path_next = rule[P_PATH +: PATH_W];
      index_next = rule[P_INDEX +: INDEX_W];
    end else begin
      path_next = path;
      index_next = index;
    end
  end

  // status, highest priority first
  always_comb begin
    if (!ready) begin
      status = ST_NOT_READY;
    end else if (rule_parity_error) begin
      status = ST_RULE_PARITY;
    end else if (flow_bad) begin
      status = ST_FLOW_BAD;
    end else if (ttl_expired) begin
      status = ST_TTL_EXPIRED;
    end else if (multi_hit) begin
      status = ST_MULTI_HIT;
    end else if (hit) begin
      status = ST_HIT;
    end else begin
      status = ST_MISS;
    end
  end

  // drop and punt
  assign drop = (hit & rule[P_ACTION + A_DROP]) | ((hit | miss) & ttl_expired);
  assign punt = !ready | rule_parity_error | flow_bad | (hit & rule[P_ACTION + A_PUNT]) | (miss & miss_punt);

  // result fields
  always_comb begin
    result = '0;
    result[R_HANDLE +: D_LENGTH - D_HANDLE] = handle;
    result[R_PATH +: PATH_W] = path_next;
    result[R_INDEX +: INDEX_W] = index_next;
    result[R_TTL +: TTL_W] = ttl_next;
    result[R_DROP] = drop;
    result[R_PUNT] = punt;
    result[R_STATUS +: 4] = status;
    result[R_WAY +: R_FLOW - R_WAY] = hit ? way : '0;
    result[R_FLOW +: POINTER_W] = flow_used ? rule[P_POINTER +: POINTER_W] : '0;
    result[R_SEQ +: SEQ_W] = flow_good ? flow_entry[F_SEQ +: SEQ_W] : '0;
  end

endmodule
