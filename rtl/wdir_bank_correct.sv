// ----------------------------------------------------------------------
// wdir_bank_correct.sv  Correction of one way before a write-back
// ----------------------------------------------------------------------

module wdir_bank_correct
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
(
  input  logic [WORD_BITS-1:0] entry,
  input  logic [5:0]           syndrome,
  input  logic                 single,
  input  logic                 double,
  output logic [WORD_BITS-1:0] corrected
);

  entry_data_t lost_entry;

  // Tag kept, pointers and overflow cleared
  always_comb begin
    lost_entry       = '0;
    lost_entry.tag   = entry[ENT_TAG_LSB +: TAG_BITS];
    lost_entry.state = ST_LOST;
  end

  always_comb begin
    if (double) begin
      corrected = encode_entry(lost_entry);
    end else if (single) begin
      corrected = entry ^ single_flip(syndrome);
    end else begin
      corrected = entry;
    end
  end

endmodule
