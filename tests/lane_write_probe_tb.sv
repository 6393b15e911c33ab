// The top-level testbench with a write watcher on each lane.
module lane_write_probe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  mxu_tb bench ();

  // WATCHERS
  lane_write_probe u_probe0 (
    .clk               (bench.clk),
    .lane_clk          (bench.dut.u_lane0.clk),
    .lane_clock_on     (bench.dut.g_lane_clock[0].u_lane_gate.u_cell.ENA
                        | bench.dut.g_lane_clock[0].u_lane_gate.u_cell.SE),
    .rst_n             (bench.dut.u_lane0.rst_n),
    .arrive            (bench.dut.u_lane0.u_ldport.in_valid),
    .ld_ready          (bench.dut.u_lane0.u_ldport.ld_ready),
    .load_request      (bench.dut.u_lane0.u_wrarb.load_request),
    .load_banks        (bench.dut.u_lane0.u_wrarb.load_banks),
    .load_grant        (bench.dut.u_lane0.u_wrarb.load_grant),
    .writeback_request (bench.dut.u_lane0.u_wrarb.writeback_request),
    .writeback_grant   (bench.dut.u_lane0.u_wrarb.writeback_grant),
    .skid_second       (bench.dut.u_lane0.u_ldport.skid_valid[1]),
    .bypass            ({bench.dut.u_lane0.g_bank[3].u_bank.bypass_valid, bench.dut.u_lane0.g_bank[2].u_bank.bypass_valid,
                         bench.dut.u_lane0.g_bank[1].u_bank.bypass_valid, bench.dut.u_lane0.g_bank[0].u_bank.bypass_valid})
  );

  lane_write_probe u_probe1 (
    .clk               (bench.clk),
    .lane_clk          (bench.dut.u_lane1.clk),
    .lane_clock_on     (bench.dut.g_lane_clock[1].u_lane_gate.u_cell.ENA
                        | bench.dut.g_lane_clock[1].u_lane_gate.u_cell.SE),
    .rst_n             (bench.dut.u_lane1.rst_n),
    .arrive            (bench.dut.u_lane1.u_ldport.in_valid),
    .ld_ready          (bench.dut.u_lane1.u_ldport.ld_ready),
    .load_request      (bench.dut.u_lane1.u_wrarb.load_request),
    .load_banks        (bench.dut.u_lane1.u_wrarb.load_banks),
    .load_grant        (bench.dut.u_lane1.u_wrarb.load_grant),
    .writeback_request (bench.dut.u_lane1.u_wrarb.writeback_request),
    .writeback_grant   (bench.dut.u_lane1.u_wrarb.writeback_grant),
    .skid_second       (bench.dut.u_lane1.u_ldport.skid_valid[1]),
    .bypass            ({bench.dut.u_lane1.g_bank[3].u_bank.bypass_valid, bench.dut.u_lane1.g_bank[2].u_bank.bypass_valid,
                         bench.dut.u_lane1.g_bank[1].u_bank.bypass_valid, bench.dut.u_lane1.g_bank[0].u_bank.bypass_valid})
  );

  lane_write_probe u_probe2 (
    .clk               (bench.clk),
    .lane_clk          (bench.dut.u_lane2.clk),
    .lane_clock_on     (bench.dut.g_lane_clock[2].u_lane_gate.u_cell.ENA
                        | bench.dut.g_lane_clock[2].u_lane_gate.u_cell.SE),
    .rst_n             (bench.dut.u_lane2.rst_n),
    .arrive            (bench.dut.u_lane2.u_ldport.in_valid),
    .ld_ready          (bench.dut.u_lane2.u_ldport.ld_ready),
    .load_request      (bench.dut.u_lane2.u_wrarb.load_request),
    .load_banks        (bench.dut.u_lane2.u_wrarb.load_banks),
    .load_grant        (bench.dut.u_lane2.u_wrarb.load_grant),
    .writeback_request (bench.dut.u_lane2.u_wrarb.writeback_request),
    .writeback_grant   (bench.dut.u_lane2.u_wrarb.writeback_grant),
    .skid_second       (bench.dut.u_lane2.u_ldport.skid_valid[1]),
    .bypass            ({bench.dut.u_lane2.g_bank[3].u_bank.bypass_valid, bench.dut.u_lane2.g_bank[2].u_bank.bypass_valid,
                         bench.dut.u_lane2.g_bank[1].u_bank.bypass_valid, bench.dut.u_lane2.g_bank[0].u_bank.bypass_valid})
  );

  lane_write_probe u_probe3 (
    .clk               (bench.clk),
    .lane_clk          (bench.dut.u_lane3.clk),
    .lane_clock_on     (bench.dut.g_lane_clock[3].u_lane_gate.u_cell.ENA
                        | bench.dut.g_lane_clock[3].u_lane_gate.u_cell.SE),
    .rst_n             (bench.dut.u_lane3.rst_n),
    .arrive            (bench.dut.u_lane3.u_ldport.in_valid),
    .ld_ready          (bench.dut.u_lane3.u_ldport.ld_ready),
    .load_request      (bench.dut.u_lane3.u_wrarb.load_request),
    .load_banks        (bench.dut.u_lane3.u_wrarb.load_banks),
    .load_grant        (bench.dut.u_lane3.u_wrarb.load_grant),
    .writeback_request (bench.dut.u_lane3.u_wrarb.writeback_request),
    .writeback_grant   (bench.dut.u_lane3.u_wrarb.writeback_grant),
    .skid_second       (bench.dut.u_lane3.u_ldport.skid_valid[1]),
    .bypass            ({bench.dut.u_lane3.g_bank[3].u_bank.bypass_valid, bench.dut.u_lane3.g_bank[2].u_bank.bypass_valid,
                         bench.dut.u_lane3.g_bank[1].u_bank.bypass_valid, bench.dut.u_lane3.g_bank[0].u_bank.bypass_valid})
  );

  // SUMMARY
  // The bench ends every run with $finish, after its own verdict line.
  final begin
    longint lines;
    longint total;
    int     worst;
    int     falls;
    int     withheld;
    int     skid_second_cycles;
    int     bypass_reads;
    int     errors;
    int     minimum_falls;
    string  first_error;
    lines = u_probe0.lines + u_probe1.lines + u_probe2.lines + u_probe3.lines;
    total = u_probe0.total + u_probe1.total + u_probe2.total + u_probe3.total;
    worst = u_probe0.worst;
    worst = u_probe1.worst > worst ? u_probe1.worst : worst;
    worst = u_probe2.worst > worst ? u_probe2.worst : worst;
    worst = u_probe3.worst > worst ? u_probe3.worst : worst;
    falls = u_probe0.falls + u_probe1.falls + u_probe2.falls + u_probe3.falls;
    withheld = u_probe0.withheld + u_probe1.withheld + u_probe2.withheld + u_probe3.withheld;
    skid_second_cycles = u_probe0.skid_second_cycles + u_probe1.skid_second_cycles + u_probe2.skid_second_cycles
                       + u_probe3.skid_second_cycles;
    bypass_reads = u_probe0.bypass_reads + u_probe1.bypass_reads + u_probe2.bypass_reads + u_probe3.bypass_reads;
    errors = u_probe0.errors + u_probe1.errors + u_probe2.errors + u_probe3.errors;
    first_error = u_probe0.errors > 0 ? u_probe0.first_error : u_probe1.errors > 0 ? u_probe1.first_error
                : u_probe2.errors > 0 ? u_probe2.first_error : u_probe3.first_error;
    $display("FIGURE load_write_lines %0d", lines);
    $display("FIGURE load_write_mean_cycles %0.3f", lines > 0 ? real'(total) / real'(lines) : 0.0);
    $display("FIGURE load_write_worst_cycles %0d", worst);
    $display("FIGURE load_withheld_cycles %0d", withheld);
    $display("FIGURE lane_ready_falls %0d", falls);
    $display("FIGURE skid_second_cycles %0d", skid_second_cycles);
    $display("FIGURE bypass_reads %0d", bypass_reads);

    // A run named with +ready_falls=N must see ld_ready fall at least N
    // times over the four lanes.
    if (!$value$plusargs("ready_falls=%d", minimum_falls))
      minimum_falls = 0;
    if (errors == 0 && falls < minimum_falls) begin
      errors = 1;
      first_error = $sformatf("ld_ready fell %0d times, at least %0d expected", falls, minimum_falls);
    end
    if (errors > 0)
      $display("PROBE FAIL %s (%0d errors)", first_error, errors);
    else
      $display("PROBE PASS");
  end

endmodule
