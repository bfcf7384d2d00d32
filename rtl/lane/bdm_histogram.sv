module bdm_histogram (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear_start,
  output logic             clearing,
  input  logic             point_valid,
  input  logic [1:0]       point_slot,
  input  logic [7:0]       point_bin,
  input  logic [1:0]       bank_busy,
  input  logic             dump_start,
  input  logic [1:0]       dump_slot,
  input  logic             dump_grant,
  output logic             dump_busy,
  output logic             dump_valid,
  output logic [63:0]      dump_data,
  output logic [7:0]       dump_first_bin,
  input  logic [1:0]       bist_en,
  input  logic [1:0]       bist_men,
  input  logic [1:0]       bist_wen,
  input  logic [1:0]       bist_ren,
  input  logic [1:0][7:0]  bist_addr,
  input  logic [1:0][31:0] bist_din,
  input  logic [1:0][31:0] bist_bm,
  output logic [1:0][31:0] bist_dout
);

  logic [7:0]        clear_addr;

  logic [1:0]        request_men;
  logic [1:0]        request_wen;
  logic [1:0]        request_ren;
  logic [1:0][7:0]   request_addr;
  logic [1:0][31:0]  request_din;
  logic [1:0][31:0]  request_bm;
  logic [1:0][31:0]  read_word;
  logic [1:0][31:0]  dout_word;

  logic              issued_valid;
  logic              issued_bank;
  logic              issued_half;
  logic [7:0]        issued_bin;
  logic              access_valid;
  logic              access_bank;
  logic              access_half;
  logic [7:0]        access_bin;
  logic              count_valid;
  logic              count_bank;
  logic              count_half;
  logic [7:0]        count_bin;
  logic              count_forward;
  logic [15:0]       forward_value;
  logic              written_valid;
  logic              written_bank;
  logic              written_half;
  logic [7:0]        written_bin;
  logic [15:0]       written_value;
  logic [31:0]       count_word;
  logic [15:0]       count_old;
  logic [15:0]       count_new;
  logic [1:0]        pipeline_bank;

  logic              dump_bank;
  logic              dump_half;
  logic [7:0]        dump_bin;
  logic [7:0]        packet_bin;
  logic              packet_issued;
  logic              clear_next;
  logic [4:0]        captured;
  logic              grant_pending;
  logic              sending;
  logic [1:0]        send_left;
  logic              final_word;
  logic              dump_read;
  logic              dump_request;
  logic              dump_access;
  logic              dump_capture;
  logic              send_start;
  logic [15:0]       packet [16];
  logic [15:0]       dump_value;

  // clear sweep after reset and after memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  // counter update from the registered read word, or from the write just issued
  // when the previous point hit the same bin and its write was still in flight
  assign count_word = count_bank ? dout_word[1] : dout_word[0];
  assign count_old = count_forward ? forward_value : (count_half ? count_word[31:16] : count_word[15:0]);
  assign count_new = (count_old == 16'hffff) ? count_old : count_old + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      access_valid <= 1'b0;
      count_valid <= 1'b0;
      written_valid <= 1'b0;
      count_forward <= 1'b0;
    end else begin
      issued_valid <= point_valid;
      access_valid <= issued_valid;
      count_valid <= access_valid;
      written_valid <= count_valid;
      count_forward <= access_valid && written_valid && access_bank == written_bank
                       && access_half == written_half && access_bin == written_bin;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= point_slot[1];
    issued_half <= point_slot[0];
    issued_bin <= point_bin;
    access_bank <= issued_bank;
    access_half <= issued_half;
    access_bin <= issued_bin;
    count_bank <= access_bank;
    count_half <= access_half;
    count_bin <= access_bin;
    forward_value <= written_value;
    written_bank <= count_bank;
    written_half <= count_half;
    written_bin <= count_bin;
    written_value <= count_new;
  end

  assign pipeline_bank[0] = (issued_valid && !issued_bank) || (access_valid && !access_bank)
                            || (count_valid && !count_bank) || (written_valid && !written_bank);
  assign pipeline_bank[1] = (issued_valid && issued_bank) || (access_valid && access_bank)
                            || (count_valid && count_bank) || (written_valid && written_bank);

  // dump: read and clear one bin every two cycles while the bank is idle
  assign dump_read = dump_busy && !packet_issued && !clear_next && !clearing
                     && !bank_busy[dump_bank] && !pipeline_bank[dump_bank];
  assign send_start = packet_issued && captured == 5'd16 && grant_pending && !sending;
  assign dump_value = dump_half ? dout_word[dump_bank][31:16] : dout_word[dump_bank][15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_busy <= 1'b0;
      dump_bank <= 1'b0;
      dump_half <= 1'b0;
      dump_bin <= '0;
      packet_bin <= '0;
      packet_issued <= 1'b0;
      clear_next <= 1'b0;
      captured <= '0;
      grant_pending <= 1'b0;
      sending <= 1'b0;
      send_left <= '0;
      final_word <= 1'b0;
      dump_request <= 1'b0;
      dump_access <= 1'b0;
      dump_capture <= 1'b0;
      dump_valid <= 1'b0;
      dump_first_bin <= '0;
    end else begin
      if (send_start) begin
        grant_pending <= dump_grant;
      end else if (dump_grant) begin
        grant_pending <= 1'b1;
      end

      if (dump_start && !dump_busy) begin
        dump_busy <= 1'b1;
        dump_bank <= dump_slot[1];
        dump_half <= dump_slot[0];
        dump_bin <= '0;
        packet_bin <= '0;
        packet_issued <= 1'b0;
        captured <= '0;
      end else if (final_word) begin
        dump_busy <= 1'b0;
      end

      clear_next <= dump_read;
      if (clear_next) begin
        dump_bin <= dump_bin + 8'd1;
        if (dump_bin[3:0] == 4'hf) begin
          packet_issued <= 1'b1;
        end
      end

      dump_request <= dump_read;
      dump_access <= dump_request;
      dump_capture <= dump_access;
      if (dump_capture) begin
        captured <= captured + 5'd1;
      end

      final_word <= 1'b0;
      if (send_start) begin
        sending <= 1'b1;
        send_left <= 2'd3;
      end else if (sending) begin
        send_left <= send_left - 2'd1;
        if (send_left == 2'd0) begin
          sending <= 1'b0;
          // the last packet leaves packet_issued set until the next dump starts, so that no
          // read or clear is issued in the cycle before dump_busy falls
          packet_issued <= packet_bin == 8'hf0;
          captured <= '0;
          packet_bin <= packet_bin + 8'd16;
          final_word <= packet_bin == 8'hf0;
        end
      end

      dump_valid <= sending;
      if (sending) begin
        dump_first_bin <= packet_bin;
      end
    end
  end

  // packet buffer: fills one bin at a time, empties four bins a cycle
  logic packet_clock_en;
  logic packet_clk;

  // no reset term: the buffer has no reset to apply, and an edge in reset would shift it
  assign packet_clock_en = dump_capture || sending;

  bdm_clock_gate u_packet_gate (
    .clk     (clk),
    .enable  (packet_clock_en),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (dump_capture) begin
      for (int b = 0; b < 15; b++) begin
        packet[b] <= packet[b+1];
      end
      packet[15] <= dump_value;
    end else begin
      for (int b = 0; b < 12; b++) begin
        packet[b] <= packet[b+4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_data <= '0;
    end else if (sending) begin
      dump_data <= {packet[3], packet[2], packet[1], packet[0]};
    end
  end

  // bank requests; point reads and write-backs fall on alternate cycles
  logic [1:0] request_load;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      request_load[b] = clearing || (point_valid && point_slot[1] == b[0]) || (count_valid && count_bank == b[0])
                        || (dump_bank == b[0] && (dump_read || clear_next));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_men <= '0;
      request_wen <= '0;
      request_ren <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        request_men[b] <= request_load[b];
        request_wen[b] <= clearing || (count_valid && count_bank == b[0]) || (dump_bank == b[0] && clear_next);
        request_ren[b] <= !clearing && ((point_valid && point_slot[1] == b[0]) || (dump_bank == b[0] && dump_read));
      end
    end
  end

  // address, data and mask load only with the enable of the access, and the read data
  // only in the cycle before the counter or the dump takes it
  logic [1:0] request_clock_en;
  logic [1:0] dout_clock_en;
  logic [1:0] request_clk;
  logic [1:0] dout_clk;

  for (genvar b = 0; b < 2; b++) begin : g_request
    assign request_clock_en[b] = request_load[b] || !rst_n;
    assign dout_clock_en[b] = (access_valid && access_bank == 1'(b)) || dump_access || !rst_n;

    bdm_clock_gate u_request_gate (
      .clk     (clk),
      .enable  (request_clock_en[b]),
      .scan_en (scan_en),
      .gclk    (request_clk[b])
    );

    bdm_clock_gate u_dout_gate (
      .clk     (clk),
      .enable  (dout_clock_en[b]),
      .scan_en (scan_en),
      .gclk    (dout_clk[b])
    );

    always_ff @(posedge request_clk[b]) begin
      if (clearing) begin
        request_addr[b] <= clear_addr;
        request_din[b] <= '0;
        request_bm[b] <= 32'hffffffff;
      end else if (point_valid && point_slot[1] == 1'(b)) begin
        request_addr[b] <= point_bin;
        request_din[b] <= '0;
        request_bm[b] <= '0;
      end else if (count_valid && count_bank == 1'(b)) begin
        request_addr[b] <= count_bin;
        request_din[b] <= {count_new, count_new};
        request_bm[b] <= count_half ? 32'hffff0000 : 32'h0000ffff;
      end else begin
        request_addr[b] <= dump_bin;
        request_din[b] <= '0;
        request_bm[b] <= dump_half ? 32'hffff0000 : 32'h0000ffff;
      end
    end

    // read data is captured at the macro pins before any use
    always_ff @(posedge dout_clk[b]) begin
      dout_word[b] <= read_word[b];
    end
  end

  assign bist_dout = read_word;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bdm_sram_1p_256x32 u_sram (
      .clk       (clk),
      .men       (request_men[b]),
      .wen       (request_wen[b]),
      .ren       (request_ren[b]),
      .addr      (request_addr[b]),
      .din       (request_din[b]),
      .bm        (request_bm[b]),
      .dout      (read_word[b]),
      .bist_en   (bist_en[b]),
      .bist_men  (bist_men[b]),
      .bist_wen  (bist_wen[b]),
      .bist_ren  (bist_ren[b]),
      .bist_addr (bist_addr[b]),
      .bist_din  (bist_din[b]),
      .bist_bm   (bist_bm[b])
    );
  end

  point_writes_alternate: assert property (@(posedge clk) disable iff (!rst_n)
    !(point_valid && count_valid && point_slot[1] == count_bank));

  // the read of bin 255 is the last bank access of a dump
  dump_reads_end: assert property (@(posedge clk) disable iff (!rst_n)
    dump_read |-> dump_busy && !final_word);

  // a simulation may start from any state, so the gate checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // the packet buffer holds through reset as well
  for (genvar b = 0; b < 16; b++) begin : g_packet_check
    packet_held: assert property (@(posedge clk) disable iff (!checking)
      !$past(dump_capture || sending) |-> $stable(packet[b]));
  end

  // address, data and mask change only for an access that enables the macro
  for (genvar b = 0; b < 2; b++) begin : g_request_check
    request_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
      !rst_n |-> request_clock_en[b]);

    dout_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
      !rst_n |-> dout_clock_en[b]);

    request_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
      $past(rst_n) && !request_men[b] |-> $stable({request_addr[b], request_din[b], request_bm[b]}));

    dout_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
      $past(rst_n) && !$past((access_valid && (access_bank == 1'(b))) || dump_access) |-> $stable(dout_word[b]));
  end

endmodule
