module bdm_burst_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [8:0]  sample_count,
  input  logic        start,
  input  logic [8:0]  start_sample,
  input  logic [11:0] symbols,
  output logic        pair_valid,
  output logic        pair_last,
  output logic [7:0]  early_i,
  output logic [7:0]  early_q,
  output logic [7:0]  late_i,
  output logic [7:0]  late_q,
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm,
  output logic [31:0] bist_dout
);

  logic [7:0]  even_i;
  logic [7:0]  even_q;
  logic        low_written;
  logic        full_write;
  logic        flush_write;
  logic        write_load;
  logic        flush_request;
  logic        write_men;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] write_mask;

  logic        beat;
  logic        reading;
  logic [7:0]  read_addr;
  logic [12:0] reads_left;
  logic        odd;
  logic        priming;
  logic        last_read;
  logic        available;
  logic        issue;
  logic        read_men;
  logic [7:0]  read_addr_held;
  logic        request_read;
  logic        request_point;
  logic        request_last;
  logic        access_read;
  logic        access_point;
  logic        access_last;
  logic        data_read;
  logic        data_point;
  logic        data_last;
  logic [31:0] dout_word;
  logic [31:0] read_word;
  logic [15:0] previous_high;

  // writer: one word per symbol, low half holds the even-count sample
  assign full_write = sample_valid && sample_count[0];
  assign flush_write = flush_request && sample_count[0] && !sample_valid && !low_written;

  assign write_load = write_enable && (full_write || flush_write);

  always_ff @(posedge clk) begin
    if (sample_valid && !sample_count[0]) begin
      even_i <= sample_i;
      even_q <= sample_q;
    end
  end

  // address, data and mask load only with the write enable of the port
  logic write_clock_en;
  logic write_clk;

  assign write_clock_en = write_load || !rst_n;

  bdm_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_clock_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= sample_count[8:1];
    write_data <= {sample_q, sample_i, even_q, even_i};
    write_mask <= full_write ? 32'hffffffff : 32'h0000ffff;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_men <= 1'b0;
      low_written <= 1'b0;
    end else begin
      write_men <= write_load;
      if (sample_valid) begin
        low_written <= 1'b0;
      end else if (flush_write) begin
        low_written <= 1'b1;
      end
    end
  end

  // reader: words below sample_count[8:1] are written, and the last pair of an
  // odd-aligned burst may need only the flushed low half of the open word
  assign last_read = reads_left == 13'd1;
  assign flush_request = reading && odd && last_read && read_addr == sample_count[8:1];
  assign available = read_addr != sample_count[8:1] || (odd && last_read && sample_count[0] && low_written);
  assign issue = reading && beat && available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 1'b0;
      reading <= 1'b0;
      read_addr <= '0;
      reads_left <= '0;
      odd <= 1'b0;
      priming <= 1'b0;
      read_men <= 1'b0;
      read_addr_held <= '0;
      request_read <= 1'b0;
      request_point <= 1'b0;
      request_last <= 1'b0;
      access_read <= 1'b0;
      access_point <= 1'b0;
      access_last <= 1'b0;
      data_read <= 1'b0;
      data_point <= 1'b0;
      data_last <= 1'b0;
    end else begin
      beat <= !beat;
      if (start) begin
        reading <= 1'b1;
        read_addr <= start_sample[8:1];
        reads_left <= {1'b0, symbols} + {12'd0, start_sample[0]};
        odd <= start_sample[0];
        priming <= start_sample[0];
      end else if (issue) begin
        read_addr <= read_addr + 8'd1;
        reads_left <= reads_left - 13'd1;
        priming <= 1'b0;
        if (last_read) begin
          reading <= 1'b0;
        end
      end

      read_men <= issue;
      read_addr_held <= read_addr;
      request_read <= issue;
      request_point <= issue && !priming;
      request_last <= issue && last_read;
      access_read <= request_read;
      access_point <= request_point;
      access_last <= request_last;
      data_read <= access_read;
      data_point <= access_point;
      data_last <= access_last;
    end
  end

  // read data is captured at the macro pins before any use
  always_ff @(posedge clk) begin
    dout_word <= read_word;
    if (data_read) begin
      previous_high <= dout_word[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= data_point;
      pair_last <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (odd) begin
      early_i <= previous_high[7:0];
      early_q <= previous_high[15:8];
      late_i <= dout_word[7:0];
      late_q <= dout_word[15:8];
    end else begin
      early_i <= dout_word[7:0];
      early_q <= dout_word[15:8];
      late_i <= dout_word[23:16];
      late_q <= dout_word[31:24];
    end
  end

  assign bist_dout = read_word;

  bdm_sram_2p_256x32 u_sram (
    .clk         (clk),
    .a_men       (write_men),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (write_addr),
    .a_din       (write_data),
    .a_bm        (write_mask),
    .a_dout      (),
    .b_men       (read_men),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (read_addr_held),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (read_word),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_bist_bm   (a_bist_bm),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din),
    .b_bist_bm   (b_bist_bm)
  );

  // a simulation may start from any state, so the gate checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  write_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> write_clock_en);

  // address, data and mask change only for a write that enables the port
  write_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !write_men |-> $stable({write_addr, write_data, write_mask}));

endmodule
