// ----------------------------------------------------------------------
// wdir_tb.sv  Self-checking top-level testbench of the slice
// ----------------------------------------------------------------------

module wdir_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wdir_pkg::*;
  import wdir_ref_pkg::*;
  import wdir_tb_pkg::*;

  // Slice select carried by every request. The snoop words must clear it.
  localparam bit [2:0] SLICE = 3'd5;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES   = 64;
  localparam int  RING_RESET     = 8;
  localparam int  INIT_CYCLES    = 260;

  // Synchronizer, initialization and port registers
  localparam int  READY_CYCLES   = 2 + INIT_CYCLES + 8;

  // Decision spacing, pipeline drain and slot alignment around a REINIT
  localparam int  REINIT_GAP     = INIT_CYCLES + 6;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  real  period_ns = 1.111;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic [3:0]  req_valid = 0;
  wire  [3:0]  req_ready;
  logic [63:0] req_data [PORTS] = '{default: 0};
  wire  [1:0]  rsp_valid;
  logic [1:0]  rsp_ready = 0;
  wire  [63:0] rsp_data [2];
  wire         snp_valid;
  logic        snp_ready = 0;
  wire         snp_last;
  wire  [63:0] snp_data;
  logic        snp_ack_valid = 0;
  logic [11:0] snp_ack_data = 0;

  wire         ring_in_valid;
  wire         ring_in_ready;
  wire         ring_in_first;
  wire         ring_in_last;
  wire  [7:0]  ring_in_data;
  wire         ring_out_valid;
  wire         ring_out_ready;
  wire         ring_out_first;
  wire         ring_out_last;
  wire  [7:0]  ring_out_data;

  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = 0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  wdir_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lreq_valid     (req_valid[0]),
    .lreq_ready     (req_ready[0]),
    .lreq_data      (req_data[0]),
    .levict_valid   (req_valid[1]),
    .levict_ready   (req_ready[1]),
    .levict_data    (req_data[1]),
    .rreq_valid     (req_valid[2]),
    .rreq_ready     (req_ready[2]),
    .rreq_data      (req_data[2]),
    .revict_valid   (req_valid[3]),
    .revict_ready   (req_ready[3]),
    .revict_data    (req_data[3]),
    .lrsp_valid     (rsp_valid[0]),
    .lrsp_ready     (rsp_ready[0]),
    .lrsp_data      (rsp_data[0]),
    .rrsp_valid     (rsp_valid[1]),
    .rrsp_ready     (rsp_ready[1]),
    .rrsp_data      (rsp_data[1]),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_last       (snp_last),
    .snp_data       (snp_data),
    .snp_ack_valid  (snp_ack_valid),
    .snp_ack_data   (snp_ack_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_last   (ring_in_last),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_last  (ring_out_last),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wdir_tb_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_ready   (ring_in_ready),
    .in_first   (ring_in_first),
    .in_last    (ring_in_last),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_ready  (ring_out_ready),
    .out_first  (ring_out_first),
    .out_last   (ring_out_last),
    .out_data   (ring_out_data)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  wdir_ref_model     model;
  wdir_tb_scoreboard score;
  string             test = "random";
  bit                trace = 0;
  int                seed = 1;
  int                ways = 8;
  bit [28:0]         tag_base = 0;

  longint cycle = 0;
  int     errors = 0;

  // Request drivers
  wdir_tb_transfer send_q  [PORTS][$];
  wdir_tb_transfer current [PORTS];
  real             req_rate [PORTS] = '{1.0, 1.0, 1.0, 1.0};

  // Response and snoop readies
  real rsp_rate [2] = '{1.0, 1.0};
  bit  rsp_hold [2] = '{default: 0};
  real snp_rate = 1.0;
  bit  snp_hold = 0;
  bit  snp_stall_armed = 0;
  int  snp_stall_cycles = 0;
  longint snp_stall_until = 0;
  int  snp_stalls_done = 0;

  // Acknowledges
  bit [11:0] ack_q     [$];
  longint    ack_due   [$];
  bit [11:0] bogus_q   [$];
  bit [11:0] stale_q   [$];
  int        ack_delay_min = 1;
  int        ack_delay_max = 8;
  bit        ack_hold = 0;

  // Reset window of the core
  bit     core_started = 0;
  bit     core_in_reset = 0;
  int     core_reset_edges = 0;
  longint release_cycle = -1000;

  // Edge of the reset at which the request ports closed, and cycles from
  // its release until they opened
  int     closed_edge = 0;
  int     opened_after = 0;

  // Port monitors
  bit        last_rsp_valid [2] = '{default: 0};
  bit        last_rsp_ready [2] = '{default: 0};
  bit        last_rsp_taken [2] = '{default: 0};
  bit [63:0] last_rsp_data  [2] = '{default: 0};
  longint    first_valid    [2] = '{default: 0};
  bit        last_snp_valid = 0;
  bit        last_snp_ready = 0;
  bit [64:0] last_snp_word = 0;
  longint    responses_total = 0;
  longint    responses_side [2] = '{default: 0};
  longint    snoop_words_total = 0;
  bit        record_banks [2] = '{default: 0};
  int        rsp_banks [2][$];

  wdir_tb_transfer startup_transfers [$];

  // Random traffic over a pool of sets
  int        gen_sets [$];
  int        gen_tags = 10;
  int        gen_requesters = 12;
  real       gen_evict_rate = 0.6;
  bit [47:0] gen_held [$];

  // Snoop sequences seen, for directed cases
  wdir_tb_sequence sequences [$];
  bit              keep_sequences = 0;

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    real phase;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    phase = $urandom_range(9999) / 1000.0;
    #(phase);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ====================================================================
  // Helpers
  // ====================================================================

  function automatic bit chance(real p);
    if (p >= 1.0)
      return 1;
    if (p <= 0.0)
      return 0;
    return $urandom_range(9999) < int'(p * 10000.0);
  endfunction

  // Tag numbers are spread over all 29 tag bits, so that the entries
  // carry varied data into the check-bit logic of every way
  function automatic bit [41:0] line_of(int bank, int set, int tag);
    bit [28:0] t = tag_base ^ (29'(tag) * 29'h0B5A_9E37);
    return {t, SLICE, set[7:0], bank[1:0]};
  endfunction

  function automatic bit [41:0] line_raw(int bank, int set, bit [28:0] tag);
    return {tag, SLICE, set[7:0], bank[1:0]};
  endfunction

  function automatic bit [63:0] word_of(int op, int who, bit [41:0] line, bit priv = 0, bit ro = 0);
    bit [63:0] word = 0;
    word[REQ_OP_LSB +: 3] = op;
    word[REQ_PRIVATE] = priv;
    word[REQ_READ_ONLY] = ro;
    word[REQ_SRC_LSB +: 6] = who;
    word[REQ_LINE_LSB +: LINE_BITS] = line;
    return word;
  endfunction

  function automatic wdir_tb_transfer send(int port, bit [63:0] word, int id = -1);
    wdir_tb_transfer t = new();
    t.port = port;
    t.word = word;
    if (id >= 0) begin
      t.fixed_id = 1;
      t.word[REQ_ID_LSB +: 8] = id;
    end
    send_q[port].push_back(t);
    return t;
  endfunction

  function automatic int pick_id(int port, wdir_tb_transfer t);
    int start;
    if (t.fixed_id)
      return score.id_used[port][t.word[REQ_ID_LSB +: 8]] ? -1 : t.word[REQ_ID_LSB +: 8];
    for (int i = 0; i < 4; i++) begin
      int id = $urandom_range(255);
      if (!score.id_used[port][id])
        return id;
    end
    start = $urandom_range(255);
    for (int i = 0; i < 256; i++)
      if (!score.id_used[port][(start + i) % 256])
        return (start + i) % 256;
    return -1;
  endfunction

  function automatic void fail(string message);
    score.error(message);
  endfunction

  function automatic bit queues_empty();
    for (int p = 0; p < PORTS; p++)
      if (send_q[p].size() != 0 || current[p] != null)
        return 0;
    return 1;
  endfunction

  // ====================================================================
  // Core clock edge: monitors, then drivers
  // ====================================================================

  always @(posedge clk) begin
    bit lossy;
    bit quiet;
    cycle++;
    score.cycle = cycle;
    score.now_ns = $realtime;

    // Reset window
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_edges = 0;
        closed_edge = 0;
        opened_after = 0;
        core_started = 1;
        reset_bench();
      end
      core_reset_edges++;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      release_cycle = cycle;
    end
    lossy = core_in_reset && core_reset_edges <= 2;
    quiet = (core_in_reset && core_reset_edges >= 3) || (!core_in_reset && cycle < release_cycle + INIT_CYCLES);
    if (core_started && !core_in_reset && cycle == release_cycle + READY_CYCLES && req_ready !== 4'b1111)
      fail($sformatf("request ready %b %0d cycles after the core reset ended", req_ready, READY_CYCLES));
    if (core_in_reset && closed_edge == 0 && req_ready === 4'b0000)
      closed_edge = core_reset_edges;
    if (!core_in_reset && opened_after == 0 && req_ready === 4'b1111)
      opened_after = cycle - release_cycle;

    monitor_banks();
    if (core_started) begin
      if (quiet && (req_ready !== 4'b0000 || rsp_valid !== 2'b00 || snp_valid !== 1'b0))
        fail($sformatf("ready %b, response valid %b, snoop valid %b inside the core reset window",
                       req_ready, rsp_valid, snp_valid));
      monitor_requests(lossy);
      monitor_responses(lossy || quiet);
      monitor_snoop(lossy || quiet);
      score.tick(rsp_ready[0], rsp_ready[1], snp_valid === 1'b1);
    end

    drive_requests();
    drive_readies();
    drive_acks();
  end

  function automatic void reset_bench();
    score.reset();
    for (int p = 0; p < PORTS; p++)
      if (current[p] != null)
        score.id_used[p][current[p].word[REQ_ID_LSB +: 8]] = 1;
    while (ack_q.size() != 0) begin
      stale_q.push_back(ack_q.pop_front());
      void'(ack_due.pop_front());
    end
    snp_stall_armed = 0;
    if (snp_stall_until != 0) begin
      snp_hold = 0;
      snp_stall_until = 0;
    end
  endfunction

  function automatic void monitor_requests(bit lossy);
    for (int p = 0; p < PORTS; p++) begin
      if (!(req_valid[p] && req_ready[p] === 1'b1))
        continue;
      if (trace)
        $display("TRACE %0d accept %s %s", cycle, port_name(p), request_text(current[p].word));
      if (!lossy)
        score.accept(current[p], cycle);
      current[p] = null;
    end
  endfunction

  function automatic void monitor_responses(bit ignore);
    for (int s = 0; s < 2; s++) begin
      bit valid = (rsp_valid[s] === 1'b1);
      bit taken = valid && rsp_ready[s];
      if (!ignore && last_rsp_valid[s] && !last_rsp_ready[s] && (!valid || rsp_data[s] !== last_rsp_data[s]))
        fail($sformatf("%s response dropped or changed before it was taken", s ? "rrsp" : "lrsp"));
      if (valid && (!last_rsp_valid[s] || last_rsp_taken[s]))
        first_valid[s] = cycle;
      if (taken && trace)
        $display("TRACE %0d respond %s", cycle, response_text(rsp_data[s]));
      if (taken && !ignore) begin
        responses_total++;
        responses_side[s]++;
        if (record_banks[s])
          rsp_banks[s].push_back(rsp_data[s][RSP_BANK_LSB +: 2]);
        score.respond(s, rsp_data[s], first_valid[s]);
      end
      last_rsp_valid[s] = valid && !ignore;
      last_rsp_ready[s] = rsp_ready[s];
      last_rsp_taken[s] = taken;
      last_rsp_data[s]  = rsp_data[s];
    end
  endfunction

  function automatic void monitor_snoop(bit ignore);
    bit valid = (snp_valid === 1'b1);
    wdir_tb_sequence done;
    if (!ignore && last_snp_valid && !last_snp_ready && (!valid || {snp_last, snp_data} !== last_snp_word))
      fail("snoop word dropped or changed before it was taken");
    last_snp_valid = valid && !ignore;
    last_snp_ready = snp_ready;
    last_snp_word  = {snp_last, snp_data};
    if (snp_stall_until != 0 && cycle >= snp_stall_until) begin
      snp_hold = 0;
      snp_stall_until = 0;
    end
    if (ignore || !valid || !snp_ready)
      return;
    snoop_words_total++;
    if (trace)
      $display("TRACE %0d snoop %s last=%0d", cycle, snoop_text(snp_data), snp_last);
    done = score.snoop(snp_data, snp_last);
    if (snp_stall_armed && !snp_last) begin
      snp_stall_armed = 0;
      snp_hold = 1;
      snp_stall_until = cycle + snp_stall_cycles;
      snp_stalls_done++;
    end
    if (done == null)
      return;
    if (keep_sequences)
      sequences.push_back(done);
    queue_ack(done);
  endfunction

  function automatic void queue_ack(wdir_tb_sequence done);
    bit [11:0] ack = 0;
    longint    due = cycle + $urandom_range(ack_delay_max, ack_delay_min);
    ack[ACK_BANK_LSB +: 2] = done.bank;
    ack[ACK_SLOT_LSB +: 2] = done.slot;
    ack[ACK_ORDER_LSB +: 8] = done.order;
    if (ack_due.size() != 0 && due < ack_due[$])
      due = ack_due[$];
    ack_q.push_back(ack);
    ack_due.push_back(due);
  endfunction

  function automatic void drive_requests();
    for (int p = 0; p < PORTS; p++) begin
      if (current[p] == null && send_q[p].size() != 0 && chance(req_rate[p])) begin
        int id = pick_id(p, send_q[p][0]);
        if (id >= 0) begin
          current[p] = send_q[p].pop_front();
          current[p].word[REQ_ID_LSB +: 8] = id;
          score.id_used[p][id] = 1;
        end
      end
      req_valid[p] <= (current[p] != null);
      if (current[p] != null)
        req_data[p] <= current[p].word;
    end
  endfunction

  function automatic void drive_readies();
    for (int s = 0; s < 2; s++)
      rsp_ready[s] <= !rsp_hold[s] && chance(rsp_rate[s]);
    snp_ready <= !snp_hold && chance(snp_rate);
  endfunction

  // The slice samples the acknowledge at the next edge. Acknowledges of
  // sequences from before a core reset go out only while rst_n is low.
  function automatic void drive_acks();
    if (!rst_n) begin
      snp_ack_valid <= (stale_q.size() != 0) || chance(0.5);
      snp_ack_data <= (stale_q.size() != 0) ? stale_q.pop_front() : 12'($urandom());
      return;
    end
    stale_q.delete();
    if (bogus_q.size() != 0) begin
      snp_ack_valid <= 1;
      snp_ack_data <= bogus_q.pop_front();
      return;
    end
    if (!ack_hold && ack_q.size() != 0 && ack_due[0] <= cycle) begin
      bit [11:0] ack = ack_q.pop_front();
      void'(ack_due.pop_front());
      score.ack_sent(ack, cycle + 1);
      snp_ack_valid <= 1;
      snp_ack_data <= ack;
      return;
    end
    snp_ack_valid <= 0;
  endfunction

  // ====================================================================
  // Bank ports
  // ====================================================================

  // The latency run can follow each transfer through the ports of its
  // bank. A monitor bound to every bank instance then reports each
  // transfer and response that it sees at a falling edge, and the next
  // rising edge, the one that takes them, handles the reports. The
  // sign-off's bench may not look inside the slice, so the monitor is
  // compiled in only by the project's own latency check.
  function automatic void monitor_banks();
    while (bank_reports.size() != 0) begin
      wdir_tb_bank_report seen = bank_reports.pop_front();
      if (core_in_reset)
        continue;
      if (seen.response)
        bank_response(seen.bank, seen.side, seen.word, cycle);
      else
        bank_input(seen.bank, seen.side, seen.port, seen.word, cycle);
    end
  endfunction

  // Transfers are told apart by ID, side and port (Wallisite-DIR Slice
  // Interface, section 8.1), which the bank's input carries beside the
  // word.
  function automatic void bank_input(int bank, int side, int port_bit, bit [63:0] word, longint at);
    int              port = 2 * side + port_bit;
    int              id   = word[REQ_ID_LSB +: 8];
    wdir_tb_transfer t    = score.outstanding[port][id];
    if (t == null) begin
      fail($sformatf("bank %0d took %s %s with no such transfer outstanding", bank, port_name(port),
                     request_text(word)));
      return;
    end
    if (t.bank() != bank || t.bank_in_cycle != 0 ||
        word[REQ_LINE_LSB + LINE_BITS - 1 : 0] !== t.word[REQ_LINE_LSB + LINE_BITS - 1 : 0]) begin
      fail($sformatf("bank %0d took %s %s, expected %s once (input seen at %0d)", bank, port_name(port),
                     request_text(word), request_text(t.word), t.bank_in_cycle));
      return;
    end
    t.bank_in_cycle = at;
  endfunction

  function automatic void bank_response(int bank, int side, bit [63:0] word, longint at);
    int              port = 2 * side + word[RSP_PORT];
    wdir_tb_transfer t    = score.outstanding[port][word[RSP_ID_LSB +: 8]];
    if (t == null || t.bank_in_cycle == 0 || t.bank_out_cycle != 0 || t.bank() != bank || word[RSP_SIDE] != side) begin
      fail($sformatf("bank %0d %s response %s matches no transfer that entered the bank",
                     bank, side ? "remote" : "local", response_text(word)));
      return;
    end
    t.bank_out_cycle = at;
  endfunction

  // ====================================================================
  // Sequencer helpers
  // ====================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // A decision is applied to the model only once every earlier decision
  // of its bank has been answered, which may wait on a held port.
  task automatic wait_answer(input wdir_tb_transfer t, input int limit = 4000, input bit in_order = 1);
    int count = 0;
    while (!(t.answered && (t.applied || !in_order)) && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (!t.answered)
      fail($sformatf("no response within %0d cycles to %s %s", limit, port_name(t.port), request_text(t.word)));
    else if (!t.applied && in_order)
      fail($sformatf("decision of %s %s never put in order", port_name(t.port), request_text(t.word)));
  endtask

  // Waits until every transfer is answered and every victim sequence
  // is seen and acknowledged.
  task automatic settle(input int limit = 20000);
    int count = 0;
    while (count < limit && !(queues_empty() && score.outstanding_total() == 0 && score.held_count == 0 &&
                              score.snoops_settled() && ack_q.size() == 0 && bogus_q.size() == 0)) begin
      @(negedge clk);
      count++;
    end
    if (count >= limit)
      fail($sformatf("traffic did not settle within %0d cycles (%0d outstanding, %0d held)",
                     limit, score.outstanding_total(), score.held_count));
    cycles(20);
  endtask

  task automatic wait_ready(input int limit = 2000);
    int count = 0;
    while (req_ready !== 4'b1111 && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (req_ready !== 4'b1111)
      fail($sformatf("request ports not ready %0d cycles after reset", limit));
  endtask

  // ------------------------------------------------------------------
  // Registers over the ring
  // ------------------------------------------------------------------

  function automatic void expected_register(input bit [7:0] address, output bit [2:0] status,
                                            output bit [31:0] value, output bit [31:0] mask);
    status = RING_OK;
    value = 0;
    mask = 32'hFFFF_FFFF;
    case (address)
      REG_ID:        value = {16'h5744, 8'(ways), 8'h01};
      REG_AGE_LIMIT: begin value = model.age_limit; mask = 32'h0000_00FF; end
      REG_STATUS:    begin value = model.status_word(); mask = 32'h0000_00FF; end
      REG_REINIT:    mask = 32'h0000_000F;
      REG_INJECT:    begin value = model.inject; mask = 32'h003F_3F37; end
      default: begin
        if (address >= REG_CORRECTED && address < REG_INJECT && address[1:0] == 0) begin
          int b = (address - REG_CORRECTED) / 4 % 4;
          value = (address < REG_UNCORRECTED) ? model.corrected[b] : model.uncorrected[b];
          mask = 32'h0000_FFFF;
        end else begin
          status = RING_BAD_ADDR;
        end
      end
    endcase
  endfunction

  // One process performs every register access, so that the access and
  // its checks are built once.
  wdir_tb_ring_job ring_jobs [$];

  initial begin : ring_server
    wdir_tb_ring_job job;
    forever begin
      while (ring_jobs.size() == 0)
        @(posedge ring_clk);
      job = ring_jobs[0];
      if (job.write)
        serve_write(job);
      else
        serve_read(job);
      void'(ring_jobs.pop_front());
      job.done = 1;
    end
  end

  task automatic serve_read(input wdir_tb_ring_job job);
    bit        got;
    bit [2:0]  status;
    bit [2:0]  expected_status;
    bit [31:0] expected;
    bit [31:0] mask;
    u_ring.access(0, job.address, 0, got, status, job.value, 300, job.skip_others);
    if (!got) begin
      fail($sformatf("no ring response to a read of %02h", job.address));
      return;
    end
    if (!job.check)
      return;
    expected_register(job.address, expected_status, expected, mask);
    if (status != expected_status || (job.value & mask) != (expected & mask))
      fail($sformatf("ring read of %02h gave status %0d value %08h, expected status %0d value %08h (mask %08h)",
                     job.address, status, job.value, expected_status, expected, mask));
  endtask

  task automatic serve_write(input wdir_tb_ring_job job);
    bit        got;
    bit [2:0]  status;
    bit [31:0] echo;
    bit [2:0]  expected_status;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [7:0]  address = job.address;
    bit [31:0] value = job.value;
    expected_register(address, expected_status, expected, mask);
    if (address == REG_ID || address == REG_STATUS)
      expected_status = RING_BAD_ADDR;
    u_ring.access(1, address, value, got, status, echo);
    if (!got) begin
      fail($sformatf("no ring response to a write of %02h", address));
      return;
    end
    if (status != expected_status || echo != value)
      fail($sformatf("ring write of %08h to %02h answered status %0d data %08h, expected status %0d",
                     value, address, status, echo, expected_status));
    if (status != RING_OK)
      return;
    case (address)
      REG_AGE_LIMIT: model.age_limit = value[7:0];
      REG_INJECT:    model.write_inject(value);
      REG_REINIT: begin
        for (int b = 0; b < BANKS; b++)
          if (value[b])
            model.reinit(b);
      end
      default: begin
        if (address >= REG_CORRECTED && address < REG_UNCORRECTED)
          model.corrected[(address - REG_CORRECTED) / 4] = value[15:0];
        else if (address >= REG_UNCORRECTED && address < REG_INJECT)
          model.uncorrected[(address - REG_UNCORRECTED) / 4] = value[15:0];
      end
    endcase
  endtask

  task automatic ring_job(input bit write, input bit [7:0] address, inout bit [31:0] value,
                          input bit check, input bit skip_others);
    wdir_tb_ring_job job = new();
    job.write = write;
    job.address = address;
    job.value = value;
    job.check = check;
    job.skip_others = skip_others;
    ring_jobs.push_back(job);
    while (!job.done)
      @(posedge ring_clk);
    value = job.value;
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value, input bit check = 1,
                          input bit skip_others = 0);
    value = 0;
    ring_job(0, address, value, check, skip_others);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] value);
    ring_job(1, address, value, 1, 0);
  endtask

  // Responses to requests made before a ring reset may still arrive
  // whole. Each must be a well-formed response.
  task automatic ring_drain(input int limit = 60);
    wdir_tb_packet packet;
    bit [31:0]     id_value = {16'h5744, 8'(ways), 8'h01};
    repeat (limit) @(posedge ring_clk);
    while (u_ring.rx_q.size() != 0)
      u_ring.others_q.push_back(u_ring.rx_q.pop_front());
    while (u_ring.others_q.size() != 0) begin
      packet = u_ring.others_q.pop_front();
      if (packet.bytes.size() != 6 || packet.bytes[0][HDR_RESPONSE] != 1 || packet.bytes[0][HDR_HOP_LSB +: 3] != 0 ||
          (packet.bytes[1] == REG_ID && !packet.bytes[0][HDR_WRITE] &&
           {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]} != id_value))
        fail($sformatf("late ring packet %p", packet.bytes));
    end
  endtask

  task automatic check_registers();
    bit [31:0] value;
    reg_read(REG_ID, value);
    reg_read(REG_AGE_LIMIT, value);
    reg_read(REG_STATUS, value);
    reg_read(REG_INJECT, value);
    for (int b = 0; b < BANKS; b++) begin
      reg_read(REG_CORRECTED + 4*b, value);
      reg_read(REG_UNCORRECTED + 4*b, value);
    end
  endtask

  task automatic check_bank_registers(input int bank);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    reg_read(REG_INJECT, value);
    reg_read(REG_CORRECTED + 4*bank, value);
    reg_read(REG_UNCORRECTED + 4*bank, value);
  endtask

  // Waits until STATUS shows no bank initializing
  task automatic wait_initialized(input int limit = 40);
    bit [31:0] value;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, value, 0);
      if (value[3:0] == 0)
        return;
    end
    fail("STATUS still shows banks initializing");
  endtask

  // ====================================================================
  // Start-up from a random state
  // ====================================================================

  // Resets start asserted at time zero and end in a random order. Every
  // request port holds a random request from the start, which must be
  // taken in the first cycle in which its ready is high.
  // Evicts what the start-up requests allocated, for runs that need every
  // set to fill without victims
  task automatic clear_start_up();
    settle();
    foreach (startup_transfers[i]) begin
      wdir_tb_transfer t = startup_transfers[i];
      if (t.port % 2 == 0 && (t.outcome() == OUT_GRANT_NEW || t.outcome() == OUT_GRANT_HIT))
        void'(send(t.port + 1, word_of(OP_EVICT, t.word[REQ_SRC_LSB +: 6], t.word[REQ_LINE_LSB +: LINE_BITS])));
    end
    settle();
    snoop_words_total = 0;
  endtask

  task automatic start_up();
    bit [31:0] id;
    int core_low = RESET_CYCLES + $urandom_range(40);
    int ring_low = RING_RESET + $urandom_range(6);
    rsp_rate = '{0.5, 0.5};
    snp_rate = 0.5;
    for (int p = 0; p < PORTS; p++)
      startup_transfers.push_back(send(p, random_request(p, $urandom_range(3), $urandom_range(255), $urandom_range(7))));
    u_ring.tx_q.push_back({2'b00, 8'($urandom())});
    fork
      begin
        repeat (core_low) @(posedge clk);
        #(period_ns * $urandom_range(90) / 100.0);
        rst_n = 1;
      end
      begin
        repeat (ring_low) @(posedge ring_clk);
        #($urandom_range(900) / 100.0);
        ring_rst_n = 1;
      end
    join
    rsp_rate = '{1.0, 1.0};
    snp_rate = 1.0;
    wait_ready();
    u_ring.out_ready_rate = 1.0;
    reg_read(REG_ID, id, 0);
    if (id[31:16] != 16'h5744 || id[7:0] != 8'h01 || id[15:8] < 4 || id[15:8] > MAX_WAYS || id[8])
      fail($sformatf("ID register reads %08h", id));
    else
      ways = id[15:8];
    model.ways = ways;
    $display("BENCH NOTE test %s seed %0d period %0.3f ns, WAYS %0d", test, seed, period_ns, ways);
  endtask

  function automatic bit [63:0] random_request(int port, int bank, int set, int tag);
    int op = 0;
    if (chance(0.03))
      op = $urandom_range(7, port % 2 ? 1 : 2);
    else if (port % 2 == 0 && chance(0.2))
      op = OP_READ_OWN;
    return word_of(op, $urandom_range(gen_requesters - 1), line_of(bank, set, tag),
                   port % 2 == 0 && chance(0.05), port % 2 == 0 && chance(0.05));
  endfunction

  // ====================================================================
  // Random traffic
  // ====================================================================

  function automatic void gen_pool(int sets_per_bank);
    gen_sets.delete();
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < sets_per_bank; i++)
        gen_sets.push_back(b * 256 + $urandom_range(255));
  endfunction

  function automatic void gen_note(wdir_tb_transfer t);
    if (t.port % 2 == 0 && (t.outcome() == OUT_GRANT_NEW || t.outcome() == OUT_GRANT_HIT)) begin
      gen_held.push_back({t.word[REQ_SRC_LSB +: 6], t.word[REQ_LINE_LSB +: LINE_BITS]});
      if (gen_held.size() > 64)
        void'(gen_held.pop_front());
    end
  endfunction

  function automatic bit [63:0] gen_word(int port);
    int pick = gen_sets[$urandom_range(gen_sets.size() - 1)];
    if (port % 2 && gen_held.size() != 0 && chance(gen_evict_rate)) begin
      int        k    = $urandom_range(gen_held.size() - 1);
      bit [47:0] held = gen_held[k];
      gen_held.delete(k);
      return word_of(chance(0.02) ? $urandom_range(7, 1) : 0, held[47:42], held[41:0]);
    end
    return random_request(port, pick / 256, pick % 256, $urandom_range(gen_tags));
  endfunction

  // Keeps every port's queue topped up for the given number of cycles
  task automatic random_traffic(input int duration, input real density = 1.0);
    for (int c = 0; c < duration; c++) begin
      for (int p = 0; p < PORTS; p++)
        if (send_q[p].size() < 2 && chance(density)) begin
          bit [63:0] word = gen_word(p);
          void'(send(p, word));
        end
      while (score.done_q.size() != 0)
        gen_note(score.done_q.pop_front());
      @(negedge clk);
    end
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic run_test();
    score.max_latency = 0;
    score.check_wait = 1;
    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "collide":      test_collide();
      "backpressure": test_backpressure();
      "victims":      test_victims();
      "ecc":          test_ecc();
      "resets":       test_resets();
      "ring":         test_ring();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Peak workload
  // ------------------------------------------------------------------

  // Every set of every bank is filled, then both request ports offer one
  // read a cycle, each adding a new sharer to a resident line, with the
  // banks taken in turn and the two sides half a turn apart.
  task automatic test_workload();
    int     per_port = BANKS * 128 * ways;
    int     steady   = 3000;
    int     window   = 2000;
    longint base;
    longint count0;
    longint cycle0;
    real    time0;
    real    rate;

    clear_start_up();
    for (int i = 0; i < per_port; i++) begin
      int j = i / BANKS;
      void'(send(0, word_of(OP_READ, 0, line_of(i % BANKS, j % 128, j / 128 + 1))));
      void'(send(2, word_of(OP_READ, 32, line_of((i + 2) % BANKS, 128 + j % 128, j / 128 + 1))));
    end
    settle();
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s += 51)
        if (model.find_way(b, s, line_of(b, s, ways)) < 0 && model.state[b][s][ways-1] == ST_INVALID)
          fail($sformatf("bank %0d set %0d not full after the fill", b, s));
    if (snoop_words_total != 0)
      fail("victims during the fill");

    base = responses_total;
    for (int i = 0; i < steady; i++) begin
      int j = i / BANKS;
      void'(send(0, word_of(OP_READ, 1, line_of(i % BANKS, j % 128, j / 128 % ways + 1))));
      void'(send(2, word_of(OP_READ, 33, line_of((i + 2) % BANKS, 128 + j % 128, j / 128 % ways + 1))));
    end
    while (responses_total < base + 400)
      cycles(1);
    count0 = responses_total;
    cycle0 = cycle;
    time0  = $realtime;
    cycles(window);
    rate = real'(responses_total - count0) / real'(cycle - cycle0);
    if (send_q[0].size() == 0 || send_q[2].size() == 0)
      fail("request queues ran dry inside the measurement window");
    $display("FIGURE transactions_per_cycle %0.3f", rate);
    $display("FIGURE steady_start_ns %0.1f", time0);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    settle();
  endtask

  // ------------------------------------------------------------------
  // Latency without contention
  // ------------------------------------------------------------------

  // One transfer at a time on each port in turn, after idle gaps of
  // either parity, so that transfers reach their bank in both phases of
  // its two-cycle cadence. Where the bank monitor is bound, each transfer
  // is followed through the ports of its bank, and the top's cycles in
  // and out and the bank's own are measured apart. Otherwise the bank
  // figure is the slice latency less the top's five cycles.
  task automatic test_latency();
    bit watched = (bank_watchers == BANKS);
    settle();
    score.clear_latency();
    score.check_latency = 1;
    score.check_bank_path = watched;
    bank_watch = watched;
    ack_delay_min = 0;
    ack_delay_max = 2;
    for (int k = 0; k < 160; k++) begin
      int        port = k % PORTS;
      int        bank = k / PORTS % BANKS;
      int        set  = 7;
      int        who  = $urandom_range(3);
      bit [63:0] word;
      wdir_tb_transfer t;
      if (port % 2)
        word = word_of(chance(0.05) ? 1 : 0, who, line_of(bank, set, $urandom_range(ways + 6)));
      else
        word = random_request(port, bank, set, $urandom_range(ways + 6));
      t = send(port, word);
      wait_answer(t);
      cycles(4 + $urandom_range(1));
    end
    score.check_latency = 0;
    score.check_bank_path = 0;
    bank_watch = 0;
    $display("FIGURE slice_latency_cycles %0d", score.max_latency);

    if (!watched) begin
      $display("BENCH NOTE bank ports not watched: bank figure is the slice latency less %0d cycles",
               TOP_IN_CYCLES + TOP_OUT_CYCLES);
      $display("FIGURE bank_latency_cycles %0d", score.max_latency - TOP_IN_CYCLES - TOP_OUT_CYCLES);
      return;
    end

    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 2; s++) begin
        if (score.bank_latency_count[b][s] == 0)
          fail($sformatf("no %s transfer measured at bank %0d", s ? "remote" : "local", b));
        $display("BENCH NOTE bank %0d %s: %0d transfers, %0d to %0d cycles from input register to response register",
                 b, s ? "remote" : "local", score.bank_latency_count[b][s], score.bank_latency_min[b][s],
                 score.bank_latency_max[b][s]);
      end
    $display("BENCH NOTE top: %0d to %0d cycles from port to bank input register, %0d to %0d from bank response register to port",
             score.top_in_min, score.top_in_max, score.top_out_min, score.top_out_max);
    $display("FIGURE bank_latency_cycles %0d", score.bank_latency_worst());
    $display("FIGURE top_in_cycles %0d", score.top_in_max);
    $display("FIGURE top_out_cycles %0d", score.top_out_max);
  endtask

  // ------------------------------------------------------------------
  // Collisions on one set and one line from all four ports
  // ------------------------------------------------------------------

  task automatic test_collide();
    wdir_tb_transfer t [PORTS];
    int sets [BANKS][2];
    for (int b = 0; b < BANKS; b++) begin
      sets[b][0] = $urandom_range(127);
      sets[b][1] = 128 + $urandom_range(127);
    end
    ack_delay_max = 30;
    for (int round = 0; round < 240; round++) begin
      int  bank      = $urandom_range(3);
      int  set       = sets[bank][$urandom_range(1)];
      int  tag       = $urandom_range(ways + 2);
      bit  same_line = chance(0.7);
      int  id        = chance(0.7) ? 8'h12 : -1;
      for (int p = 0; p < PORTS; p++) begin
        int        this_tag = same_line ? tag : $urandom_range(ways + 2);
        bit [63:0] word;
        if (p % 2)
          word = word_of(0, $urandom_range(5), line_of(bank, set, this_tag));
        else
          word = random_request(p, bank, set, this_tag);
        t[p] = send(p, word, id);
      end
      for (int p = 0; p < PORTS; p++)
        wait_answer(t[p]);

      // Back-to-back transfers to one set on one port
      if (round % 24 == 23) begin
        for (int k = 0; k < 8; k++) begin
          int p = (k < 4) ? 0 : 2;
          void'(send(p, random_request(p, bank, set, $urandom_range(ways + 2))));
          void'(send(p + 1, word_of(0, $urandom_range(5), line_of(bank, set, $urandom_range(ways + 2)))));
        end
        settle();
      end
    end
    settle();

    // Four-way contention on each bank in turn, without victims: all four
    // ports take one transfer a cycle, every port to the same bank, then
    // stay idle until every response is in.
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 4; k++)
        void'(send(k % 2 ? 2 : 0, word_of(OP_READ, 0, line_of(b, 250, 1 + k))));
    settle();
    for (int burst = 0; burst < 48; burst++) begin
      int first = $urandom_range(3);
      int step [PORTS];
      for (int p = 0; p < PORTS; p++)
        step[p] = (burst % 2) ? 1 + $urandom_range(2) : 1;
      for (int i = 0; i < BANKS; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          int bank = (first + i * step[p]) % BANKS;
          if (p % 2)
            void'(send(p, word_of(OP_EVICT, 60, line_of(bank, 251, 1 + $urandom_range(7)))));
          else
            void'(send(p, word_of(OP_READ, burst % 2 ? 0 : 1, line_of(bank, 250, 1 + $urandom_range(3)))));
        end
      end
      settle();
    end

    aging_turns();
    merge_turns();
  endtask

  // ------------------------------------------------------------------
  // Response merges
  // ------------------------------------------------------------------

  // A merge serves the waiting banks in turn from the bank after the one
  // it served last, across idle cycles too. A lone transfer to bank X is
  // answered on each side, and then two transfers to other banks, sent
  // together on the request and eviction ports of a side, reach its
  // merge in the same cycle. The one nearer after X goes first.
  task automatic merge_turns();
    wdir_tb_transfer lone [2];
    wdir_tb_transfer pair [PORTS];
    for (int x = 0; x < BANKS; x++)
      for (int left = 1; left < BANKS; left++) begin
        int y = (x + (left == 1 ? 2 : 1)) % BANKS;
        int z = (x + (left == 3 ? 2 : 3)) % BANKS;
        for (int s = 0; s < 2; s++)
          lone[s] = send(2 * s, unchanged_word(2 * s, x));
        settle();
        if (x % 2) begin
          int other = y;
          y = z;
          z = other;
        end
        for (int s = 0; s < 2; s++) begin
          pair[2*s]     = send(2 * s, unchanged_word(2 * s, y));
          pair[2*s + 1] = send(2 * s + 1, unchanged_word(2 * s + 1, z));
        end
        settle();
        for (int s = 0; s < 2; s++)
          if (pair[2*s].accept_cycle != pair[2*s + 1].accept_cycle ||
              (pair[2*s].response_cycle < pair[2*s + 1].response_cycle) != ((y - x + BANKS) % BANKS < (z - x + BANKS) % BANKS))
            fail($sformatf("%s after bank %0d: bank %0d answered at cycle %0d and bank %0d at %0d (accepted at %0d and %0d)",
                           s ? "rrsp" : "lrsp", x, y, pair[2*s].response_cycle, z, pair[2*s + 1].response_cycle,
                           pair[2*s].accept_cycle, pair[2*s + 1].accept_cycle));
      end
  endtask

  // ------------------------------------------------------------------
  // Arbiter turns and aging
  // ------------------------------------------------------------------

  // A lone transfer on queue Q of one bank leaves the turn with the other
  // side, and within Q's own side with Q's partner queue. Q and its
  // partner then reach the bank's staging slots together with one queue
  // of the other side, and the fourth queue follows two cycles later. The
  // turns give the other side's first transfer, then Q's partner, then
  // the late arrival ahead of Q. With AGE_LIMIT 1 or 2, Q has waited long
  // enough when the late transfer arrives and is served first. Requests
  // read a resident line and evictions miss, so that nothing changes.
  function automatic bit [63:0] unchanged_word(int queue, int bank);
    if (queue % 2)
      return word_of(OP_EVICT, 9, line_of(bank, 70, 2));
    return word_of(OP_READ, 1, line_of(bank, 70, 1));
  endfunction

  task automatic aging_trial(input int bank, input int queue, input int limit);
    int              across  = 2 - queue / 2 * 2;
    bit              aged    = (limit >= 1 && limit <= 2);
    wdir_tb_transfer lone;
    wdir_tb_transfer waiting;
    wdir_tb_transfer partner;
    wdir_tb_transfer first;
    wdir_tb_transfer late;

    lone = send(queue, unchanged_word(queue, bank));
    wait_answer(lone);
    cycles(10);
    waiting = send(queue, unchanged_word(queue, bank));
    partner = send(queue ^ 1, unchanged_word(queue ^ 1, bank));
    first   = send(across, unchanged_word(across, bank));
    cycles(2);
    late = send(across + 1, unchanged_word(across + 1, bank));
    settle();

    if (partner.accept_cycle != waiting.accept_cycle || first.accept_cycle != waiting.accept_cycle ||
        late.accept_cycle != waiting.accept_cycle + 2) begin
      fail($sformatf("AGE_LIMIT %0d: transfers accepted at cycles %0d %0d %0d %0d, not together and two later",
                     limit, waiting.accept_cycle, partner.accept_cycle, first.accept_cycle, late.accept_cycle));
      return;
    end
    if (!(first.decision < partner.decision && partner.decision < (aged ? waiting.decision : late.decision) &&
          (aged ? waiting.decision < late.decision : late.decision < waiting.decision)))
      fail($sformatf("AGE_LIMIT %0d on bank %0d: %s decided %0d, %s %0d, %s %0d, %s %0d; expected %s, %s, %s, %s",
                     limit, bank, port_name(queue), waiting.decision, port_name(queue ^ 1), partner.decision,
                     port_name(across), first.decision, port_name(across + 1), late.decision,
                     port_name(across), port_name(queue ^ 1), port_name(aged ? queue : across + 1),
                     port_name(aged ? across + 1 : queue)));
  endtask

  // With AGE_LIMIT 255, a transfer on queue Q waits in its staging slot
  // while its side has no credit for the bank. Behind a response port held
  // low, eleven earlier transfers of Q fill the bank's input buffer (3),
  // its response buffer (3), the merge's input register (1) and entries
  // (3) and the port register (1), and leave the turn of the side with
  // Q's partner. Released after about 200 cycles, Q is not yet aged and
  // the partner goes first. Released after about 290, with the partner
  // waiting for only ten, Q goes first.
  task automatic aging_long(input int bank, input int queue, input bit late);
    int              side = queue / 2;
    wdir_tb_transfer waiting;
    wdir_tb_transfer partner;

    rsp_hold[side] = 1;
    for (int i = 0; i < 11; i++)
      void'(send(queue, unchanged_word(queue, bank)));
    cycles(60);
    waiting = send(queue, unchanged_word(queue, bank));
    cycles(late ? 280 : 20);
    partner = send(queue ^ 1, unchanged_word(queue ^ 1, bank));
    cycles(late ? 10 : 180);
    rsp_hold[side] = 0;
    settle();
    if ((waiting.decision < partner.decision) != late)
      fail($sformatf("AGE_LIMIT 255 on bank %0d: %s waited %0d cycles, %s %0d, and %s went first",
                     bank, port_name(queue), late ? 290 : 200, port_name(queue ^ 1), late ? 10 : 180,
                     waiting.decision < partner.decision ? port_name(queue) : port_name(queue ^ 1)));
  endtask

  task automatic aging_turns();
    int limits [6] = '{0, 1, 2, 3, AGE_DEFAULT, 255};
    for (int b = 0; b < BANKS; b++)
      access(0, unchanged_word(0, b));
    foreach (limits[i]) begin
      reg_write(REG_AGE_LIMIT, limits[i]);
      for (int b = 0; b < BANKS; b++)
        for (int q = 0; q < PORTS; q++)
          aging_trial(b, q, limits[i]);
    end

    for (int b = 0; b < BANKS; b++)
      for (int q = 0; q < PORTS; q++) begin
        aging_long(b, q, 0);
        aging_long(b, q, 1);
      end
    reg_write(REG_AGE_LIMIT, AGE_DEFAULT);
  endtask

  // ------------------------------------------------------------------
  // Back-pressure on the response and snoop ports
  // ------------------------------------------------------------------

  // Banks that all have something waiting are served in turn
  function automatic void check_rotation(string what, int banks [$], int count);
    if (banks.size() < count) begin
      fail($sformatf("%s: %0d transfers after the release, expected %0d", what, banks.size(), count));
      return;
    end
    for (int i = 1; i < count; i++)
      if (banks[i] != (banks[i-1] + 1) % BANKS) begin
        fail($sformatf("%s after the release: banks %p, not in turn", what, banks[0:count-1]));
        return;
      end
  endfunction

  // Victim sequences waiting in several banks leave one whole sequence
  // at a time, in turn from the bank after the one that sent last. With
  // snp_ready low, the first bank of a trial makes two sequences of four
  // words, which the port and the merge cannot take whole. While the
  // merge still owes words of the second one, one-word sequences are made
  // in the banks that the pattern names, the first bank included, and the
  // port is released once all of them are decided. Every one of them is
  // then waiting when the merge next chooses, so no bank may send a second
  // sequence while another bank's sequence waits.
  task automatic snoop_turns();
    int pattern [2][BANKS] = '{'{1, 2, 2, 0}, '{2, 1, 0, 2}};
    int tag = 1000;

    // Four sharers in set 200 and one owner in set 201 of every way
    for (int b = 0; b < BANKS; b++) begin
      fill_set(b, 200, 1, 4, 51);
      fill_set(b, 201, 1, 1, 60, 1);
    end

    keep_sequences = 1;
    for (int n = 0; n < 2; n++)
      for (int first = 0; first < BANKS; first++) begin
        int              left [BANKS];
        int              expected [$];
        int              seen [$];
        int              last = first;
        int              total = 0;
        wdir_tb_transfer long_victims [2];
        wdir_tb_transfer short_victims [$];

        sequences.delete();
        snp_hold = 1;
        for (int i = 0; i < 2; i++)
          long_victims[i] = send(0, word_of(OP_READ, 55, line_of(first, 200, tag++)));
        foreach (long_victims[i])
          wait_answer(long_victims[i]);
        cycles(30);

        for (int b = 0; b < BANKS; b++) begin
          left[b] = pattern[n][(b - first + BANKS) % BANKS];
          total += left[b];
          for (int i = 0; i < left[b]; i++)
            short_victims.push_back(send(2 * (i % 2), word_of(OP_READ_OWN, 61, line_of(b, 201, tag++))));
        end
        foreach (short_victims[i])
          wait_answer(short_victims[i]);
        cycles(30);
        snp_hold = 0;
        settle();

        // First bank twice, then the next bank in turn with a sequence left
        expected = '{first, first};
        for (int k = 0; k < total; k++)
          for (int step = 1; step <= BANKS; step++)
            if (left[(last + step) % BANKS] != 0) begin
              last = (last + step) % BANKS;
              left[last]--;
              expected.push_back(last);
              break;
            end
        foreach (sequences[i])
          seen.push_back(sequences[i].bank);
        if (seen != expected)
          fail($sformatf("snoop sequences after the release: banks %p, expected %p", seen, expected));

        // The new lines of set 200 take four sharers again
        foreach (long_victims[i])
          for (int r = 56; r <= 58; r++)
            void'(send(0, word_of(OP_READ, r, long_victims[i].word[REQ_LINE_LSB +: LINE_BITS])));
        settle();
      end
    keep_sequences = 0;
    sequences.delete();
  endtask

  task automatic test_backpressure();
    int     per_port = BANKS * 32 * ways;
    longint count0;
    int     delivered [2];

    clear_start_up();
    // Resident lines in 64 sets of each bank
    for (int i = 0; i < per_port; i++) begin
      int j = i / BANKS;
      void'(send(0, word_of(OP_READ, 0, line_of(i % BANKS, j % 32, j / 32 + 1))));
      void'(send(2, word_of(OP_READ, 32, line_of((i + 2) % BANKS, 32 + j % 32, j / 32 + 1))));
    end
    settle();

    // Peak reads with each response port held in turn
    for (int i = 0; i < 1800; i++) begin
      int j = i / BANKS;
      void'(send(0, word_of(OP_READ, 1 + j / (32 * ways), line_of(i % BANKS, j % 32, j / 32 % ways + 1))));
      void'(send(2, word_of(OP_READ, 33 + j / (32 * ways), line_of((i + 2) % BANKS, 32 + j % 32, j / 32 % ways + 1))));
    end
    for (int s = 0; s < 2; s++) begin
      cycles(300);
      count0 = responses_side[1 - s];
      rsp_hold[s] = 1;
      cycles(200);
      rsp_hold[s] = 0;
      delivered[s] = responses_side[1 - s] - count0;
      rsp_banks[s].delete();
      record_banks[s] = 1;
      cycles(30);
      record_banks[s] = 0;
      check_rotation(s ? "rrsp" : "lrsp", rsp_banks[s], 12);
      $display("BENCH NOTE %s held 200 cycles: %0d responses on %s", s ? "rrsp" : "lrsp", delivered[s],
               s ? "lrsp" : "rrsp");
      if (delivered[s] < 100)
        fail($sformatf("%s delivered %0d responses in 200 cycles while %s was held",
                       s ? "lrsp" : "rrsp", delivered[s], s ? "rrsp" : "lrsp"));
    end
    settle();

    // Snoop port held inside victim sequences, which every bank then
    // takes in turn
    snp_stall_cycles = 300;
    keep_sequences = 1;
    for (int round = 0; round < 2; round++) begin
      int start;
      int count = 0;
      int held [$];
      snp_stall_armed = 1;
      for (int i = 0; i < 160; i++) begin
        int b = i % BANKS;
        void'(send(0, word_of(OP_READ, 2, line_of(b, i / BANKS % 32, ways + 1 + i / 128 + 4 * round))));
        void'(send(2, word_of(OP_READ, 34, line_of(b, 32 + i / BANKS % 32, ways + 1 + i / 128 + 4 * round))));
      end
      while (!snp_hold && count < 2000) begin
        cycles(1);
        count++;
      end
      while (snp_hold)
        cycles(1);
      start = sequences.size();
      settle();
      for (int i = start; i < sequences.size() && i < start + 6; i++)
        held.push_back(sequences[i].bank);
      check_rotation("snoop sequences", held, 6);
    end
    keep_sequences = 0;
    sequences.delete();
    if (snp_stalls_done < 2)
      fail("no victim sequence was held on the snoop port");
    snoop_turns();

    // Random ready on all three
    rsp_rate = '{0.6, 0.7};
    snp_rate = 0.5;
    gen_pool(3);
    gen_tags = ways + 3;
    score.keep_done = 1;
    fork
      random_traffic(2500);
      begin
        cycles(800);
        rsp_hold[0] = 1;
        cycles(150);
        rsp_hold = '{0, 1};
        cycles(150);
        rsp_hold[1] = 0;
        snp_stall_armed = 1;
        snp_stall_cycles = 200;
      end
    join
    rsp_rate = '{1.0, 1.0};
    snp_rate = 1.0;
    settle();
  endtask

  // ------------------------------------------------------------------
  // Victims, pending table and the requester rules
  // ------------------------------------------------------------------

  task automatic fill_set(int bank, int set, int first_tag, int readers, int first_reader, bit own = 0);
    for (int w = 0; w < ways; w++)
      for (int r = 0; r < readers; r++)
        void'(send((w + r) % 2 ? 2 : 0, word_of(own ? OP_READ_OWN : OP_READ, first_reader + r,
                                                  line_of(bank, set, first_tag + w))));
    settle();
  endtask

  task automatic check_coherence(input bit [41:0] skip);
    foreach (score.requesters.holds[k]) begin
      bit [41:0] line = k[41:0];
      bit [5:0]  who  = k[47:42];
      if (line[41:13] == skip[41:13] && line[9:0] == skip[9:0])
        continue;
      if (!model.tracks(line, who))
        fail($sformatf("requester %0d holds line %h that the directory does not track", who, line));
    end
  endtask

  // After a fill the replacement word holds only the last way. Hits on
  // every other way then clear it down to the way before the last, and
  // hits on all ways below that leave the last way as the only clear bit
  // and so the victim. Random hits and misses follow.
  task automatic replacement_order(input int bank, input int set);
    wdir_tb_transfer t;
    for (int w = 0; w < ways; w++)
      void'(send(0, word_of(OP_READ, 11, line_of(bank, set, 1 + w))));
    settle();
    for (int pass = 0; pass < 2; pass++)
      for (int w = 0; w < ways - 1 - pass; w++)
        access(w % 2 ? 2 : 0, word_of(OP_READ, 11, line_of(bank, set, 1 + w)));
    t = send(0, word_of(OP_READ, 12, line_of(bank, set, 100)));
    wait_answer(t);
    if (t.result == null || t.result.victim == null || t.result.way != ways - 1)
      fail($sformatf("bank %0d set %0d: the miss did not replace way %0d", bank, set, ways - 1));
    for (int i = 0; i < 30; i++) begin
      int tag = chance(0.6) ? 1 + $urandom_range(ways - 1) : 101 + i;
      access(i % 2 ? 2 : 0, word_of(chance(0.2) ? OP_READ_OWN : OP_READ, 11 + i % 3, line_of(bank, set, tag)));
      cycles(6);
    end
    settle();
  endtask

  // Way W holds the only clear replacement bit when it is made LOST by an
  // eviction, which changes its entry without touching the word. Every
  // way left then has its bit set, and the lowest of them is the victim.
  task automatic lost_last_clear(input int bank, input int set, input int way);
    wdir_tb_transfer t;
    for (int w = 0; w < ways; w++) begin
      void'(send(0, word_of(OP_READ, 1, line_of(bank, set, 1 + w))));
      if (w == way)
        void'(send(0, word_of(OP_READ, 2, line_of(bank, set, 1 + w))));
    end
    for (int pass = 0; pass < (way == ways - 1 ? 2 : 1); pass++)
      for (int w = 0; w < ways - 1 - pass; w++)
        if (w != way)
          void'(send(0, word_of(OP_READ, 1, line_of(bank, set, 1 + w))));
    settle();
    inject_once(inject_word(bank, way % 29, 33 + way % 23), word_of(OP_EVICT, 2, line_of(bank, set, 1 + way)), 1);
    t = send(2, word_of(OP_READ, 3, line_of(bank, set, 50)));
    wait_answer(t);
    if (t.result == null || t.result.way != (way == 0 ? 1 : 0))
      fail($sformatf("bank %0d set %0d: way %0d LOST with the only clear bit, the miss took way %0d",
                     bank, set, way, t.result == null ? -1 : t.result.way));
    settle();
  endtask

  // A victim stays pending through acknowledges that differ from its own
  // in bank, slot or order alone. No other bank has a victim pending.
  task automatic pending_acks(input int bank);
    int              set = 130;
    int              count = 0;
    wdir_tb_transfer t;
    bit [41:0]       victim;
    bit [1:0]        slot;
    bit [7:0]        order;

    for (int w = 0; w < ways; w++)
      void'(send(0, word_of(OP_READ, 40, line_of(bank, set, 1 + w))));
    settle();
    ack_hold = 1;
    t = send(0, word_of(OP_READ, 41, line_of(bank, set, 50)));
    wait_answer(t);
    while (t.result.victim != null && t.result.victim.slot < 0 && count < 200) begin
      cycles(1);
      count++;
    end
    if (t.result.victim == null || t.result.victim.slot < 0) begin
      fail($sformatf("bank %0d: no victim sequence for a miss in a full set", bank));
      ack_hold = 0;
      settle();
      return;
    end
    victim = {t.result.victim.line[41:13], SLICE, t.result.victim.line[9:0]};
    slot = t.result.victim.slot;
    order = t.result.victim.order;
    for (int other = 1; other < BANKS; other++)
      bogus_q.push_back({order, slot, 2'(bank + other)});
    bogus_q.push_back({order, 2'(slot + 1), 2'(bank)});
    bogus_q.push_back({order, 2'(slot + 2), 2'(bank)});
    bogus_q.push_back({8'(order + 1), slot, 2'(bank)});
    bogus_q.push_back({order ^ 8'h80, slot, 2'(bank)});
    cycles(20);
    access(2, word_of(OP_READ, 42, victim));
    ack_hold = 0;
    settle();
    access(2, word_of(OP_READ, 42, victim));
  endtask

  // Free ways hold tag zero, and a line with tag zero must never hit them
  task automatic tag_zero(input int bank, input int set);
    bit [41:0] zero = line_raw(bank, set, 0);
    access(1, word_of(OP_EVICT, 3, zero));
    access(0, word_of(OP_READ, 3, zero));
    for (int w = 1; w <= 3; w++)
      access(2, word_of(OP_READ, 3, line_of(bank, set, w)));
    access(3, word_of(OP_EVICT, 3, zero));
    access(1, word_of(OP_EVICT, 3, line_of(bank, set, 2)));
    access(2, word_of(OP_READ, 4, zero, 1, 0));
    access(0, word_of(OP_READ_OWN, 4, zero, 0, 1));
    access(3, word_of(OP_EVICT, 4, zero));
    access(0, word_of(OP_READ, 4, zero));
    access(2, word_of(OP_READ_OWN, 5, zero));
    access(1, word_of(OP_EVICT, 5, zero));
    access(1, word_of(OP_EVICT, 5, zero));
    access(0, word_of(OP_READ_OWN, 6, zero));
  endtask

  task automatic test_victims();
    wdir_tb_transfer t;
    wdir_tb_transfer evict;
    wdir_tb_transfer read;
    bit [41:0]       x;
    bit [41:0]       y;
    bit [41:0]       victim;
    int              full_lists;
    int              broadcasts;
    int              owned;
    int              retry_pending;
    int              retry_full;

    // Directory cases of every bank, before requesters are followed,
    // because lines lost to errors are held untracked
    for (int b = 0; b < BANKS; b++) begin
      replacement_order(b, 110 + b);
      tag_zero(b, 120 + b);
      unchanged_hits(b);
      lost_replacement(b);
      for (int w = 0; w < ways; w++)
        lost_last_clear(b, 180 + w, w);
      pending_acks(b);
    end
    settle();

    score.track_requesters = 1;
    keep_sequences = 1;

    // Victims with four pointers, in broadcast, and owned
    fill_set(0, 20, 1, 4, 1);
    fill_set(0, 21, 1, 5, 1);
    fill_set(0, 22, 1, 1, 6, 1);
    for (int k = 0; k < 3; k++)
      for (int s = 20; s <= 22; s++) begin
        t = send(k % 2 ? 2 : 0, word_of(OP_READ, 10, line_of(0, s, 40 + k)));
        wait_answer(t);
      end
    settle();
    foreach (sequences[i]) begin
      if (sequences[i].words.size() == 4)
        full_lists++;
      if (sequences[i].words[0][SNP_BROADCAST])
        broadcasts++;
    end
    if (full_lists == 0 || broadcasts == 0)
      fail($sformatf("victim cases not reached: %0d four-word sequences, %0d broadcasts", full_lists, broadcasts));

    // Eviction behind a backlog of twelve, then a re-read (rule 1 kept)
    x = line_of(1, 40, 1);
    y = line_of(1, 40, 2);
    for (int r = 7; r <= 8; r++) begin
      void'(send(0, word_of(OP_READ, r, x)));
      void'(send(0, word_of(OP_READ, r, y)));
    end
    settle();
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 12; i++)
        void'(send(1, word_of(OP_EVICT, 9, line_of(1, 41, 1 + i))));
      for (int i = 0; i < 24; i++) begin
        void'(send(2, word_of(OP_READ, 40 + i % 4, line_of(1, 42, 1 + i % ways))));
        void'(send(3, word_of(OP_EVICT, 40 + i % 4, line_of(1, 43, 1 + i % ways))));
      end
      evict = send(1, word_of(OP_EVICT, 7, pass ? y : x));
      if (pass == 0) begin
        wait_answer(evict);
        read = send(0, word_of(OP_READ, 7, x));
        wait_answer(read);
        if (evict.outcome() != OUT_EVICT_HIT || !model.tracks(x, 7) || !score.requesters.holds_line(7, x))
          fail("re-read after the eviction's response does not leave requester 7 tracked");
      end else begin
        cycles(1);
        read = send(0, word_of(OP_READ, 7, y));
        wait_answer(evict);
        wait_answer(read);
        if (read.decision < evict.decision) begin
          $display("BENCH NOTE read of %h decided before its eviction: requester 7 holds it untracked", y);
          if (model.tracks(y, 7))
            fail("directory tracks requester 7 after its eviction was served last");
        end else begin
          $display("BENCH NOTE eviction of %h decided before the read", y);
        end
      end
      settle();
    end

    // Snoop ahead of the grant (rule 2 kept)
    fill_set(2, 60, 1, 1, 40);
    t = send(3, word_of(OP_EVICT, 40, line_of(2, 60, 1)));
    settle();
    // The model cannot follow the bank while the local grant is held, so
    // remote misses are sent until the invalidation of the line shows.
    x = line_of(2, 60, 100);
    rsp_hold[0] = 1;
    read = send(0, word_of(OP_READ, 9, x));
    cycles(40);
    for (int k = 0; k < 3 * ways && !score.requesters.deferred.exists(score.requesters.key(9, x)); k++) begin
      t = send(2, word_of(OP_READ, 41, line_of(2, 60, 200 + k)));
      wait_answer(t, 4000, 0);
      cycles(30);
    end
    if (read.answered || !score.requesters.deferred.exists(score.requesters.key(9, x)))
      fail($sformatf("invalidation of %h did not arrive ahead of the held grant (answered %0d, deferred %0d)",
                     x, read.answered, score.requesters.deferred.exists(score.requesters.key(9, x))));
    rsp_hold[0] = 0;
    wait_answer(read);
    if (read.outcome() != OUT_GRANT_NEW || score.requesters.holds_line(9, x) || model.tracks(x, 9))
      fail($sformatf("grant after its invalidation leaves requester 9 incoherent (%s, holds %0d, tracked %0d)",
                     outcome_name(read.outcome()), score.requesters.holds_line(9, x), model.tracks(x, 9)));
    settle();

    // Pending victim answered RETRY until the acknowledge
    fill_set(3, 80, 1, 1, 20);
    ack_hold = 1;
    t = send(0, word_of(OP_READ, 21, line_of(3, 80, 50)));
    wait_answer(t);
    if (t.result.victim == null) begin
      fail("miss in a full set chose no victim");
    end else begin
      victim = {t.result.victim.line[41:13], SLICE, t.result.victim.line[9:0]};
      for (int k = 0; k < 3; k++) begin
        read = send(2, word_of(OP_READ, 22, victim));
        wait_answer(read);
        retry_pending += (read.outcome() == OUT_RETRY);
        cycles(50);
      end
      for (int k = 1; k <= 4; k++) begin
        read = send(0, word_of(OP_READ, 21, line_of(3, 80, 50 + k)));
        wait_answer(read);
        retry_full += (read.outcome() == OUT_RETRY);
      end

      // Only requests wait for the acknowledge. A reserved opcode is
      // ILLEGAL and an eviction is served, while a private read retries.
      read = send(0, word_of(OP_READ, 23, victim, 1, 0));
      wait_answer(read);
      retry_pending += (read.outcome() == OUT_RETRY);
      access(0, word_of(4, 23, victim));
      access(1, word_of(OP_EVICT, 20, victim));
      access(3, word_of(2, 23, victim));
      cycles(60);
      bogus_q.push_back({t.result.victim.order, 2'(t.result.victim.slot + 1), 2'd3});
      bogus_q.push_back({8'(t.result.victim.order + 1), 2'(t.result.victim.slot), 2'd3});
      cycles(40);
      read = send(2, word_of(OP_READ, 22, victim));
      wait_answer(read);
      retry_pending += (read.outcome() == OUT_RETRY);
      ack_hold = 0;
      settle();
      cycles(40);
      read = send(2, word_of(OP_READ, 22, victim));
      wait_answer(read);
      if (read.outcome() == OUT_RETRY)
        fail("victim line still answered RETRY after its acknowledge");
    end
    if (retry_pending < 5 || retry_full < 1)
      fail($sformatf("RETRY cases not reached: %0d for the pending line, %0d for a full table",
                     retry_pending, retry_full));
    settle();

    // Private and read-only pages
    void'(send(0, word_of(OP_READ, 30, line_of(0, 100, 1))));
    void'(send(0, word_of(OP_READ, 30, line_of(0, 100, 2))));
    settle();
    void'(send(0, word_of(OP_READ, 31, line_of(0, 100, 3), 1, 0)));
    void'(send(2, word_of(OP_READ, 31, line_of(0, 100, 4), 0, 1)));
    void'(send(0, word_of(OP_READ, 31, line_of(0, 100, 1), 1, 0)));
    void'(send(2, word_of(OP_READ_OWN, 32, line_of(0, 100, 2), 0, 1)));
    settle();
    fill_set(0, 101, 1, 1, 33);
    void'(send(0, word_of(OP_READ, 34, line_of(0, 101, 60), 1, 1)));
    void'(send(2, word_of(OP_READ_OWN, 34, line_of(0, 101, 61), 1, 0)));
    settle();

    // Reserved opcodes on every port
    for (int op = 1; op < 8; op++)
      for (int p = 0; p < PORTS; p++)
        if (p % 2 || op > 1)
          void'(send(p, word_of(op, 35, line_of(op % 4, 100, 1))));
    settle();
    check_coherence(y);
  endtask

  // ------------------------------------------------------------------
  // Error correction through the INJECT register
  // ------------------------------------------------------------------

  function automatic bit [31:0] inject_word(int bank, int bit_a, int bit_b = -1, bit sticky = 0);
    bit [31:0] value = 0;
    value[INJ_ARMED] = 1;
    value[INJ_STICKY] = sticky;
    value[INJ_DOUBLE] = (bit_b >= 0);
    value[INJ_BANK_LSB +: 2] = bank;
    value[INJ_BIT_A_LSB +: 6] = bit_a;
    value[INJ_BIT_B_LSB +: 6] = (bit_b >= 0) ? bit_b : 0;
    return value;
  endfunction

  // Arms one flip and sends one transfer that changes an entry
  task automatic inject_once(input bit [31:0] value, input bit [63:0] trigger, input int port = 0);
    wdir_tb_transfer t;
    bit [31:0] readback;
    reg_write(REG_INJECT, value);
    t = send(port, trigger);
    wait_answer(t);
    if (t.result == null || !t.result.changed)
      fail($sformatf("injection trigger %s changed no entry", request_text(trigger)));
    cycles(10);
    reg_read(REG_INJECT, readback);
  endtask

  task automatic access(input int port, input bit [63:0] word);
    wdir_tb_transfer t = send(port, word);
    wait_answer(t);
  endtask

  // ------------------------------------------------------------------
  // Sets read back from the macro
  // ------------------------------------------------------------------

  // A replay takes the corrected set through the bypass, so what the
  // write-back left in the macro is only seen by a later read. Read backs
  // start this many cycles after the set's last answer, which left its
  // bank at that transaction's write edge. The first read back then
  // issues more than ten edges after every write of the set, well outside
  // the bypass, and reads the macro.
  localparam int READ_BACK_GAP = 4;

  wdir_tb_transfer read_backs [$];

  function automatic bit [5:0] absent_requester(int bank, int set);
    for (int who = 63; who > 0; who--) begin
      bit listed = 0;
      for (int w = 0; w < ways; w++)
        if (model.listed(bank, set, w, who))
          listed = 1;
      if (!listed)
        return who;
    end
    return 0;
  endfunction

  // Evictions by a requester that no entry lists change nothing and leave
  // the replacement word as it is. One names each tag that a valid or LOST
  // way holds, and one tag zero, which the free ways hold. The first reads
  // every way's check bits from the macro, and each answer gives the fields
  // of the entry that it names, all compared with the model.
  function automatic void probe_set(int bank, int set);
    bit [5:0]  who = absent_requester(bank, set);
    bit        named [bit [28:0]];
    bit [28:0] tags [$];
    tags.push_back(0);
    named[0] = 1;
    for (int w = 0; w < ways; w++)
      if (model.state[bank][set][w] != ST_INVALID && !named.exists(model.tag[bank][set][w])) begin
        tags.push_back(model.tag[bank][set][w]);
        named[model.tag[bank][set][w]] = 1;
      end
    foreach (tags[i])
      read_backs.push_back(send(i % 2 ? 3 : 1, word_of(OP_EVICT, who, line_raw(bank, set, tags[i]))));
  endfunction

  task automatic wait_read_backs();
    foreach (read_backs[i]) begin
      wait_answer(read_backs[i]);
      if (read_backs[i].result != null && read_backs[i].result.changed)
        fail($sformatf("read back %s changed an entry", request_text(read_backs[i].word)));
    end
    read_backs.delete();
  endtask

  task automatic read_back(input int bank, input int set);
    cycles(READ_BACK_GAP);
    probe_set(bank, set);
    wait_read_backs();
  endtask

  // A sticky flip lands in every entry that the bank writes. Each way in
  // turn is written, then read by a transfer that changes nothing and so
  // takes no flip, which corrects the way. That transfer is the only one
  // with a flag, and the next read of the set finds it clean, so a
  // correction that flips a wrong bit or none is seen there. Two sets
  // take turns, so that no transaction reads its set through the same-set
  // bypass, and each writes its own half of the ways while lines that
  // stay fill the other half. Allocations and evictions alternate from
  // one bit to the next, and every bit of every way is flipped once, in
  // an order that differs between the banks.
  //
  // Both sets are read back from the macro after each way's correction.
  // The corrected count, started low by the caller, is read after each
  // way of the first two bits. It is set near saturation before bit 4 and
  // read after each way of bits 4 and 5, where it saturates and holds.
  //
  // Ring writes land at random phases of the bank's two-cycle cadence.
  // The corrected count is written again every sixteen bits, so that a
  // count which depends on that phase is seen.
  task automatic sticky_singles(input int bank);
    int              sets [2] = '{140, 141};
    int              half = ways / 2;
    wdir_tb_transfer last;
    bit [31:0]       value;

    // Resident lines in the upper half of set 140 and the lower of 141
    for (int i = 0; i < 2; i++)
      for (int w = 0; w < ways; w++)
        void'(send(0, word_of(OP_READ, 5, line_of(bank, sets[i], 300 + w))));
    settle();
    for (int i = 0; i < 2; i++)
      for (int w = 0; w < half; w++)
        void'(send(1, word_of(OP_EVICT, 5, line_of(bank, sets[i], 300 + i * half + w))));
    settle();

    for (int k = 0; k < WORD_BITS; k++) begin
      bit counted = (k < 2 || k == 4 || k == 5);
      if (k % 16 == 8) begin
        reg_read(REG_CORRECTED + 4*bank, value);
        reg_write(REG_CORRECTED + 4*bank, 32'h0000_0100 * k);
      end
      if (k == 4)
        reg_write(REG_CORRECTED + 4*bank, 32'h0000_FFFB);
      reg_write(REG_INJECT, inject_word(bank, (k * 37 + bank * 11) % WORD_BITS, -1, 1));
      for (int w = 0; w < half; w++) begin
        for (int step = 0; step < 2; step++)
          for (int i = 0; i < 2; i++) begin
            bit [41:0] line = line_of(bank, sets[i], 200 + i * half + w);
            if (k % 2 == 0)
              last = send(0, word_of(OP_READ, 5, line));
            else if (step == 0)
              last = send(1, word_of(OP_EVICT, 5, line));
            else
              last = send(1, word_of(OP_EVICT, 5, line_of(bank, sets[i], 199)));
          end
        wait_answer(last);
        cycles(READ_BACK_GAP);
        for (int i = 0; i < 2; i++)
          probe_set(bank, sets[i]);
        wait_read_backs();
        if (counted)
          reg_read(REG_CORRECTED + 4*bank, value);
      end
    end
    settle();
    reg_write(REG_INJECT, 0);
    for (int i = 0; i < 2; i++)
      access(1, word_of(OP_EVICT, 5, line_of(bank, sets[i], 199)));
    reg_read(REG_CORRECTED + 4*bank, value);
  endtask

  // A sticky double flip makes each allocated way LOST to the next
  // transaction of its set, until every way is LOST. The tags of one set
  // are nearly all ones and those of the other nearly all zeros, so that
  // the check bits of the LOST entries cover every tag bit.
  //
  // The uncorrected count, started low by the caller, is read after each
  // transfer of the first eight rounds. It is set near saturation before
  // round 4, so that it saturates and holds there. No LOST way is written
  // again, so reading both sets back at the end checks every write-back.
  task automatic sticky_doubles(input int bank);
    int        sets [2] = '{142, 143};
    bit [31:0] value;
    reg_write(REG_INJECT, inject_word(bank, 3 + 7 * bank, 60 - 5 * bank, 1));
    for (int w = 0; w < ways + 2; w++) begin
      if (w % 4 == 3) begin
        settle();
        reg_read(REG_UNCORRECTED + 4*bank, value);
        reg_write(REG_UNCORRECTED + 4*bank, 32'h0000_0200 * w);
      end
      if (w == 4)
        reg_write(REG_UNCORRECTED + 4*bank, 32'h0000_FFFD);
      for (int i = 0; i < 2; i++) begin
        void'(send(0, word_of(OP_READ, 6, line_raw(bank, sets[i], i ? 29'(w + 1) : 29'(~w)))));
        if (w < 8) begin
          settle();
          reg_read(REG_UNCORRECTED + 4*bank, value);
        end
      end
    end
    settle();
    reg_write(REG_INJECT, 0);
    for (int i = 0; i < 2; i++)
      read_back(bank, sets[i]);
    access(1, word_of(OP_EVICT, 6, line_of(bank, sets[0], 300)));
    access(2, word_of(OP_READ_OWN, 6, line_of(bank, sets[1], 301)));
    access(0, word_of(OP_READ, 6, line_of(bank, sets[0], 302), 0, 1));
    access(2, word_of(5, 6, line_of(bank, sets[1], 303)));
  endtask

  // Double flips whose two bit numbers differ in one bit, which is set in
  // the first number for six flips and in the second for six more. A
  // flip register that lost or gained that bit would flip one bit, which
  // is corrected. Each flip lands in the next way that the set allocates
  // and makes it LOST.
  task automatic double_pairs(input int bank, input int set);
    for (int k = 0; k < 12; k++) begin
      int x    = (17 + 11 * bank + 5 * k) % WORD_BITS;
      int high = x | (1 << (k % 6));
      int low  = x & ~(1 << (k % 6));
      reg_write(REG_INJECT, inject_word(bank, k < 6 ? high : low, k < 6 ? low : high));
      access(0, word_of(OP_READ, 9, line_of(bank, set, 400 + k)));
    end
    access(0, word_of(OP_READ, 9, line_of(bank, set, 450)));
    read_back(bank, set);
  endtask

  // One arming flips one entry only, even where the bank writes again two
  // cycles later
  task automatic back_to_back(input int bank);
    wdir_tb_transfer last;
    reg_write(REG_INJECT, inject_word(bank, 20 + bank));
    for (int set = 147; set < 150; set++)
      last = send(0, word_of(OP_READ, 1, line_of(bank, set, 1)));
    wait_answer(last);
    for (int set = 147; set < 150; set++)
      access(2, word_of(OP_READ, 2, line_of(bank, set, 1)));
    for (int set = 147; set < 150; set++)
      read_back(bank, set);
  endtask

  // One corrected and one uncorrectable error in a fresh set
  task automatic single_then_double(input int bank, input int set);
    access(0, word_of(OP_READ, 1, line_of(bank, set, 1)));
    access(0, word_of(OP_READ, 1, line_of(bank, set, 2)));
    inject_once(inject_word(bank, 40 + bank), word_of(OP_READ, 2, line_of(bank, set, 1)));
    access(2, word_of(OP_READ, 3, line_of(bank, set, 1)));
    read_back(bank, set);
    inject_once(inject_word(bank, 12, 13 + bank), word_of(OP_READ, 2, line_of(bank, set, 2)));
    access(2, word_of(OP_READ, 3, line_of(bank, set, 2)));
    read_back(bank, set);
  endtask

  // Transfers that leave every entry as it was must leave an armed
  // injection armed. The first transfer that changes an entry takes it.
  task automatic unchanged_hits(input int bank);
    int        set = 150;
    bit [31:0] value;
    for (int r = 1; r <= 2; r++)
      void'(send(0, word_of(OP_READ, r, line_of(bank, set, 1))));
    for (int r = 1; r <= 4; r++)
      void'(send(0, word_of(OP_READ, r, line_of(bank, set, 2))));
    for (int r = 1; r <= 5; r++)
      void'(send(0, word_of(OP_READ, r, line_of(bank, set, 3))));
    void'(send(0, word_of(OP_READ_OWN, 7, line_of(bank, set, 4))));
    settle();

    reg_write(REG_INJECT, inject_word(bank, 33 + bank));
    access(0, word_of(OP_READ, 1, line_of(bank, set, 1)));
    access(2, word_of(OP_READ, 3, line_of(bank, set, 2)));
    access(0, word_of(OP_READ, 9, line_of(bank, set, 3)));
    access(2, word_of(OP_READ, 7, line_of(bank, set, 4)));
    access(0, word_of(OP_READ_OWN, 7, line_of(bank, set, 4)));
    access(1, word_of(OP_EVICT, 9, line_of(bank, set, 1)));
    access(3, word_of(OP_EVICT, 2, line_of(bank, set, 3)));
    access(1, word_of(OP_EVICT, 8, line_of(bank, set, 4)));
    access(3, word_of(OP_EVICT, 8, line_of(bank, set, 5)));
    access(0, word_of(OP_READ, 8, line_of(bank, set, 6), 1, 0));
    access(2, word_of(3, 8, line_of(bank, set, 1)));
    reg_read(REG_INJECT, value);

    access(0, word_of(OP_READ, 3, line_of(bank, set, 1)));
    cycles(10);
    reg_read(REG_INJECT, value);
    access(2, word_of(OP_READ, 4, line_of(bank, set, 1)));
  endtask

  // Replacement around LOST ways, and RETRY with sharers unknown while
  // the pending table is full
  task automatic lost_replacement(input int bank);
    int              set = 152;
    wdir_tb_transfer t;
    wdir_tb_transfer first;
    bit [41:0]       victim;

    for (int w = 0; w < ways; w++)
      void'(send(0, word_of(OP_READ, 1, line_of(bank, set, 1 + w))));
    settle();
    inject_once(inject_word(bank, 5, 41, 0), word_of(OP_READ, 2, line_of(bank, set, 4)));
    inject_once(inject_word(bank, 6, 42, 0), word_of(OP_READ, 2, line_of(bank, set, ways)));
    access(2, word_of(OP_READ, 3, line_of(bank, set, 1)));

    for (int i = 0; i < 24; i++) begin
      if (chance(0.5))
        access(i % 2 ? 2 : 0, word_of(OP_READ, 4 + i % 3, line_of(bank, set, 1 + $urandom_range(ways - 1))));
      else
        access(i % 2 ? 2 : 0, word_of(OP_READ, 4 + i % 3, line_of(bank, set, 100 + i)));
    end
    settle();

    ack_hold = 1;
    for (int i = 0; i <= VICTIM_SLOTS; i++) begin
      t = send(0, word_of(OP_READ, 8, line_of(bank, set, 200 + i)));
      wait_answer(t);
      if (i == 0)
        first = t;
    end
    if (t.outcome() != OUT_RETRY || first.result.victim == null) begin
      fail($sformatf("bank %0d: no RETRY for a full pending table (%s)", bank, outcome_name(t.outcome())));
    end else begin
      victim = {first.result.victim.line[41:13], SLICE, first.result.victim.line[9:0]};
      access(2, word_of(OP_READ, 9, victim));
    end
    ack_hold = 0;
    settle();
  endtask

  task automatic test_ecc();
    int single_bits [5] = '{30, 29, 5, 40, 60};
    bit [31:0] value;

    // State bit of a valid entry, then a miss to the set
    fill_set(0, 10, 1, 1, 1);
    inject_once(inject_word(0, 30), word_of(OP_READ, 2, line_of(0, 10, 3)));
    access(2, word_of(OP_READ, 3, line_of(0, 10, ways + 1)));
    read_back(0, 10);
    reg_read(REG_CORRECTED, value);
    access(0, word_of(OP_READ, 3, line_of(0, 10, 3)));
    check_registers();

    // Single flips in state, tag, pointer and check bits, then a hit. The
    // count goes up by one at each.
    fill_set(0, 11, 1, 2, 1);
    foreach (single_bits[i]) begin
      inject_once(inject_word(0, single_bits[i]), word_of(OP_READ, 10 + i, line_of(0, 11, 1 + i)));
      access(2, word_of(OP_READ, 20 + i, line_of(0, 11, 1 + i)));
      read_back(0, 11);
      reg_read(REG_CORRECTED, value);
    end
    check_registers();

    // Double flip: LOST way, sharers unknown
    fill_set(1, 20, 1, 2, 1);
    inject_once(inject_word(1, 33, 45), word_of(OP_READ, 5, line_of(1, 20, 2)));
    access(2, word_of(OP_READ, 6, line_of(1, 20, ways + 1)));
    read_back(1, 20);
    reg_read(REG_UNCORRECTED + 4, value);
    access(0, word_of(OP_READ, 7, line_of(1, 20, 2)));
    access(3, word_of(OP_EVICT, 8, line_of(1, 20, 70)));
    access(1, word_of(OP_EVICT, 1, line_of(1, 20, 3)));
    check_registers();

    // Every way LOST. The uncorrected count goes up by one at each way
    // from zero, and from half way it is set two below saturation, so
    // that it saturates and holds.
    fill_set(2, 30, 1, 1, 1);
    for (int w = 0; w < ways; w++) begin
      if (w == ways / 2)
        reg_write(REG_UNCORRECTED + 8, 32'h0000_FFFD);
      inject_once(inject_word(2, 0, 1), word_of(OP_READ, 2, line_of(2, 30, 1 + w)));
      access(3, word_of(OP_EVICT, 63, line_of(2, 30, 90)));
      read_back(2, 30);
      reg_read(REG_UNCORRECTED + 8, value);
    end
    access(0, word_of(OP_READ, 4, line_of(2, 30, 91)));
    access(2, word_of(OP_READ_OWN, 4, line_of(2, 30, 1)));
    access(0, word_of(OP_READ, 4, line_of(2, 30, 92), 1, 0));
    check_registers();

    // Saturating counters
    reg_write(REG_CORRECTED + 4, 32'h0000_FFFE);
    fill_set(1, 21, 1, 1, 1);
    for (int i = 0; i < 3; i++) begin
      inject_once(inject_word(1, 50 + i), word_of(OP_READ, 9, line_of(1, 21, 1 + i)));
      access(2, word_of(OP_READ, 10, line_of(1, 21, 1 + i)));
      read_back(1, 21);
      reg_read(REG_CORRECTED + 4, value);
    end
    check_registers();
    reg_write(REG_UNCORRECTED + 4, 0);
    reg_write(REG_CORRECTED + 4, 32'h0000_0007);
    check_registers();

    // Re-initialization clears the LOST ways
    settle();
    reg_write(REG_REINIT, 32'h0000_0006);
    wait_initialized();
    reg_read(REG_REINIT, value);
    check_registers();
    for (int i = 0; i < 8; i++)
      access(i % 2 ? 2 : 0, word_of(OP_READ, 1, line_of(1 + i % 2, 20 + i / 2 * 10, 1 + i)));

    // Every bit of every way in every bank, with the counters taken from
    // low values to saturation
    for (int b = 0; b < BANKS; b++) begin
      settle();
      reg_write(REG_CORRECTED + 4*b, 32'h0000_0003 + b);
      reg_write(REG_UNCORRECTED + 4*b, 32'h0000_0005 + b);
      sticky_singles(b);
      sticky_doubles(b);
      check_bank_registers(b);
      reg_write(REG_CORRECTED + 4*b, 32'h0000_FFFF);
      reg_write(REG_UNCORRECTED + 4*b, 32'h0000_FFFF);
      single_then_double(b, 144);
      check_bank_registers(b);
      reg_write(REG_CORRECTED + 4*b, 0);
      reg_write(REG_UNCORRECTED + 4*b, 0);
      single_then_double(b, 145);
      check_bank_registers(b);
      double_pairs(b, 146);
      back_to_back(b);
      check_bank_registers(b);
    end
    check_registers();

    // Each bank re-initialized alone
    for (int b = 0; b < BANKS; b++) begin
      settle();
      reg_write(REG_REINIT, 32'(1) << b);
      wait_initialized();
      check_bank_registers(b);
      access(0, word_of(OP_READ, 7, line_of(b, 142, 300)));
      access(2, word_of(OP_READ, 7, line_of(b, 144, 1)));
      access(1, word_of(OP_EVICT, 6, line_of(b, 143, 300)));
      access(3, word_of(OP_EVICT, 1, line_of(b, 145, 2)));
    end
    check_registers();

    // Sticky flip of a state bit under random traffic: a stuck bit
    settle();
    gen_pool(3);
    gen_tags = ways + 2;
    score.keep_done = 1;
    model.set_relaxed(3, 1);
    reg_write(REG_INJECT, inject_word(3, 31, -1, 1));
    random_traffic(1500);
    settle();
    reg_write(REG_INJECT, 0);
    foreach (gen_sets[i])
      if (gen_sets[i] / 256 == 3)
        access(3, word_of(OP_EVICT, 63, line_of(3, gen_sets[i] % 256, 1000)));
    settle();
    model.set_relaxed(3, 0);
    foreach (gen_sets[i])
      if (gen_sets[i] / 256 == 3)
        read_back(3, gen_sets[i] % 256);
    check_registers();
    if (model.corrected[3] == 0)
      fail("sticky injection corrected nothing");
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  function automatic int core_reset_cycles();
    int cycles_for_ring = $ceil(5.0 * RING_PERIOD_NS / period_ns);
    return (cycles_for_ring > RESET_CYCLES) ? cycles_for_ring : RESET_CYCLES;
  endfunction

  task automatic core_reset(input int length);
    #(period_ns * $urandom_range(99) / 100.0);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(period_ns * $urandom_range(99) / 100.0);
    rst_n = 1;
  endtask

  task automatic ring_reset(input int length);
    #($urandom_range(999) / 100.0);
    ring_rst_n = 0;
    repeat (length) @(posedge ring_clk);
    #($urandom_range(999) / 100.0);
    ring_rst_n = 1;
  endtask

  // Presents a request on every port, so that the first cycle with
  // ready high takes it
  task automatic present_all();
    for (int p = 0; p < PORTS; p++)
      if (current[p] == null && send_q[p].size() == 0)
        void'(send(p, random_request(p, p, 200 + $urandom_range(3), $urandom_range(ways))));
  endtask

  task automatic after_core_reset();
    present_all();
    wait_ready();
    cycles(4);
  endtask

  // REINIT of one bank while both sides stream to its first set, where
  // every transfer takes ownership from the last and so writes the set.
  // The transfers decided before the initialization see the old entries,
  // none of their writes may outlast it, and the bank pauses for the 260
  // cycles that it takes, and no longer. With errors, a sticky flip makes
  // every transfer replay, the stream keeps to one port and two sets take
  // turns, so that no read goes through the bypass. A replay then adds to
  // the drain before the initialization.
  task automatic reinit_in_traffic(input int bank, input bit errors);
    wdir_tb_transfer stream [$];
    wdir_tb_transfer ordered [$];
    longint          written;
    longint          gap;
    int              gaps = 0;
    int              slack = errors ? 4 : 0;

    // The initialization holds issue, which the wait bound leaves out
    score.check_wait = 0;
    if (errors)
      reg_write(REG_INJECT, inject_word(bank, 20 + 9 * bank, -1, 1));
    for (int i = 0; i < 240; i++)
      if (errors)
        stream.push_back(send(0, word_of(OP_READ_OWN, 2 + i % 5, line_of(bank, i % 2, 1 + i / 2 % 4))));
      else
        stream.push_back(send(i % 2 ? 2 : 0, word_of(OP_READ_OWN, 2 + i % 7, line_of(bank, 0, 1 + i % 4))));
    cycles(20 + $urandom_range(20));
    reg_write(REG_REINIT, 32'(1) << bank);
    written = cycle;
    settle();
    if (errors) begin
      reg_write(REG_INJECT, 0);
      access(1, word_of(OP_EVICT, 1, line_of(bank, 0, 100)));
      access(1, word_of(OP_EVICT, 1, line_of(bank, 1, 100)));
    end
    score.check_wait = 1;

    ordered = stream;
    ordered.sort(x) with (x.decision);
    for (int i = 1; i < ordered.size(); i++) begin
      gap = ordered[i].valid_cycle - ordered[i-1].valid_cycle;
      if (gap < 100)
        continue;
      gaps++;
      if (gap < INIT_CYCLES || gap > REINIT_GAP + slack)
        fail($sformatf("bank %0d: %0d cycles between the decisions around its REINIT", bank, gap));
      if (ordered[i-1].response_cycle >= written || ordered[i].response_cycle <= written)
        fail($sformatf("bank %0d: REINIT applied to the model between the wrong decisions", bank));
    end
    if (gaps != 1)
      fail($sformatf("bank %0d: %0d pauses in traffic around a REINIT", bank, gaps));
  endtask

  task automatic test_resets();
    int        closed;
    int        opened;
    int        ring_closed;
    int        ring_opened;
    bit        got;
    bit [2:0]  status;
    bit [31:0] value;
    bit [31:0] id_value = {16'h5744, 8'(ways), 8'h01};
    int        latency;
    longint    start;
    wdir_tb_packet packet;

    gen_pool(2);
    gen_tags = ways + 2;
    score.keep_done = 1;
    ack_delay_max = 40;

    // REINIT of each bank in traffic at random phases, with and without
    // errors
    for (int k = 0; k < 4 * BANKS; k++)
      reinit_in_traffic(k % BANKS, k / BANKS % 2);
    wait_initialized();

    // Core reset alone in mid-traffic, inside a held victim sequence
    reg_write(REG_AGE_LIMIT, 24);
    random_traffic(300);
    snp_stall_cycles = 2000;
    snp_stall_armed = 1;
    fork
      random_traffic(900);
      begin
        int count = 0;
        while (!snp_hold && count < 600) begin
          cycles(1);
          count++;
        end
        if (!snp_hold)
          fail("no victim sequence held open before the core reset");
        cycles(20);
        core_reset(core_reset_cycles());
      end
    join
    after_core_reset();
    random_traffic(400);
    settle();
    check_registers();

    // Ring reset alone in mid-traffic: the core carries on
    reg_write(REG_AGE_LIMIT, 20);
    fork
      random_traffic(800);
      begin
        cycles(100);
        u_ring.send_request(0, REG_ID, 0, 0);
        cycles(3);
        fork
          ring_reset(RING_RESET);
          begin
            #(RING_PERIOD_NS);
            reg_read(REG_AGE_LIMIT, value, 1, 1);
          end
        join
      end
    join
    ring_drain();
    settle();
    check_registers();

    // Both resets at their minimum lengths, overlapping three ways
    for (int k = 0; k < 3; k++) begin
      random_traffic(200);
      u_ring.send_request(0, REG_STATUS, 0, 0);
      fork
        begin
          if (k == 1)
            #(3 * RING_PERIOD_NS);
          core_reset(core_reset_cycles());
        end
        begin
          if (k == 2)
            #(15 * period_ns);
          ring_reset(RING_RESET);
        end
      join
      after_core_reset();
      reg_read(REG_AGE_LIMIT, value, 1, 1);
      ring_drain();
      settle();
    end

    // Core reset alone during a ring write
    for (int k = 0; k < 4; k++) begin
      value = 0;
      fork
        u_ring.access(1, REG_AGE_LIMIT, 100 + k, got, status, value, 120);
        begin
          u_ring.wait_sent(100);
          #(k * 2 * RING_PERIOD_NS);
          core_reset(core_reset_cycles());
        end
      join
      if (got && (status != RING_OK || value != 100 + k))
        fail($sformatf("write during a core reset answered status %0d data %08h", status, value));
      after_core_reset();
      reg_read(REG_AGE_LIMIT, value, 0);
      if (value[7:0] != AGE_DEFAULT && value[7:0] != 100 + k)
        fail($sformatf("AGE_LIMIT %0d after a write of %0d around a core reset", value[7:0], 100 + k));
      model.age_limit = value[7:0];
      settle();
    end

    // rst_n swept over the cycles of a ring read
    u_ring.send_request(0, REG_ID, 0, 0);
    u_ring.wait_sent(100);
    start = cycle;
    u_ring.next_packet(200, packet);
    latency = cycle - start + 8;
    $display("BENCH NOTE ring read takes %0d cycles from its last byte to its response", latency - 8);
    for (int k = 0; k < latency; k++) begin
      value = 0;
      fork
        u_ring.access(0, REG_ID, 0, got, status, value, 60);
        begin
          u_ring.wait_sent(100);
          cycles(k);
          core_reset(core_reset_cycles());
        end
      join
      if (got && (status != RING_OK || value != id_value))
        fail($sformatf("read of ID around a core reset %0d cycles in gave status %0d value %08h",
                       k, status, value));
      after_core_reset();
      ring_drain(10);
    end
    settle();

    // ring_rst_n swept over a ring write
    reg_read(REG_AGE_LIMIT, value);
    for (int k = 0; k < 36; k++) begin
      bit [7:0] written = 8'(10 + k);
      value = 0;
      fork
        u_ring.access(1, REG_AGE_LIMIT, written, got, status, value, 60);
        begin
          #(k * RING_PERIOD_NS / 2.0);
          ring_reset(RING_RESET);
        end
      join
      if (got && (status != RING_OK || value != written))
        fail($sformatf("write during a ring reset answered status %0d data %08h", status, value));
      u_ring.wait_sent(100);
      ring_drain(10);
      reg_read(REG_AGE_LIMIT, value, 0);
      if (value[7:0] != model.age_limit && value[7:0] != written)
        fail($sformatf("AGE_LIMIT %0d after a write of %0d around a ring reset (before %0d)",
                       value[7:0], written, model.age_limit));
      model.age_limit = value[7:0];
    end
    check_registers();

    // Saturated counters count again from zero after a core reset
    settle();
    for (int b = 0; b < BANKS; b++) begin
      reg_write(REG_CORRECTED + 4*b, 32'h0000_FFFF);
      reg_write(REG_UNCORRECTED + 4*b, 32'h0000_FFFF);
    end
    core_reset(core_reset_cycles());
    after_core_reset();
    settle();
    for (int b = 0; b < BANKS; b++)
      single_then_double(b, 160);
    check_registers();

    // Test mode takes both resets past their two-stage synchronizers, so
    // each acts two edges earlier than in functional mode, where the ports
    // of an idle slice were seen to close and open
    closed = closed_edge;
    opened = opened_after;
    settle();
    ring_reset(RING_RESET);
    ring_drain();
    ring_closed = u_ring.closed_edge;
    ring_opened = u_ring.opened_edge;
    test_mode = 1;
    u_ring.direct = 1;
    cycles(4);
    fork
      core_reset(core_reset_cycles());
      begin
        #(3 * RING_PERIOD_NS);
        ring_reset(RING_RESET);
      end
    join
    after_core_reset();
    if (closed_edge != closed - 2 || opened_after != opened - 2)
      fail($sformatf("test mode: request ports closed at edge %0d and opened %0d cycles after the release, against %0d and %0d in functional mode",
                     closed_edge, opened_after, closed, opened));
    if (u_ring.closed_edge != ring_closed - 2 || u_ring.opened_edge != ring_opened - 2)
      fail($sformatf("test mode: ring_in_ready fell at edge %0d and rose at edge %0d after the release, against %0d and %0d in functional mode",
                     u_ring.closed_edge, u_ring.opened_edge, ring_closed, ring_opened));
    random_traffic(200);
    ring_drain();
    settle();
    check_registers();
    test_mode = 0;
    u_ring.direct = 0;
    cycles(4);
  endtask

  // ------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------

  task automatic expect_packet(input bit [7:0] bytes [$], input string what);
    wdir_tb_packet packet;
    u_ring.next_packet(300, packet);
    if (packet == null) begin
      fail($sformatf("%s: no packet on ring_out", what));
      return;
    end
    if (packet.bytes != bytes)
      fail($sformatf("%s: ring_out packet %p, expected %p", what, packet.bytes, bytes));
  endtask

  task automatic expect_status(input bit [7:0] header, input int status, input bit write, input string what);
    wdir_tb_packet packet;
    u_ring.next_packet(300, packet);
    if (packet == null) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    if (packet.bytes.size() != 6 || packet.bytes[0] != (8'h80 | (write << 6) | status) ||
        {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]} != 0)
      fail($sformatf("%s: response %p", what, packet.bytes));
  endtask

  task automatic test_ring();
    bit [31:0] value;
    bit [7:0]  bytes [$];
    bit [7:0]  expected [$];
    bit [7:0]  pass_bytes [$];
    bit [7:0]  read_bytes [$];
    bit        got;
    bit [2:0]  status;
    bit [7:0]  unknown [5] = '{8'h01, 8'h34, 8'h40, 8'h7C, 8'hFF};
    bit [7:0]  limits [4]  = '{8'h00, 8'hFF, 8'h5A, 8'd32};

    // Every register
    check_registers();
    reg_read(REG_REINIT, value);
    foreach (unknown[i])
      reg_read(unknown[i], value);
    foreach (unknown[i])
      reg_write(unknown[i], 32'hA5A5_0000 | i);
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'h0000_00FF);
    foreach (limits[i])
      reg_write(REG_AGE_LIMIT, limits[i]);
    for (int b = 0; b < BANKS; b++) begin
      reg_write(REG_CORRECTED + 4*b, 16'h1234 + b);
      reg_write(REG_UNCORRECTED + 4*b, 16'hFFFF - b);
    end
    check_registers();
    for (int b = 0; b < BANKS; b++) begin
      reg_write(REG_CORRECTED + 4*b, 0);
      reg_write(REG_UNCORRECTED + 4*b, 0);
    end
    reg_write(REG_INJECT, 32'h0015_2A36);
    check_registers();
    reg_write(REG_INJECT, 0);
    reg_write(REG_REINIT, 0);
    reg_write(REG_REINIT, 32'h0000_000F);
    reg_read(REG_REINIT, value);
    wait_initialized();
    check_registers();

    // Wrong lengths for this node
    u_ring.send_bytes('{8'h00, REG_ID, 8'h00});
    expect_status(0, RING_BAD_LEN, 0, "three-byte read");
    u_ring.send_bytes('{8'h40, REG_AGE_LIMIT, 8'h11, 8'h00, 8'h00});
    expect_status(0, RING_BAD_LEN, 1, "five-byte write");
    u_ring.send_bytes('{8'h40, REG_AGE_LIMIT, 8'h12, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_status(0, RING_BAD_LEN, 1, "seven-byte write");
    u_ring.send_bytes('{8'h40, REG_AGE_LIMIT});
    expect_status(0, RING_BAD_LEN, 1, "two-byte write");
    u_ring.send_bytes('{8'h00});
    expect_status(0, RING_BAD_LEN, 0, "one-byte read");
    u_ring.send_bytes('{8'h40});
    expect_status(0, RING_BAD_LEN, 1, "one-byte write");
    check_registers();

    // Packets for other nodes and responses pass on
    for (int hop = 1; hop < 8; hop++) begin
      bytes = '{8'h40 | 8'(hop << 3), REG_AGE_LIMIT, 8'(hop), 8'h00, 8'h00, 8'h00};
      expected = bytes;
      expected[0] = 8'h40 | 8'((hop - 1) << 3);
      u_ring.send_bytes(bytes);
      expect_packet(expected, $sformatf("write with hop %0d", hop));
      bytes = '{8'(hop << 3), REG_ID};
      expected = '{8'((hop - 1) << 3), REG_ID};
      u_ring.send_bytes(bytes);
      expect_packet(expected, $sformatf("read with hop %0d", hop));
    end
    bytes = '{8'h08, REG_ID, 8'h01, 8'h02};
    u_ring.send_bytes(bytes);
    expect_packet('{8'h00, REG_ID, 8'h01, 8'h02}, "four-byte packet with hop 1");
    u_ring.send_bytes('{8'h50});
    expect_packet('{8'h48}, "one-byte write with hop 2");
    u_ring.send_bytes('{8'h82});
    expect_packet('{8'h82}, "one-byte response");
    bytes = '{8'hC1, REG_AGE_LIMIT, 8'h01, 8'h02, 8'h03, 8'h04};
    u_ring.send_bytes(bytes);
    expect_packet(bytes, "response from another node");
    bytes = '{8'h9A, 8'h00, 8'h55, 8'h66, 8'h77, 8'h88};
    u_ring.send_bytes(bytes);
    expect_packet(bytes, "response with a nonzero hop");
    check_registers();

    // Cut packets and stray bytes
    u_ring.tx_q.push_back({2'b10, 8'h40});
    u_ring.tx_q.push_back({2'b00, REG_AGE_LIMIT});
    u_ring.tx_q.push_back({2'b00, 8'h77});
    reg_read(REG_ID, value);
    u_ring.tx_q.push_back({2'b00, 8'h40});
    u_ring.tx_q.push_back({2'b01, 8'h04});
    reg_read(REG_AGE_LIMIT, value);

    // Back-pressure on both ring ports
    u_ring.out_ready_rate = 0.3;
    u_ring.in_gap_rate = 0.5;
    reg_write(REG_AGE_LIMIT, 40);
    check_registers();
    pass_bytes = '{8'h08, REG_ID};
    read_bytes = '{8'h80, REG_AGE_LIMIT, 8'd40, 8'h00, 8'h00, 8'h00};
    u_ring.send_bytes('{8'h10, REG_ID});
    u_ring.send_request(0, REG_AGE_LIMIT, 0, 0);
    for (int i = 0; i < 2; i++) begin
      wdir_tb_packet packet;
      u_ring.next_packet(300, packet);
      if (packet == null)
        fail("packet missing after a pass-on and a local read");
      else if (packet.bytes != pass_bytes && packet.bytes != read_bytes)
        fail($sformatf("ring_out packet %p after a pass-on and a local read", packet.bytes));
    end
    u_ring.out_ready_rate = 1.0;
    u_ring.in_gap_rate = 0.0;

    // Ring reset at every byte of a write and a read request
    for (int k = 0; k < 8; k++) begin
      bit        is_write = (k < 6);
      bit [7:0]  written  = 8'(60 + k);
      int        offset   = is_write ? k : k - 6;
      u_ring.send_request(is_write, is_write ? REG_AGE_LIMIT : REG_ID, written, 0);
      while (u_ring.tx_q.size() > (is_write ? 6 : 2) - offset)
        @(posedge ring_clk);
      ring_reset(RING_RESET);
      u_ring.wait_sent(100);
      ring_drain();
      reg_read(REG_AGE_LIMIT, value, 0);
      if (value[7:0] != model.age_limit && !(is_write && value[7:0] == written))
        fail($sformatf("AGE_LIMIT %0d after a ring reset at byte %0d of a write of %0d", value[7:0], offset, written));
      model.age_limit = value[7:0];
    end

    // Ring reset while a response leaves
    u_ring.out_ready_rate = 0.5;
    for (int k = 1; k < 6; k++) begin
      u_ring.send_request(0, REG_ID, 0, 0);
      while (u_ring.partial == null || u_ring.partial.bytes.size() < k)
        @(posedge ring_clk);
      ring_reset(RING_RESET);
      ring_drain();
      reg_read(REG_ID, value);
    end
    u_ring.out_ready_rate = 1.0;
    check_registers();
  endtask

  // ------------------------------------------------------------------
  // Random traffic
  // ------------------------------------------------------------------

  task automatic test_random();
    bit [31:0] value;
    gen_pool(1 + $urandom_range(3));
    gen_tags = ways + 1 + $urandom_range(4);
    gen_requesters = 6 + $urandom_range(20);
    score.keep_done = 1;
    for (int phase = 0; phase < 3; phase++) begin
      for (int p = 0; p < PORTS; p++)
        req_rate[p] = 0.3 + $urandom_range(70) / 100.0;
      rsp_rate = '{0.5 + $urandom_range(50) / 100.0, 0.5 + $urandom_range(50) / 100.0};
      snp_rate = 0.4 + $urandom_range(60) / 100.0;
      ack_delay_min = $urandom_range(5);
      ack_delay_max = ack_delay_min + $urandom_range(80);
      fork
        random_traffic(1500);
        begin
          cycles($urandom_range(900));
          rsp_hold[$urandom_range(1)] = 1;
          cycles($urandom_range(150));
          rsp_hold = '{0, 0};
          snp_stall_cycles = $urandom_range(150);
          snp_stall_armed = 1;
          reg_read(REG_STATUS, value);
          reg_read(REG_CORRECTED + 4 * $urandom_range(3), value);
        end
      join
    end
    for (int p = 0; p < PORTS; p++)
      req_rate[p] = 1.0;
    rsp_rate = '{1.0, 1.0};
    snp_rate = 1.0;
    settle();
    check_registers();
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    model = new();
    score = new(model);
    tag_base = $urandom() & 29'h1FFF_FF00;
    limit_ns = watchdog_cycles(test) * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, limit_ns));
        finish_run();
      end
    join_none
    start_up();
    run_test();
    finish_run();
  end

  // About three times the cycles that each run takes
  function automatic real watchdog_cycles(string name);
    case (name)
      "workload":     return 40000.0;
      "latency":      return 15000.0;
      "collide":      return 80000.0;
      "backpressure": return 40000.0;
      "victims":      return 110000.0;
      "ecc":          return 800000.0;
      "resets":       return 300000.0;
      "ring":         return 120000.0;
      default:        return 40000.0;
    endcase
  endfunction

  task automatic finish_run();
    settle(40000);
    score.final_check();
    report();
  endtask

  function automatic void report();
    errors = score.errors + u_ring.errors;
    $display("BENCH NOTE %0d responses and %0d snoop words compared, %0d ring accesses, %0d cycles",
             score.responses_checked, score.snoops_checked, u_ring.accesses_checked, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL test %s: %0d errors", test, errors);
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // A run stops at its twentieth error
  always @(negedge clk)
    if (score != null && score.errors + u_ring.errors >= score.error_limit)
      report();

endmodule
