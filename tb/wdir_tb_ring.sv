// ----------------------------------------------------------------------
// wdir_tb_ring.sv  Ring master and packet monitor
// ----------------------------------------------------------------------

module wdir_tb_ring
  import wdir_pkg::*;
  import wdir_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       in_valid,
  input  logic       in_ready,
  output logic       in_first,
  output logic       in_last,
  output logic [7:0] in_data,
  input  logic       out_valid,
  output logic       out_ready,
  input  logic       out_first,
  input  logic       out_last,
  input  logic [7:0] out_data
);

  // ====================================================================
  // State
  // ====================================================================

  bit [9:0]      tx_q [$];
  wdir_tb_packet rx_q [$];
  wdir_tb_packet others_q [$];
  wdir_tb_packet partial;

  longint ring_cycle = 0;
  int     errors = 0;
  int     accesses_checked = 0;
  real    out_ready_rate = 1.0;
  real    in_gap_rate = 0.0;

  // Reset window
  bit     in_reset = 0;
  int     reset_edges = 0;
  int     release_edges = 0;

  // Set in test mode, where the ring reset skips its synchronizer and the
  // ports may open at the first edge after the release
  bit     direct = 0;

  // Edge of the last reset at which ring_in_ready fell, and edge after its
  // release at which it rose
  int     closed_edge = 0;
  int     opened_edge = 0;
  bit     started = 0;

  // Output hold rule
  bit       last_valid = 0;
  bit       last_ready = 0;
  bit [9:0] last_byte = 0;

  initial begin
    in_valid  = 0;
    in_first  = 0;
    in_last   = 0;
    in_data   = 0;
    out_ready = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR at %0.3f ns (ring cycle %0d): %s", $realtime, ring_cycle, message);
  endfunction

  // ====================================================================
  // Ring clock edge
  // ====================================================================

  always @(posedge ring_clk) begin
    bit quiet;
    ring_cycle++;

    // Reset window: ready and valid low from the second edge after the
    // fall until the second edge after the rise
    if (!ring_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edges = 0;
        closed_edge = 0;
        opened_edge = 0;
      end
      reset_edges++;
      release_edges = 0;
      if (closed_edge == 0 && in_ready === 1'b0)
        closed_edge = reset_edges;
    end else if (in_reset || release_edges < 3) begin
      in_reset = 0;
      release_edges++;
      if (reset_edges > 0 && release_edges == 3)
        started = 1;
    end
    if (!in_reset && reset_edges > 0 && opened_edge == 0 && in_ready === 1'b1)
      opened_edge = release_edges;
    quiet = (in_reset && reset_edges >= 3) || (!in_reset && reset_edges >= 3 && release_edges <= (direct ? 0 : 2));
    if (quiet && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("ring_in_ready=%b ring_out_valid=%b inside the ring reset window", in_ready, out_valid));

    // Input byte taken
    if (started && in_valid && in_ready === 1'b1)
      void'(tx_q.pop_front());

    // Output byte
    if (started && !quiet) begin
      if (last_valid && !last_ready && !in_reset && release_edges > 2 &&
          (out_valid !== 1'b1 || {out_first, out_last, out_data} !== last_byte))
        fail("ring_out dropped or changed a byte before it was taken");
      if (out_valid === 1'b1 && out_ready)
        receive({out_first, out_last, out_data});
    end
    last_valid = (out_valid === 1'b1);
    last_ready = out_ready;
    last_byte  = {out_first, out_last, out_data};

    // Drive
    if (tx_q.size() != 0 && !(in_valid == 0 && in_gap_rate > 0.0 && $urandom_range(999) < in_gap_rate * 1000)) begin
      in_valid <= 1;
      {in_first, in_last, in_data} <= tx_q[0];
    end else begin
      in_valid <= 0;
    end
    out_ready <= (out_ready_rate >= 1.0) || ($urandom_range(999) < out_ready_rate * 1000);
  end

  // A byte can only be changed once taken, so the byte on the port is
  // always tx_q[0].
  function automatic void receive(bit [9:0] value);
    bit first = value[9];
    bit last  = value[8];
    if (first) begin
      partial = new();
      partial.cycle = ring_cycle;
    end else if (partial == null) begin
      fail($sformatf("ring_out byte %02h outside a packet", value[7:0]));
      return;
    end
    partial.bytes.push_back(value[7:0]);
    if (last) begin
      rx_q.push_back(partial);
      partial = null;
    end
  endfunction

  // ====================================================================
  // Packets
  // ====================================================================

  function automatic void send_bytes(bit [7:0] bytes [$]);
    foreach (bytes[i])
      tx_q.push_back({i == 0, i == bytes.size() - 1, bytes[i]});
  endfunction

  function automatic bit [7:0] header(bit write, int hop);
    bit [7:0] value = 0;
    value[HDR_WRITE] = write;
    value[HDR_HOP_LSB +: 3] = hop;
    return value;
  endfunction

  function automatic void send_request(bit write, bit [7:0] address, bit [31:0] data, int hop);
    bit [7:0] bytes [$];
    bytes.push_back(header(write, hop));
    bytes.push_back(address);
    if (write)
      for (int i = 0; i < 4; i++)
        bytes.push_back(data[8*i +: 8]);
    send_bytes(bytes);
  endfunction

  task automatic wait_sent(input int limit);
    int count = 0;
    while (tx_q.size() != 0 && count < limit) begin
      @(posedge ring_clk);
      count++;
    end
  endtask

  // Waits for one packet, or returns null after limit ring cycles
  task automatic next_packet(input int limit, output wdir_tb_packet packet);
    int count = 0;
    while (rx_q.size() == 0 && count < limit) begin
      @(posedge ring_clk);
      count++;
    end
    packet = (rx_q.size() != 0) ? rx_q.pop_front() : null;
  endtask

  // One register access for this node. The response must name the same
  // access and carry six bytes. Where earlier requests may still be
  // answered (after a reset), packets for other accesses are kept aside.
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                        output bit got, output bit [2:0] status, output bit [31:0] value,
                        input int limit = 300, input bit skip_others = 0);
    wdir_tb_packet packet;
    string         kind = write ? "write" : "read";
    got = 0;
    status = 0;
    value = 0;
    send_request(write, address, data, 0);
    forever begin
      next_packet(limit, packet);
      if (packet == null)
        return;
      if (!skip_others || (packet.bytes.size() > 1 && packet.bytes[0][HDR_WRITE] == write && packet.bytes[1] == address))
        break;
      others_q.push_back(packet);
    end
    got = 1;
    accesses_checked++;
    if (packet.bytes.size() != 6) begin
      fail($sformatf("response of %0d bytes to a %s of %02h", packet.bytes.size(), kind, address));
      return;
    end
    if (packet.bytes[0][HDR_RESPONSE] != 1 || packet.bytes[0][HDR_WRITE] != write ||
        packet.bytes[0][HDR_HOP_LSB +: 3] != 0 || packet.bytes[1] != address)
      fail($sformatf("response header %02h address %02h to a %s of %02h", packet.bytes[0], packet.bytes[1],
                     kind, address));
    status = packet.bytes[0][HDR_STATUS_LSB +: 3];
    value = {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]};
  endtask

endmodule
