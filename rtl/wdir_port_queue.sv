// ----------------------------------------------------------------------
// wdir_port_queue.sv  Request port register and 64-entry queue
// ----------------------------------------------------------------------

module wdir_port_queue
  import wdir_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // Request port
  input  logic        port_valid,
  output logic        port_ready,
  input  logic [63:0] port_data,

  // Staging slots of this queue, one for each bank
  output logic [3:0]  slot_load,
  output logic [63:0] slot_data,
  input  logic [3:0]  slot_full
);

  localparam int BANK_LSB = REQ_LINE_LSB + LINE_BANK_LSB;

  logic        ready_q;
  logic        accept;
  logic        port_clk;
  logic        held_valid;
  logic [63:0] held_data;
  logic [3:0]  held_target;

  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [6:0]  stored;
  logic [6:0]  stored_up;
  logic [6:0]  stored_down;
  logic [6:0]  occupancy;
  logic        leave;
  logic [6:0]  occupancy_taken;
  logic [6:0]  occupancy_idle;
  logic        head_valid;
  logic [63:0] head_data;
  logic        drained;

  logic [1:0]  head_bank;
  logic        head_move;
  logic        pass;
  logic        write;
  logic        read;

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------

  assign port_ready = ready_q & rst_n;
  assign accept     = port_valid & port_ready;

  wdir_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // The target bank is decoded on the way in, to keep the pass decision
  // short.
  always_ff @(posedge port_clk) begin
    held_data   <= port_data;
    held_target <= 4'b0001 << port_data[BANK_LSB +: 2];
  end

  // The held word always leaves in the next cycle, to its slot or into
  // the memory, so the port register never stalls.
  always_ff @(posedge clk)
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= accept;

  // ------------------------------------------------------------------
  // Movement
  // ------------------------------------------------------------------

  assign head_bank = head_data[BANK_LSB +: 2];

  // The memory output register is the queue head. Drained means that
  // neither the memory nor the head holds a word, so the held word may
  // pass straight to its slot.
  assign head_move = head_valid & ~slot_full[head_bank];
  assign pass      = held_valid & drained & |(held_target & ~slot_full);
  assign write     = held_valid & ~pass;
  assign read      = (stored != '0) & (~head_valid | head_move);

  always_comb begin
    slot_load = '0;
    if (head_move)
      slot_load[head_bank] = 1'b1;
    else if (pass)
      slot_load = held_target;
  end

  // The head select is known early, while the head word itself waits on
  // the macro's clock-to-output.
  assign slot_data = head_valid ? head_data : held_data;

  // ------------------------------------------------------------------
  // Queue memory
  // ------------------------------------------------------------------

  // With at most 64 words in the port register, memory and head, a write
  // never meets a full memory or the address being read.
  wdir_sram_64x64 u_memory (
    .clk          (clk),
    .read_enable  (read),
    .read_addr    (read_pointer),
    .read_data    (head_data),
    .write_enable (write),
    .write_addr   (write_pointer),
    .write_data   (held_data)
  );

  // The next pointers are kept in registers, because read and write are
  // decided late in the cycle behind the macro's read data.
  assign stored_up   = stored + 1'b1;
  assign stored_down = stored - 1'b1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer      <= '0;
      write_pointer_next <= 6'd1;
      read_pointer       <= '0;
      read_pointer_next  <= 6'd1;
      stored             <= '0;
      head_valid         <= 1'b0;
      drained            <= 1'b1;
    end else begin
      if (write) begin
        write_pointer      <= write_pointer_next;
        write_pointer_next <= write_pointer_next + 1'b1;
      end
      if (read) begin
        read_pointer      <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
      end
      if (write && !read)
        stored <= stored_up;
      else if (read && !write)
        stored <= stored_down;
      head_valid <= read | (head_valid & ~head_move);
      drained    <= ~write & (drained | (head_move & (stored == '0)));
    end

  // ------------------------------------------------------------------
  // Occupancy and ready
  // ------------------------------------------------------------------

  // Both outcomes are formed before the late port valid arrives, which
  // then only selects between them.
  assign leave           = head_move | pass;
  assign occupancy_taken = leave ? occupancy : occupancy + 1'b1;
  assign occupancy_idle  = leave ? occupancy - 1'b1 : occupancy;

  always_ff @(posedge clk)
    if (!rst_n) begin
      occupancy <= '0;
      ready_q   <= 1'b0;
    end else if (accept) begin
      occupancy <= occupancy_taken;
      ready_q   <= enable & (occupancy_taken < 7'(QUEUE_DEPTH));
    end else begin
      occupancy <= occupancy_idle;
      ready_q   <= enable & (occupancy_idle < 7'(QUEUE_DEPTH));
    end

endmodule
