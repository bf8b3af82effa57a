// ----------------------------------------------------------------------
// wdir_ring_node.sv  Register ring node, ring clock domain
// ----------------------------------------------------------------------

module wdir_ring_node
  import wdir_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring input
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_first,
  input  logic        ring_in_last,
  input  logic [7:0]  ring_in_data,

  // Ring output
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_first,
  output logic        ring_out_last,
  output logic [7:0]  ring_out_data,

  // Crossing to the register file, acknowledge side in the core clock
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_bad_address
);

  typedef enum logic [2:0] {
    HUNT,
    PASS,
    OWN,
    ACCESS,
    RESPOND
  } state_t;

  localparam int READ_LENGTH  = 2;
  localparam int WRITE_LENGTH = 6;

  state_t      state;
  state_t      state_next;
  logic        ready_q;
  logic        take;
  logic        own_header;
  logic [7:0]  forward_data;
  logic [2:0]  own_length;
  logic [2:0]  packet_length;
  logic        length_good;
  logic        ack_synced;

  logic [2:0]  response_status;
  logic [31:0] response_data;
  logic [2:0]  response_index;
  logic [7:0]  response_byte;

  logic [1:0][7:0] out_byte;
  logic [1:0]  out_first;
  logic [1:0]  out_last;
  logic [1:0]  out_count;
  logic        out_write;
  logic        out_read;
  logic        push;
  logic [9:0]  push_entry;
  logic        pop;
  logic [1:0]  out_count_next;

  // ------------------------------------------------------------------
  // Input bytes
  // ------------------------------------------------------------------

  assign ring_in_ready = ready_q & ring_rst_n;
  assign take          = ring_in_valid & ring_in_ready;

  assign own_header    = ~ring_in_data[HDR_RESPONSE] & (ring_in_data[HDR_HOP_LSB +: 3] == 3'd0);
  assign packet_length = own_length + 3'd1;
  assign length_good   = access_write ? (packet_length == 3'(WRITE_LENGTH)) : (packet_length == 3'(READ_LENGTH));

  // Requests passed on lose one hop, responses pass unchanged
  always_comb begin
    forward_data = ring_in_data;
    if (ring_in_first && !ring_in_data[HDR_RESPONSE])
      forward_data[HDR_HOP_LSB +: 3] = ring_in_data[HDR_HOP_LSB +: 3] - 3'd1;
  end

  // ------------------------------------------------------------------
  // Packet state
  // ------------------------------------------------------------------

  // A first byte always opens a new packet, discarding any unfinished one
  always_comb begin
    state_next = state;
    if (take && ring_in_first) begin
      if (!own_header)
        state_next = ring_in_last ? HUNT : PASS;
      else
        state_next = ring_in_last ? RESPOND : OWN;
    end else if (take) begin
      case (state)
        PASS:    state_next = ring_in_last ? HUNT : PASS;
        OWN:     state_next = ring_in_last ? (length_good ? ACCESS : RESPOND) : OWN;
        default: state_next = state;
      endcase
    end else begin
      case (state)
        ACCESS:  state_next = (access_request && ack_synced) ? RESPOND : ACCESS;
        RESPOND: state_next = (push && response_index == 3'd5) ? HUNT : RESPOND;
        default: state_next = state;
      endcase
    end
  end

  always_ff @(posedge ring_clk)
    if (!ring_rst_n) begin
      state   <= HUNT;
      ready_q <= 1'b1;
    end else begin
      state   <= state_next;
      ready_q <= ((state_next == HUNT) || (state_next == PASS) || (state_next == OWN)) && (out_count_next < 2'd2);
    end

  // ------------------------------------------------------------------
  // Own request
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk)
    if (!ring_rst_n)
      own_length <= '0;
    else if (take && ring_in_first)
      own_length <= 3'd1;
    else if (take && state == OWN && own_length != 3'd7)
      own_length <= own_length + 3'd1;

  // Crossing data, no reset. These change only while the request is low.
  always_ff @(posedge ring_clk)
    if (take && ring_in_first && own_header) begin
      access_write   <= ring_in_data[HDR_WRITE];
      access_address <= '0;
    end else if (take && state == OWN) begin
      if (own_length == 3'd1)
        access_address <= ring_in_data;
      for (int i = 0; i < 4; i++)
        if (own_length == 3'(i + 2))
          access_wdata[8*i +: 8] <= ring_in_data;
    end

  // ------------------------------------------------------------------
  // Ring access, ring half of the handshake
  // ------------------------------------------------------------------

  wdir_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (access_ack),
    .q     (ack_synced)
  );

  // A new request waits for the previous acknowledge to fall, so that a
  // request left over from before a reset is never mistaken for this one.
  always_ff @(posedge ring_clk)
    if (!ring_rst_n)
      access_request <= 1'b0;
    else if (state == ACCESS && !access_request && !ack_synced)
      access_request <= 1'b1;
    else if (access_request && ack_synced)
      access_request <= 1'b0;

  // ------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk)
    if (state == ACCESS && access_request && ack_synced) begin
      response_status <= access_bad_address ? RING_BAD_ADDR : RING_OK;
      response_data   <= access_write ? access_wdata : access_rdata;
    end else if (take && state_next == RESPOND) begin
      response_status <= RING_BAD_LEN;
      response_data   <= '0;
    end

  always_ff @(posedge ring_clk)
    if (!ring_rst_n)
      response_index <= '0;
    else if (state == RESPOND && push)
      response_index <= (response_index == 3'd5) ? 3'd0 : response_index + 3'd1;

  always_comb
    case (response_index)
      3'd0:    response_byte = {1'b1, access_write, 3'd0, response_status};
      3'd1:    response_byte = access_address;
      3'd2:    response_byte = response_data[7:0];
      3'd3:    response_byte = response_data[15:8];
      3'd4:    response_byte = response_data[23:16];
      default: response_byte = response_data[31:24];
    endcase

  // ------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------

  assign pop = ring_out_valid & ring_out_ready;

  always_comb begin
    push       = 1'b0;
    push_entry = '0;
    if (state == RESPOND) begin
      push       = (out_count != 2'd2) | pop;
      push_entry = {response_index == 3'd0, response_index == 3'd5, response_byte};
    end else if (take && (ring_in_first ? !own_header : state == PASS)) begin
      push       = 1'b1;
      push_entry = {ring_in_first, ring_in_last, forward_data};
    end
  end

  assign out_count_next = out_count + {1'b0, push} - {1'b0, pop};

  // Bytes without reset, framing bits with one
  always_ff @(posedge ring_clk)
    if (push)
      out_byte[out_write] <= push_entry[7:0];

  always_ff @(posedge ring_clk)
    if (!ring_rst_n) begin
      out_first <= '0;
      out_last  <= '0;
    end else if (push) begin
      out_first[out_write] <= push_entry[9];
      out_last[out_write]  <= push_entry[8];
    end

  always_ff @(posedge ring_clk)
    if (!ring_rst_n) begin
      out_count <= '0;
      out_write <= 1'b0;
      out_read  <= 1'b0;
    end else begin
      out_count <= out_count_next;
      if (push)
        out_write <= ~out_write;
      if (pop)
        out_read <= ~out_read;
    end

  assign ring_out_valid = (out_count != '0) & ring_rst_n;
  assign ring_out_first = out_first[out_read];
  assign ring_out_last  = out_last[out_read];
  assign ring_out_data  = out_byte[out_read];

endmodule
