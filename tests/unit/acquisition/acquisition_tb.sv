module acquisition_tb #(
  parameter int CORR_SYMBOLS = 32
);

  localparam int DEPTH = 1 << 16;
  localparam int RESULTS = 256;
  localparam int LATENCY = 22;

  logic        clk;
  logic        rst_n;
  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [8:0]  sample_count;
  logic        search;
  logic        search_start;
  logic [15:0] cfg_threshold;
  logic        acq_valid;
  logic [8:0]  acq_sample;
  logic [5:0]  acq_mu;
  logic [15:0] acq_freq;
  logic [15:0] acq_phase;
  logic [15:0] acq_metric;
  logic        acq_pending;

  bdm_acquisition #(.CORR_SYMBOLS(CORR_SYMBOLS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_count  (sample_count),
    .search        (search),
    .search_start  (search_start),
    .cfg_threshold (cfg_threshold),
    .acq_valid     (acq_valid),
    .acq_sample    (acq_sample),
    .acq_mu        (acq_mu),
    .acq_freq      (acq_freq),
    .acq_phase     (acq_phase),
    .acq_metric    (acq_metric),
    .acq_pending   (acq_pending)
  );

  // stimulus word: search start, search, valid, count[8:0], i[7:0], q[7:0]
  // result word: cycle[23:0], sample[8:0], mu[5:0], freq, phase, metric
  logic [27:0]  stimulus [DEPTH];
  logic [86:0] expected [RESULTS];
  int           cycles;
  int           results;
  int           threshold;
  int           cycle;
  int           found;
  int           errors;
  logic         running;
  logic [86:0] observed;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string stimulus_file;
    string expected_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("results=%d", results)
        || !$value$plusargs("threshold=%h", threshold)) begin
      $fatal(1, "missing plusarg");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    if (results > 0) begin
      $readmemh(expected_file, expected, 0, results - 1);
    end
    cfg_threshold = 16'(threshold);
    running = 1'b0;
    rst_n = 1'b0;
    {search_start, search, sample_valid, sample_count, sample_i, sample_q} = '0;
    cycle = 0;
    found = 0;
    errors = 0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    {search_start, search, sample_valid, sample_count, sample_i, sample_q} = stimulus[0];
    running = 1'b1;
  end

  always @(posedge clk) begin
    if (running) begin
      if (acq_valid) begin
        observed = {24'(cycle), acq_sample, acq_mu, acq_freq, acq_phase, acq_metric};
        if (found >= results) begin
          $display("extra estimate at cycle %0d: sample %0d mu %0d freq %0d phase %0d metric %0d",
                   cycle, acq_sample, acq_mu, $signed(acq_freq), acq_phase, acq_metric);
          errors++;
        end else if (observed != expected[found]) begin
          $display("estimate %0d differs: got cycle %0d sample %0d mu %0d freq %0d phase %0d metric %0d",
                   found, cycle, acq_sample, acq_mu, $signed(acq_freq), acq_phase, acq_metric);
          $display("  expected cycle %0d sample %0d mu %0d freq %0d phase %0d metric %0d",
                   expected[found][86:63], expected[found][62:54], expected[found][53:48],
                   $signed(expected[found][47:32]), expected[found][31:16], expected[found][15:0]);
          errors++;
        end
        found++;
      end
      if (cycle + 1 < cycles) begin
        {search_start, search, sample_valid, sample_count, sample_i, sample_q} <= stimulus[cycle + 1];
      end else begin
        {search_start, search, sample_valid, sample_count, sample_i, sample_q} <= '0;
      end
      cycle <= cycle + 1;
      if (cycle == cycles + LATENCY + 8) begin
        if (found != results) begin
          $display("%0d estimates, expected %0d", found, results);
          errors++;
        end
        if (errors != 0) begin
          $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS: %0d estimates over %0d cycles", found, cycles);
        $finish;
      end
    end
  end

endmodule
