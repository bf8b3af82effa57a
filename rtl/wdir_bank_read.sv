// ----------------------------------------------------------------------
// wdir_bank_read.sv  Read stage, lookup of the set and its capture
// ----------------------------------------------------------------------

module wdir_bank_read
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               read_cycle,

  input  logic                               stage_valid,
  input  request_t                           stage_request,
  input  logic                               stage_bypass,

  input  logic [WAYS-1:0][WORD_BITS-1:0]     memory_entries,
  input  logic [WAYS-1:0]                    memory_recent,
  input  logic [WAYS-1:0][WORD_BITS-1:0]     decided_entries,
  input  logic [WAYS-1:0]                    decided_recent,
  input  logic [VICTIM_SLOTS-1:0]            pending_match,

  output logic [WAYS-1:0][WORD_BITS-1:0]     found_entries,
  output logic [WAYS-1:0][5:0]               found_syndrome,
  output logic [WAYS-1:0]                    found_single,
  output logic [WAYS-1:0]                    found_double,
  output logic                               found_error_any,
  output logic                               found_single_any,
  output logic                               found_double_any,
  output logic                               found_hit_any,
  output logic [WAYS-1:0]                    found_hit_way,
  output entry_data_t                        found_hit_entry,
  output logic [PTRS-1:0]                    found_hit_match,
  output logic                               found_free_any,
  output logic                               found_victim_any,
  output logic [WAYS-1:0]                    found_allocate_way,
  output entry_data_t                        found_victim_entry,
  output logic                               found_needs_victim,
  output logic [WAYS-1:0]                    found_lost,
  output logic                               found_lost_any,
  output logic [WAYS-1:0]                    found_recent,
  output logic [VICTIM_SLOTS-1:0]            found_pending_match
);

  // ====================================================================
  // Ways
  // ====================================================================

  logic [WAYS-1:0][WORD_BITS-1:0] entry;
  logic [WAYS-1:0][5:0]           syndrome;
  logic [WAYS-1:0]                parity_error;
  logic [WAYS-1:0]                hit;
  logic [WAYS-1:0]                invalid;
  logic [WAYS-1:0]                lost;
  logic [WAYS-1:0][PTRS-1:0]      pointer_match;
  logic [WAYS-1:0]                single;
  logic [WAYS-1:0]                double;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    wdir_bank_way u_way (
      .memory_entry  (memory_entries[way]),
      .bypass_entry  (decided_entries[way]),
      .bypass        (stage_bypass),
      .tag           (stage_request.tag),
      .requester     (stage_request.requester),
      .entry         (entry[way]),
      .syndrome      (syndrome[way]),
      .parity_error  (parity_error[way]),
      .hit           (hit[way]),
      .invalid       (invalid[way]),
      .lost          (lost[way]),
      .pointer_match (pointer_match[way])
    );

    assign single[way] = parity_error[way];
    assign double[way] = !parity_error[way] && syndrome[way] != '0;
  end

  // ====================================================================
  // Replacement choice
  // ====================================================================

  logic [WAYS-1:0] recent;
  logic [WAYS-1:0] free_way;
  logic            free_any;
  logic [WAYS-1:0] victim_way;
  logic            victim_any;

  assign recent = stage_bypass ? decided_recent : memory_recent;

  wdir_bank_replace #(
    .WAYS (WAYS)
  ) u_replace (
    .invalid    (invalid),
    .lost       (lost),
    .recent     (recent),
    .free_way   (free_way),
    .free_any   (free_any),
    .victim_way (victim_way),
    .victim_any (victim_any)
  );

  // ====================================================================
  // Hit and victim entries
  // ====================================================================

  // Only one way can hit in a clean set. The lowest is taken all the same,
  // so that a corrupt set never merges two entries.
  logic [WAYS-1:0] hit_way;
  entry_data_t     hit_entry;
  logic [PTRS-1:0] hit_match;
  entry_data_t     victim_entry;
  logic            needs_victim;

  assign hit_way = hit & (~hit + WAYS'(1));

  always_comb begin
    hit_entry    = '0;
    hit_match    = '0;
    victim_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_entry    = hit_entry    | ({ENT_DATA_BITS{hit_way[way]}}    & entry[way][ENT_DATA_BITS-1:0]);
      hit_match    = hit_match    | ({PTRS{hit_way[way]}}             & pointer_match[way]);
      victim_entry = victim_entry | ({ENT_DATA_BITS{victim_way[way]}} & entry[way][ENT_DATA_BITS-1:0]);
    end
  end

  // A miss of a plain read or read for ownership that finds no free way
  assign needs_victim = !stage_request.port && stage_request.opcode[2:1] == 2'b00
                        && !stage_request.private_page && !stage_request.read_only
                        && hit == '0 && !free_any && victim_any;

  // ====================================================================
  // Capture
  // ====================================================================

  logic capture_clk;

  wdir_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_valid && !read_cycle),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    found_entries       <= entry;
    found_syndrome      <= syndrome;
    found_single        <= single;
    found_double        <= double;
    found_error_any     <= |(single | double);
    found_single_any    <= |single;
    found_double_any    <= |double;
    found_hit_any       <= |hit;
    found_hit_way       <= hit_way;
    found_hit_entry     <= hit_entry;
    found_hit_match     <= hit_match;
    found_free_any      <= free_any;
    found_victim_any    <= victim_any;
    found_allocate_way  <= free_any ? free_way : victim_way;
    found_victim_entry  <= victim_entry;
    found_needs_victim  <= needs_victim;
    found_lost          <= lost;
    found_lost_any      <= |lost;
    found_recent        <= recent;
    found_pending_match <= pending_match;
  end

endmodule
