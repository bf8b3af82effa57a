// ----------------------------------------------------------------------
// wdir_bank_pkg.sv  Bank request type and entry SEC-DED code
// ----------------------------------------------------------------------

package wdir_bank_pkg;

  import wdir_pkg::*;

  // ====================================================================
  // Types
  // ====================================================================

  // Request as held in the bank, line bits that the bank ignores dropped
  typedef struct packed {
    logic                side;
    logic                port;
    logic [7:0]          id;
    logic [2:0]          opcode;
    logic                private_page;
    logic                read_only;
    logic [PTR_BITS-1:0] requester;
    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;
  } request_t;

  // Entry bits 56:0, in the order of the entry word
  typedef struct packed {
    logic                          overflow;
    logic [PTRS-1:0][PTR_BITS-1:0] ptr;
    logic [2:0]                    state;
    logic [TAG_BITS-1:0]           tag;
  } entry_data_t;

  localparam int RSP_DEPTH = RSP_CREDITS;

  function automatic int index_bits(int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic request_t unpack_request(logic side, logic port,
                                              logic [WORD_BITS-1:0] word);
    request_t request;
    request.side         = side;
    request.port         = port;
    request.id           = word[REQ_ID_LSB +: 8];
    request.opcode       = word[REQ_OP_LSB +: 3];
    request.private_page = word[REQ_PRIVATE];
    request.read_only    = word[REQ_READ_ONLY];
    request.requester    = word[REQ_SRC_LSB +: PTR_BITS];
    request.tag          = word[REQ_LINE_LSB + LINE_TAG_LSB +: TAG_BITS];
    request.set          = word[REQ_LINE_LSB + LINE_SET_LSB +: SET_BITS];
    return request;
  endfunction

  // ====================================================================
  // SEC-DED (64,57)
  // ====================================================================

  // Check matrix: data bit i sits at Hamming position i + 3 with the
  // powers of two skipped, check bit j (entry bit 57 + j) at position
  // 2**j, and entry bit 63 is even parity over all 64 bits.

  function automatic logic [5:0] data_position(int index);
    return 6'(index + 3 + int'(index >= 1) + int'(index >= 4)
              + int'(index >= 11) + int'(index >= 26));
  endfunction

  function automatic logic [ENT_CHECK_BITS-1:0] check_bits(logic [ENT_DATA_BITS-1:0] data);
    logic [5:0] hamming;
    hamming = '0;
    for (int i = 0; i < ENT_DATA_BITS; i++) begin
      if (data[i]) begin
        hamming = hamming ^ data_position(i);
      end
    end
    return {^data ^ ^hamming, hamming};
  endfunction

  // Hamming part of the syndrome, zero for a clean entry
  function automatic logic [5:0] hamming_syndrome(logic [WORD_BITS-1:0] entry);
    logic [ENT_CHECK_BITS-1:0] check;
    check = check_bits(entry[ENT_DATA_BITS-1:0]);
    return check[5:0] ^ entry[ENT_CHECK_LSB +: 6];
  endfunction

  // Bit to flip for a single error with this Hamming syndrome
  function automatic logic [WORD_BITS-1:0] single_flip(logic [5:0] syndrome);
    logic [WORD_BITS-1:0] flip;
    for (int i = 0; i < ENT_DATA_BITS; i++) begin
      flip[i] = syndrome == data_position(i);
    end
    for (int j = 0; j < 6; j++) begin
      flip[ENT_CHECK_LSB + j] = syndrome == 6'(1 << j);
    end
    flip[WORD_BITS-1] = syndrome == '0;
    return flip;
  endfunction

  function automatic logic [WORD_BITS-1:0] encode_entry(entry_data_t data);
    return {check_bits(data), data};
  endfunction

endpackage
