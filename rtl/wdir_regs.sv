// ----------------------------------------------------------------------
// wdir_regs.sv  Register file and error counters, core clock
// ----------------------------------------------------------------------

module wdir_regs
  import wdir_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from the ring node, request side in the ring clock
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_bad_address,

  // Banks
  input  logic [3:0]  init_busy,
  input  logic [3:0]  lost_present,
  input  logic [3:0]  err_corrected,
  input  logic [3:0]  err_uncorrected,
  input  logic [3:0]  inject_done,
  output logic [3:0]  reinit,
  output logic [3:0]  inject_armed,
  output logic        inject_sticky,
  output logic        inject_double,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b,

  // Top
  output logic [7:0]  age_limit,
  output logic        banks_ready
);

  localparam logic [31:0] IDENTITY = {8'h57, 8'h44, 8'(BANK_WAYS), 8'h01};

  logic [3:0]            busy;
  logic [3:0]            lost;
  logic [3:0]            corrected_pulse;
  logic [3:0]            uncorrected_pulse;
  logic [3:0]            flipped;

  logic [3:0][15:0]      corrected;
  logic [3:0][15:0]      uncorrected;
  logic [3:0]            corrected_full;
  logic [3:0]            uncorrected_full;
  logic                  armed;
  logic [1:0]            inject_bank;

  logic                  request_synced;
  logic                  serve;
  logic                  write;
  logic [1:0]            counter_bank;
  logic                  is_identity;
  logic                  is_age_limit;
  logic                  is_status;
  logic                  is_reinit;
  logic                  is_corrected;
  logic                  is_uncorrected;
  logic                  is_inject;
  logic                  readable;
  logic                  writable;
  logic [31:0]           read_value;

  // ------------------------------------------------------------------
  // Bank status inputs
  // ------------------------------------------------------------------

  // Busy starts high, so the ports stay closed until every bank has
  // reported the end of its first initialization.
  always_ff @(posedge clk)
    if (!rst_n) begin
      busy              <= '1;
      lost              <= '0;
      corrected_pulse   <= '0;
      uncorrected_pulse <= '0;
      flipped           <= '0;
      banks_ready       <= 1'b0;
    end else begin
      busy              <= init_busy;
      lost              <= lost_present;
      corrected_pulse   <= err_corrected;
      uncorrected_pulse <= err_uncorrected;
      flipped           <= inject_done;
      if (busy == '0)
        banks_ready <= 1'b1;
    end

  // ------------------------------------------------------------------
  // Ring access, core half of the handshake
  // ------------------------------------------------------------------

  wdir_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_synced)
  );

  // The address, write flag and data stay stable while the request is
  // high, so they are read here without synchronizers.
  assign serve = request_synced & ~access_ack;
  assign write = serve & access_write & writable;

  always_ff @(posedge clk)
    if (!rst_n)
      access_ack <= 1'b0;
    else if (serve)
      access_ack <= 1'b1;
    else if (!request_synced)
      access_ack <= 1'b0;

  // No reset, so that a core reset never changes what the ring samples
  always_ff @(posedge clk)
    if (serve) begin
      access_rdata       <= read_value;
      access_bad_address <= access_write ? ~writable : ~readable;
    end

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  assign counter_bank   = access_address[3:2];
  assign is_identity    = access_address == REG_ID;
  assign is_age_limit   = access_address == REG_AGE_LIMIT;
  assign is_status      = access_address == REG_STATUS;
  assign is_reinit      = access_address == REG_REINIT;
  assign is_corrected   = (access_address[7:4] == REG_CORRECTED[7:4]) & (access_address[1:0] == 2'b00);
  assign is_uncorrected = (access_address[7:4] == REG_UNCORRECTED[7:4]) & (access_address[1:0] == 2'b00);
  assign is_inject      = access_address == REG_INJECT;

  assign readable = is_identity | is_age_limit | is_status | is_reinit | is_corrected | is_uncorrected | is_inject;
  assign writable = is_age_limit | is_reinit | is_corrected | is_uncorrected | is_inject;

  always_comb begin
    read_value = '0;
    if (is_identity)
      read_value = IDENTITY;
    if (is_age_limit)
      read_value[7:0] = age_limit;
    if (is_status)
      read_value[7:0] = {lost, busy};
    if (is_corrected)
      read_value[15:0] = corrected[counter_bank];
    if (is_uncorrected)
      read_value[15:0] = uncorrected[counter_bank];
    if (is_inject) begin
      read_value[INJ_ARMED]                 = armed;
      read_value[INJ_STICKY]                = inject_sticky;
      read_value[INJ_DOUBLE]                = inject_double;
      read_value[INJ_BANK_LSB +: 2]         = inject_bank;
      read_value[INJ_BIT_A_LSB +: 6]        = inject_bit_a;
      read_value[INJ_BIT_B_LSB +: 6]        = inject_bit_b;
    end
  end

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n) begin
      age_limit <= 8'(AGE_DEFAULT);
      reinit    <= '0;
    end else begin
      if (write && is_age_limit)
        age_limit <= access_wdata[7:0];
      reinit <= (write && is_reinit) ? access_wdata[3:0] : 4'b0000;
    end

  // ------------------------------------------------------------------
  // Error counters
  // ------------------------------------------------------------------

  // A ring write sets a counter and takes precedence over a count in
  // the same cycle. The full flags hold the saturation compare, so that
  // it stays off the increment path.
  for (genvar b = 0; b < 4; b++) begin : g_counter
    always_ff @(posedge clk)
      if (!rst_n) begin
        corrected[b]      <= '0;
        corrected_full[b] <= 1'b0;
      end else if (write && is_corrected && counter_bank == 2'(b)) begin
        corrected[b]      <= access_wdata[15:0];
        corrected_full[b] <= access_wdata[15:0] == '1;
      end else if (corrected_pulse[b] && !corrected_full[b]) begin
        corrected[b]      <= corrected[b] + 1'b1;
        corrected_full[b] <= corrected[b] == 16'hFFFE;
      end

    always_ff @(posedge clk)
      if (!rst_n) begin
        uncorrected[b]      <= '0;
        uncorrected_full[b] <= 1'b0;
      end else if (write && is_uncorrected && counter_bank == 2'(b)) begin
        uncorrected[b]      <= access_wdata[15:0];
        uncorrected_full[b] <= access_wdata[15:0] == '1;
      end else if (uncorrected_pulse[b] && !uncorrected_full[b]) begin
        uncorrected[b]      <= uncorrected[b] + 1'b1;
        uncorrected_full[b] <= uncorrected[b] == 16'hFFFE;
      end
  end

  // ------------------------------------------------------------------
  // Error injection
  // ------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n) begin
      armed         <= 1'b0;
      inject_sticky <= 1'b0;
      inject_double <= 1'b0;
      inject_bank   <= '0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
      inject_armed  <= '0;
    end else begin
      if (write && is_inject) begin
        armed         <= access_wdata[INJ_ARMED];
        inject_sticky <= access_wdata[INJ_STICKY];
        inject_double <= access_wdata[INJ_DOUBLE];
        inject_bank   <= access_wdata[INJ_BANK_LSB +: 2];
        inject_bit_a  <= access_wdata[INJ_BIT_A_LSB +: 6];
        inject_bit_b  <= access_wdata[INJ_BIT_B_LSB +: 6];
      end else if (flipped[inject_bank] && !inject_sticky) begin
        armed <= 1'b0;
      end
      for (int b = 0; b < 4; b++)
        inject_armed[b] <= armed & (inject_bank == 2'(b));
    end

endmodule
