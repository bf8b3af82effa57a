// ----------------------------------------------------------------------
// wdir_rsp_merge.sv  Response merge of one side over four banks
// ----------------------------------------------------------------------

module wdir_rsp_merge
  import wdir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Banks
  input  logic [3:0]       bank_valid,
  input  logic [3:0][63:0] bank_data,
  output logic [3:0]       bank_credit,

  // Response port
  output logic             port_valid,
  input  logic             port_ready,
  output logic [63:0]      port_data
);

  localparam int BANKS   = 4;
  localparam int ENTRIES = RSP_CREDITS;

  logic [BANKS-1:0]                    arrived;
  logic [BANKS-1:0][63:0]              arrived_data;

  logic [BANKS-1:0][ENTRIES-1:0][63:0] buffer;
  logic [BANKS-1:0][1:0]               write_index;
  logic [BANKS-1:0][1:0]               read_index;
  logic [BANKS-1:0][1:0]               buffered;

  logic [BANKS-1:0]                    candidate;
  logic [BANKS-1:0][63:0]              candidate_data;
  logic [BANKS-1:0]                    grant;
  logic [BANKS-1:0]                    take;
  logic                                room;
  logic [63:0]                         selected;
  logic                                offer;
  logic                                out_load;
  logic                                out_valid;
  logic                                output_clk;
  logic                                skid_valid;
  logic [63:0]                         skid_data;
  logic                                skid_clk;

  // ------------------------------------------------------------------
  // Input registers and buffers
  // ------------------------------------------------------------------

  // The bank sends only with a credit, so the input register and the
  // buffer behind it never overflow.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        arrival_clk;
    logic [63:0] arrival_word;
    logic        store;
    logic        pop;
    logic [63:0] head;
    logic [1:0]  write_next;
    logic [1:0]  read_next;

    wdir_clock_gate u_arrival_gate (
      .clk         (clk),
      .enable      (bank_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (arrival_clk)
    );

    always_ff @(posedge arrival_clk)
      arrival_word <= bank_data[b];

    assign arrived_data[b] = arrival_word;

    always_ff @(posedge clk)
      if (!rst_n)
        arrived[b] <= 1'b0;
      else
        arrived[b] <= bank_valid[b];

    // An arrival bypasses the buffer only when the buffer is empty
    assign pop   = take[b] & (buffered[b] != '0);
    assign store = arrived[b] & ~(take[b] & (buffered[b] == '0));

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry_word;

      wdir_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (store & (write_index[b] == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_word <= arrived_data[b];

      assign buffer[b][e] = entry_word;
    end

    assign write_next = (write_index[b] == 2'(ENTRIES - 1)) ? '0 : write_index[b] + 1'b1;
    assign read_next  = (read_index[b] == 2'(ENTRIES - 1)) ? '0 : read_index[b] + 1'b1;

    always_ff @(posedge clk)
      if (!rst_n) begin
        write_index[b] <= '0;
        read_index[b]  <= '0;
        buffered[b]    <= '0;
      end else begin
        if (store)
          write_index[b] <= write_next;
        if (pop)
          read_index[b] <= read_next;
        if (store && !pop)
          buffered[b] <= buffered[b] + 1'b1;
        else if (pop && !store)
          buffered[b] <= buffered[b] - 1'b1;
      end

    always_comb begin
      head = buffer[b][0];
      for (int e = 1; e < ENTRIES; e++)
        if (read_index[b] == 2'(e))
          head = buffer[b][e];
    end

    assign candidate[b]      = arrived[b] | (buffered[b] != '0);
    assign candidate_data[b] = (buffered[b] != '0) ? head : arrived_data[b];
  end

  // ------------------------------------------------------------------
  // Round robin over the banks
  // ------------------------------------------------------------------

  // The choice and the credits depend on registered room alone. A skid
  // register behind the port register takes the word chosen in a cycle
  // in which the port stalls, so the late port ready only moves words
  // between the two.
  assign room = ~skid_valid;
  assign take = grant & {BANKS{room}};

  wdir_arbiter #(.N(BANKS)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .urgent  ('0),
    .advance (room),
    .grant   (grant)
  );

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++)
      selected = selected | ({64{grant[b]}} & candidate_data[b]);
  end

  // ------------------------------------------------------------------
  // Port register and credit return
  // ------------------------------------------------------------------

  assign offer    = |take;
  assign out_load = ~out_valid | port_ready;

  wdir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_load & (skid_valid | offer)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  wdir_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (offer & ~out_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk)
    port_data <= skid_valid ? skid_data : selected;

  always_ff @(posedge skid_clk)
    skid_data <= selected;

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      bank_credit <= '0;
    end else begin
      if (out_load) begin
        out_valid  <= skid_valid | offer;
        skid_valid <= 1'b0;
      end else if (offer) begin
        skid_valid <= 1'b1;
      end
      bank_credit <= take;
    end

  assign port_valid = out_valid & rst_n;

endmodule
