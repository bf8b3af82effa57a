// ----------------------------------------------------------------------
// wdir_bank_victim.sv  Pending victims, snoop buffer and snoop answers
// ----------------------------------------------------------------------

module wdir_bank_victim
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              bank_id,

  // New sequence from stage B
  input  logic                    push,
  input  logic [VICTIM_SLOTS-1:0] push_slot,
  input  logic [SET_BITS-1:0]     push_set,
  input  entry_data_t             push_entry,
  input  logic [7:0]              push_order,

  // Lookup for stage A
  input  logic [TAG_BITS-1:0]     lookup_tag,
  input  logic [SET_BITS-1:0]     lookup_set,
  output logic [VICTIM_SLOTS-1:0] lookup_match,
  output logic [VICTIM_SLOTS-1:0] slot_valid,
  output logic [VICTIM_SLOTS-1:0] slot_free,
  output logic [3:0]              snoop_free,

  // Snoop path
  input  logic                    snp_grant,
  input  logic                    snp_pull,
  output logic                    snp_request,
  output logic                    snp_word_valid,
  output logic                    snp_word_last,
  output logic [WORD_BITS-1:0]    snp_word_data,

  input  logic                    ack_valid,
  input  logic [ACK_BITS-1:0]     ack_data
);

  localparam int SLOT_BITS = index_bits(VICTIM_SLOTS);
  localparam int HEAD_BITS = index_bits(SNOOP_WORDS);

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           index;
    logic                 last;
    logic                 broadcast;
    logic [PTR_BITS-1:0]  target;
  } word_t;

  // ====================================================================
  // Port registers
  // ====================================================================

  logic                grant_q;
  logic                pull_q;
  logic                ack_valid_q;
  logic [ACK_BITS-1:0] ack_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q     <= 1'b0;
      pull_q      <= 1'b0;
      ack_valid_q <= 1'b0;
    end else begin
      grant_q     <= snp_grant;
      pull_q      <= snp_pull;
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_data_q <= ack_data;
  end

  // ====================================================================
  // Sequence words
  // ====================================================================

  logic                 push_shared;
  logic [2:0]           push_count;
  word_t [PTRS-1:0]     push_word;
  logic [SLOT_BITS-1:0] push_slot_index;

  // One word per valid pointer, or one broadcast word
  assign push_shared = push_entry.state >= ST_SHARED1 && push_entry.state <= ST_SHARED4;
  assign push_count  = push_shared && !push_entry.overflow ? push_entry.state : 3'd1;

  always_comb begin
    push_slot_index = '0;
    for (int s = 0; s < VICTIM_SLOTS; s++) begin
      if (push_slot[s]) begin
        push_slot_index = SLOT_BITS'(s);
      end
    end
  end

  for (genvar i = 0; i < PTRS; i++) begin : g_push_word
    assign push_word[i].slot      = push_slot_index;
    assign push_word[i].index     = 2'(i);
    assign push_word[i].last      = push_count == 3'(i + 1);
    assign push_word[i].broadcast = push_shared && push_entry.overflow;
    assign push_word[i].target    = push_word[i].broadcast ? '0 : push_entry.ptr[i];
  end

  // ====================================================================
  // Snoop buffer
  // ====================================================================

  word_t [SNOOP_WORDS-1:0] buffer;
  logic  [HEAD_BITS-1:0]   head;
  logic  [HEAD_BITS:0]     count;
  logic  [HEAD_BITS-1:0]   tail;
  logic                    sent_last;
  logic                    answer;
  word_t                   head_word;

  assign tail       = head + count[HEAD_BITS-1:0];
  assign head_word  = buffer[head];
  assign snoop_free = 4'(SNOOP_WORDS) - 4'(count);

  // Pull seen at the port register, answer two edges after the merge sent it
  assign answer = grant_q && pull_q && !sent_last && count != '0;

  for (genvar e = 0; e < SNOOP_WORDS; e++) begin : g_buffer
    logic [HEAD_BITS-1:0] offset;
    assign offset = HEAD_BITS'(e) - tail;
    always_ff @(posedge clk) begin
      if (push && 3'(offset) < push_count) begin
        buffer[e] <= push_word[offset[1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      count     <= '0;
      sent_last <= 1'b0;
    end else begin
      count <= count + (push ? (HEAD_BITS+1)'(push_count) : '0) - {{HEAD_BITS{1'b0}}, answer};
      if (answer) begin
        head <= head + 1'b1;
      end
      if (!grant_q) begin
        sent_last <= 1'b0;
      end else if (answer && head_word.last) begin
        sent_last <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Pending table
  // ====================================================================

  // A slot is reused only when acknowledged and its words have left, to
  // keep an early acknowledge from changing words still in the buffer.
  logic [VICTIM_SLOTS-1:0]               queued;
  logic [VICTIM_SLOTS-1:0][TAG_BITS-1:0] slot_tag;
  logic [VICTIM_SLOTS-1:0][SET_BITS-1:0] slot_set;
  logic [VICTIM_SLOTS-1:0][7:0]          slot_order;
  logic [VICTIM_SLOTS-1:0]               acknowledged;
  logic [VICTIM_SLOTS-1:0]               drained;

  for (genvar s = 0; s < VICTIM_SLOTS; s++) begin : g_slot
    logic                slot_clk;
    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;
    logic [7:0]          order;

    assign slot_tag[s]   = tag;
    assign slot_set[s]   = set;
    assign slot_order[s] = order;

    assign acknowledged[s] = ack_valid_q
                             && ack_data_q[ACK_BANK_LSB +: 2] == bank_id
                             && ack_data_q[ACK_SLOT_LSB +: SLOT_BITS] == SLOT_BITS'(s)
                             && ack_data_q[ACK_ORDER_LSB +: 8] == slot_order[s];
    assign drained[s]      = answer && head_word.last && head_word.slot == SLOT_BITS'(s);
    assign lookup_match[s] = slot_valid[s] && slot_tag[s] == lookup_tag && slot_set[s] == lookup_set;
    assign slot_free[s]    = !slot_valid[s] && !queued[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        queued[s]     <= 1'b0;
      end else if (push && push_slot[s]) begin
        slot_valid[s] <= 1'b1;
        queued[s]     <= 1'b1;
      end else begin
        if (acknowledged[s]) begin
          slot_valid[s] <= 1'b0;
        end
        if (drained[s]) begin
          queued[s] <= 1'b0;
        end
      end
    end

    wdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && push_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag   <= push_entry.tag;
      set   <= push_set;
      order <= push_order;
    end
  end

  // ====================================================================
  // Snoop answer
  // ====================================================================

  logic [WORD_BITS-1:0] word;
  logic [LINE_BITS-1:0] line;

  always_comb begin
    line                             = '0;
    line[LINE_BANK_LSB +: 2]         = bank_id;
    line[LINE_SET_LSB +: SET_BITS]   = slot_set[head_word.slot];
    line[LINE_TAG_LSB +: TAG_BITS]   = slot_tag[head_word.slot];
    word                             = '0;
    word[SNP_LINE_LSB +: LINE_BITS]  = line;
    word[SNP_TARGET_LSB +: PTR_BITS] = head_word.target;
    word[SNP_BROADCAST]              = head_word.broadcast;
    word[SNP_BANK_LSB +: 2]          = bank_id;
    word[SNP_SLOT_LSB +: SLOT_BITS]  = head_word.slot;
    word[SNP_INDEX_LSB +: 2]         = head_word.index;
    word[SNP_ORDER_LSB +: 8]         = slot_order[head_word.slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_request    <= 1'b0;
      snp_word_valid <= 1'b0;
      snp_word_last  <= 1'b0;
    end else begin
      snp_request    <= count != '0;
      snp_word_valid <= answer;
      snp_word_last  <= answer && head_word.last;
    end
  end

  logic answer_clk;

  wdir_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    snp_word_data <= word;
  end

endmodule
