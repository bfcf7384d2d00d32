module bdm_lane_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [2:0]       fail,
  output logic             buffer_bist_en,
  output logic             buffer_a_men,
  output logic             buffer_a_wen,
  output logic             buffer_a_ren,
  output logic [7:0]       buffer_a_addr,
  output logic [31:0]      buffer_a_din,
  output logic [31:0]      buffer_a_bm,
  output logic             buffer_b_men,
  output logic             buffer_b_wen,
  output logic             buffer_b_ren,
  output logic [7:0]       buffer_b_addr,
  output logic [31:0]      buffer_b_din,
  output logic [31:0]      buffer_b_bm,
  input  logic [31:0]      buffer_dout,
  output logic [1:0]       bank_bist_en,
  output logic [1:0]       bank_men,
  output logic [1:0]       bank_wen,
  output logic [1:0]       bank_ren,
  output logic [1:0][7:0]  bank_addr,
  output logic [1:0][31:0] bank_din,
  output logic [1:0][31:0] bank_bm,
  input  logic [1:0][31:0] bank_dout
);

  logic [2:0]  engine_busy;
  logic [2:0]  engine_done;
  logic        buffer_men;
  logic        buffer_wen;
  logic        buffer_ren;
  logic [7:0]  buffer_addr;
  logic [31:0] buffer_din;
  logic [31:0] buffer_bm;

  assign busy = |engine_busy;
  assign done = &engine_done;

  // the engines only run from the start pulse until busy falls, and their compare
  // pipelines settle before that, so all three share one gate
  logic engine_clock_en;
  logic engine_clk;

  assign engine_clock_en = start || busy || !rst_n;

  bdm_clock_gate u_engine_gate (
    .clk     (clk),
    .enable  (engine_clock_en),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // burst buffer: march writes go to port a, reads to port b
  bdm_march #(
    .WIDTH (32),
    .DEPTH (256)
  ) u_march_buffer (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (engine_busy[0]),
    .done      (engine_done[0]),
    .fail      (fail[0]),
    .bist_en   (buffer_bist_en),
    .bist_men  (buffer_men),
    .bist_wen  (buffer_wen),
    .bist_ren  (buffer_ren),
    .bist_addr (buffer_addr),
    .bist_din  (buffer_din),
    .bist_bm   (buffer_bm),
    .bist_dout (buffer_dout)
  );

  assign buffer_a_men = buffer_men && buffer_wen;
  assign buffer_a_wen = buffer_wen;
  assign buffer_a_ren = 1'b0;
  assign buffer_a_addr = buffer_addr;
  assign buffer_a_din = buffer_din;
  assign buffer_a_bm = buffer_bm;
  assign buffer_b_men = buffer_men && buffer_ren;
  assign buffer_b_wen = 1'b0;
  assign buffer_b_ren = buffer_ren;
  assign buffer_b_addr = buffer_addr;
  assign buffer_b_din = '0;
  assign buffer_b_bm = '0;

  // histogram banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    bdm_march #(
      .WIDTH (32),
      .DEPTH (256)
    ) u_march (
      .clk       (engine_clk),
      .rst_n     (rst_n),
      .start     (start),
      .busy      (engine_busy[b+1]),
      .done      (engine_done[b+1]),
      .fail      (fail[b+1]),
      .bist_en   (bank_bist_en[b]),
      .bist_men  (bank_men[b]),
      .bist_wen  (bank_wen[b]),
      .bist_ren  (bank_ren[b]),
      .bist_addr (bank_addr[b]),
      .bist_din  (bank_din[b]),
      .bist_bm   (bank_bm[b]),
      .bist_dout (bank_dout[b])
    );
  end

  // a simulation may start from any state, so the gate checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  engine_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> engine_clock_en);

  // nothing in the engines moves between the end of a march and the next start pulse
  engine_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(start) && !$past(|engine_busy) |->
      $stable({engine_busy, engine_done, fail, buffer_bist_en, buffer_men, buffer_wen, buffer_ren, buffer_addr, buffer_din})
      && $stable({bank_bist_en, bank_men, bank_wen, bank_ren, bank_addr, bank_din})
      && $stable({u_march_buffer.state, u_march_buffer.element, u_march_buffer.phase, u_march_buffer.address})
      && $stable({u_march_buffer.read_data, u_march_buffer.check_read, u_march_buffer.check_compare})
      && $stable({u_march_buffer.expect_read, u_march_buffer.expect_compare})
      && $stable({g_bank[0].u_march.state, g_bank[0].u_march.element, g_bank[0].u_march.phase, g_bank[0].u_march.address})
      && $stable({g_bank[0].u_march.read_data, g_bank[0].u_march.check_read, g_bank[0].u_march.check_compare})
      && $stable({g_bank[0].u_march.expect_read, g_bank[0].u_march.expect_compare})
      && $stable({g_bank[1].u_march.state, g_bank[1].u_march.element, g_bank[1].u_march.phase, g_bank[1].u_march.address})
      && $stable({g_bank[1].u_march.read_data, g_bank[1].u_march.check_read, g_bank[1].u_march.check_compare})
      && $stable({g_bank[1].u_march.expect_read, g_bank[1].u_march.expect_compare}));

endmodule
