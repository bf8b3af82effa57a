// ----------------------------------------------------------------------
// wdir_snoop_merge.sv  Snoop port owner, pull control and buffer
// ----------------------------------------------------------------------

module wdir_snoop_merge
  import wdir_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Banks
  input  logic [3:0]          bank_request,
  output logic [3:0]          bank_grant,
  output logic [3:0]          bank_pull,
  input  logic [3:0]          bank_word_valid,
  input  logic [3:0]          bank_word_last,
  input  logic [3:0][63:0]    bank_word_data,
  output logic                bank_ack_valid,
  output logic [ACK_BITS-1:0] bank_ack_data,

  // Snoop port
  output logic                snp_valid,
  input  logic                snp_ready,
  output logic                snp_last,
  output logic [63:0]         snp_data,
  input  logic                snp_ack_valid,
  input  logic [ACK_BITS-1:0] snp_ack_data
);

  localparam int BANKS      = 4;
  localparam int ENTRIES    = SNOOP_FIFO;
  localparam int GAP_CYCLES = 2;

  logic [BANKS-1:0]             requesting;
  logic [BANKS-1:0]             word_valid;
  logic [BANKS-1:0]             word_last;
  logic [BANKS-1:0][63:0]       word_data;

  logic [1:0]                   owner;
  logic                         granted;
  logic                         closing;
  logic [$clog2(GAP_CYCLES):0]  gap;
  logic [BANKS-1:0]             select;
  logic                         start;

  logic [2:0]                   answer_due;
  logic [2:0]                   in_flight;
  logic                         answer_valid;
  logic                         answer_last;
  logic [63:0]                  answer_data;
  logic                         arrive;
  logic                         done;
  logic                         pull;
  logic                         release_grant;

  logic [ENTRIES-1:0][64:0]     buffer;
  logic [1:0]                   write_index;
  logic [1:0]                   read_index;
  logic [2:0]                   buffered;
  logic                         candidate_valid;
  logic [64:0]                  candidate;
  logic                         move;
  logic                         pop;
  logic                         store;

  logic                         out_load;
  logic                         out_valid;
  logic                         output_clk;
  logic                         skid_valid;
  logic [64:0]                  skid_word;
  logic                         skid_clk;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        word_clk;
    logic        last_bit;
    logic [63:0] word;

    wdir_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (bank_word_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      last_bit <= bank_word_last[b];
      word     <= bank_word_data[b];
    end

    assign word_last[b] = last_bit;
    assign word_data[b] = word;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      requesting <= '0;
      word_valid <= '0;
    end else begin
      requesting <= bank_request;
      word_valid <= bank_word_valid;
    end

  // ------------------------------------------------------------------
  // Owner
  // ------------------------------------------------------------------

  // A grant lasts for one whole victim sequence. Ownership changes only
  // at the sequence boundary, never inside it (Arbitration Interview
  // Questions, section 3).
  assign granted = |bank_grant;
  assign start   = ~granted & (gap == '0);

  wdir_arbiter #(.N(BANKS)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (requesting & {BANKS{start}}),
    .urgent  ('0),
    .advance (1'b1),
    .grant   (select)
  );

  // ------------------------------------------------------------------
  // Pulls and answers
  // ------------------------------------------------------------------

  // Each pull is answered in the input register exactly three cycles
  // after it leaves, whether or not the answer carries a word.
  assign answer_valid = word_valid[owner];
  assign answer_last  = word_last[owner];
  assign answer_data  = word_data[owner];
  assign arrive       = answer_due[2] & answer_valid;

  // An empty answer also ends the grant, so a bank that requested with
  // nothing left to send cannot hold the port.
  assign done = closing | (answer_due[2] & (~answer_valid | answer_last));

  assign in_flight = {2'b00, |bank_pull} + {2'b00, answer_due[0]} + {2'b00, answer_due[1]} + {2'b00, answer_due[2]};
  assign pull      = granted & ~done & ({1'b0, in_flight} + {1'b0, buffered} < 4'(ENTRIES));

  assign release_grant = granted & done & ~(|bank_pull) & ~answer_due[0] & ~answer_due[1];

  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_grant <= '0;
      bank_pull  <= '0;
      owner      <= '0;
      closing    <= 1'b0;
      gap        <= '0;
      answer_due <= '0;
    end else begin
      answer_due <= {answer_due[1:0], |bank_pull};
      bank_pull  <= bank_grant & {BANKS{pull}};
      if (start && |requesting) begin
        bank_grant <= select;
        closing    <= 1'b0;
        for (int b = 0; b < BANKS; b++)
          if (select[b])
            owner <= 2'(b);
      end else if (release_grant) begin
        bank_grant <= '0;
        gap        <= ($clog2(GAP_CYCLES) + 1)'(GAP_CYCLES - 1);
      end else begin
        if (granted)
          closing <= done;
        if (!granted && gap != '0)
          gap <= gap - 1'b1;
      end
    end

  // ------------------------------------------------------------------
  // Word buffer
  // ------------------------------------------------------------------

  // Every pull has its buffer entry reserved before it leaves. A word
  // passes the buffer only while the buffer is empty.
  assign candidate_valid = (buffered != '0) | arrive;
  assign candidate       = (buffered != '0) ? buffer[read_index] : {answer_last, answer_data};
  assign move            = candidate_valid & ~skid_valid;
  assign pop             = move & (buffered != '0);
  assign store           = arrive & ~(move & (buffered == '0));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_word;

    wdir_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store & (write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_word <= {answer_last, answer_data};

    assign buffer[e] = entry_word;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      buffered    <= '0;
    end else begin
      if (store)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      if (store && !pop)
        buffered <= buffered + 1'b1;
      else if (pop && !store)
        buffered <= buffered - 1'b1;
    end

  // ------------------------------------------------------------------
  // Snoop port
  // ------------------------------------------------------------------

  // A skid register behind the port register takes the word moved in a
  // cycle in which the port stalls, so the late snoop ready only moves
  // words between the two.
  assign out_load = ~out_valid | snp_ready;

  wdir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_load & (skid_valid | move)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  wdir_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (move & ~out_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk)
    snp_data <= skid_valid ? skid_word[63:0] : candidate[63:0];

  always_ff @(posedge skid_clk)
    skid_word <= candidate;

  // The framing bit has a reset, so that no control output is unknown
  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      snp_last   <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid | move;
      skid_valid <= 1'b0;
      snp_last   <= skid_valid ? skid_word[64] : move & candidate[64];
    end else if (move) begin
      skid_valid <= 1'b1;
    end

  assign snp_valid = out_valid & rst_n;

  // ------------------------------------------------------------------
  // Acknowledge
  // ------------------------------------------------------------------

  // One register feeds every bank, and each bank keeps its own
  always_ff @(posedge clk)
    if (!rst_n)
      bank_ack_valid <= 1'b0;
    else
      bank_ack_valid <= snp_ack_valid;

  always_ff @(posedge clk)
    bank_ack_data <= snp_ack_data;

endmodule
