// Micro-op encodings and the architectural model that the testbench checks against.
package mxu_arch_pkg;

  // SIZES
  localparam int NUM_VREGS  = 32;
  localparam int NUM_TAGS   = 64;
  localparam int QUEUE_SIZE = 8;
  localparam int LOAD_TAGS_MAX = 9;

  // OPCODES AND KINDS
  localparam logic [2:0] OP_VLOAD  = 3'd1;
  localparam logic [2:0] OP_VSTORE = 3'd2;
  localparam logic [2:0] OP_MMA    = 3'd3;

  localparam logic [1:0] KIND_ILLEGAL = 2'd0;
  localparam logic [1:0] KIND_LOAD    = 2'd1;
  localparam logic [1:0] KIND_STORE   = 2'd2;
  localparam logic [1:0] KIND_MMA     = 2'd3;

  // RING PACKETS
  localparam logic [2:0] RING_READ  = 3'd0;
  localparam logic [2:0] RING_WRITE = 3'd1;
  localparam logic [2:0] RING_DATA  = 3'd4;
  localparam logic [2:0] RING_DONE  = 3'd5;
  localparam logic [2:0] RING_ERROR = 3'd6;

  localparam logic [31:0] ERROR_IN_RESET = 32'd1;
  localparam logic [31:0] ERROR_BUSY     = 32'd2;

  // REGISTER ADDRESSES
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CONTROL     = 4'd1;
  localparam logic [3:0] REG_STATUS      = 4'd2;
  localparam logic [3:0] REG_CYCLES      = 4'd3;
  localparam logic [3:0] REG_MMA_STEPS   = 4'd4;
  localparam logic [3:0] REG_LOAD_LINES  = 4'd5;
  localparam logic [3:0] REG_STORE_BEATS = 4'd6;
  localparam logic [3:0] REG_COMPLETIONS = 4'd7;

  localparam logic [31:0] ID_VALUE = 32'h4D58_0110;

  localparam int STATUS_ILLEGAL  = 16;
  localparam int STATUS_MISMATCH = 17;
  localparam int STATUS_STRAY    = 18;

  // MICRO-OP FIELDS
  function automatic logic [95:0] uop_raw(input logic [2:0] opcode, input logic [7:0] ident, input logic [95:0] filler);
    logic [95:0] uop;
    uop = filler;
    uop[2:0] = opcode;
    uop[10:3] = ident;
    return uop;
  endfunction

  function automatic logic [95:0] uop_load(input logic [7:0] ident, input logic [4:0] vd, input logic [5:0] tag_base,
                                           input logic [5:0] offset, input logic [95:0] filler);
    logic [95:0] uop;
    uop = uop_raw(OP_VLOAD, ident, filler);
    uop[15:11] = vd;
    uop[21:16] = tag_base;
    uop[27:22] = offset;
    return uop;
  endfunction

  function automatic logic [95:0] uop_store(input logic [7:0] ident, input logic [4:0] vs, input logic [95:0] filler);
    logic [95:0] uop;
    uop = uop_raw(OP_VSTORE, ident, filler);
    uop[15:11] = vs;
    return uop;
  endfunction

  function automatic logic [95:0] uop_mma(input logic [7:0] ident, input logic [4:0] vd, input logic [4:0] vs1,
                                          input logic [4:0] vs2, input logic [1:0] bsel, input logic [2:0] cslot,
                                          input logic acc, input logic [3:0] steps_m1, input logic [95:0] filler);
    logic [95:0] uop;
    uop = uop_raw(OP_MMA, ident, filler);
    uop[15:11] = vd;
    uop[20:16] = vs1;
    uop[25:21] = vs2;
    uop[27:26] = bsel;
    uop[30:28] = cslot;
    uop[31] = acc;
    uop[35:32] = steps_m1;
    return uop;
  endfunction

  function automatic logic [15:0] cmpl_word(input logic [7:0] ident, input logic [1:0] kind, input logic error);
    return {5'd0, error, kind, ident};
  endfunction

  function automatic int load_tags(input logic [5:0] offset);
    return (offset == 6'd0) ? 8 : 9;
  endfunction

  function automatic logic [47:0] ring_packet(input logic [2:0] kind, input logic [5:0] hops, input logic [2:0] txn,
                                              input logic [3:0] addr, input logic [31:0] data);
    return {kind, hops, txn, addr, data};
  endfunction

  // REGISTER FILE
  // Unknown bytes hold 0 in data and 0 in known, so two models compare equal whatever the history.
  class arch_model;
    bit [4095:0] data [NUM_VREGS];
    bit [511:0]  known [NUM_VREGS];

    function new();
      forget_all();
    endfunction

    function void forget_all();
      for (int v = 0; v < NUM_VREGS; v++) begin
        data[v] = '0;
        known[v] = '0;
      end
    endfunction

    function void forget_line(input int v, input int line);
      data[v][512*line +: 512] = '0;
      known[v][64*line +: 64] = '0;
    endfunction

    function void forget(input int v);
      data[v] = '0;
      known[v] = '0;
    endfunction

    // Register byte x is byte (offset + x) mod 64 of memory line (offset + x) / 64.
    function void load(input int vd, input int offset, input bit [511:0] lines [9]);
      for (int x = 0; x < 512; x++) begin
        int position;
        position = offset + x;
        data[vd][8*x +: 8] = lines[position / 64][8*(position % 64) +: 8];
      end
      known[vd] = '1;
    endfunction

    function void line_of(input int v, input int line, output bit [511:0] beat, output bit [63:0] mask);
      beat = data[v][512*line +: 512];
      mask = known[v][64*line +: 64];
    endfunction

    function void mma(input int vd, input int vs1, input int vs2, input int bsel, input int cslot, input bit acc,
                      input int steps_m1);
      bit [31:0] result [8][2];
      bit        result_known [8][2];
      int        depth;
      depth = 4 * (steps_m1 + 1);
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 2; c++) begin
          bit [31:0] sum;
          bit        sure;
          int        c_byte;
          c_byte = 8 * (8 * cslot + r) + 4 * c;
          sum = '0;
          sure = 1'b1;
          if (acc) begin
            sum = data[vd][8*c_byte +: 32];
            sure = &known[vd][c_byte +: 4];
          end
          for (int q = 0; q < depth; q++) begin
            int a_byte;
            int b_byte;
            int a_value;
            int b_value;
            a_byte = 8 * (8 * (q / 8) + 2 * (r / 2) + (q / 4) % 2) + 4 * (r % 2) + q % 4;
            b_byte = 8 * (16 * bsel + q / 4) + 4 * c + q % 4;
            a_value = $signed(data[vs1][8*a_byte +: 8]);
            b_value = $signed(data[vs2][8*b_byte +: 8]);
            sum = sum + 32'(a_value * b_value);
            sure = sure & known[vs1][a_byte] & known[vs2][b_byte];
          end
          result[r][c] = sure ? sum : 32'd0;
          result_known[r][c] = sure;
        end
      end
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 2; c++) begin
          int c_byte;
          c_byte = 8 * (8 * cslot + r) + 4 * c;
          data[vd][8*c_byte +: 32] = result[r][c];
          known[vd][c_byte +: 4] = {4{result_known[r][c]}};
        end
      end
    endfunction
  endclass

endpackage
