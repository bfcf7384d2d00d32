`timescale 1ns/1ps

module bdm_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // tdo is launched by the rising edge that shifts a bit and sampled at the next rising edge
  int tdo_delay = 1;
  int errors = 0;

  logic [63:0] sampled;
  int sample_count = 0;

  // tdo may only move at a rising edge of tck, or when trst_n resets it
  realtime last_rise = -1.0;
  int tdo_moves = 0;

  always @(posedge tck) last_rise = $realtime;

  always @(tdo) begin
    if ($realtime > 0.0 && trst_n === 1'b1 && $realtime != last_rise) begin
      $display("ERROR tap: tdo moved at %0t, away from a rising edge of tck", $realtime);
      errors++;
    end
    tdo_moves++;
  end

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // drive on the falling edge so that tms and tdi are settled at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    sampled = {tdo, sampled[63:1]};
    sample_count++;
  endtask

  task automatic reset_by_tms();
    repeat (6) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 1'b0);
  endtask

  bit reset_seen = 1'b0;

  always @(negedge trst_n) reset_seen = 1'b1;

  // from run-test/idle through a shift and back, ended early by a tap reset
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    logic [1:0] moves [$];
    int first;
    reset_seen = 1'b0;
    data_out = '0;
    moves.push_back(2'b10);
    if (instruction) moves.push_back(2'b10);
    moves.push_back(2'b00);
    moves.push_back(2'b00);
    for (int k = 0; k < length; k++) moves.push_back({k == length - 1, data_in[k]});
    moves.push_back(2'b10);
    moves.push_back(2'b00);
    first = sample_count + moves.size() - length - 2;
    foreach (moves[k]) begin
      if (reset_seen) return;
      step(moves[k][1], moves[k][0]);
    end

    // bit k is on tdo from its shift edge to the next rising edge
    for (int k = 0; k < length; k++) begin
      int index;
      index = first + k + tdo_delay - sample_count + 64;
      data_out[k] = sampled[index];
    end
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, {60'd0, instruction}, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

endmodule
