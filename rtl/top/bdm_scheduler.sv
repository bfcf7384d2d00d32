module bdm_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        frame_pulse,
  output logic [15:0] frame_number,
  output logic [3:0]  win_start,
  output logic [1:0]  win_slot,
  output logic [11:0] win_symbols,
  input  logic        plan_req,
  input  logic        plan_write,
  input  logic [7:0]  plan_addr,
  input  logic [31:0] plan_wdata,
  output logic        plan_done,
  output logic [31:0] plan_rdata,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail
);

  // a fetch takes five cycles from issue to a free entry, so five entries or more let
  // entries that are due in consecutive cycles open windows in consecutive cycles
  localparam int FIFO_DEPTH = 8;

  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;
  logic [31:0] read_data;

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;

  logic [7:0]  fetch_addr;
  logic        fetch_pins;
  logic        fetch_pins_end;
  logic        fetch_out;
  logic        fetch_out_end;
  logic        fetch_ready;
  logic        fetch_ready_end;
  logic [3:0]  in_flight;
  logic        fetch_issue;
  logic        access_issue;
  logic        access_busy;
  logic        access_pins;
  logic        access_out;

  logic [FIFO_DEPTH-1:0][31:0] fifo_entry;
  logic [FIFO_DEPTH-1:0]       fifo_end;
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic [31:0] head_entry;
  logic        head_end;
  logic        head_terminator;
  logic        head_due;
  logic        push;
  logic        redirect;
  logic        pop;
  logic        open;
  logic        flush;

  logic [15:0] frame_cycle;
  logic        in_frame;

  logic                  read_clock_en;
  logic                  read_clk;
  logic                  din_clock_en;
  logic                  din_clk;
  logic [FIFO_DEPTH-1:0] entry_clock_en;
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic                  frame_clock_en;
  logic                  frame_clk;

  // plan memory and its test engine
  bdm_sram_1p_256x32 u_plan (
    .clk       (clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        ({32{1'b1}}),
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
    .WIDTH (32),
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

  // memory output, taken only when a fetch or an access has its word on the pins
  assign read_clock_en = fetch_out || access_out || !rst_n;

  bdm_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_clock_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_dout;
  end

  assign plan_rdata = read_data;

  // entry queue
  assign head_entry = fifo_entry[fifo_read];
  assign head_end = fifo_end[fifo_read];
  assign head_terminator = (head_entry[27:16] == 12'd0);
  assign head_due = head_terminator || (head_entry[15:0] <= frame_cycle);

  assign flush = !run || (frame_pulse && in_frame);
  assign push = fetch_ready && !flush;
  assign redirect = push && (read_data[27:16] == 12'd0);
  assign pop = run && in_frame && !frame_pulse && (fifo_count != 4'd0) && head_due;
  assign open = pop && !head_terminator;

  assign in_flight = {3'b000, fetch_pins} + {3'b000, fetch_out} + {3'b000, fetch_ready};
  assign fetch_issue = !flush && !redirect && ((fifo_count + in_flight) < 4'(FIFO_DEPTH));
  assign access_issue = plan_req && !access_busy && !fetch_issue;

  // memory port, fetches first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_men <= fetch_issue || access_issue;
      sram_wen <= access_issue && plan_write;
      sram_ren <= fetch_issue || (access_issue && !plan_write);
      if (fetch_issue) begin
        sram_addr <= fetch_addr;
      end else begin
        sram_addr <= plan_addr;
      end
    end
  end

  // write data, loaded only for a plan write
  assign din_clock_en = (access_issue && plan_write) || !rst_n;

  bdm_clock_gate u_din_gate (
    .clk     (clk),
    .enable  (din_clock_en),
    .scan_en (scan_en),
    .gclk    (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_din <= '0;
    end else begin
      sram_din <= plan_wdata;
    end
  end

  // register access track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_pins <= 1'b0;
      access_out <= 1'b0;
      plan_done <= 1'b0;
    end else begin
      access_pins <= access_issue;
      access_out <= access_pins;
      plan_done <= access_out;
      if (access_issue) begin
        access_busy <= 1'b1;
      end else if (plan_done) begin
        access_busy <= 1'b0;
      end
    end
  end

  // fetch track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr <= '0;
      fetch_pins <= 1'b0;
      fetch_pins_end <= 1'b0;
      fetch_out <= 1'b0;
      fetch_out_end <= 1'b0;
      fetch_ready <= 1'b0;
      fetch_ready_end <= 1'b0;
    end else begin
      fetch_pins_end <= (fetch_addr == 8'hFF);
      fetch_out_end <= fetch_pins_end;
      fetch_ready_end <= fetch_out_end;
      if (flush || redirect) begin
        fetch_addr <= '0;
        fetch_pins <= 1'b0;
        fetch_out <= 1'b0;
        fetch_ready <= 1'b0;
      end else begin
        fetch_pins <= fetch_issue;
        fetch_out <= fetch_pins;
        fetch_ready <= fetch_out;
        if (fetch_issue) begin
          fetch_addr <= fetch_addr + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else if (flush) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // one gate per entry, open on its write; no reset term, because an entry loaded in reset
  // would reach the lane pins through win_slot and win_symbols
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    assign entry_clock_en[e] = push && (fifo_write == 3'(e));

    bdm_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_clock_en[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      fifo_entry[e] <= read_data;
      fifo_end[e] <= fetch_ready_end;
    end
  end

  // frame timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
      in_frame <= 1'b0;
    end else begin
      // count starts at 2 so that the window lines up with the sample pipeline
      if (frame_pulse) begin
        frame_cycle <= 16'd2;
      end else if (frame_cycle != 16'hFFFF) begin
        frame_cycle <= frame_cycle + 16'd1;
      end

      if (!run) begin
        in_frame <= 1'b0;
      end else if (frame_pulse) begin
        in_frame <= 1'b1;
      end else if (pop && (head_terminator || head_end)) begin
        in_frame <= 1'b0;
      end
    end
  end

  // frame count
  assign frame_clock_en = frame_pulse || !rst_n;

  bdm_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_clock_en),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else begin
      frame_number <= frame_number + 16'd1;
    end
  end

  // window pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        win_start[lane] <= open && (head_entry[31:30] == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    win_slot <= head_entry[29:28];
    win_symbols <= head_entry[27:16];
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

  din_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> din_clock_en);

  frame_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> frame_clock_en);

  read_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(fetch_out || access_out) |-> $stable(read_data));

  din_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(access_issue && plan_write) |-> $stable(sram_din));

  frame_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(frame_pulse) |-> $stable(frame_number));

  // entries hold through reset as well
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry_check
    entry_held: assert property (@(posedge clk) disable iff (!checking)
      !$past(push && (fifo_write == 3'(e))) |-> $stable({fifo_entry[e], fifo_end[e]}));
  end

endmodule
