// Shared sizes, micro-op fields and the lane bundle formats.
package mxu_pkg;

  // SIZES
  localparam int NUM_LANES     = 4;
  localparam int NUM_VREGS     = 32;
  localparam int EG_BITS       = 64;
  localparam int LINE_BITS     = 512;
  localparam int LANE_BITS     = 128;   // quarter of a line held by one lane
  localparam int LINES_PER_REG = 8;
  localparam int EGS_PER_LANE  = 16;    // local element groups of one register in one lane
  localparam int NUM_BANKS     = 4;
  localparam int BANK_ENTRIES  = 128;
  localparam int NUM_TAGS      = 64;
  localparam int QUEUE_DEPTH   = 8;
  localparam int LANE_CMD_SLOTS = 8;    // lane command queue depth, one credit a slot
  localparam int B_AHEAD        = 6;     // B source reads run at most this many steps ahead
  localparam int B_SEQS        = 8;     // B reads in flight between command and broadcast
  localparam int B_QUEUE_DEPTH = 16;    // LANE_CMD_SLOTS + B_AHEAD, rounded up
  localparam int STORE_CREDITS = 8;
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int SCAN_PORTS    = 28;    // 16 lane chains, 11 top clk chains, 1 ring chain

  // MICRO-OP FORMAT
  localparam int UOP_BITS = 96;

  typedef enum logic [2:0] {
    OP_VLOAD  = 3'd1,
    OP_VSTORE = 3'd2,
    OP_MMA    = 3'd3
  } opcode_e;

  // Bits [95:36] are ignored. A VLOAD has its tag base in [21:16] and its
  // byte offset in [27:22] instead of vs1, vs2 and bsel.
  typedef struct packed {
    logic [59:0] unused;     // [95:36]
    logic [3:0]  steps_m1;   // [35:32] K steps minus one
    logic        acc;        // [31]    add into the old destination
    logic [2:0]  cslot;      // [30:28] destination line
    logic [1:0]  bsel;       // [27:26] 16-EG slice of vs2
    logic [4:0]  vs2;        // [25:21] B register
    logic [4:0]  vs1;        // [20:16] A register
    logic [4:0]  vd;         // [15:11] destination, or store source
    logic [7:0]  id;         // [10:3]
    logic [2:0]  opcode;     // [2:0]
  } uop_t;

  function automatic logic [5:0] uop_tag_base(input logic [UOP_BITS-1:0] uop);
    return uop[21:16];
  endfunction

  function automatic logic [5:0] uop_offset(input logic [UOP_BITS-1:0] uop);
    return uop[27:22];
  endfunction

  // COMPLETION FORMAT
  typedef struct packed {
    logic [4:0] zero;        // [15:11]
    logic       error;       // [10]
    logic [1:0] kind;        // [9:8] opcode[1:0], 0 for an illegal op
    logic [7:0] id;          // [7:0]
  } cmpl_t;

  // LANE COMMAND, broadcast to all lanes
  typedef struct packed {
    logic       a_en;        // A read and one MAC step, pops one B element group
    logic [4:0] a_reg;
    logic [3:0] a_idx;       // local element group of the A register
    logic       first;       // first step: start from the old destination or zero
    logic       last;        // last step: write the accumulators back
    logic       acc;
    logic [4:0] c_reg;
    logic [2:0] c_slot;      // destination local element groups 2*c_slot and 2*c_slot+1
    logic       b_en;        // B source read, done by lane b_lane only
    logic [1:0] b_lane;
    logic [4:0] b_reg;
    logic [3:0] b_idx;
    logic [2:0] b_seq;       // returned with the data for in-order broadcast
    logic       s_en;        // store read of local element groups 2*s_line and 2*s_line+1
    logic [4:0] s_reg;
    logic [2:0] s_line;
  } lane_cmd_t;

  localparam int CMD_BITS = $bits(lane_cmd_t);

  // DOWN BUNDLE, top to lane, in fwd_in/fwd_out bit order
  typedef struct packed {
    logic                 cmd_valid;
    lane_cmd_t            cmd;
    logic                 ld_valid;
    logic [4:0]           ld_reg;
    logic [2:0]           ld_line;
    logic [LANE_BITS-1:0] ld_data;
    logic                 b_valid;
    logic [EG_BITS-1:0]   b_data;
  } down_t;

  // UP BUNDLE, lane to top, in bwd_in/bwd_out bit order
  typedef struct packed {
    logic                 ld_ready;
    logic                 cmd_credit;
    logic                 b_valid;
    logic [2:0]           b_seq;
    logic [EG_BITS-1:0]   b_data;
    logic                 st_valid;
    logic [LANE_BITS-1:0] st_data;
    logic                 wb_done;
  } up_t;

  localparam int DOWN_BITS = $bits(down_t);
  localparam int UP_BITS   = $bits(up_t);

  // REGISTER FILE MAPPING
  function automatic logic [1:0] bank_of(input logic [4:0] vreg, input logic [3:0] idx);
    return 2'(idx + 4'(vreg));
  endfunction

  function automatic logic [6:0] entry_of(input logic [4:0] vreg, input logic [3:0] idx);
    return {vreg, idx[3:2]};
  endfunction

endpackage
