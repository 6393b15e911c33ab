// The top-level testbench with a watcher on each lane's gated clock.
module lane_clock_probe_tb;
  import mxu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic [NUM_LANES-1:0][UP_BITS-1:0] copy_up;

  mxu_tb bench ();

  // LANE COPIES
  // Each copy takes its lane's reset and down bundle on the free-running
  // clock. A gate that only saves power leaves the lane cycle for cycle
  // equal to its copy.
  // verilator lint_off PINCONNECTEMPTY
  mxu_lane u_copy0 (
    .clk      (bench.clk),
    .rst_n    (bench.dut.u_lane0.rst_n),
    .lane_id  (2'd0),
    .scan_en  (1'b0),
    .scan_in  (4'd0),
    .scan_out (),
    .dn_in    (bench.dut.u_lane0.dn_in),
    .up_out   (copy_up[0]),
    .fwd_in   ({DOWN_BITS{1'b0}}),
    .fwd_out  (),
    .bwd_in   ({UP_BITS{1'b0}}),
    .bwd_out  ()
  );

  mxu_lane u_copy1 (
    .clk      (bench.clk),
    .rst_n    (bench.dut.u_lane1.rst_n),
    .lane_id  (2'd1),
    .scan_en  (1'b0),
    .scan_in  (4'd0),
    .scan_out (),
    .dn_in    (bench.dut.u_lane1.dn_in),
    .up_out   (copy_up[1]),
    .fwd_in   ({DOWN_BITS{1'b0}}),
    .fwd_out  (),
    .bwd_in   ({UP_BITS{1'b0}}),
    .bwd_out  ()
  );

  mxu_lane u_copy2 (
    .clk      (bench.clk),
    .rst_n    (bench.dut.u_lane2.rst_n),
    .lane_id  (2'd2),
    .scan_en  (1'b0),
    .scan_in  (4'd0),
    .scan_out (),
    .dn_in    (bench.dut.u_lane2.dn_in),
    .up_out   (copy_up[2]),
    .fwd_in   ({DOWN_BITS{1'b0}}),
    .fwd_out  (),
    .bwd_in   ({UP_BITS{1'b0}}),
    .bwd_out  ()
  );

  mxu_lane u_copy3 (
    .clk      (bench.clk),
    .rst_n    (bench.dut.u_lane3.rst_n),
    .lane_id  (2'd3),
    .scan_en  (1'b0),
    .scan_in  (4'd0),
    .scan_out (),
    .dn_in    (bench.dut.u_lane3.dn_in),
    .up_out   (copy_up[3]),
    .fwd_in   ({DOWN_BITS{1'b0}}),
    .fwd_out  (),
    .bwd_in   ({UP_BITS{1'b0}}),
    .bwd_out  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // WATCHERS
  lane_clock_probe u_probe0 (
    .clk        (bench.clk),
    .lane_clk   (bench.dut.u_lane0.clk),
    .rst_n      (bench.dut.u_lane0.rst_n),
    .down       (bench.dut.u_lane0.dn_in),
    .up         (bench.dut.u_lane0.up_out),
    .skid       (bench.dut.u_lane0.u_ldport.skid_valid),
    .state      (bench.dut.u_lane0.u_state_view.state),
    .copy_up    (copy_up[0]),
    .copy_state (u_copy0.u_state_view.state)
  );

  lane_clock_probe u_probe1 (
    .clk        (bench.clk),
    .lane_clk   (bench.dut.u_lane1.clk),
    .rst_n      (bench.dut.u_lane1.rst_n),
    .down       (bench.dut.u_lane1.dn_in),
    .up         (bench.dut.u_lane1.up_out),
    .skid       (bench.dut.u_lane1.u_ldport.skid_valid),
    .state      (bench.dut.u_lane1.u_state_view.state),
    .copy_up    (copy_up[1]),
    .copy_state (u_copy1.u_state_view.state)
  );

  lane_clock_probe u_probe2 (
    .clk        (bench.clk),
    .lane_clk   (bench.dut.u_lane2.clk),
    .rst_n      (bench.dut.u_lane2.rst_n),
    .down       (bench.dut.u_lane2.dn_in),
    .up         (bench.dut.u_lane2.up_out),
    .skid       (bench.dut.u_lane2.u_ldport.skid_valid),
    .state      (bench.dut.u_lane2.u_state_view.state),
    .copy_up    (copy_up[2]),
    .copy_state (u_copy2.u_state_view.state)
  );

  lane_clock_probe u_probe3 (
    .clk        (bench.clk),
    .lane_clk   (bench.dut.u_lane3.clk),
    .rst_n      (bench.dut.u_lane3.rst_n),
    .down       (bench.dut.u_lane3.dn_in),
    .up         (bench.dut.u_lane3.up_out),
    .skid       (bench.dut.u_lane3.u_ldport.skid_valid),
    .state      (bench.dut.u_lane3.u_state_view.state),
    .copy_up    (copy_up[3]),
    .copy_state (u_copy3.u_state_view.state)
  );

  // SUMMARY
  // The bench ends every run with $finish, after its own verdict line.
  final begin
    longint stopped;
    longint counted;
    int     longest;
    int     errors;
    int     minimum_stopped;
    string  first_error;
    stopped = u_probe0.stopped + u_probe1.stopped + u_probe2.stopped + u_probe3.stopped;
    counted = u_probe0.counted + u_probe1.counted + u_probe2.counted + u_probe3.counted;
    longest = u_probe0.longest;
    longest = u_probe1.longest < longest ? u_probe1.longest : longest;
    longest = u_probe2.longest < longest ? u_probe2.longest : longest;
    longest = u_probe3.longest < longest ? u_probe3.longest : longest;
    errors = u_probe0.errors + u_probe1.errors + u_probe2.errors + u_probe3.errors;
    first_error = u_probe0.errors > 0 ? u_probe0.first_error : u_probe1.errors > 0 ? u_probe1.first_error
                : u_probe2.errors > 0 ? u_probe2.first_error : u_probe3.first_error;
    $display("FIGURE lane_clock_stopped_pct %0.1f", counted > 0 ? 100.0 * real'(stopped) / real'(counted) : 0.0);
    $display("FIGURE lane_clock_longest_stop %0d", longest);

    // A run named with +stopped_min=N must stop every lane's clock for at
    // least N edges in a row.
    if (!$value$plusargs("stopped_min=%d", minimum_stopped))
      minimum_stopped = 0;
    if (longest < minimum_stopped) begin
      $display("ERROR clock watch: the longest stop of a lane clock is %0d edges, at least %0d expected", longest,
               minimum_stopped);
      if (errors == 0)
        first_error = $sformatf("longest stop of a lane clock %0d edges, at least %0d expected", longest, minimum_stopped);
      errors++;
    end
    if (errors > 0)
      $display("PROBE FAIL %s (%0d errors)", first_error, errors);
    else
      $display("PROBE PASS");
  end

endmodule
