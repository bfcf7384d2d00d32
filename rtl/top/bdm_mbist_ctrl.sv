module bdm_mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start_req,
  output logic            start_ack,
  output logic            start_refused,
  input  logic            run,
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

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    TEST,
    CLEAR
  } state_t;

  state_t     state;
  logic       start_seen;
  logic       allowed;
  logic [3:0] settle;
  logic       settled;
  logic       engines_done;

  bdm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_seen)
  );

  assign allowed = (state == IDLE) && !run && (&lane_idle) && !apb_busy && core_ready && stats_idle;
  assign settled = (settle == 4'hF);
  assign engines_done = (&lane_bist_done) && !(|lane_bist_busy) && plan_bist_done && !plan_bist_busy && (&stats_bist_done) && !(|stats_bist_busy);

  // start handshake with the tap, answer held while acknowledged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
      start_refused <= 1'b0;
    end else if (start_seen && !start_ack) begin
      start_ack <= 1'b1;
      start_refused <= !allowed;
    end else if (!start_seen && start_ack) begin
      start_ack <= 1'b0;
    end
  end

  // test sequence; lane status is ignored until the settle count has run out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      locked <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_map <= '0;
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
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail_map <= '0;
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          lane_bist_start <= 1'b1;
          top_bist_start <= 1'b1;
          settle <= '0;
          state <= TEST;
        end

        TEST: begin
          if (settled && engines_done) begin
            fail_map <= {stats_bist_fail, plan_bist_fail, lane_bist_fail[3], lane_bist_fail[2], lane_bist_fail[1], lane_bist_fail[0]};
            clear_start <= 1'b1;
            settle <= '0;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          if (settled && !stats_clearing && (&lane_ready)) begin
            locked <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
            pass <= (fail_map == 15'd0);
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
