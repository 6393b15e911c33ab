// Micro-op queue, tag window, lane commands and in-order completion.
module mxu_sequencer
  import mxu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // DISPATCH
  input  logic                               disp_valid,
  input  logic [35:0]                        disp_uop,         // bits above 35 are ignored
  output logic                               disp_ready,

  // COMPLETION
  output logic                               cmpl_valid,
  output logic [15:0]                        cmpl_data,
  input  logic                               cmpl_ready,

  // SCOREBOARD
  output logic                               queue_busy,
  output logic                               alloc,
  output logic [2:0]                         alloc_slot,
  output logic                               alloc_store,
  output logic [4:0]                         alloc_vd,
  output logic [4:0]                         alloc_vs1,
  output logic [4:0]                         alloc_vs2,
  output logic [QUEUE_DEPTH-1:0]             entry_valid,
  output logic [QUEUE_DEPTH-1:0]             entry_writes,
  output logic [QUEUE_DEPTH-1:0]             entry_mma,
  output logic [QUEUE_DEPTH-1:0]             entry_store,
  output logic [QUEUE_DEPTH-1:0][4:0]        entry_vd,
  output logic [QUEUE_DEPTH-1:0][4:0]        entry_vs1,
  output logic [QUEUE_DEPTH-1:0][4:0]        entry_vs2,
  output logic [QUEUE_DEPTH-1:0][2:0]        entry_cslot,
  output logic [QUEUE_DEPTH-1:0]             entry_reads_done,
  output logic [QUEUE_DEPTH-1:0][7:0]        entry_wmask,
  output logic [QUEUE_DEPTH-1:0][7:0]        entry_wmask_next,
  input  logic [QUEUE_DEPTH-1:0][7:0]        pend_a,
  input  logic [QUEUE_DEPTH-1:0][7:0]        pend_b,
  input  logic [QUEUE_DEPTH-1:0]             pend_c,

  // LOAD PATH
  output logic                               alloc_load,
  output logic                               alloc_misaligned,
  output logic [5:0]                         tag_tail,
  output logic [5:0]                         tag_head,
  output logic [6:0]                         tags_used,
  output logic [2:0]                         queue_head,
  output logic [QUEUE_DEPTH-1:0]             entry_live,
  output logic [QUEUE_DEPTH-1:0][5:0]        entry_base,
  output logic [QUEUE_DEPTH-1:0][5:0]        entry_offset,
  input  logic                               mark_valid,       // a load line left the distribution register
  input  logic [2:0]                         mark_slot,
  input  logic [2:0]                         mark_line,

  // LANES
  output logic                               cmd_valid,
  output lane_cmd_t                          cmd,
  input  logic [NUM_LANES-1:0]               lane_cmd_credit,
  input  logic [NUM_LANES-1:0]               lane_wb_done,
  input  logic                               bcast_fire,
  input  logic                               beat_taken,
  output logic [NUM_LANES-1:0]               lane_busy,        // the lane has or will get work

  // EVENTS
  output logic                               ev_step,
  output logic                               ev_illegal,
  output logic                               ev_tag_mismatch,
  output logic                               ev_cmpl,
  output logic [3:0]                         stat_queue,
  output logic [6:0]                         stat_free_tags
);

  typedef struct packed {
    logic [7:0] id;
    logic [1:0] kind;           // completion kind, 0 for an illegal op
    logic       error;
    logic       load;           // a load that took its tags
    logic       store;
    logic       mma;
    logic [4:0] vd;             // destination, or store source
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [1:0] bsel;
    logic [2:0] cslot;
    logic       acc;
    logic [3:0] steps_m1;
    logic [5:0] base;
    logic [5:0] offset;
    logic [3:0] mma_number;     // dispatch order among matrix operations
  } entry_t;

  localparam logic [6:0] TAGS_FOR_DISPATCH = 7'(NUM_TAGS - 9);
  localparam logic [6:0] TAGS_BEHIND_LOAD  = 7'(NUM_TAGS - 18);
  localparam int         MAX_AHEAD         = B_AHEAD;
  localparam int         AHEAD_BITS        = $clog2(MAX_AHEAD + 1);

  // entries
  entry_t [QUEUE_DEPTH-1:0]        entry;
  entry_t                          new_entry;
  logic [QUEUE_DEPTH-1:0]          entry_tags_held;
  logic [QUEUE_DEPTH-1:0]          entry_a_done;
  logic [QUEUE_DEPTH-1:0]          entry_b_done;
  logic [QUEUE_DEPTH-1:0]          entry_store_done;
  logic [QUEUE_DEPTH-1:0][3:0]     entry_last_cmd;
  logic [QUEUE_DEPTH-1:0][3:0]     entry_last_line;
  logic [QUEUE_DEPTH-1:0]          entry_written;
  logic [QUEUE_DEPTH-1:0]          entry_done;
  logic [QUEUE_DEPTH-1:0]          entry_alloc;
  logic [QUEUE_DEPTH-1:0]          entry_clk;
  logic                            state_clk;

  // dispatch
  logic                            disp_fire;
  logic                            disp_load;
  logic                            hold_valid;
  logic [35:0]                     hold_uop;
  logic                            hold_clk;
  logic [2:0]                      new_opcode;
  logic                            new_load_op;
  logic                            new_store_op;
  logic                            new_mma_op;
  logic                            new_tag_match;
  logic [3:0]                      new_tag_count;

  // queue and tags
  logic [2:0]                      queue_tail;
  logic [3:0]                      queue_count;
  logic [3:0]                      queue_count_next;
  logic                            cmpl_valid_next;
  logic [3:0]                      occupancy_next;
  logic                            room_next;
  logic                            tags_free_next;
  logic                            pop;
  logic [QUEUE_DEPTH-1:0]          release_mask;
  logic                            release_any;
  logic [2:0]                      release_slot;
  logic [3:0]                      release_count;
  logic [6:0]                      tags_used_next;

  // lane progress
  logic [NUM_LANES-1:0][3:0]       lane_credit;
  logic [NUM_LANES-1:0][3:0]       wb_count;
  logic [3:0]                      mma_count;
  logic [3:0]                      cmd_count;
  logic [3:0]                      line_count;
  logic [3:0]                      store_credit;
  logic [2:0]                      b_seq;
  logic [3:0]                      b_in_flight;
  logic [AHEAD_BITS-1:0]            b_ahead;          // B reads sent ahead of A steps
  logic                            credits_ok;

  // cursors
  logic [QUEUE_DEPTH-1:0]          needs_a;
  logic [QUEUE_DEPTH-1:0]          needs_b;
  logic                            a_valid;
  logic [2:0]                      a_slot;
  logic [3:0]                      a_step;
  logic                            a_next_found;
  logic [2:0]                      a_next_slot;
  logic                            b_valid;
  logic [2:0]                      b_slot;
  logic [3:0]                      b_step;
  logic                            b_next_found;
  logic [2:0]                      b_next_slot;
  logic                            a_store;
  logic                            a_mma;
  logic [4:0]                      a_vd;
  logic [4:0]                      a_vs1;
  logic [2:0]                      a_cslot;
  logic                            a_acc;
  logic [3:0]                      a_steps_m1;
  logic [1:0]                      b_bsel;
  logic [4:0]                      b_vs2;
  logic [3:0]                      b_steps_m1;
  logic [2:0]                      a_line;
  logic                            a_hazard;
  logic                            a_mma_ok;
  logic                            a_store_ok;
  logic [5:0]                      b_group;         // element group of vs2 read by the B step
  logic                            b_hazard;
  logic                            b_ok;
  logic                            send;
  logic                            a_send;
  logic                            a_step_send;
  logic                            a_line_send;
  logic                            b_send;
  logic                            a_finish;
  logic                            b_finish;
  lane_cmd_t                       cmd_next;
  logic                            cmd_clk;
  logic                            cmpl_clk;

  // DISPATCH REGISTER
  // The port only feeds this register and the ready logic, and the
  // registered micro-op is allocated in the next cycle, so it always
  // decodes against the tag tail of every older load.
  assign disp_fire = disp_valid & disp_ready;
  assign disp_load = disp_fire & disp_uop[2:0] == OP_VLOAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= disp_fire;
    end
  end

  mxu_icg u_hold_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (disp_fire),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_uop <= disp_uop;
  end

  // DISPATCH DECODE
  assign new_opcode    = hold_uop[2:0];
  assign new_load_op   = new_opcode == OP_VLOAD;
  assign new_store_op  = new_opcode == OP_VSTORE;
  assign new_mma_op    = new_opcode == OP_MMA;
  assign new_tag_match = hold_uop[21:16] == tag_tail;
  assign new_tag_count = hold_uop[27:22] != 6'd0 ? 4'd9 : 4'd8;

  always_comb begin
    new_entry.id         = hold_uop[10:3];
    new_entry.kind       = (new_load_op | new_store_op | new_mma_op) ? new_opcode[1:0] : 2'd0;
    new_entry.error      = ~(new_load_op | new_store_op | new_mma_op) | (new_load_op & ~new_tag_match);
    new_entry.load       = new_load_op & new_tag_match;
    new_entry.store      = new_store_op;
    new_entry.mma        = new_mma_op;
    new_entry.vd         = hold_uop[15:11];
    new_entry.vs1        = hold_uop[20:16];
    new_entry.vs2        = hold_uop[25:21];
    new_entry.bsel       = hold_uop[27:26];
    new_entry.cslot      = hold_uop[30:28];
    new_entry.acc        = hold_uop[31];
    new_entry.steps_m1   = hold_uop[35:32];
    new_entry.base       = hold_uop[21:16];
    new_entry.offset     = hold_uop[27:22];
    new_entry.mma_number = mma_count;
  end

  assign alloc            = hold_valid;
  assign alloc_slot       = queue_tail;
  assign alloc_store      = new_store_op;
  assign alloc_vd         = new_entry.vd;
  assign alloc_vs1        = new_entry.vs1;
  assign alloc_vs2        = new_entry.vs2;
  assign alloc_load       = hold_valid & new_entry.load;
  assign alloc_misaligned = new_entry.offset != 6'd0;
  assign queue_busy       = queue_count != 4'd0 | hold_valid;

  assign ev_illegal      = hold_valid & ~(new_load_op | new_store_op | new_mma_op);
  assign ev_tag_mismatch = hold_valid & new_load_op & ~new_tag_match;

  // ENTRY FIELDS
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    assign entry_alloc[e] = hold_valid & queue_tail == 3'(e);

    mxu_icg u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_alloc[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    entry_t fields;

    always_ff @(posedge entry_clk[e]) begin
      fields <= new_entry;
    end

    assign entry[e] = fields;

    assign entry_writes[e] = entry[e].load | entry[e].mma;
    assign entry_mma[e]    = entry[e].mma;
    assign entry_store[e]  = entry[e].store;
    assign entry_vd[e]     = entry[e].vd;
    assign entry_vs1[e]    = entry[e].vs1;
    assign entry_vs2[e]    = entry[e].vs2;
    assign entry_cslot[e]  = entry[e].cslot;
    assign entry_base[e]   = entry[e].base;
    assign entry_offset[e] = entry[e].offset;
    assign entry_live[e]   = entry_valid[e] & entry[e].load & entry_wmask[e] != 8'd0;
  end

  // WRITEBACK TRACKING
  // Each lane reports its writebacks in operation order, so an operation is
  // written in a lane once that lane has reported every older one.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_written
    logic [3:0]           younger;
    logic [NUM_LANES-1:0] lane_written;

    assign younger = mma_count - entry[e].mma_number - 4'd1;
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      assign lane_written[l] = 4'(mma_count - wb_count[l]) <= younger;
    end
    assign entry_written[e] = entry[e].mma & (&lane_written);
  end

  // LINE MASKS
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_wmask_next[e] = entry_wmask[e];
      if (mark_valid && mark_slot == 3'(e)) begin
        entry_wmask_next[e][mark_line] = 1'b0;
      end
      if (entry_written[e]) begin
        entry_wmask_next[e] = 8'd0;
      end
      if (entry_alloc[e]) begin
        if (new_entry.load) begin
          entry_wmask_next[e] = 8'hff;
        end else if (new_entry.mma) begin
          entry_wmask_next[e] = 8'd1 << new_entry.cslot;
        end else begin
          entry_wmask_next[e] = 8'd0;
        end
      end
    end
  end

  // DONE
  // A load completes once its tags are released, so that no tag owner
  // entry points at a slot that has been reused.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_done
    assign entry_done[e] = entry[e].error
                         | (entry[e].load & ~entry_tags_held[e])
                         | (entry[e].store & entry_store_done[e])
                         | (entry[e].mma & entry_wmask[e] == 8'd0);
  end

  // TAG RELEASE
  // Tags are released in window order, by the load whose base is the head.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_release
    assign release_mask[e] = entry_valid[e] & entry[e].load & entry_tags_held[e]
                           & entry_wmask[e] == 8'd0 & entry[e].base == tag_head;
  end

  always_comb begin
    release_slot = 3'd0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (release_mask[e]) begin
        release_slot = release_slot | 3'(e);
      end
    end
  end

  assign release_any   = |release_mask;
  assign release_count = entry[release_slot].offset != 6'd0 ? 4'd9 : 4'd8;

  // ENTRY STATE
  mxu_icg u_state_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (queue_busy),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      entry_valid      <= '0;
      entry_wmask      <= '0;
      entry_tags_held  <= '0;
      entry_a_done     <= '0;
      entry_b_done     <= '0;
      entry_reads_done <= '0;
      entry_store_done <= '0;
    end else begin
      entry_wmask <= entry_wmask_next;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (entry_alloc[e]) begin
          entry_valid[e]      <= 1'b1;
          entry_tags_held[e]  <= new_entry.load;
          entry_a_done[e]     <= ~(new_entry.store | new_entry.mma);
          entry_b_done[e]     <= ~new_entry.mma;
          entry_reads_done[e] <= 1'b0;
          entry_store_done[e] <= 1'b0;
        end else begin
          if (pop && queue_head == 3'(e)) begin
            entry_valid[e] <= 1'b0;
          end
          if (release_mask[e]) begin
            entry_tags_held[e] <= 1'b0;
          end
          if (a_finish && a_slot == 3'(e)) begin
            entry_a_done[e] <= 1'b1;
          end
          if (b_finish && b_slot == 3'(e)) begin
            entry_b_done[e] <= 1'b1;
          end
          if (entry_a_done[e] && reads_returned(entry_last_cmd[e])) begin
            entry_reads_done[e] <= 1'b1;
          end
          if (entry_a_done[e] && entry[e].store && beats_returned(entry_last_line[e])) begin
            entry_store_done[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (a_finish) begin
      entry_last_cmd[a_slot] <= cmd_count;
    end
    if (a_finish && a_store) begin
      entry_last_line[a_slot] <= line_count;
    end
  end

  // Counters of at most 8 outstanding items wrap safely at 16, and each
  // comparison is used only until its sticky flag is set.
  function automatic logic reads_returned(input logic [3:0] last_cmd);
    logic [3:0] younger;
    logic       all_lanes;
    younger   = cmd_count - last_cmd - 4'd1;
    all_lanes = 1'b1;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (4'(LANE_CMD_SLOTS) - lane_credit[l] > younger) begin
        all_lanes = 1'b0;
      end
    end
    return all_lanes;
  endfunction

  function automatic logic beats_returned(input logic [3:0] last_line);
    logic [3:0] younger;
    younger = line_count - last_line - 4'd1;
    return 4'(STORE_CREDITS) - store_credit <= younger;
  endfunction

  // QUEUE POINTERS
  assign pop              = entry_valid[queue_head] & entry_done[queue_head] & (~cmpl_valid | cmpl_ready);
  assign queue_count_next = queue_count + {3'd0, hold_valid} - {3'd0, pop};
  assign cmpl_valid_next  = pop | (cmpl_valid & ~cmpl_ready);

  // A micro-op counts against the queue until its completion is taken, so
  // the dispatch and completion registers each take one of the 8 places.
  // A load entering the dispatch register reserves 9 tags until it is
  // allocated. The port only selects between precomputed limits.
  assign occupancy_next   = queue_count_next + {3'd0, cmpl_valid_next};
  assign tags_used_next   = tags_used + (alloc_load ? {3'd0, new_tag_count} : 7'd0)
                          - (release_any ? {3'd0, release_count} : 7'd0);
  assign room_next        = disp_fire ? occupancy_next < 4'(QUEUE_DEPTH - 1) : occupancy_next < 4'(QUEUE_DEPTH);
  assign tags_free_next   = disp_load ? tags_used_next <= TAGS_BEHIND_LOAD : tags_used_next <= TAGS_FOR_DISPATCH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
      tag_head    <= 6'd0;
      tag_tail    <= 6'd0;
      tags_used   <= 7'd0;
      disp_ready  <= 1'b0;
    end else begin
      queue_head  <= queue_head + {2'd0, pop};
      queue_tail  <= queue_tail + {2'd0, hold_valid};
      queue_count <= queue_count_next;
      tag_head    <= tag_head + (release_any ? {2'd0, release_count} : 6'd0);
      tag_tail    <= tag_tail + (alloc_load ? {2'd0, new_tag_count} : 6'd0);
      tags_used   <= tags_used_next;
      disp_ready  <= room_next & tags_free_next;
    end
  end

  assign stat_queue     = queue_count + {3'd0, hold_valid} + {3'd0, cmpl_valid};
  assign stat_free_tags = 7'(NUM_TAGS) - tags_used;

  // COMPLETION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_valid <= 1'b0;
    end else begin
      cmpl_valid <= cmpl_valid_next;
    end
  end

  mxu_icg u_cmpl_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (cmpl_clk)
  );

  always_ff @(posedge cmpl_clk) begin
    cmpl_data <= {5'd0, entry[queue_head].error, entry[queue_head].kind, entry[queue_head].id};
  end

  assign ev_cmpl = cmpl_valid & cmpl_ready;

  // CURSORS
  // The A cursor takes matrix steps and store lines, the B cursor the B
  // reads of matrix steps, both in queue order.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_needs
    assign needs_a[e] = entry_valid[e] & (entry[e].store | entry[e].mma) & ~entry_a_done[e];
    assign needs_b[e] = entry_valid[e] & entry[e].mma & ~entry_b_done[e];
  end

  mxu_oldest u_a_next (
    .mask  (needs_a & ~({QUEUE_DEPTH{a_valid}} & (QUEUE_DEPTH'(1) << a_slot))),
    .head  (queue_head),
    .found (a_next_found),
    .slot  (a_next_slot)
  );

  mxu_oldest u_b_next (
    .mask  (needs_b & ~({QUEUE_DEPTH{b_valid}} & (QUEUE_DEPTH'(1) << b_slot))),
    .head  (queue_head),
    .found (b_next_found),
    .slot  (b_next_slot)
  );

  assign a_store    = entry[a_slot].store;
  assign a_mma      = entry[a_slot].mma;
  assign a_vd       = entry[a_slot].vd;
  assign a_vs1      = entry[a_slot].vs1;
  assign a_cslot    = entry[a_slot].cslot;
  assign a_acc      = entry[a_slot].acc;
  assign a_steps_m1 = entry[a_slot].steps_m1;
  assign b_bsel     = entry[b_slot].bsel;
  assign b_vs2      = entry[b_slot].vs2;
  assign b_steps_m1 = entry[b_slot].steps_m1;

  // COMMAND SELECT
  // An A step needs its B read in an earlier command, so that the B group
  // can reach every lane before the step leaves the lane's queue.
  //
  // Lanes run commands in order, so a B read queued behind A steps that wait
  // for earlier B groups arrives late, and the steps then run at the B
  // distance divided by the B round trip. A steps therefore go out only
  // within one step of the full distance while the B cursor can still move.
  // Its other limits, the reads in flight and the credits, clear by
  // themselves.
  assign a_line     = a_store ? a_step[2:0] : a_step[3:1];
  assign a_hazard   = pend_a[a_slot][a_line] | (a_mma & a_step == 4'd0 & pend_c[a_slot]);
  assign b_group    = {b_bsel, b_step};
  assign b_hazard   = pend_b[b_slot][b_group[5:3]];
  assign a_mma_ok   = a_valid & a_mma & ~a_hazard & b_ahead != '0
                    & (b_ahead >= AHEAD_BITS'(MAX_AHEAD - 1) | ~b_valid | b_hazard);
  assign a_store_ok = a_valid & a_store & ~a_hazard & store_credit != 4'd0;
  assign b_ok       = b_valid & ~b_hazard & b_in_flight != 4'(B_SEQS) & (b_ahead != AHEAD_BITS'(MAX_AHEAD) | a_mma_ok);

  always_comb begin
    credits_ok = 1'b1;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (lane_credit[l] == 4'd0) begin
        credits_ok = 1'b0;
      end
    end
  end

  assign send        = credits_ok & (a_mma_ok | a_store_ok | b_ok);
  assign a_step_send = credits_ok & a_mma_ok;
  assign a_line_send = credits_ok & a_store_ok;
  assign a_send      = a_step_send | a_line_send;
  assign b_send      = credits_ok & b_ok;
  assign a_finish     = a_send & (a_store ? a_step[2:0] == 3'd7 : a_step == a_steps_m1);
  assign b_finish     = b_send & b_step == b_steps_m1;

  assign ev_step = a_step_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_slot  <= 3'd0;
      a_step  <= 4'd0;
      b_valid <= 1'b0;
      b_slot  <= 3'd0;
      b_step  <= 4'd0;
    end else begin
      if (!a_valid || a_finish) begin
        a_valid <= a_next_found;
        a_slot  <= a_next_slot;
        a_step  <= 4'd0;
      end else if (a_send) begin
        a_step <= a_step + 4'd1;
      end
      if (!b_valid || b_finish) begin
        b_valid <= b_next_found;
        b_slot  <= b_next_slot;
        b_step  <= 4'd0;
      end else if (b_send) begin
        b_step <= b_step + 4'd1;
      end
    end
  end

  // LANE PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit  <= {NUM_LANES{4'(LANE_CMD_SLOTS)}};
      wb_count     <= '0;
      mma_count    <= 4'd0;
      cmd_count    <= 4'd0;
      line_count   <= 4'd0;
      store_credit <= 4'(STORE_CREDITS);
      b_seq        <= 3'd0;
      b_in_flight  <= 4'd0;
      b_ahead       <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_credit[l] <= lane_credit[l] + {3'd0, lane_cmd_credit[l]} - {3'd0, send};
        wb_count[l]    <= wb_count[l] + {3'd0, lane_wb_done[l]};
      end
      mma_count    <= mma_count + {3'd0, hold_valid & new_mma_op};
      cmd_count    <= cmd_count + {3'd0, send};
      line_count   <= line_count + {3'd0, a_line_send};
      store_credit <= store_credit + {3'd0, beat_taken} - {3'd0, a_line_send};
      b_seq        <= b_seq + {2'd0, b_send};
      b_in_flight  <= b_in_flight + {3'd0, b_send} - {3'd0, bcast_fire};
      b_ahead       <= b_ahead + AHEAD_BITS'(b_send) - AHEAD_BITS'(a_step_send);
    end
  end

  // LANE ACTIVITY
  // A lane is busy while a cursor may still send a command, while one of its
  // commands has not returned its credit, and while a matrix operation has
  // not been written back in it. The lane's clock gate reads this.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_busy
    assign lane_busy[l] = a_valid | b_valid | lane_credit[l] != 4'(LANE_CMD_SLOTS) | wb_count[l] != mma_count;
  end

  // LANE COMMAND
  always_comb begin
    cmd_next        = '0;
    cmd_next.a_en   = a_step_send;
    cmd_next.a_reg  = a_vs1;
    cmd_next.a_idx  = a_step;
    cmd_next.first  = a_step == 4'd0;
    cmd_next.last   = a_step == a_steps_m1;
    cmd_next.acc    = a_acc;
    cmd_next.c_reg  = a_vd;
    cmd_next.c_slot = a_cslot;
    cmd_next.b_en   = b_send;
    cmd_next.b_lane = b_group[2:1];
    cmd_next.b_reg  = b_vs2;
    cmd_next.b_idx  = {b_group[5:3], b_group[0]};
    cmd_next.b_seq  = b_seq;
    cmd_next.s_en   = a_line_send;
    cmd_next.s_reg  = a_vd;
    cmd_next.s_line = a_step[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= send;
    end
  end

  mxu_icg u_cmd_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd <= cmd_next;
  end

endmodule
