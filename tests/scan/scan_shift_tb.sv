module scan_shift_tb;

`ifdef SCAN_LANE
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 20;
`endif
  localparam int HALF_PERIOD = 20;
  localparam int EXTRA_BITS = 64;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                lengths [CHAINS];
  int                longest;
  int                failures;

  // every clock from one tester source, every reset released
`ifdef SCAN_LANE
  bdm_lane dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  bdm_top dut (
    .clk       (clock),
    .pclk      (clock),
    .tck       (clock),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .trst_n    (1'b1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // shifts one pattern through every chain and compares each output with the input one length earlier
  task automatic shift(input string name, input bit random);
    int cycles;
    logic [CHAINS-1:0] sent [];
    logic [CHAINS-1:0] seen [];
    cycles = longest + EXTRA_BITS;
    sent = new[cycles];
    seen = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      sent[t] = random ? CHAINS'($urandom) : {CHAINS{t[1]}};
    end

    // inputs change and outputs are read in the middle of the low phase, clear of both edges
    for (int t = 0; t < cycles; t++) begin
      scan_in = sent[t];
      #(HALF_PERIOD / 2) clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
      #(HALF_PERIOD / 2) seen[t] = scan_out;
    end

    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int measured;
      errors = 0;
      for (int t = lengths[c] - 1; t < cycles; t++) begin
        if (seen[t][c] !== sent[t - lengths[c] + 1][c]) begin
          errors++;
        end
      end
      measured = 0;
      for (int lag = 0; lag < cycles - EXTRA_BITS / 2 && measured == 0; lag++) begin
        bit match;
        match = 1'b1;
        for (int t = lag; t < cycles; t++) begin
          if (seen[t][c] !== sent[t - lag][c]) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          measured = lag + 1;
        end
      end
      $display("%-6s chain %2d length %4d measured %4s %s", name, c, lengths[c],
               random && measured > 0 ? $sformatf("%0d", measured) : "-",
               errors == 0 ? "ok" : $sformatf("%0d bits wrong", errors));
      if (errors != 0) begin
        failures++;
      end
    end
  endtask

  initial begin
    string lengths_file;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths= file");
    end
    foreach (lengths[c]) begin
      lengths[c] = 0;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    foreach (lengths[c]) begin
      if (lengths[c] < 1) begin
        $fatal(1, "chain %0d has no length in %s", c, lengths_file);
      end
      longest = lengths[c] > longest ? lengths[c] : longest;
    end

    failures = 0;
    shift("flush", 1'b0);
    shift("random", 1'b1);

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d chain runs wrong", failures);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
