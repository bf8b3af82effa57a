// ----------------------------------------------------------------------
// wdir_tb_checks.sv  Bank invariants bound into the RTL
// ----------------------------------------------------------------------

// The checkers are bound to module types of the bank's RTL, so this file
// stays out of the sign-off command's bench, which may not reach inside
// the design. The own check bench-invariants runs every run of the bench
// with it. Each checker starts only after eight edges of reset in a row,
// or after a whole initialization where it sees no reset, because the
// bank's reset can pulse for a few edges from an unknown start. Each
// reports its first two violations, and +check_counts prints how often
// each check was exercised.

// ======================================================================
// Input buffers
// ======================================================================

// The three-credit loop keeps every arrival from a full side buffer
module wdir_tb_input_check
  import wdir_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] count_local,
  input logic [1:0] count_remote,
  input logic [1:0] push,
  input logic [1:0] take_buffer
);

  bit     started = 0;
  int     faults = 0;
  int     reset_edges = 0;
  longint full_cycles = 0;
  longint full_takes = 0;

  always @(posedge clk) begin
    logic [1:0] count [2];
    string      name  [2];
    count = '{count_local, count_remote};
    name  = '{"local", "remote"};
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 8)
      started = 1;
    if (started && rst_n) begin
      for (int side = 0; side < 2; side++) begin
        if (count[side] == 2'(INPUT_CREDITS)) begin
          full_cycles++;
          if (take_buffer[side])
            full_takes++;
          if (push[side])
            if (++faults <= 2)
              $error("%s buffer full with %0d entries takes an arrival, %0s", name[side], INPUT_CREDITS,
                     take_buffer[side] ? "as one leaves" : "none leaving");
        end
      end
    end
  end

  final
    if ($test$plusargs("check_counts"))
      $display("CHECK %m input: %0d cycles with a full buffer, %0d of them taking from it", full_cycles, full_takes);

endmodule

// ======================================================================
// Update block
// ======================================================================

// Its result is used only for a hit entry, whose state is 1 to 5
module wdir_tb_update_check
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        decide_edge,
  input logic        replay,
  input logic        mark,
  input logic        found_hit_any,
  input entry_data_t found_hit_entry,
  input logic        report_previous,
  input logic        write_entry,
  input logic        allocate
);

  bit     started = 0;
  int     faults = 0;
  int     reset_edges = 0;
  longint used = 0;
  longint replays_marking = 0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 8)
      started = 1;
    if (started && rst_n && decide_edge) begin
      if (replay && mark)
        replays_marking++;
      if (report_previous || (write_entry && !allocate)) begin
        used++;
        if (!found_hit_any)
          if (++faults <= 2)
            $error("update result used by a decision without a hit");
        if (found_hit_entry.state < ST_SHARED1 || found_hit_entry.state > ST_OWNED)
          if (++faults <= 2)
            $error("update result used for an entry in state %0d", found_hit_entry.state);
      end
    end
  end

  final
    if ($test$plusargs("check_counts"))
      $display("CHECK %m update: %0d decisions used the update block, %0d replays would mark a way",
               used, replays_marking);

endmodule

// ======================================================================
// Replacement word
// ======================================================================

// A shadow of the replacement macro follows every write to it. Where the
// decide register writes entries but not the replacement word (a replay
// write-back or an eviction hit), the word it holds must already be in
// the macro, so writing it as well would change nothing.
module wdir_tb_recent_check
  import wdir_pkg::*;
#(
  parameter int WAYS = 8
) (
  input logic                clk,
  input logic                read_cycle,
  input logic                init_active,
  input logic [SET_BITS-1:0] address,
  input logic                recent_write,
  input logic [WAYS-1:0]     recent_write_data,
  input logic [SET_BITS-1:0] decided_set,
  input logic [WAYS/2-1:0]   decided_macro_write,
  input logic                decided_recent_write,
  input logic [WAYS-1:0]     decided_recent
);

  logic [WAYS-1:0] shadow [SETS];
  bit              known  [SETS];
  bit              started = 0;
  int              faults = 0;
  int              init_edges = 0;
  longint          compared = 0;

  // The decide register holds a real decision once a whole sweep of the
  // initializer has passed, which follows every reset
  always @(posedge clk) begin
    init_edges = init_active ? init_edges + 1 : 0;
    if (init_edges >= SETS)
      started = 1;
    if (started && !read_cycle && !init_active && decided_macro_write != '0 && !decided_recent_write
        && known[decided_set]) begin
      compared++;
      if (decided_recent != shadow[decided_set])
        if (++faults <= 2)
          $error("set %0d written without its replacement word, which holds %h against %h in the macro",
                 decided_set, decided_recent, shadow[decided_set]);
    end
    if (recent_write) begin
      shadow[address] = recent_write_data;
      known[address]  = 1;
    end
  end

  final
    if ($test$plusargs("check_counts"))
      $display("CHECK %m recent: %0d entry writes without the replacement word compared", compared);

