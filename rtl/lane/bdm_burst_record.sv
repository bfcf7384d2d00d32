module bdm_burst_record (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              burst_start,
  input  logic [1:0]        burst_slot,
  input  logic              decided_valid,
  input  logic              decided_last,
  input  logic signed [9:0] error_i,
  input  logic signed [9:0] error_q,
  input  logic [15:0]       loop_freq,
  input  logic [15:0]       final_phase,
  input  logic              miss,
  input  logic [1:0]        miss_slot,
  input  logic              rec_ack,
  output logic              burst_done,
  output logic              holding,
  output logic              rec_valid,
  output logic [1:0]        rec_slot,
  output logic [1:0]        rec_status,
  output logic [15:0]       rec_points,
  output logic [31:0]       rec_evm,
  output logic [15:0]       rec_freq,
  output logic [15:0]       rec_phase
);

  logic [1:0]  slot;
  logic        square_valid;
  logic        square_last;
  logic [17:0] square_i;
  logic [17:0] square_q;
  logic        sum_valid;
  logic        sum_last;
  logic [18:0] square_sum;
  logic signed [19:0] power_i;
  logic signed [19:0] power_q;
  logic [31:0] evm_total;
  logic [11:0] point_total;

  logic        busy;
  logic        drop_now;
  logic        pending;
  logic        pending_miss;
  logic [1:0]  pending_slot;
  logic        dropped;
  logic        load;

  // error vector power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      square_valid <= decided_valid;
      square_last <= decided_valid && decided_last;
      sum_valid <= square_valid;
      sum_last <= square_last;
    end
  end

  assign power_i = error_i * error_i;
  assign power_q = error_q * error_q;

  always_ff @(posedge clk) begin
    square_i <= power_i[17:0];
    square_q <= power_q[17:0];
    square_sum <= {1'b0, square_i} + {1'b0, square_q};
  end

  // burst sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      evm_total <= '0;
      point_total <= '0;
      burst_done <= 1'b0;
    end else begin
      if (burst_start) begin
        slot <= burst_slot;
        evm_total <= '0;
        point_total <= '0;
      end else if (sum_valid) begin
        evm_total <= evm_total + {13'd0, square_sum};
        point_total <= point_total + 12'd1;
      end
      burst_done <= sum_last;
    end
  end

  // one record is held until acknowledged; a record that completes meanwhile is dropped
  assign busy = (rec_valid && !rec_ack) || pending;
  assign drop_now = (burst_done && busy) || (miss && (busy || burst_done));
  assign load = pending && !rec_valid;
  assign holding = pending || rec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_miss <= 1'b0;
      pending_slot <= '0;
      dropped <= 1'b0;
      rec_valid <= 1'b0;
      rec_slot <= '0;
      rec_status <= '0;
      rec_points <= '0;
      rec_evm <= '0;
      rec_freq <= '0;
      rec_phase <= '0;
    end else begin
      if (burst_done && !busy) begin
        pending <= 1'b1;
        pending_miss <= 1'b0;
        pending_slot <= slot;
      end else if (miss && !busy) begin
        pending <= 1'b1;
        pending_miss <= 1'b1;
        pending_slot <= miss_slot;
      end else if (load) begin
        pending <= 1'b0;
      end

      if (load) begin
        dropped <= drop_now;
      end else if (drop_now) begin
        dropped <= 1'b1;
      end

      if (load) begin
        rec_valid <= 1'b1;
        rec_slot <= pending_slot;
        rec_status <= dropped ? 2'd2 : {1'b0, pending_miss};
        rec_points <= pending_miss ? 16'd0 : {4'd0, point_total};
        rec_evm <= pending_miss ? 32'd0 : evm_total;
        rec_freq <= pending_miss ? 16'd0 : loop_freq;
        rec_phase <= pending_miss ? 16'd0 : final_phase;
      end else if (rec_ack) begin
        rec_valid <= 1'b0;
      end
    end
  end

endmodule
