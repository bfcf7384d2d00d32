`timescale 1ns/1ps

module bdm_tb_checker
  import bdm_tb_pkg::*;
();

  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] plan [256];
  logic [127:0] records [4 * MAX_RECORDS];
  logic [63:0] stats [512];
  logic [15:0] histogram [4096];
  int errors = 0;
  string name = "";

  // the model leaves frame numbers at 0, so the bench checks them against FRAME instead
  bit check_frame = 1'b0;

  task automatic load(input string case_name);
    name = case_name;
    for (int k = 0; k < CONFIG_WORDS; k++) config_words[k] = '0;
    for (int k = 0; k < 256; k++) plan[k] = '0;
    for (int k = 0; k < 4 * MAX_RECORDS; k++) records[k] = '0;
    $readmemh({"tests/cases/", case_name, ".config.hex"}, config_words);
    $readmemh({"tests/cases/", case_name, ".plan.hex"}, plan);
    $readmemh({"tests/cases/", case_name, ".records.hex"}, records);
    $readmemh({"tests/cases/", case_name, ".stats.hex"}, stats);
    $readmemh({"tests/cases/", case_name, ".histogram.hex"}, histogram);
    if (config_words[CFG_CYCLES] == 0 || config_words[CFG_CYCLES] > MAX_CYCLES) begin
      $display("ERROR check: case %s has no usable configuration", case_name);
      errors++;
    end
  endtask

  function automatic int value(input int index);
    return int'(config_words[index]);
  endfunction

  function automatic int record_count(input int lane);
    return int'(config_words[CFG_RECORDS + lane]);
  endfunction

  function automatic int total_records();
    return record_count(0) + record_count(1) + record_count(2) + record_count(3);
  endfunction

  function automatic logic [127:0] record(input int lane, input int index);
    int base = 0;
    for (int k = 0; k < lane; k++) base += record_count(k);
    return records[base + index];
  endfunction

  // payload symbols that the plan sends, and the points that records carry
  function automatic int sent_symbols();
    return value(CFG_SENT);
  endfunction

  function automatic int expected_points();
    int total = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < record_count(lane); k++) total += int'(record(lane, k)[79:64]);
    return total;
  endfunction

  // (lane, slot) pairs that the plan touches, as a 16-bit mask indexed 4 * lane + slot
  function automatic logic [15:0] used_slots();
    logic [15:0] used = '0;
    for (int k = 0; k < value(CFG_PLAN_WORDS); k++) begin
      if (plan[k][27:16] != 0) used[4 * plan[k][31:30] + plan[k][29:28]] = 1'b1;
    end
    return used;
  endfunction

  function automatic void compare_record(input int lane, input int index, input logic [127:0] got);
    logic [127:0] expected = record(lane, index);
    logic [127:0] mask = '1;
    if (!check_frame) mask[111:96] = '0;
    if ((got & mask) !== (expected & mask)) begin
      $display("ERROR check: %s lane %0d record %0d is %h, model gives %h", name, lane, index, got,
               expected);
      errors++;
    end
  endfunction

  function automatic void compare_stats(input int bank, input int index, input logic [63:0] got);
    if (got !== stats[256 * bank + index]) begin
      $display("ERROR check: %s statistics bank %0d word %0d is %h, model gives %h", name, bank,
               index, got, stats[256 * bank + index]);
      errors++;
    end
  endfunction

  function automatic int compare_bins(input int lane, input int slot, input logic [15:0] got [256],
                                      input bit cleared);
    int wrong = 0;
    for (int b = 0; b < 256; b++) begin
      logic [15:0] expected = cleared ? 16'd0 : histogram[256 * (4 * lane + slot) + b];
      if (got[b] !== expected) begin
        if (wrong < 4) begin
          $display("ERROR check: %s lane %0d slot %0d bin %0d is %0d, model gives %0d", name, lane,
                   slot, b, got[b], expected);
        end
        wrong++;
      end
    end
    errors += wrong;
    return wrong;
  endfunction

endmodule
