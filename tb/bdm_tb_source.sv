`timescale 1ns/1ps

module bdm_tb_source
  import bdm_tb_pkg::*;
(
  input  logic        clk,
  output logic [3:0]  sample_valid,
  output logic [31:0] sample_i,
  output logic [31:0] sample_q,
  output logic        frame_sync
);

  logic [71:0] samples [MAX_CYCLES];
  int length = 0;

  // next cycle of the case to drive
  int position = 0;
  bit playing = 1'b0;

  initial begin
    sample_valid = '0;
    sample_i = '0;
    sample_q = '0;
    frame_sync = 1'b0;
  end

  task automatic load(input string name, input int cycles);
    for (int k = 0; k < MAX_CYCLES; k++) samples[k] = '0;
    $readmemh({"tests/cases/", name, ".samples.hex"}, samples);
    length = cycles;
  endtask

  // start playback at the next rising edge
  task automatic play();
    position = 0;
    playing = 1'b1;
  endtask

  task automatic stop();
    playing = 1'b0;
    frame_sync <= 1'b0;
    sample_valid <= '0;
  endtask

  task automatic wait_position(input int target);
    while (playing && position < target) @(posedge clk);
  endtask

  task automatic wait_done();
    while (playing) @(posedge clk);
  endtask

  // drive at once, for the cycle that follows a reset release
  task automatic pulse_now(input logic sync, input logic [3:0] valid);
    frame_sync = sync;
    sample_valid = valid;
    sample_i = 32'h0102_0304;
    sample_q = 32'h0506_0708;
    @(posedge clk);
    frame_sync <= 1'b0;
    sample_valid <= '0;
  endtask

  always @(posedge clk) begin
    if (playing) begin
      if (position < length) begin
        {frame_sync, sample_valid, sample_i, sample_q} <= samples[position][68:0];
        position <= position + 1;
      end else begin
        frame_sync <= 1'b0;
        sample_valid <= '0;
        playing <= 1'b0;
      end
    end
  end

endmodule
