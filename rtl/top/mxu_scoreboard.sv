// Line scoreboard: registered read and write hazard flags of every queue entry.
module mxu_scoreboard
  import mxu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               queue_busy,      // an entry is valid or being allocated

  // ALLOCATION
  input  logic                               alloc,
  input  logic [2:0]                         alloc_slot,
  input  logic                               alloc_store,
  input  logic [4:0]                         alloc_vd,
  input  logic [4:0]                         alloc_vs1,
  input  logic [4:0]                         alloc_vs2,

  // ENTRY STATE
  input  logic [QUEUE_DEPTH-1:0]             entry_valid,
  input  logic [QUEUE_DEPTH-1:0]             entry_writes,    // a load or matrix operation
  input  logic [QUEUE_DEPTH-1:0]             entry_mma,
  input  logic [QUEUE_DEPTH-1:0]             entry_store,
  input  logic [QUEUE_DEPTH-1:0][4:0]        entry_vd,
  input  logic [QUEUE_DEPTH-1:0][4:0]        entry_vs1,
  input  logic [QUEUE_DEPTH-1:0][4:0]        entry_vs2,
  input  logic [QUEUE_DEPTH-1:0][2:0]        entry_cslot,
  input  logic [QUEUE_DEPTH-1:0]             entry_reads_done,
  input  logic [QUEUE_DEPTH-1:0][7:0]        entry_wmask,      // lines still to be written
  input  logic [QUEUE_DEPTH-1:0][7:0]        entry_wmask_next,

  // FLAGS
  output logic [QUEUE_DEPTH-1:0][7:0]        pend_a,           // lines of the A or store register still written by older entries
  output logic [QUEUE_DEPTH-1:0][7:0]        pend_b,           // the same for the B register
  output logic [QUEUE_DEPTH-1:0]             pend_c,           // the destination line is still written by an older entry
  output logic [QUEUE_DEPTH-1:0]             may_write         // a load may write its register
);

  // Row e, column o: older entry o against entry e, set at e's allocation.
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] writes_a;     // o writes e's A or store register
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] writes_b;     // o writes e's B register
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] writes_d;     // o writes e's destination
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] reads_d;      // o reads e's destination
  logic [QUEUE_DEPTH-1:0]                  new_writes_a;
  logic [QUEUE_DEPTH-1:0]                  new_writes_b;
  logic [QUEUE_DEPTH-1:0]                  new_writes_d;
  logic [QUEUE_DEPTH-1:0]                  new_reads_d;
  logic [4:0]                              alloc_a_reg;
  logic [QUEUE_DEPTH-1:0][7:0]             pend_a_next;
  logic [QUEUE_DEPTH-1:0][7:0]             pend_b_next;
  logic [QUEUE_DEPTH-1:0]                  pend_c_next;
  logic [QUEUE_DEPTH-1:0]                  may_write_next;
  logic [QUEUE_DEPTH-1:0]                  writes_pending;
  logic                                    may_write_new;
  logic                                    matrix_clk;
  logic                                    flag_clk;

  // COMPARE AT ALLOCATION
  // Every valid entry is older than the one being allocated.
  assign alloc_a_reg = alloc_store ? alloc_vd : alloc_vs1;

  for (genvar o = 0; o < QUEUE_DEPTH; o++) begin : g_compare
    logic older;

    assign older           = entry_valid[o] & alloc_slot != 3'(o);
    assign new_writes_a[o] = older & entry_writes[o] & entry_vd[o] == alloc_a_reg;
    assign new_writes_b[o] = older & entry_writes[o] & entry_vd[o] == alloc_vs2;
    assign new_writes_d[o] = older & entry_writes[o] & entry_vd[o] == alloc_vd;
    assign new_reads_d[o]  = older & ((entry_mma[o] & (entry_vs1[o] == alloc_vd | entry_vs2[o] == alloc_vd))
                                    | (entry_store[o] & entry_vd[o] == alloc_vd));
  end

  // A new load may write from its first cycle, so that a line at the first
  // edge after its dispatch can bypass the return buffer.
  for (genvar o = 0; o < QUEUE_DEPTH; o++) begin : g_pending
    assign writes_pending[o] = entry_wmask[o] != 8'd0;
  end

  assign may_write_new = ~|((new_writes_d & writes_pending) | (new_reads_d & ~entry_reads_done));

  // HAZARD MATRICES
  // The new entry's row is filled and its column cleared, because it is
  // younger than every other entry. Every row is written when its entry is
  // allocated, so the matrices need no reset.
  mxu_icg u_matrix_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (alloc),
    .scan_en   (scan_en),
    .gated_clk (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (alloc) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (alloc_slot == 3'(e)) begin
          writes_a[e] <= new_writes_a;
          writes_b[e] <= new_writes_b;
          writes_d[e] <= new_writes_d;
          reads_d[e]  <= new_reads_d;
        end else begin
          writes_a[e][alloc_slot] <= 1'b0;
          writes_b[e][alloc_slot] <= 1'b0;
          writes_d[e][alloc_slot] <= 1'b0;
          reads_d[e][alloc_slot]  <= 1'b0;
        end
      end
    end
  end

  // FLAGS
  // Read flags take the masks of the coming edge, so that a line leaving
  // the distribution register releases a chained read one cycle later.
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      pend_a_next[e]    = 8'd0;
      pend_b_next[e]    = 8'd0;
      pend_c_next[e]    = 1'b0;
      may_write_next[e] = 1'b1;
      for (int o = 0; o < QUEUE_DEPTH; o++) begin
        if (writes_a[e][o]) begin
          pend_a_next[e] = pend_a_next[e] | entry_wmask_next[o];
        end
        if (writes_b[e][o]) begin
          pend_b_next[e] = pend_b_next[e] | entry_wmask_next[o];
        end
        if (writes_d[e][o]) begin
          pend_c_next[e] = pend_c_next[e] | entry_wmask_next[o][entry_cslot[e]];
        end
        if ((writes_d[e][o] && entry_wmask[o] != 8'd0)
            || (reads_d[e][o] && entry_valid[o] && !entry_reads_done[o])) begin
          may_write_next[e] = 1'b0;
        end
      end
    end
  end

  mxu_icg u_flag_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (queue_busy),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  // A new entry's read flags start fully blocked until their first compute.
  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      pend_a    <= '1;
      pend_b    <= '1;
      pend_c    <= '1;
      may_write <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (alloc && alloc_slot == 3'(e)) begin
          pend_a[e]    <= 8'hff;
          pend_b[e]    <= 8'hff;
          pend_c[e]    <= 1'b1;
          may_write[e] <= may_write_new;
        end else begin
          pend_a[e]    <= pend_a_next[e];
          pend_b[e]    <= pend_b_next[e];
          pend_c[e]    <= pend_c_next[e];
          may_write[e] <= may_write_next[e];
        end
      end
    end
  end

endmodule
