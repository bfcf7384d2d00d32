module bdm_lane_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_win_start,
  input  logic [1:0]  core_win_slot,
  input  logic [11:0] core_win_symbols,
  input  logic [15:0] core_window,
  input  logic [15:0] core_threshold,
  input  logic [3:0]  core_kp_shift,
  input  logic [3:0]  core_ki_shift,
  input  logic        core_rec_ack,
  input  logic        core_dump_start,
  input  logic [1:0]  core_dump_slot,
  input  logic        core_dump_grant,
  input  logic        core_bist_start,

  output logic        core_rec_valid,
  output logic [1:0]  core_rec_slot,
  output logic [1:0]  core_rec_status,
  output logic [15:0] core_rec_points,
  output logic [31:0] core_rec_evm,
  output logic [15:0] core_rec_freq,
  output logic [15:0] core_rec_phase,
  output logic        core_dump_valid,
  output logic [63:0] core_dump_data,
  output logic [7:0]  core_dump_first_bin,
  output logic        core_dump_busy,
  output logic        core_lane_idle,
  output logic        core_lane_ready,
  output logic        core_bist_busy,
  output logic        core_bist_done,
  output logic [2:0]  core_bist_fail,

  output logic        win_start,
  output logic [1:0]  win_slot,
  output logic [11:0] win_symbols,
  output logic [15:0] cfg_window,
  output logic [15:0] cfg_threshold,
  output logic [3:0]  cfg_kp_shift,
  output logic [3:0]  cfg_ki_shift,
  input  logic        rec_valid,
  output logic        rec_ack,
  input  logic [1:0]  rec_slot,
  input  logic [1:0]  rec_status,
  input  logic [15:0] rec_points,
  input  logic [31:0] rec_evm,
  input  logic [15:0] rec_freq,
  input  logic [15:0] rec_phase,
  output logic        dump_start,
  output logic [1:0]  dump_slot,
  output logic        dump_grant,
  input  logic        dump_valid,
  input  logic [63:0] dump_data,
  input  logic [7:0]  dump_first_bin,
  input  logic        dump_busy,
  input  logic        lane_idle,
  input  logic        lane_ready,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [2:0]  bist_fail
);

  logic        window_start;
  logic [1:0]  window_slot;
  logic [11:0] window_symbols;

  // control toward the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= 1'b0;
      win_start <= 1'b0;
      rec_ack <= 1'b0;
      dump_start <= 1'b0;
      dump_grant <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      window_start <= core_win_start;
      win_start <= window_start;
      rec_ack <= core_rec_ack;
      dump_start <= core_dump_start;
      dump_grant <= core_dump_grant;
      bist_start <= core_bist_start;
    end
  end

  // the window takes two stages, like the samples
  always_ff @(posedge clk) begin
    window_slot <= core_win_slot;
    window_symbols <= core_win_symbols;
    win_slot <= window_slot;
    win_symbols <= window_symbols;
    cfg_window <= core_window;
    cfg_threshold <= core_threshold;
    cfg_kp_shift <= core_kp_shift;
    cfg_ki_shift <= core_ki_shift;
    dump_slot <= core_dump_slot;
  end

  // status and handshakes from the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rec_valid <= 1'b0;
      core_dump_valid <= 1'b0;
      core_dump_busy <= 1'b0;
      core_lane_idle <= 1'b0;
      core_lane_ready <= 1'b0;
      core_bist_busy <= 1'b0;
      core_bist_done <= 1'b0;
      core_bist_fail <= '0;
    end else begin
      core_rec_valid <= rec_valid;
      core_dump_valid <= dump_valid;
      core_dump_busy <= dump_busy;
      core_lane_idle <= lane_idle;
      core_lane_ready <= lane_ready;
      core_bist_busy <= bist_busy;
      core_bist_done <= bist_done;
      core_bist_fail <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    core_rec_slot <= rec_slot;
    core_rec_status <= rec_status;
    core_rec_points <= rec_points;
    core_rec_evm <= rec_evm;
    core_rec_freq <= rec_freq;
    core_rec_phase <= rec_phase;
    core_dump_data <= dump_data;
    core_dump_first_bin <= dump_first_bin;
  end

endmodule
