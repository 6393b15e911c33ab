// Watcher of one lane's bank write arbiter and load port, for either revision.
module lane_write_probe (
  input  logic       clk,
  input  logic       lane_clk,           // the lane's clock pin
  input  logic       lane_clock_on,      // the lane's clock gate passes the next edge
  input  logic       rst_n,
  input  logic       arrive,
  input  logic       ld_ready,
  input  logic       load_request,
  input  logic [3:0] load_banks,
  input  logic       load_grant,
  input  logic [3:0] writeback_request,
  input  logic [3:0] writeback_grant,
  input  logic       skid_second,        // second skid entry holds a line
  input  logic [3:0] bypass              // a bank's read takes the write data
);

  timeunit 1ns;
  timeprecision 1ps;

  bit      second_revision;    // +revision=eco, else the base rules
  longint  cycle;
  longint  lane_edges;
  longint  edges_seen;
  bit      clock_on_before;
  longint  arrivals[$];        // cycle of each line still to be written
  longint  lines;
  longint  total;
  int      worst;
  int      falls;
  int      withheld;
  int      skid_second_cycles;
  int      bypass_reads;
  int      lost;               // consecutive cycles a writeback lost its bank
  int      errors;
  string   first_error;
  bit      ready_before;
  bit      reset_before;

  initial begin
    string revision;
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    second_revision = revision == "eco";
    cycle = 0;
    lane_edges = 0;
    edges_seen = 0;
    clock_on_before = 0;
    lines = 0;
    total = 0;
    worst = 0;
    falls = 0;
    withheld = 0;
    skid_second_cycles = 0;
    bypass_reads = 0;
    lost = 0;
    errors = 0;
    first_error = "";
    ready_before = 0;
    reset_before = 1;
  end

  // The first few errors of each lane are printed as they happen.
  function automatic void fail(input string what);
    if (errors == 0)
      first_error = $sformatf("%m cycle %0d: %s", cycle, what);
    if (errors < 4)
      $display("ERROR watch %m cycle %0d: %s", cycle, what);
    errors++;
  endfunction

  always @(posedge lane_clk)
    lane_edges++;

  // Every signal is sampled at the falling edge, where it holds the value
  // that the next rising edge acts on. The lane's clock is gated, so the
  // rules count only the cycles whose rising edge reaches the lane. A grant
  // held while the clock is stopped is one bank write, not one a cycle.
  always @(negedge clk) begin
    bit       conflict;
    bit [3:0] writeback_expected;
    bit       edge_passed;
    cycle++;

    // LANE CLOCK
    // The lane's clock pin must have passed the last edge exactly when its
    // gate's enable said so.
    edge_passed = lane_edges != edges_seen;
    edges_seen = lane_edges;
    if (cycle > 1 && edge_passed && !clock_on_before)
      fail("lane clock edge with its gate's enable low");
    if (cycle > 1 && !edge_passed && clock_on_before)
      fail("no lane clock edge with its gate's enable high");
    clock_on_before = lane_clock_on;

    if (!lane_clock_on) begin
      // the edge is stopped and no lane register changes
    end else if (!rst_n) begin
      arrivals.delete();
      lost = 0;
    end else begin
      conflict = load_request && (writeback_request & load_banks) != 4'd0;
      writeback_expected = writeback_request & ~({4{load_grant}} & load_banks);

      // GRANT RULES
      if (writeback_grant !== writeback_expected)
        fail($sformatf("writeback grant %b for request %b, load grant %b on banks %b", writeback_grant, writeback_request,
                       load_grant, load_banks));
      if (load_grant && !load_request)
        fail("load grant without a load line");
      if (!second_revision && load_grant !== load_request)
        fail("base revision: load line not granted");
      // The writeback's turn follows two lost cycles, and on it the line
      // waits whether or not it shares a bank with the writeback.
      if (second_revision && load_request && lost >= 2 && load_grant) begin
        if (conflict)
          fail("writeback lost a third cycle in a row");
        else
          fail("load line granted on the writeback's turn");
      end
      if (second_revision && load_request && lost < 2 && !load_grant) begin
        if (conflict)
          fail($sformatf("load line withheld after %0d lost writeback cycles", lost));
        else
          fail($sformatf("load line withheld without a conflict after %0d lost writeback cycles", lost));
      end
      if (load_request && !load_grant)
        withheld++;
      lost = conflict && load_grant ? lost + 1 : 0;

      // SKID AND BYPASS
      if (skid_second)
        skid_second_cycles++;
      if (bypass != 4'd0)
        bypass_reads++;

      // READY
      if (ready_before && !reset_before && !ld_ready) begin
        falls++;
        if (!second_revision)
          fail("base revision: ld_ready fell");
      end

      // LATENCY
      // A line is written at the edge after its grant, and it arrived at the
      // edge after its valid.
      if (load_grant) begin
        if (arrivals.size() == 0) begin
          fail("bank write of a line that never arrived");
        end else begin
          int latency;
          latency = int'(cycle - arrivals.pop_front());
          lines++;
          total += latency;
          if (latency > worst)
            worst = latency;
        end
      end
      if (arrive)
        arrivals.push_back(cycle);
      if (arrivals.size() > 3)
        fail($sformatf("%0d lines in the port register and skid", arrivals.size()));
    end
    ready_before = ld_ready;
    reset_before = !rst_n;
  end

endmodule
