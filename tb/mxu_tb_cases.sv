// Runs a micro-op stream written by the Python model.
module mxu_tb_cases;
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_UOPS  = 256;
  localparam int MAX_LINES = 1024;
  localparam int MAX_BEATS = 512;

  bit [31:0]  sizes [4];           // micro-ops, lines, beats, completions
  bit [95:0]  uops [MAX_UOPS];
  bit [511:0] lines [MAX_LINES];
  bit [511:0] beats [MAX_BEATS];
  bit [63:0]  masks [MAX_BEATS];
  bit [15:0]  words [MAX_UOPS];

  // The case's tags count from 0. Loads that match its tail take the
  // bench's tail, and mismatched ones keep their distance from it.
  task automatic run_case(input string name);
    string    path;
    bit [5:0] case_tail;
    int       next_line;
    int       errors_before;
    path = {"tests/cases/", name};
    sizes = '{default: 0};
    $readmemh({path, ".sizes.hex"}, sizes);
    if (sizes[0] == 0 || sizes[0] > MAX_UOPS || sizes[1] > MAX_LINES || sizes[2] > MAX_BEATS) begin
      bench::fail($sformatf("case %s missing or too large", name));
      return;
    end
    $readmemh({path, ".uops.hex"}, uops);
    if (sizes[1] > 0)
      $readmemh({path, ".lines.hex"}, lines);
    if (sizes[2] > 0) begin
      $readmemh({path, ".beats.hex"}, beats);
      $readmemh({path, ".beatmask.hex"}, masks);
    end
    $readmemh({path, ".cmpl.hex"}, words);

    bench::wait_idle();
    errors_before = error_count;
    model_cmpl.delete();
    model_beats.delete();
    log_models = 1;
    case_tail = 0;
    next_line = 0;
    for (int i = 0; i < int'(sizes[0]); i++) begin
      bit [95:0]       uop;
      bit [8:0][511:0] load_lines;
      uop = uops[i];
      load_lines = '0;
      if (uop[2:0] == OP_VLOAD && uop[21:16] == case_tail) begin
        for (int k = 0; k < load_tags(uop[27:22]); k++)
          load_lines[k] = lines[next_line + k];
        next_line += load_tags(uop[27:22]);
        case_tail = 6'(case_tail + load_tags(uop[27:22]));
        bench::push(uop, 0, load_lines);
      end else if (uop[2:0] == OP_VLOAD) begin
        uop[21:16] = 6'(bench::tail_after_queued() + (uop[21:16] - case_tail));
        bench::push(uop, 1, load_lines);
      end else begin
        bench::push(uop, 0, load_lines);
      end
    end
    bench::wait_idle();
    log_models = 0;

    // MODEL AGAINST MODEL
    // Bytes that the Python model knows must be known to the bench's model
    // with the same value. Bytes that only the bench's model knows come
    // from registers written before the case began.
    if (model_cmpl.size() != int'(sizes[3]) || model_beats.size() != int'(sizes[2]))
      bench::fail($sformatf("case %s: bench model gave %0d completions and %0d beats, the Python model %0d and %0d", name,
                     model_cmpl.size(), model_beats.size(), sizes[3], sizes[2]));
    foreach (model_cmpl[i])
      if (i < MAX_UOPS && model_cmpl[i] !== words[i])
        bench::fail($sformatf("case %s: completion %0d is %04h in the bench model, %04h in the Python model", name, i,
                       model_cmpl[i], words[i]));
    foreach (model_beats[i])
      if (i < MAX_BEATS)
        for (int b = 0; b < 64; b++)
          if (masks[i][b] && (!model_beats[i].mask[b] || model_beats[i].data[8*b +: 8] != beats[i][8*b +: 8])) begin
            bench::fail($sformatf("case %s: beat %0d byte %0d differs between the models", name, i, b));
            break;
          end
    if (error_count == errors_before)
      $display("case %s: %0d micro-ops, %0d beats, models agree", name, sizes[0], sizes[2]);
  endtask

endmodule
