module bdm_stats_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_start,
  output logic         clearing,
  input  logic         locked,
  output logic         idle,
  output logic         accept,
  input  logic         start,
  input  logic [101:0] start_record,
  output logic         push_valid,
  input  logic         push_ready,
  output logic [101:0] push_record,
  input  logic         access_req,
  input  logic         access_write,
  input  logic [7:0]   access_word,
  input  logic         access_high,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    RECORD,
    PUSH,
    ACCESS
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [7:0]  sweep_addr;
  logic        access_high_held;
  logic [31:0] low_half;

  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;
  logic [63:0] read_data;

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  logic [37:0] push_record_high;
  logic        record_bank_half;
  logic [1:0]  record_slot;
  logic [15:0] record_points;
  logic [31:0] record_evm;
  logic [15:0] record_freq;
  logic [15:0] record_phase;

  logic [1:0]  word;
  logic [15:0] addend0;
  logic [15:0] addend1;
  logic [15:0] addend2;
  logic [15:0] addend3;
  logic [16:0] chunk0;
  logic [16:0] chunk1;
  logic [16:0] chunk2;
  logic [15:0] chunk3;
  logic [15:0] sum1_low;
  logic        sum1_carry;
  logic [63:16] sum1_a;
  logic [1:0]  sum1_word;
  logic [31:0] sum2_low;
  logic        sum2_carry;
  logic [63:32] sum2_a;
  logic [1:0]  sum2_word;
  logic [47:0] sum3_low;
  logic        sum3_carry;
  logic [63:48] sum3_a;
  logic [1:0]  sum3_word;

  logic        read_clock_en;
  logic        addend_clock_en;
  logic        sum1_clock_en;
  logic        sum2_clock_en;
  logic        sum3_clock_en;
  logic        record_clock_en;
  logic        low_half_clock_en;
  logic        din_clock_en;
  logic        rdata_clock_en;
  logic        read_clk;
  logic        addend_clk;
  logic        sum1_clk;
  logic        sum2_clk;
  logic        sum3_clk;
  logic        record_clk;
  logic        low_half_clk;
  logic        din_clk;
  logic        rdata_clk;

  bdm_sram_1p_256x64 u_bank (
    .clk       (clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        ({64{1'b1}}),
    .dout      (sram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  bdm_march #(
    .WIDTH (64),
    .DEPTH (256)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_dout (sram_dout)
  );

  // memory output, taken only in the cycles whose word is used: record steps 2 to 4 and access step 2
  assign read_clock_en = ((state == RECORD) && (step >= 4'd2) && (step <= 4'd4)) || ((state == ACCESS) && (step == 4'd2)) || !rst_n;

  bdm_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_clock_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_dout;
  end

  assign clearing = (state == SWEEP);
  assign idle = (state == IDLE);
  assign accept = (state == IDLE) && !access_req && !locked && !clear_start;
  assign push_record[101:64] = push_record_high;
  assign push_record[63:0] = {record_evm, record_freq, record_phase};

  // each sum stage loads only while one of the record's three words passes through it
  assign addend_clock_en = ((state == RECORD) && (step >= 4'd2) && (step <= 4'd4)) || !rst_n;
  assign sum1_clock_en = ((state == RECORD) && (step >= 4'd3) && (step <= 4'd5)) || !rst_n;
  assign sum2_clock_en = ((state == RECORD) && (step >= 4'd4) && (step <= 4'd6)) || !rst_n;
  assign sum3_clock_en = ((state == RECORD) && (step >= 4'd5) && (step <= 4'd7)) || !rst_n;

  bdm_clock_gate u_addend_gate (
    .clk     (clk),
    .enable  (addend_clock_en),
    .scan_en (scan_en),
    .gclk    (addend_clk)
  );

  bdm_clock_gate u_sum1_gate (
    .clk     (clk),
    .enable  (sum1_clock_en),
    .scan_en (scan_en),
    .gclk    (sum1_clk)
  );

  bdm_clock_gate u_sum2_gate (
    .clk     (clk),
    .enable  (sum2_clock_en),
    .scan_en (scan_en),
    .gclk    (sum2_clk)
  );

  bdm_clock_gate u_sum3_gate (
    .clk     (clk),
    .enable  (sum3_clock_en),
    .scan_en (scan_en),
    .gclk    (sum3_clk)
  );

  // word 0 adds one burst and its points, word 1 the error sum, word 2 frequency and phase;
  // the first addend is chosen a cycle early to keep the step decode off the carry chain
  always_ff @(posedge addend_clk) begin
    if (step == 4'd2) begin
      word <= 2'd0;
      addend0 <= record_points;
    end else if (step == 4'd3) begin
      word <= 2'd1;
      addend0 <= record_evm[15:0];
    end else begin
      word <= 2'd2;
      addend0 <= record_phase;
    end
  end

  always_comb begin
    case (sum1_word)
      2'd1: addend1 = record_evm[31:16];
      default: addend1 = 16'd0;
    endcase
    case (sum2_word)
      2'd0: addend2 = 16'd1;
      2'd1: addend2 = 16'd0;
      default: addend2 = record_freq;
    endcase
    case (sum3_word)
      2'd2: addend3 = {16{record_freq[15]}};
      default: addend3 = 16'd0;
    endcase
  end

  // accumulate in four 16-bit steps, with no carry into bit 32 for the paired fields
  assign chunk0 = {1'b0, read_data[15:0]} + {1'b0, addend0};
  assign chunk1 = {1'b0, sum1_a[31:16]} + {1'b0, addend1} + {16'd0, sum1_carry};
  assign chunk2 = {1'b0, sum2_a[47:32]} + {1'b0, addend2} + {16'd0, sum2_carry && (sum2_word == 2'd1)};
  assign chunk3 = sum3_a[63:48] + addend3 + {15'd0, sum3_carry};

  always_ff @(posedge sum1_clk) begin
    sum1_low <= chunk0[15:0];
    sum1_carry <= chunk0[16];
    sum1_a <= read_data[63:16];
    sum1_word <= word;
  end

  always_ff @(posedge sum2_clk) begin
    sum2_low <= {chunk1[15:0], sum1_low};
    sum2_carry <= chunk1[16];
    sum2_a <= sum1_a[63:32];
    sum2_word <= sum1_word;
  end

  always_ff @(posedge sum3_clk) begin
    sum3_low <= {chunk2[15:0], sum2_low};
    sum3_carry <= chunk2[16];
    sum3_a <= sum2_a[63:48];
    sum3_word <= sum2_word;
  end

  // record held for the whole update and the queue push, with no reset and so no reset term
  assign record_clock_en = accept && start;

  bdm_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (record_clock_en),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    push_record_high <= start_record[101:64];
    record_evm <= start_record[63:32];
    record_freq <= start_record[31:16];
    record_phase <= start_record[15:0];
  end

  assign record_bank_half = push_record_high[37];
  assign record_slot = push_record_high[35:34];
  assign record_points = push_record_high[15:0];

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      step <= '0;
      sweep_addr <= '0;
      access_high_held <= 1'b0;
      access_done <= 1'b0;
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= '0;
      push_valid <= 1'b0;
    end else begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      access_done <= 1'b0;

      case (state)
        SWEEP: begin
          sram_men <= 1'b1;
          sram_wen <= 1'b1;
          sram_addr <= sweep_addr;
          sweep_addr <= sweep_addr + 8'd1;
          if (sweep_addr == 8'hFF) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          step <= 4'd1;
          if (clear_start) begin
            sweep_addr <= '0;
            state <= SWEEP;
          end else if (access_req) begin
            access_high_held <= access_high;
            state <= ACCESS;
            if (!(access_write && !access_high)) begin
              sram_men <= 1'b1;
              sram_wen <= access_write;
              sram_ren <= !access_write;
              sram_addr <= access_word;
            end
          end else if (start) begin
            sram_men <= 1'b1;
            sram_ren <= 1'b1;
            sram_addr <= {3'b000, start_record[101], start_record[99:98], 2'd0};
            state <= RECORD;
          end
        end

        RECORD: begin
          step <= step + 4'd1;
          sram_addr <= {3'b000, record_bank_half, record_slot, 2'd0};
          case (step)
            4'd1: begin
              sram_men <= 1'b1;
              sram_ren <= 1'b1;
              sram_addr[1:0] <= 2'd1;
            end
            4'd2: begin
              sram_men <= 1'b1;
              sram_ren <= 1'b1;
              sram_addr[1:0] <= 2'd2;
            end
            4'd3: begin
              sram_men <= 1'b1;
              sram_wen <= 1'b1;
              sram_addr[1:0] <= 2'd3;
            end
            4'd6, 4'd7, 4'd8: begin
              sram_men <= 1'b1;
              sram_wen <= 1'b1;
              sram_addr[1:0] <= step[1:0] - 2'd2;
            end
            default: begin
            end
          endcase
          if (step == 4'd8) begin
            push_valid <= 1'b1;
            state <= PUSH;
          end
        end

        PUSH: begin
          if (push_ready) begin
            push_valid <= 1'b0;
            state <= IDLE;
          end
        end

        ACCESS: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            access_done <= 1'b1;
          end
          if (step == 4'd4) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end


  // low half of a 64-bit write, kept until the high half arrives
  assign low_half_clock_en = ((state == IDLE) && !clear_start && access_req && access_write && !access_high) || !rst_n;

  bdm_clock_gate u_low_half_gate (
    .clk     (clk),
    .enable  (low_half_clock_en),
    .scan_en (scan_en),
    .gclk    (low_half_clk)
  );

  always_ff @(posedge low_half_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= access_wdata;
    end
  end

  // write data: sweep, register write, record word 3 and the three sums
  assign din_clock_en = (state == SWEEP)
                     || ((state == IDLE) && !clear_start && access_req && !(access_write && !access_high))
                     || ((state == RECORD) && ((step == 4'd3) || ((step >= 4'd6) && (step <= 4'd8))))
                     || !rst_n;

  bdm_clock_gate u_din_gate (
    .clk     (clk),
    .enable  (din_clock_en),
    .scan_en (scan_en),
    .gclk    (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_din <= '0;
    end else if (state == SWEEP) begin
      sram_din <= '0;
    end else if (state == IDLE) begin
      sram_din <= {access_wdata, low_half};
    end else if (step == 4'd3) begin
      sram_din <= {record_freq, record_phase, record_evm};
    end else begin
      sram_din <= {chunk3, sum3_low};
    end
  end

  // read result of an access
  assign rdata_clock_en = ((state == ACCESS) && (step == 4'd3)) || !rst_n;

  bdm_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_clock_en),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (access_high_held) begin
      access_rdata <= read_data[63:32];
    end else begin
      access_rdata <= read_data[31:0];
    end
  end

  // a simulation may start from any state, so the gate checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  read_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> read_clock_en);

  addend_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> addend_clock_en);

  sum1_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> sum1_clock_en);

  sum2_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> sum2_clock_en);

  sum3_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> sum3_clock_en);

  low_half_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> low_half_clock_en);

  din_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> din_clock_en);

  rdata_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> rdata_clock_en);

  read_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(((state == RECORD) && (step >= 4'd2) && (step <= 4'd4)) || ((state == ACCESS) && (step == 4'd2)))
      |-> $stable(read_data));

  addend_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past((state == RECORD) && (step >= 4'd2) && (step <= 4'd4))
      |-> $stable({word, addend0}));

  sum1_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past((state == RECORD) && (step >= 4'd3) && (step <= 4'd5))
      |-> $stable({sum1_low, sum1_carry, sum1_a, sum1_word}));

  sum2_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past((state == RECORD) && (step >= 4'd4) && (step <= 4'd6))
      |-> $stable({sum2_low, sum2_carry, sum2_a, sum2_word}));

  sum3_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past((state == RECORD) && (step >= 4'd5) && (step <= 4'd7))
      |-> $stable({sum3_low, sum3_carry, sum3_a, sum3_word}));

  // the record holds through reset as well
  record_held: assert property (@(posedge clk) disable iff (!checking)
    !$past(accept && start) |-> $stable({push_record_high, record_evm, record_freq, record_phase}));

  low_half_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past((state == IDLE) && !clear_start && access_req && access_write && !access_high)
      |-> $stable(low_half));

  din_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past((state == SWEEP)
                           || ((state == IDLE) && !clear_start && access_req && !(access_write && !access_high))
                           || ((state == RECORD) && ((step == 4'd3) || ((step >= 4'd6) && (step <= 4'd8)))))
      |-> $stable(sram_din));

  rdata_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past((state == ACCESS) && (step == 4'd3)) |-> $stable(access_rdata));

endmodule
