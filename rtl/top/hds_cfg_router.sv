module hds_cfg_router (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,
  input  logic [63:0]     cfg_in_tdata,
  input  logic            cfg_in_tvalid,
  output logic            cfg_in_tready,
  input  logic            cfg_in_tlast,
  output logic [63:0]     cfg_out_tdata,
  output logic            cfg_out_tvalid,
  input  logic            cfg_out_tready,
  output logic            cfg_out_tlast,
  output logic [3:0]      req_valid,
  input  logic [3:0]      req_ready,
  output logic            req_write,
  output logic [11:0]     req_address,
  output logic [63:0]     req_write_data,
  input  logic [3:0]      rsp_valid,
  input  logic [3:0][63:0] rsp_read_data,
  input  logic [3:0]      rsp_error,
  output logic            local_access,
  input  logic [63:0]     local_read_data,
  input  logic            local_error
);

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    DISCARD,
    LOCAL,
    REQUEST,
    RESPONSE,
    REPLY_HEADER,
    REPLY_DATA
  } state_t;

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;
  localparam logic [1:0] MALFORMED = 2'd2;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic [2:0]  target;
  logic [15:0] tag;
  logic [1:0]  status;
  logic [63:0] reply_data;
  logic [1:0]  port;
  logic [3:0]  response_valid;
  logic [3:0][63:0] response_data;
  logic [3:0]  response_error;

  assign accept = cfg_in_tvalid && cfg_in_tready;
  assign port = target[1:0];
  assign local_access = state == LOCAL;

  // partition responses are registered here, because the farthest partition is a strip length away
  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 4'd0;
    else
      response_valid <= rsp_valid;
  end

  always_ff @(posedge clk) begin
    response_data <= rsp_read_data;
    response_error <= rsp_error;
  end

  always_comb begin
    state_next = state;
    case (state)
      HEADER:
        if (accept)
          state_next = cfg_in_tlast ? REPLY_HEADER : DATA;
      DATA:
        if (accept) begin
          if (!cfg_in_tlast)
            state_next = DISCARD;
          else if (target == 3'd4)
            state_next = LOCAL;
          else if (!target[2])
            state_next = REQUEST;
          else
            state_next = REPLY_HEADER;
        end
      DISCARD:
        if (accept && cfg_in_tlast)
          state_next = REPLY_HEADER;
      LOCAL:
        state_next = REPLY_HEADER;
      REQUEST:
        if (req_ready[port])
          state_next = RESPONSE;
      RESPONSE:
        if (response_valid[port])
          state_next = REPLY_HEADER;
      REPLY_HEADER:
        if (cfg_out_tvalid && cfg_out_tready)
          state_next = REPLY_DATA;
      REPLY_DATA:
        if (cfg_out_tready)
          state_next = HEADER;
      default:
        state_next = HEADER;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      cfg_in_tready <= 1'b0;
      cfg_out_tvalid <= 1'b0;
      cfg_out_tlast <= 1'b0;
      req_valid <= 4'd0;
    end else begin
      state <= state_next;
      cfg_in_tready <= !hold && (state_next == HEADER || state_next == DATA || state_next == DISCARD);

      if (state == DATA && state_next == REQUEST)
        req_valid <= 4'(1 << port);
      else if (state == REQUEST && state_next == RESPONSE)
        req_valid <= 4'd0;

      // the reply header is loaded one cycle after the decision
      if (state == REPLY_HEADER && !cfg_out_tvalid) begin
        cfg_out_tvalid <= 1'b1;
        cfg_out_tlast <= 1'b0;
      end else if (state == REPLY_HEADER && cfg_out_tready) begin
        cfg_out_tlast <= 1'b1;
      end else if (state == REPLY_DATA && cfg_out_tready) begin
        cfg_out_tvalid <= 1'b0;
        cfg_out_tlast <= 1'b0;
      end
    end
  end

  // request fields and reply
  always_ff @(posedge clk) begin
    if (state == HEADER && accept) begin
      req_write <= cfg_in_tdata[63];
      target <= cfg_in_tdata[62:60];
      req_address <= cfg_in_tdata[59:48];
      tag <= cfg_in_tdata[47:32];
      status <= MALFORMED;
      reply_data <= 64'd0;
    end

    if (state == DATA && accept) begin
      req_write_data <= cfg_in_tdata;
      status <= (cfg_in_tlast && target[2] && target != 3'd4) ? ERROR : MALFORMED;
    end

    if (state == LOCAL) begin
      status <= local_error ? ERROR : OK;
      reply_data <= req_write ? 64'd0 : local_read_data;
    end

    if (state == RESPONSE && response_valid[port]) begin
      status <= response_error[port] ? ERROR : OK;
      reply_data <= req_write ? 64'd0 : response_data[port];
    end

    if (state == REPLY_HEADER && !cfg_out_tvalid)
      cfg_out_tdata <= {req_write, target, req_address, tag, 30'd0, status};
    else if (state == REPLY_HEADER && cfg_out_tready)
      cfg_out_tdata <= reply_data;
  end

endmodule
