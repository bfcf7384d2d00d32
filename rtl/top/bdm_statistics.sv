module bdm_statistics (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear_start,
  output logic              clearing,
  input  logic              locked,
  output logic              idle,
  input  logic [15:0]       frame_number,
  input  logic [3:0]        rec_valid,
  input  logic [3:0][1:0]   rec_slot,
  input  logic [3:0][1:0]   rec_status,
  input  logic [3:0][15:0]  rec_points,
  input  logic [3:0][31:0]  rec_evm,
  input  logic [3:0][15:0]  rec_freq,
  input  logic [3:0][15:0]  rec_phase,
  output logic [3:0]        rec_ack,
  output logic              queue_valid,
  output logic [101:0]      queue_record,
  input  logic              queue_pop,
  output logic [15:0]       lost_records,
  input  logic              access_req,
  input  logic              access_write,
  input  logic [11:2]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,
  input  logic              bist_start,
  output logic [1:0]        bist_busy,
  output logic [1:0]        bist_done,
  output logic [1:0]        bist_fail
);

  logic [3:0]         candidate;
  logic [3:0][2:0]    holdoff;
  logic [3:0]         credits;
  logic [1:0]         accept;
  logic [1:0]         bank_idle;
  logic [1:0]         bank_clearing;
  logic [1:0]         start;
  logic [1:0][1:0]    chosen;
  logic [1:0][101:0]  start_record;
  logic [1:0]         push_valid;
  logic [1:0]         push_ready;
  logic [1:0][101:0]  push_record;
  logic [1:0]         bank_req;
  logic [1:0]         bank_done;
  logic [1:0][31:0]   bank_rdata;
  logic [1:0]         lost;
  logic [1:0]         lost_taken;
  logic [16:0]        lost_sum;

  // records waiting at the lane ports
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidate[lane] = rec_valid[lane] && (holdoff[lane] == 3'd0);
    end
  end

  // bank b serves lanes b and b+2, lower lane first
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (candidate[bank]) begin
        chosen[bank] = 2'(bank);
      end else begin
        chosen[bank] = 2'(bank + 2);
      end
    end
  end

  assign start[0] = accept[0] && (candidate[0] || candidate[2]) && (credits != 4'd0);
  assign start[1] = accept[1] && (candidate[1] || candidate[3]) && (credits > {3'd0, start[0]});

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      start_record[bank] = {
        chosen[bank],
        rec_slot[chosen[bank]],
        rec_status[chosen[bank]],
        frame_number,
        rec_points[chosen[bank]],
        rec_evm[chosen[bank]],
        rec_freq[chosen[bank]],
        rec_phase[chosen[bank]]
      };
      lost[bank] = start[bank] && (rec_status[chosen[bank]] == 2'd2);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rec_ack[lane] = start[lane % 2] && (chosen[lane % 2] == 2'(lane));
    end
  end

  // the lane lowers its valid four cycles after the take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_ack[lane]) begin
          holdoff[lane] <= 3'd4;
        end else if (holdoff[lane] != 3'd0) begin
          holdoff[lane] <= holdoff[lane] - 3'd1;
        end
      end
    end
  end

  // one credit per queue entry, taken at the start of an update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, start[0]} - {3'd0, start[1]} + {3'd0, queue_pop};
    end
  end

  // count one cycle after the take to keep the credit logic off this path
  assign lost_sum = {1'b0, lost_records} + {16'd0, lost_taken[0]} + {16'd0, lost_taken[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_taken <= '0;
    end else begin
      lost_taken <= lost;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_records <= '0;
    end else if (lost_sum[16]) begin
      lost_records <= 16'hFFFF;
    end else begin
      lost_records <= lost_sum[15:0];
    end
  end

  // banks
  assign bank_req[0] = access_req && !access_addr[11];
  assign bank_req[1] = access_req && access_addr[11];
  assign push_ready[0] = 1'b1;
  assign push_ready[1] = !push_valid[0];

  bdm_stats_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear_start  (clear_start),
    .clearing     (bank_clearing[0]),
    .locked       (locked),
    .idle         (bank_idle[0]),
    .accept       (accept[0]),
    .start        (start[0]),
    .start_record (start_record[0]),
    .push_valid   (push_valid[0]),
    .push_ready   (push_ready[0]),
    .push_record  (push_record[0]),
    .access_req   (bank_req[0]),
    .access_write (access_write),
    .access_word  (access_addr[10:3]),
    .access_high  (access_addr[2]),
    .access_wdata (access_wdata),
    .access_done  (bank_done[0]),
    .access_rdata (bank_rdata[0]),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy[0]),
    .bist_done    (bist_done[0]),
    .bist_fail    (bist_fail[0])
  );

  bdm_stats_bank u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear_start  (clear_start),
    .clearing     (bank_clearing[1]),
    .locked       (locked),
    .idle         (bank_idle[1]),
    .accept       (accept[1]),
    .start        (start[1]),
    .start_record (start_record[1]),
    .push_valid   (push_valid[1]),
    .push_ready   (push_ready[1]),
    .push_record  (push_record[1]),
    .access_req   (bank_req[1]),
    .access_write (access_write),
    .access_word  (access_addr[10:3]),
    .access_high  (access_addr[2]),
    .access_wdata (access_wdata),
    .access_done  (bank_done[1]),
    .access_rdata (bank_rdata[1]),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy[1]),
    .bist_done    (bist_done[1]),
    .bist_fail    (bist_fail[1])
  );

  assign clearing = |bank_clearing;
  assign idle = &bank_idle;
  assign access_done = |bank_done;
  assign access_rdata = bank_done[1] ? bank_rdata[1] : bank_rdata[0];

  // bank 0 pushes first when both finish together
  bdm_record_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (|push_valid),
    .push_record (push_valid[0] ? push_record[0] : push_record[1]),
    .head_valid  (queue_valid),
    .head_record (queue_record),
    .pop         (queue_pop)
  );

endmodule
