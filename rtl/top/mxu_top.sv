// MXU top: the spine logic, the return buffer and the four lane partitions.
module mxu_top
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  disp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [UOP_BITS-1:0]   disp_uop,           // bits 95:36 are ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic                  disp_ready,

  output logic                  cmpl_valid,
  output logic [15:0]           cmpl_data,
  input  logic                  cmpl_ready,

  input  logic                  ld_valid,
  input  logic [5:0]            ld_tag,
  input  logic [LINE_BITS-1:0]  ld_data,
  output logic                  ld_ready,

  output logic                  st_valid,
  output logic [LINE_BITS-1:0]  st_data,
  input  logic                  st_ready,

  input  logic                  ring_in_valid,
  input  logic [47:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [47:0]           ring_out_data,

  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int LANE_SCAN_BITS = NUM_LANES * LANE_SCAN_CHAINS;

  // resets
  logic                                clk_rst_n;
  logic [NUM_LANES-1:0]                lane_rst_n;
  logic                                ring_side_rst_n;
  logic                                clk_in_reset_ring;

  // register access
  logic                                reg_req;
  logic                                reg_write;
  logic [3:0]                          reg_addr;
  logic [31:0]                         reg_wdata;
  logic [31:0]                         reg_rdata;

  // sequencer and scoreboard
  logic                                queue_busy;
  logic                                alloc;
  logic [2:0]                          alloc_slot;
  logic                                alloc_store;
  logic [4:0]                          alloc_vd;
  logic [4:0]                          alloc_vs1;
  logic [4:0]                          alloc_vs2;
  logic                                alloc_load;
  logic                                alloc_misaligned;
  logic [QUEUE_DEPTH-1:0]              entry_valid;
  logic [QUEUE_DEPTH-1:0]              entry_writes;
  logic [QUEUE_DEPTH-1:0]              entry_mma;
  logic [QUEUE_DEPTH-1:0]              entry_store;
  logic [QUEUE_DEPTH-1:0][4:0]         entry_vd;
  logic [QUEUE_DEPTH-1:0][4:0]         entry_vs1;
  logic [QUEUE_DEPTH-1:0][4:0]         entry_vs2;
  logic [QUEUE_DEPTH-1:0][2:0]         entry_cslot;
  logic [QUEUE_DEPTH-1:0]              entry_reads_done;
  logic [QUEUE_DEPTH-1:0][7:0]         entry_wmask;
  logic [QUEUE_DEPTH-1:0][7:0]         entry_wmask_next;
  logic [QUEUE_DEPTH-1:0]              entry_live;
  logic [QUEUE_DEPTH-1:0][5:0]         entry_base;
  logic [QUEUE_DEPTH-1:0][5:0]         entry_offset;
  logic [QUEUE_DEPTH-1:0][7:0]         pend_a;
  logic [QUEUE_DEPTH-1:0][7:0]         pend_b;
  logic [QUEUE_DEPTH-1:0]              pend_c;
  logic [QUEUE_DEPTH-1:0]              may_write;
  logic [5:0]                          tag_tail;
  logic [5:0]                          tag_head;
  logic [6:0]                          tags_used;
  logic [2:0]                          queue_head;
  logic                                cmd_valid;
  lane_cmd_t                           cmd;

  // load path
  logic                                align_valid;
  logic                                dist_valid;
  logic [2:0]                          dist_slot;
  logic [4:0]                          dist_reg;
  logic [2:0]                          dist_line;
  logic [LINE_BITS-1:0]                dist_data;

  // broadcast and store collect
  logic                                bcast_fire;
  logic                                bcast_valid;
  logic [EG_BITS-1:0]                  bcast_data;
  logic                                beat_taken;

  // events
  logic                                ev_step;
  logic                                ev_ld_line;
  logic                                ev_cmpl;
  logic                                ev_illegal;
  logic                                ev_tag_mismatch;
  logic                                ev_stray_tag;
  logic [3:0]                          stat_queue;
  logic [6:0]                          stat_free_tags;

  // lane bundles
  down_t                               lane_down [NUM_LANES];
  up_t                                 lane_up [NUM_LANES];
  logic [NUM_LANES-1:0][UP_BITS-1:0]   up_bits;
  logic [DOWN_BITS-1:0]                lane0_down_bits;
  logic [DOWN_BITS-1:0]                lane3_down_bits;
  logic [UP_BITS-1:0]                  lane0_up_bits;
  logic [UP_BITS-1:0]                  lane3_up_bits;
  logic [NUM_LANES-1:0]                lane_ld_ready;
  logic [NUM_LANES-1:0]                lane_cmd_credit;
  logic [NUM_LANES-1:0]                lane_wb_done;
  logic [NUM_LANES-1:0]                lane_b_valid;
  logic [NUM_LANES-1:0][2:0]           lane_b_seq;
  logic [NUM_LANES-1:0][EG_BITS-1:0]   lane_b_data;
  logic [NUM_LANES-1:0]                lane_st_valid;
  logic [NUM_LANES-1:0][LANE_BITS-1:0] lane_st_data;
  logic [LANE_SCAN_BITS-1:0]           lane_scan_out;

  // lane clocks
  logic [NUM_LANES-1:0]                lane_busy;
  logic [NUM_LANES-1:0]                lane_clock_on;
  logic [NUM_LANES-1:0]                lane_clk;

  // RESETS
  mxu_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .clk_rst_n         (clk_rst_n),
    .lane_rst_n        (lane_rst_n),
    .ring_side_rst_n   (ring_side_rst_n),
    .clk_in_reset_ring (clk_in_reset_ring)
  );

  // REGISTER RING
  mxu_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_side_rst_n   (ring_side_rst_n),
    .clk_in_reset_ring (clk_in_reset_ring),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

  mxu_regs u_regs (
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .ev_step         (ev_step),
    .ev_ld_line      (ev_ld_line),
    .ev_st_beat      (beat_taken),
    .ev_cmpl         (ev_cmpl),
    .ev_illegal      (ev_illegal),
    .ev_tag_mismatch (ev_tag_mismatch),
    .ev_stray_tag    (ev_stray_tag),
    .stat_queue      (stat_queue),
    .stat_free_tags  (stat_free_tags)
  );

  // SEQUENCER
  mxu_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_uop         (disp_uop[35:0]),
    .disp_ready       (disp_ready),
    .cmpl_valid       (cmpl_valid),
    .cmpl_data        (cmpl_data),
    .cmpl_ready       (cmpl_ready),
    .queue_busy       (queue_busy),
    .alloc            (alloc),
    .alloc_slot       (alloc_slot),
    .alloc_store      (alloc_store),
    .alloc_vd         (alloc_vd),
    .alloc_vs1        (alloc_vs1),
    .alloc_vs2        (alloc_vs2),
    .entry_valid      (entry_valid),
    .entry_writes     (entry_writes),
    .entry_mma        (entry_mma),
    .entry_store      (entry_store),
    .entry_vd         (entry_vd),
    .entry_vs1        (entry_vs1),
    .entry_vs2        (entry_vs2),
    .entry_cslot      (entry_cslot),
    .entry_reads_done (entry_reads_done),
    .entry_wmask      (entry_wmask),
    .entry_wmask_next (entry_wmask_next),
    .pend_a           (pend_a),
    .pend_b           (pend_b),
    .pend_c           (pend_c),
    .alloc_load       (alloc_load),
    .alloc_misaligned (alloc_misaligned),
    .tag_tail         (tag_tail),
    .tag_head         (tag_head),
    .tags_used        (tags_used),
    .queue_head       (queue_head),
    .entry_live       (entry_live),
    .entry_base       (entry_base),
    .entry_offset     (entry_offset),
    .mark_valid       (dist_valid),
    .mark_slot        (dist_slot),
    .mark_line        (dist_line),
    .cmd_valid        (cmd_valid),
    .cmd              (cmd),
    .lane_cmd_credit  (lane_cmd_credit),
    .lane_wb_done     (lane_wb_done),
    .bcast_fire       (bcast_fire),
    .beat_taken       (beat_taken),
    .lane_busy        (lane_busy),
    .ev_step          (ev_step),
    .ev_illegal       (ev_illegal),
    .ev_tag_mismatch  (ev_tag_mismatch),
    .ev_cmpl          (ev_cmpl),
    .stat_queue       (stat_queue),
    .stat_free_tags   (stat_free_tags)
  );

  mxu_scoreboard u_scoreboard (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .queue_busy       (queue_busy),
    .alloc            (alloc),
    .alloc_slot       (alloc_slot),
    .alloc_store      (alloc_store),
    .alloc_vd         (alloc_vd),
    .alloc_vs1        (alloc_vs1),
    .alloc_vs2        (alloc_vs2),
    .entry_valid      (entry_valid),
    .entry_writes     (entry_writes),
    .entry_mma        (entry_mma),
    .entry_store      (entry_store),
    .entry_vd         (entry_vd),
    .entry_vs1        (entry_vs1),
    .entry_vs2        (entry_vs2),
    .entry_cslot      (entry_cslot),
    .entry_reads_done (entry_reads_done),
    .entry_wmask      (entry_wmask),
    .entry_wmask_next (entry_wmask_next),
    .pend_a           (pend_a),
    .pend_b           (pend_b),
    .pend_c           (pend_c),
    .may_write        (may_write)
  );

  // LOAD PATH
  mxu_load_path u_load_path (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .ld_valid         (ld_valid),
    .ld_tag           (ld_tag),
    .ld_data          (ld_data),
    .ld_ready         (ld_ready),
    .alloc_load       (alloc_load),
    .alloc_slot       (alloc_slot),
    .alloc_tail       (tag_tail),
    .alloc_misaligned (alloc_misaligned),
    .tag_head         (tag_head),
    .tags_used        (tags_used),
    .queue_head       (queue_head),
    .entry_live       (entry_live),
    .entry_may_write  (may_write),
    .entry_base       (entry_base),
    .entry_offset     (entry_offset),
    .entry_vreg       (entry_vd),
    .lane_ld_ready    (lane_ld_ready),
    .align_valid      (align_valid),
    .dist_valid       (dist_valid),
    .dist_slot        (dist_slot),
    .dist_reg         (dist_reg),
    .dist_line        (dist_line),
    .dist_data        (dist_data),
    .ev_ld_line       (ev_ld_line),
    .ev_stray_tag     (ev_stray_tag)
  );

  // B BROADCAST
  mxu_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .lane_b_valid (lane_b_valid),
    .lane_b_seq   (lane_b_seq),
    .lane_b_data  (lane_b_data),
    .bcast_fire   (bcast_fire),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data)
  );

  // STORE COLLECT
  mxu_store_collect u_store_collect (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .lane_st_valid (lane_st_valid),
    .lane_st_data  (lane_st_data),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_ready      (st_ready),
    .beat_taken    (beat_taken)
  );

  // LANE BUNDLES
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_bundle
    assign lane_down[k].cmd_valid = cmd_valid;
    assign lane_down[k].cmd       = cmd;
    assign lane_down[k].ld_valid  = dist_valid;
    assign lane_down[k].ld_reg    = dist_reg;
    assign lane_down[k].ld_line   = dist_line;
    assign lane_down[k].ld_data   = dist_data[LANE_BITS*k+:LANE_BITS];
    assign lane_down[k].b_valid   = bcast_valid;
    assign lane_down[k].b_data    = bcast_data;

    assign lane_up[k]         = up_t'(up_bits[k]);
    assign lane_ld_ready[k]   = lane_up[k].ld_ready;
    assign lane_cmd_credit[k] = lane_up[k].cmd_credit;
    assign lane_b_valid[k]    = lane_up[k].b_valid;
    assign lane_b_seq[k]      = lane_up[k].b_seq;
    assign lane_b_data[k]     = lane_up[k].b_data;
    assign lane_st_valid[k]   = lane_up[k].st_valid;
    assign lane_st_data[k]    = lane_up[k].st_data;
    assign lane_wb_done[k]    = lane_up[k].wb_done;
  end

  // LANE CLOCK GATES
  // Each lane's clock stops while the lane has nothing in flight, which
  // leaves its state unchanged. The gate opens in the lane's reset and in
  // scan shift.
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane_clock
    mxu_lane_enable u_lane_enable (
      .clk         (clk),
      .lane_busy   (lane_busy[k]),
      .align_valid (align_valid),
      .ld_ready    (lane_ld_ready[k]),
      .clock_on    (lane_clock_on[k])
    );

    mxu_icg u_lane_gate (
      .clk       (clk),
      .rst_n     (lane_rst_n[k]),
      .enable    (lane_clock_on[k]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[k])
    );
  end

  // LANES
  // The outer lanes are reached through the feedthroughs of the inner lanes,
  // and their own feedthrough outputs are left open.
  // verilator lint_off PINCONNECTEMPTY
  mxu_lane u_lane0 (
    .clk      (lane_clk[0]),
    .rst_n    (lane_rst_n[0]),
    .lane_id  (2'd0),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .scan_out (lane_scan_out[3:0]),
    .dn_in    (lane0_down_bits),
    .up_out   (lane0_up_bits),
    .fwd_in   ({DOWN_BITS{1'b0}}),
    .fwd_out  (),
    .bwd_in   ({UP_BITS{1'b0}}),
    .bwd_out  ()
  );

  mxu_lane u_lane1 (
    .clk      (lane_clk[1]),
    .rst_n    (lane_rst_n[1]),
    .lane_id  (2'd1),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:4]),
    .scan_out (lane_scan_out[7:4]),
    .dn_in    (DOWN_BITS'(lane_down[1])),
    .up_out   (up_bits[1]),
    .fwd_in   (DOWN_BITS'(lane_down[0])),
    .fwd_out  (lane0_down_bits),
    .bwd_in   (lane0_up_bits),
    .bwd_out  (up_bits[0])
  );

  mxu_lane u_lane2 (
    .clk      (lane_clk[2]),
    .rst_n    (lane_rst_n[2]),
    .lane_id  (2'd2),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:8]),
    .scan_out (lane_scan_out[11:8]),
    .dn_in    (DOWN_BITS'(lane_down[2])),
    .up_out   (up_bits[2]),
    .fwd_in   (DOWN_BITS'(lane_down[3])),
    .fwd_out  (lane3_down_bits),
    .bwd_in   (lane3_up_bits),
    .bwd_out  (up_bits[3])
  );

  mxu_lane u_lane3 (
    .clk      (lane_clk[3]),
    .rst_n    (lane_rst_n[3]),
    .lane_id  (2'd3),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:12]),
    .scan_out (lane_scan_out[15:12]),
    .dn_in    (lane3_down_bits),
    .up_out   (lane3_up_bits),
    .fwd_in   ({DOWN_BITS{1'b0}}),
    .fwd_out  (),
    .bwd_in   ({UP_BITS{1'b0}}),
    .bwd_out  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // SCAN
  // The top's own chains are stitched by the flow.
  assign scan_out = {scan_in[SCAN_PORTS-1:LANE_SCAN_BITS], lane_scan_out};

endmodule
