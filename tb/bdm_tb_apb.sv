`timescale 1ns/1ps

module bdm_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [15:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int timeout = 4000;
  int errors = 0;

  // pclk cycle of the transfer in flight, -1 when idle
  int phase = -1;
  int last_cycles = 0;

  // set to drive the setup phase at once instead of at the next edge
  bit start_now = 1'b0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // aborted is set when presetn cut the transfer short
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output logic aborted);
    int cycles;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    if (!start_now) @(posedge pclk);
    start_now = 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? wdata : 32'hDEAD_BEEF;
    phase = 0;
    @(posedge pclk);
    penable <= 1'b1;
    phase = 1;
    cycles = 1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      cycles++;
      phase = cycles;
      if (cycles > timeout) begin
        $display("ERROR apb: no pready for %s at %h after %0d cycles", write ? "write" : "read",
                 address, cycles);
        errors++;
        aborted = 1'b1;
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    phase = -1;
    last_cycles = cycles + 1;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    logic aborted;
    transfer(1'b1, address, data, unused, error, aborted);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic error);
    logic aborted;
    transfer(1'b0, address, '0, data, error, aborted);
  endtask

  // accesses that must complete without pslverr
  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic error;
    write(address, data, error);
    if (error) begin
      $display("ERROR apb: write %h to %h got pslverr", data, address);
      errors++;
    end
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic error;
    read(address, data, error);
    if (error) begin
      $display("ERROR apb: read of %h got pslverr", address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      $display("ERROR apb: read %h gave %h, expected %h (mask %h)", address, data, expected, mask);
      errors++;
    end
  endtask

  // protocol checks, with the first reset given two edges to act on a netlist's random state
  int reset_edges = 0;
  bit started = 1'b0;

  always @(posedge pclk) begin
    reset_edges = presetn ? 0 : reset_edges + 1;
    if (presetn) started = 1'b1;
    if ((started || reset_edges > 2) && !presetn && pready !== 1'b0) begin
      $display("ERROR apb: pready high while presetn is low");
      errors++;
    end
    if (presetn === 1'b1 && psel && penable && (pready === 1'bx || (pready && pslverr === 1'bx))) begin
      $display("ERROR apb: unknown pready or pslverr");
      errors++;
    end
  end

endmodule