endmodule

// ======================================================================
// Pending victims
// ======================================================================

// The slot of every word in the snoop buffer must stay valid until that
// word has left, because the receiver acknowledges a sequence only after
// its last word was delivered. A word must never name a free slot.
module wdir_tb_victim_check
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
#(
  parameter int SLOT_BITS = 2,
  parameter int WORD_W    = 12,
  parameter int HEAD_BITS = 3
) (
  input logic                                 clk,
  input logic                                 rst_n,
  input logic [SNOOP_WORDS-1:0][WORD_W-1:0]   buffer,
  input logic [HEAD_BITS-1:0]                 head,
  input logic [HEAD_BITS:0]                   count,
  input logic                                 answer,
  input logic                                 push,
  input logic [VICTIM_SLOTS-1:0]              push_slot,
  input logic [VICTIM_SLOTS-1:0]              acknowledged,
  input logic [VICTIM_SLOTS-1:0]              slot_valid,
  input logic [VICTIM_SLOTS-1:0]              slot_free
);

  bit     started = 0;
  int     early_frees = 0;
  int     free_names = 0;
  int     reset_edges = 0;
  longint acks = 0;
  longint words = 0;

  function automatic int slot_of(int position);
    logic [WORD_W-1:0] word = buffer[HEAD_BITS'(head + position)];
    return word[WORD_W-1 -: SLOT_BITS];
  endfunction

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 8)
      started = 1;
    if (started && rst_n) begin

      // Words left after this edge
      for (int s = 0; s < VICTIM_SLOTS; s++) begin
        if (!(acknowledged[s] && slot_valid[s]) || (push && push_slot[s]))
          continue;
        acks++;
        for (int k = answer ? 1 : 0; k < int'(count); k++)
          if (slot_of(k) == s)
            if (++early_frees <= 2)
              $error("acknowledge frees slot %0d while word %0d of the snoop buffer still names it", s, k);
      end

      // Every waiting word
      for (int k = 0; k < int'(count); k++) begin
        words++;
        if (slot_free[slot_of(k)])
          if (++free_names <= 2)
            $error("word %0d of the snoop buffer names free slot %0d", k, slot_of(k));
      end
    end
  end

  final
    if ($test$plusargs("check_counts"))
      $display("CHECK %m victim: %0d acknowledges and %0d waiting words checked", acks, words);

endmodule

// ======================================================================
// Binds
// ======================================================================

bind wdir_bank_input wdir_tb_input_check u_input_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .count_local  (g_side[0].count),
  .count_remote (g_side[1].count),
  .push         ({g_side[1].push, g_side[0].push}),
  .take_buffer  ({g_side[1].take_buffer, g_side[0].take_buffer})
);

bind wdir_bank_decide wdir_tb_update_check u_update_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .decide_edge     (decide_edge),
  .replay          (replay),
  .mark            (mark),
  .found_hit_any   (found_hit_any),
  .found_hit_entry (found_hit_entry),
  .report_previous (report_previous),
  .write_entry     (write_entry),
  .allocate        (allocate)
);

bind wdir_bank_array wdir_tb_recent_check #(
  .WAYS (WAYS)
) u_recent_check (
  .clk                  (clk),
  .read_cycle           (read_cycle),
  .init_active          (init_active),
  .address              (address),
  .recent_write         (recent_write),
  .recent_write_data    (recent_write_data[WAYS-1:0]),
  .decided_set          (decided_set),
  .decided_macro_write  (decided_macro_write),
  .decided_recent_write (decided_recent_write),
  .decided_recent       (decided_recent)
);

bind wdir_bank_victim wdir_tb_victim_check #(
  .SLOT_BITS (SLOT_BITS),
  .WORD_W    ($bits(word_t)),
  .HEAD_BITS (HEAD_BITS)
) u_victim_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .buffer       (buffer),
  .head         (head),
  .count        (count),
  .answer       (answer),
  .push         (push),
  .push_slot    (push_slot),
  .acknowledged (acknowledged),
  .slot_valid   (slot_valid),
  .slot_free    (slot_free)
);
