// ----------------------------------------------------------------------
// wdir_bank_way.sv  Tag compare and syndrome of one way
// ----------------------------------------------------------------------

module wdir_bank_way
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
(
  input  logic [WORD_BITS-1:0]     memory_entry,
  input  logic [WORD_BITS-1:0]     bypass_entry,
  input  logic                     bypass,
  input  logic [TAG_BITS-1:0]      tag,
  input  logic [PTR_BITS-1:0]      requester,

  output logic [WORD_BITS-1:0]     entry,
  output logic [5:0]               syndrome,
  output logic                     parity_error,
  output logic                     hit,
  output logic                     invalid,
  output logic                     lost,
  output logic [PTRS-1:0]          pointer_match
);

  entry_data_t data;

  assign entry = bypass ? bypass_entry : memory_entry;
  assign data  = entry[ENT_DATA_BITS-1:0];

  // A bypassed set comes from the decide register and is always clean
  assign syndrome     = bypass ? '0 : hamming_syndrome(memory_entry);
  assign parity_error = bypass ? 1'b0 : ^memory_entry;

  // State and tag
  assign invalid = data.state == ST_INVALID;
  assign lost    = data.state >= ST_LOST;
  assign hit     = !invalid && !lost && data.tag == tag;

  // Requester against each pointer
  for (genvar j = 0; j < PTRS; j++) begin : g_pointer
    assign pointer_match[j] = data.ptr[j] == requester;
  end

endmodule
