module bdm_record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [101:0] push_record,
  output logic         head_valid,
  output logic [101:0] head_record,
  input  logic         pop
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][101:0] entry;
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic [3:0]       count;
  logic [DEPTH-1:0] entry_clock_en;
  logic [DEPTH-1:0] entry_clk;

  assign head_valid = (count != 4'd0);
  assign head_record = entry[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // one gate per entry, open on its write; the entries have no reset and hold through it, as
  // they did before gating, so the enable leaves out the reset term
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_clock_en[e] = push && (write_index == 3'(e));

    bdm_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_clock_en[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= push_record;
    end
  end

  // a simulation may start from any state, so the gate checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_check
    entry_held: assert property (@(posedge clk) disable iff (!checking)
      !$past(push && (write_index == 3'(e))) |-> $stable(entry[e]));
  end

endmodule
