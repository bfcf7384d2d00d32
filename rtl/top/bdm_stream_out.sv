module bdm_stream_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             queue_valid,
  input  logic [101:0]     queue_record,
  output logic             queue_pop,
  input  logic             dump_request,
  input  logic [1:0]       dump_request_lane,
  input  logic [1:0]       dump_request_slot,
  output logic             dump_active,
  output logic [3:0]       dump_start,
  output logic [1:0]       dump_slot,
  output logic [3:0]       dump_grant,
  input  logic [3:0]       dump_valid,
  input  logic [3:0][63:0] dump_data,
  input  logic [3:0][7:0]  dump_first_bin,
  input  logic [3:0]       dump_busy,
  output logic             feed_valid,
  output logic [63:0]      feed_data,
  output logic             feed_last,
  output logic [1:0]       feed_user,
  input  logic             feed_ready
);

  typedef enum logic [1:0] {
    IDLE,
    RECORD,
    DUMP
  } state_t;

  state_t      state;
  logic        advance;
  logic [1:0]  dump_lane;
  logic [4:0]  packets_granted;
  logic [4:0]  packets_sent;
  logic        grant_outstanding;
  logic [1:0]  fill_index;
  logic        buffer_full;
  logic [3:0][63:0] buffer_word;
  logic [7:0]  buffer_first_bin;
  logic [1:0]  word_index;
  logic        lane_valid;
  logic [63:0] lane_data;
  logic [7:0]  lane_first_bin;
  logic        lane_busy;
  logic        grant;
  logic        lane_clock_en;
  logic        lane_clk;
  logic [3:0]  buffer_clock_en;
  logic [3:0]  buffer_clk;

  assign advance = !feed_valid || feed_ready;
  assign queue_pop = (state == RECORD) && advance;

  assign lane_busy = dump_busy[dump_lane];

  // selected lane's dump words, one register before the buffer to keep the select off the enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= dump_valid[dump_lane] && dump_active;
    end
  end

  // loaded only with the valid that goes along with it
  assign lane_clock_en = (dump_valid[dump_lane] && dump_active) || !rst_n;

  bdm_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (lane_clock_en),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= dump_data[dump_lane];
    lane_first_bin <= dump_first_bin[dump_lane];
  end

  // one packet buffer, granted only when empty
  assign grant = dump_active && !buffer_full && !grant_outstanding && (packets_granted != 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_active <= 1'b0;
      dump_lane <= '0;
      dump_slot <= '0;
      dump_start <= '0;
      dump_grant <= '0;
      packets_granted <= '0;
      grant_outstanding <= 1'b0;
      fill_index <= '0;
      buffer_full <= 1'b0;
    end else begin
      dump_start <= '0;
      dump_grant <= '0;

      if (dump_request && !dump_active) begin
        dump_active <= 1'b1;
        dump_lane <= dump_request_lane;
        dump_slot <= dump_request_slot;
        dump_start[dump_request_lane] <= 1'b1;
        packets_granted <= '0;
      end else if (dump_active && (packets_sent == 5'd16) && !lane_busy) begin
        dump_active <= 1'b0;
      end

      if (grant) begin
        dump_grant[dump_lane] <= 1'b1;
        grant_outstanding <= 1'b1;
        packets_granted <= packets_granted + 5'd1;
      end

      if (lane_valid) begin
        fill_index <= fill_index + 2'd1;
        if (fill_index == 2'd3) begin
          buffer_full <= 1'b1;
          grant_outstanding <= 1'b0;
        end
      end

      if (state == DUMP && advance && word_index == 2'd3) begin
        buffer_full <= 1'b0;
      end
    end
  end

  // one gate per buffer word, the first bin goes with word 0; no reset term, because the first
  // bin reaches the stream port in every idle header and must hold through reset as before
  for (genvar w = 0; w < 4; w++) begin : g_buffer
    assign buffer_clock_en[w] = lane_valid && (fill_index == 2'(w));

    bdm_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (buffer_clock_en[w]),
      .scan_en (scan_en),
      .gclk    (buffer_clk[w])
    );

    always_ff @(posedge buffer_clk[w]) begin
      buffer_word[w] <= lane_data;
    end
  end

  always_ff @(posedge buffer_clk[0]) begin
    buffer_first_bin <= lane_first_bin;
  end

  // packet builder, records ahead of a waiting dump packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word_index <= '0;
      packets_sent <= '0;
      feed_valid <= 1'b0;
      feed_last <= 1'b0;
      feed_user <= '0;
    end else begin
      if (dump_request && !dump_active) begin
        packets_sent <= '0;
      end

      if (advance) begin
        feed_valid <= 1'b0;
        feed_last <= 1'b0;
        case (state)
          IDLE: begin
            word_index <= '0;
            if (queue_valid) begin
              feed_valid <= 1'b1;
              feed_user <= 2'd0;
              state <= RECORD;
            end else if (buffer_full) begin
              feed_valid <= 1'b1;
              feed_user <= 2'd1;
              state <= DUMP;
            end
          end

          RECORD: begin
            feed_valid <= 1'b1;
            feed_last <= 1'b1;
            state <= IDLE;
          end

          DUMP: begin
            feed_valid <= 1'b1;
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3) begin
              feed_last <= 1'b1;
              packets_sent <= packets_sent + 5'd1;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      case (state)
        IDLE: begin
          if (queue_valid) begin
            feed_data <= {8'hB0, queue_record[101:96], 2'b00, queue_record[95:80], 16'd0, queue_record[79:64]};
          end else begin
            feed_data <= {8'hD0, dump_lane, dump_slot, 12'd0, buffer_first_bin, 32'd0};
          end
        end

        RECORD: begin
          feed_data <= queue_record[63:0];
        end

        default: begin
          feed_data <= buffer_word[word_index];
        end
      endcase
    end
  end

  // a simulation may start from any state, so the gate checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  lane_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> lane_clock_en);

  lane_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(dump_valid[dump_lane] && dump_active) |-> $stable({lane_data, lane_first_bin}));

  // the buffer words hold through reset as well
  for (genvar w = 0; w < 4; w++) begin : g_buffer_check
    buffer_held: assert property (@(posedge clk) disable iff (!checking)
      !$past(lane_valid && (fill_index == 2'(w))) |-> $stable(buffer_word[w]));
  end

  first_bin_held: assert property (@(posedge clk) disable iff (!checking)
    !$past(lane_valid && (fill_index == 2'd0)) |-> $stable(buffer_first_bin));

endmodule
