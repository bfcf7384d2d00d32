`timescale 1ns/1ps

package bdm_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_WINDOW = 16'h000C;
  localparam logic [15:0] REG_THRESHOLD = 16'h0010;
  localparam logic [15:0] REG_LOOP = 16'h0014;
  localparam logic [15:0] REG_DUMP = 16'h0018;
  localparam logic [15:0] REG_LOST_RECORDS = 16'h001C;
  localparam logic [15:0] REG_FRAME = 16'h0020;
  localparam logic [15:0] REG_MBIST_FAIL = 16'h0024;
  localparam logic [15:0] PLAN_BASE = 16'h0400;
  localparam logic [15:0] STATS0_BASE = 16'h1000;
  localparam logic [15:0] STATS1_BASE = 16'h1800;

  localparam logic [31:0] ID_VALUE = 32'h4244_4D04;
  localparam logic [31:0] IDCODE_VALUE = 32'h4BD0_1001;

  // status bits
  localparam int ST_CORE_READY = 0;
  localparam int ST_RUN = 1;
  localparam int ST_MBIST_BUSY = 2;
  localparam int ST_MBIST_DONE = 3;
  localparam int ST_MBIST_PASS = 4;
  localparam int ST_ENABLE_REFUSED = 5;
  localparam int ST_DUMP_BUSY = 6;
  localparam int ST_SRAM_LOCKED = 7;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // case configuration words, written by tests/gen_cases.py
  localparam int CFG_CYCLES = 0;
  localparam int CFG_PLAN_WORDS = 1;
  localparam int CFG_WINDOW = 2;
  localparam int CFG_THRESHOLD = 3;
  localparam int CFG_LOOP = 4;
  localparam int CFG_SENT = 5;
  localparam int CFG_RECORDS = 6;
  localparam int CFG_FRAMES = 10;
  localparam int CFG_EVENT_CYCLE = 11;
  localparam int CFG_EVENT_LANE = 12;
  localparam int CFG_EVENT_SLOT = 13;
  localparam int CFG_LAST_END = 14;
  localparam int CFG_THRESHOLD_RESET = 15;
  localparam int CONFIG_WORDS = 16;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_RECORDS = 64;

  // stream packets
  localparam logic [7:0] RECORD_TAG = 8'hB0;
  localparam logic [7:0] DUMP_TAG = 8'hD0;

  function automatic logic [15:0] stats_address(input int bank, input int word, input bit high);
    return (bank == 0 ? STATS0_BASE : STATS1_BASE) + 16'(word * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  // statistics word of (lane, slot, word) in its bank
  function automatic int stats_index(input int lane, input int slot, input int word);
    return ((lane >> 1) << 4) | (slot << 2) | word;
  endfunction

endpackage
