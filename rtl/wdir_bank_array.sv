// ----------------------------------------------------------------------
// wdir_bank_array.sv  Entry and replacement macros with their ports
// ----------------------------------------------------------------------

module wdir_bank_array
  import wdir_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                           clk,
  input  logic                           read_cycle,

  input  logic                           issue_valid,
  input  logic [SET_BITS-1:0]            issue_set,

  input  logic [SET_BITS-1:0]            decided_set,
  input  logic [WAYS-1:0][WORD_BITS-1:0] decided_entries,
  input  logic [WAYS/2-1:0]              decided_macro_write,
  input  logic [WAYS-1:0]                decided_recent,
  input  logic                           decided_recent_write,
  input  logic [WAYS-1:0]                decided_inject_way,
  input  logic [WORD_BITS-1:0]           flip_mask,

  input  logic                           init_active,
  input  logic [SET_BITS-1:0]            init_set,

  output logic [WAYS-1:0][WORD_BITS-1:0] memory_entries,
  output logic [WAYS-1:0]                memory_recent
);

  localparam int RECENT_BITS = 32;

  // Reads at the even edges from the issue, writes at the odd edges from
  // the decide register, and every edge during initialization
  logic [SET_BITS-1:0] address;

  assign address = init_active ? init_set : read_cycle ? issue_set : decided_set;

  // ====================================================================
  // Entry macros, two ways each
  // ====================================================================

  for (genvar macro = 0; macro < WAYS / 2; macro++) begin : g_macro

    logic                      enable;
    logic                      write;
    logic [2*WORD_BITS-1:0]    write_data;
    logic [2*WORD_BITS-1:0]    read_data;
    logic [1:0][WORD_BITS-1:0] written;

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign written[half] = decided_entries[2*macro+half]
                             ^ (decided_inject_way[2*macro+half] ? flip_mask : '0);
    end

    assign write      = init_active || (!read_cycle && decided_macro_write[macro]);
    assign enable     = write || (read_cycle && issue_valid);
    assign write_data = init_active ? '0 : written;

    wdir_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data)
    );

    assign memory_entries[2*macro]   = read_data[WORD_BITS-1:0];
    assign memory_entries[2*macro+1] = read_data[2*WORD_BITS-1:WORD_BITS];

  end

  // ====================================================================
  // Replacement macro
  // ====================================================================

  logic                   recent_enable;
  logic                   recent_write;
  logic [RECENT_BITS-1:0] recent_write_data;
  logic [RECENT_BITS-1:0] recent_read_data;

  assign recent_write      = init_active || (!read_cycle && decided_recent_write);
  assign recent_enable     = recent_write || (read_cycle && issue_valid);
  assign recent_write_data = init_active ? '0 : RECENT_BITS'(decided_recent);

  wdir_sram_256x32 u_recent_sram (
    .clk   (clk),
    .ce    (recent_enable),
    .we    (recent_write),
    .addr  (address),
    .wdata (recent_write_data),
    .rdata (recent_read_data)
  );

  assign memory_recent = recent_read_data[WAYS-1:0];

endmodule
