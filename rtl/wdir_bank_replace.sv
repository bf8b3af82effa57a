// ----------------------------------------------------------------------
// wdir_bank_replace.sv  Free way and replacement victim of a set
// ----------------------------------------------------------------------

module wdir_bank_replace #(
  parameter int WAYS = 8
) (
  input  logic [WAYS-1:0] invalid,
  input  logic [WAYS-1:0] lost,
  input  logic [WAYS-1:0] recent,
  output logic [WAYS-1:0] free_way,
  output logic            free_any,
  output logic [WAYS-1:0] victim_way,
  output logic            victim_any
);

  function automatic logic [WAYS-1:0] lowest(logic [WAYS-1:0] candidates);
    return candidates & (~candidates + WAYS'(1));
  endfunction

  logic [WAYS-1:0] unused;
  logic [WAYS-1:0] usable;

  // Free way and victim
  assign unused     = ~lost & ~recent;
  assign usable     = ~lost;
  assign free_way   = lowest(invalid);
  assign free_any   = |invalid;
  assign victim_way = |unused ? lowest(unused) : lowest(usable);
  assign victim_any = |usable;

endmodule
