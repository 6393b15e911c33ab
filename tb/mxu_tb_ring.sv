// Ring master and checker of every slot the node sends.
module mxu_tb_ring
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // SLOT HISTORY
  bit        sent_valid;           // input slot as captured at the last edge
  bit [47:0] sent_packet;

  // RESET VIEW
  int        ring_low_edges;       // consecutive edges with ring_rst_n low
  int        ring_since_rise;
  int        clk_low_edges;        // consecutive edges with rst_n low
  int        clk_since_rise;
  bit        ring_reset_acted;     // the node has been in reset since time 0

  // NODE STATE
  bit        pending;              // a request taken and not answered
  bit [47:0] pending_packet;
  longint    pending_at;
  bit        pending_reset;        // rst_n acted during the access
  bit [47:0] maybe [$];            // requests that may have been taken as the node left reset

  // BUSY WINDOW
  // The node may answer busy for up to 6 cycles after an answer and after
  // it leaves reset, which is at most 5 cycles after ring_rst_n rises.
  localparam int BUSY_AFTER = 6;
  localparam int WAKE_AFTER = 5;
  longint    busy_until;           // last ring cycle of the window after an answer

  // TIMING AT 900 AND 100 MHZ
  // An answer is ready 3 or 4 cycles after its request's slot, because each
  // synchronizer may take a change one edge late, and leaves in the first
  // empty slot from then on. After an answer at 3 cycles the node takes no
  // request until 6 cycles after it took the last one. The bench applies
  // this only at those clock rates.
  localparam int ANSWER_AFTER = 3;
  localparam int ANSWER_BY    = 4;
  localparam int NEXT_AFTER   = 6;
  bit        idle_known;           // the last answer left at 3 cycles
  longint    idle_at;              // first slot the node may take

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    sent_valid = 0;
    sent_packet = '0;
    ring_low_edges = 0;
    ring_since_rise = 100;
    clk_low_edges = 0;
    clk_since_rise = 100;
    pending = 0;
    busy_until = -1;
    idle_known = 0;
  end

  function automatic bit is_request(input bit [47:0] packet);
    return packet[47:45] == RING_READ || packet[47:45] == RING_WRITE;
  endfunction

  function automatic bit [47:0] passed_on(input bit [47:0] packet);
    bit [47:0] next;
    next = packet;
    if (is_request(packet))
      next[44:39] = 6'(packet[44:39] - 1);
    return next;
  endfunction

  function automatic bit [47:0] error_for(input bit [47:0] request, input bit [31:0] code);
    return ring_packet(RING_ERROR, 6'd0, request[38:36], request[35:32], code);
  endfunction

  function automatic bit answers(input bit [47:0] answer, input bit [47:0] request, input bit reset_seen);
    if (answer[44:36] != {6'd0, request[38:36]} || answer[35:32] != request[35:32])
      return 0;
    if (reset_seen && answer == error_for(request, ERROR_IN_RESET))
      return 1;
    if (request[47:45] == RING_READ)
      return answer[47:45] == RING_DATA;
    return answer[47:45] == RING_DONE && answer[31:0] == '0;
  endfunction

  function automatic void reply(input bit [47:0] packet);
    reply_t entry;
    entry.packet = packet;
    entry.at = ring_cycle;
    ring_replies.push_back(entry);
  endfunction

  // OUTPUT CHECK
  // The slot seen now on ring_out is the input slot of the previous edge.
  function automatic void check_slot(input bit out_valid, input bit [47:0] out_packet);
    bit node_in_reset;
    bit node_waking;
    bit node_settling;
    bit clk_reset_sure;
    bit clk_reset_maybe;
    bit exact;
    bit strict;
    node_in_reset = ring_low_edges >= 3;
    node_waking = ring_low_edges > 0 || ring_since_rise <= WAKE_AFTER;
    node_settling = node_waking || ring_since_rise <= WAKE_AFTER + BUSY_AFTER;
    clk_reset_sure = clk_low_edges >= 5;
    clk_reset_maybe = clk_low_edges > 0 || clk_since_rise <= 6;
    exact = period_ns > 1.1 && period_ns < 1.122;
    strict = exact && idle_known && !pending && !clk_reset_maybe && !node_waking && maybe.size() == 0;

    if (!out_valid && out_packet != '0)
      bench::fail($sformatf("empty slot leaves with data %012h", out_packet));

    if (node_in_reset) begin
      if (out_valid)
        bench::fail($sformatf("ring_out_valid in ring reset, packet %012h", out_packet));
      pending = 0;
      idle_known = 0;
      maybe.delete();
      return;
    end

    if (sent_valid && is_request(sent_packet) && sent_packet[44:39] == 0) begin
      if (!out_valid) begin
        if (node_waking) begin
          maybe.push_back(sent_packet);
        end else if (pending) begin
          bench::fail($sformatf("request %012h taken while access %012h is open", sent_packet, pending_packet));
        end else if (clk_reset_sure) begin
          bench::fail($sformatf("request %012h taken while clk is in reset", sent_packet));
        end else begin
          if (strict && ring_cycle < idle_at)
            bench::fail($sformatf("request %012h taken %0d cycles after the last one", sent_packet,
                                  ring_cycle - idle_at + NEXT_AFTER));
          idle_known = 0;
          pending = 1;
          pending_packet = sent_packet;
          pending_at = ring_cycle;
          pending_reset = clk_reset_maybe;
          maybe.delete();
        end
      end else if (out_packet == error_for(sent_packet, ERROR_BUSY)) begin
        if (!(pending || ring_cycle <= busy_until || maybe.size() > 0 || node_settling))
          bench::fail($sformatf("busy answer to %012h with the node idle", sent_packet));
        if (clk_reset_sure)
          bench::fail($sformatf("busy answer to %012h while clk is in reset, where code 1 wins", sent_packet));
        reply(out_packet);
      end else if (out_packet == error_for(sent_packet, ERROR_IN_RESET)) begin
        if (!(clk_reset_maybe || node_waking))
          bench::fail($sformatf("in-reset answer to %012h with clk out of reset", sent_packet));
        reply(out_packet);
      end else begin
        bench::fail($sformatf("request %012h answered in its slot with %012h", sent_packet, out_packet));
      end
    end else if (sent_valid) begin
      if (!(out_valid && out_packet == passed_on(sent_packet)) && !(node_waking && !out_valid))
        bench::fail($sformatf("packet %012h passed on as %b/%012h", sent_packet, out_valid, out_packet));
    end else if (out_valid) begin
      if (pending && answers(out_packet, pending_packet, pending_reset || clk_reset_maybe)) begin
        if (exact && !pending_reset && !clk_reset_maybe && ring_cycle - pending_at < ANSWER_AFTER)
          bench::fail($sformatf("answer %012h %0d cycles after its request", out_packet, ring_cycle - pending_at));
        idle_known = ring_cycle - pending_at == ANSWER_AFTER && !pending_reset && !clk_reset_maybe;
        idle_at = pending_at + NEXT_AFTER;
        pending = 0;
        busy_until = ring_cycle + BUSY_AFTER;
        reply(out_packet);
      end else begin
        bit found;
        found = 0;
        foreach (maybe[i])
          if (!found && answers(out_packet, maybe[i], 1'b1)) begin
            found = 1;
            idle_known = 0;
            maybe.delete();
            busy_until = ring_cycle + BUSY_AFTER;
            reply(out_packet);
          end
        if (!found)
          bench::fail($sformatf("unexpected packet %012h in an empty slot", out_packet));
      end
    end else if (exact && pending && !pending_reset && !clk_reset_maybe && ring_cycle - pending_at >= ANSWER_BY) begin
      bench::fail($sformatf("answer to %012h missed the empty slot %0d cycles after the request", pending_packet,
                            ring_cycle - pending_at));
    end

    if (pending && clk_reset_maybe)
      pending_reset = 1;
    if (pending && ring_cycle - pending_at > (pending_reset ? 30 : 12))
      bench::fail($sformatf("access %012h not answered in %0d ring cycles", pending_packet, ring_cycle - pending_at));
  endfunction

  // The node's slots are judged only once its own reset has acted, which
  // takes three ring_clk edges, later than the bench's first check.
  always @(posedge ring_clk) begin
    if (ring_low_edges >= 3)
      ring_reset_acted = 1;
    if (checking && ring_reset_acted)
      check_slot(ring_out_valid, ring_out_data);
    sent_valid = ring_in_valid;
    sent_packet = ring_in_data;

    // RESET COUNTS
    if (!ring_rst_n) begin
      ring_low_edges++;
    end else begin
      if (ring_low_edges > 0)
        ring_since_rise = 0;
      ring_low_edges = 0;
    end
    if (ring_since_rise < 100)
      ring_since_rise++;
    if (!rst_n) begin
      clk_low_edges++;
    end else begin
      if (clk_low_edges > 0)
        clk_since_rise = 0;
      clk_low_edges = 0;
    end
    if (clk_since_rise < 100)
      clk_since_rise++;

    ring_cycle++;
    ->ring_tick;
  end

  // SENDING
  always @(negedge ring_clk) begin
    if (ring_tx.size() > 0) begin
      slot_t slot;
      slot = ring_tx.pop_front();
      ring_in_valid = slot.valid;
      ring_in_data = slot.valid ? slot.packet : 48'(bench::random_filler());
    end else if (ring_background_pct > 0 && bench::chance(ring_background_pct)) begin
      bit [47:0] packet;
      packet = 48'(bench::random_filler());
      if (is_request(packet) && packet[44:39] == 0)
        packet[44:39] = 6'(1 + bench::below(63));
      ring_in_valid = 1;
      ring_in_data = packet;
    end else begin
      ring_in_valid = 0;
      ring_in_data = 48'(bench::random_filler());
    end
  end

endmodule
