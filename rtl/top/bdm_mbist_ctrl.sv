module bdm_mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start_req,
  output logic            start_ack,
  output logic            start_refused,
  input  logic            run,
  input  logic            window_start,
  input  logic            dump_pending,
  input  logic [3:0]      lane_idle,
  input  logic            apb_busy,
  input  logic            core_ready,
  input  logic            stats_idle,
  output logic            locked,
  output logic            busy,
  output logic            done,
  output logic            pass,
  output logic [14:0]     fail_map,
  output logic            lane_bist_start,
  input  logic [3:0]      lane_bist_busy,
  input  logic [3:0]      lane_bist_done,
  input  logic [3:0][2:0] lane_bist_fail,
  input  logic [3:0]      lane_ready,
  output logic            top_bist_start,
  input  logic            plan_bist_busy,
  input  logic            plan_bist_done,
  input  logic            plan_bist_fail,
  input  logic [1:0]      stats_bist_busy,
  input  logic [1:0]      stats_bist_done,
  input  logic [1:0]      stats_bist_fail,
  output logic            clear_start,
  input  logic            stats_clearing
);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    LAUNCH,
    TEST,
    CLEAR,
    PUBLISH
  } state_t;

  state_t     state;
  logic       start_seen;
  logic [4:0] recent_starts;
  logic       allowed;
  logic       released;
  logic       restart;
  logic [3:0] settle;
  logic       settled;
  logic       engines_done;
  logic       sequence_clock_en;
  logic       result_clock_en;
  logic       sequence_clk;
  logic       result_clk;

  bdm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_seen)
  );

  // A window start reaches core_lane_idle six cycles after the scheduler's pulse register, and a dump
  // a few cycles after its request, so a start is also refused while a pulse of the last six cycles may
  // still be on its way to a lane and from a dump's request to its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_starts <= '0;
    end else begin
      recent_starts <= {recent_starts[3:0], window_start};
    end
  end

  assign allowed = (state == IDLE) && !run && (&lane_idle) && !(window_start || (|recent_starts)) && !dump_pending
                   && !apb_busy && core_ready && stats_idle;
  assign settled = (settle == 4'hF);
  assign engines_done = (&lane_bist_done) && !(|lane_bist_busy) && plan_bist_done && !plan_bist_busy && (&stats_bist_done) && !(|stats_bist_busy);

  // first cycle after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      restart <= 1'b0;
    end else begin
      released <= 1'b1;
      restart <= !released;
    end
  end

  // start handshake with the tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
    end else if (start_seen && !start_ack) begin
      start_ack <= 1'b1;
    end else if (!start_seen && start_ack) begin
      start_ack <= 1'b0;
    end
  end

  // The answer holds through a core reset, since the tap can still take it under its synchronized
  // acknowledge for two tck edges after the reset has cleared start_ack. It is set to a known value
  // only once the reset has ended, when the tap has long seen the acknowledge fall.
  always_ff @(posedge clk) begin
    if (restart) begin
      start_refused <= 1'b0;
    end else if (start_seen && !start_ack) begin
      start_refused <= !allowed;
    end
  end

  // the sequence holds still in idle once the settle count is full, and the pulses are low there
  assign sequence_clock_en = (state != IDLE) || !settled || (start_seen && !start_ack) || !rst_n;
  assign result_clock_en = ((state == OPEN) && settled) || ((state == TEST) && settled && engines_done) || restart;

  bdm_clock_gate u_sequence_gate (
    .clk     (clk),
    .enable  (sequence_clock_en),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  bdm_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_clock_en),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // Result, taken at the end of the test and cleared on opening. Like the start answer it holds
  // through a core reset, because the tap and the pclk side take it under their synchronized done,
  // and it is cleared in the first cycle after the reset.
  always_ff @(posedge result_clk) begin
    if (state == TEST) begin
      fail_map <= {stats_bist_fail, plan_bist_fail, lane_bist_fail[3], lane_bist_fail[2], lane_bist_fail[1], lane_bist_fail[0]};
      pass <= !(|{stats_bist_fail, plan_bist_fail, lane_bist_fail[3], lane_bist_fail[2], lane_bist_fail[1], lane_bist_fail[0]});
    end else begin
      pass <= 1'b0;
      fail_map <= '0;
    end
  end

  // test sequence; lane status is ignored until the settle count has run out
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      locked <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      lane_bist_start <= 1'b0;
      top_bist_start <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      lane_bist_start <= 1'b0;
      top_bist_start <= 1'b0;
      clear_start <= 1'b0;
      if (!settled) begin
        settle <= settle + 4'd1;
      end

      case (state)
        IDLE: begin
          if (start_seen && !start_ack && allowed) begin
            locked <= 1'b1;
            done <= 1'b0;
            settle <= '0;
            state <= OPEN;
          end
        end

        // done and busy are read through synchronizers, so one falls a settle count before
        // the other rises and no status read shows both
        OPEN: begin
          if (settled) begin
            busy <= 1'b1;
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          lane_bist_start <= 1'b1;
          top_bist_start <= 1'b1;
          settle <= '0;
          state <= TEST;
        end

        // the result is taken here, a whole clear ahead of done
        TEST: begin
          if (settled && engines_done) begin
            clear_start <= 1'b1;
            settle <= '0;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          if (settled && !stats_clearing && (&lane_ready)) begin
            locked <= 1'b0;
            busy <= 1'b0;
            settle <= '0;
            state <= PUBLISH;
          end
        end

        PUBLISH: begin
          if (settled) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a simulation may start from any state, so the result checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  sequence_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> sequence_clock_en);

  result_closed_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> !result_clock_en);

  // at rest the sequencer is in idle with a full settle count and no start waiting
  sequence_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && $past((state == IDLE) && (settle == 4'hF) && !(start_seen && !start_ack))
      |-> $stable({state, settle, locked, busy, done, lane_bist_start, top_bist_start, clear_start}));

  // and it reaches rest, because in idle the settle count rises to full unless a start is taken
  settle_rises_in_idle: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && $past((state == IDLE) && (settle != 4'hF) && !(start_seen && !start_ack && allowed))
      |-> settle == $past(settle) + 4'd1);

  result_held_between_marches: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past((state == OPEN) && (settle == 4'hF)) && !$past((state == TEST) && (settle == 4'hF) && engines_done)
      && !$past(restart) |-> $stable({pass, fail_map}));

  // pass and the fail map cross to tck and pclk qualified by done, so they must be steady for
  // two periods of the slowest reader (tck at 25 MHz, 12 cycles) before done rises
  result_settled: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $rose(done) |-> {pass, fail_map} == $past({pass, fail_map}, 1) && {pass, fail_map} == $past({pass, fail_map}, 2)
      && {pass, fail_map} == $past({pass, fail_map}, 3) && {pass, fail_map} == $past({pass, fail_map}, 4)
      && {pass, fail_map} == $past({pass, fail_map}, 5) && {pass, fail_map} == $past({pass, fail_map}, 6)
      && {pass, fail_map} == $past({pass, fail_map}, 7) && {pass, fail_map} == $past({pass, fail_map}, 8)
      && {pass, fail_map} == $past({pass, fail_map}, 9) && {pass, fail_map} == $past({pass, fail_map}, 10)
      && {pass, fail_map} == $past({pass, fail_map}, 11) && {pass, fail_map} == $past({pass, fail_map}, 12));

  // and they change only after done has been low for as long
  result_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    {pass, fail_map} != $past({pass, fail_map}) |-> !$past(done, 1) && !$past(done, 2) && !$past(done, 3)
      && !$past(done, 4) && !$past(done, 5) && !$past(done, 6) && !$past(done, 7) && !$past(done, 8)
      && !$past(done, 9) && !$past(done, 10) && !$past(done, 11) && !$past(done, 12));

endmodule
