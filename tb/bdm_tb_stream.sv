`timescale 1ns/1ps

module bdm_tb_stream
  import bdm_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [1:0]  tuser,
  output logic        tready
);

  int stall_percent = 0;
  bit force_stall = 1'b0;
  int errors = 0;

  logic [127:0] records [4][$];
  logic [15:0] counts [4][4][256];
  int dump_packets [4][4];
  int next_bin [4][4];

  // packet order, kind in bit 8 (1 for a dump), lane in 3:2, slot in 1:0
  int order [$];

  logic [63:0] words [$];
  int reset_edges = 0;
  bit started = 1'b0;
  logic [1:0] packet_user;
  logic held;
  logic [66:0] held_beat;

  initial begin
    tready = 1'b0;
    clear();
  end

  function automatic void clear();
    for (int lane = 0; lane < 4; lane++) begin
      records[lane].delete();
      for (int slot = 0; slot < 4; slot++) begin
        dump_packets[lane][slot] = 0;
        next_bin[lane][slot] = 0;
        for (int b = 0; b < 256; b++) counts[lane][slot][b] = '0;
      end
    end
    order.delete();
    words.delete();
  endfunction

  function automatic int record_count();
    int total = 0;
    for (int lane = 0; lane < 4; lane++) total += records[lane].size();
    return total;
  endfunction

  function automatic int dump_count();
    int total = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int slot = 0; slot < 4; slot++) total += dump_packets[lane][slot];
    return total;
  endfunction

  // records that came out after the first and before the last dump packet of (lane, slot)
  function automatic int records_inside_dump(input int lane, input int slot);
    int first = -1;
    int last = -1;
    int between = 0;
    int key = 256 | lane << 2 | slot;
    foreach (order[k]) begin
      if (order[k] == key) begin
        if (first < 0) first = k;
        last = k;
      end
    end
    for (int k = first + 1; k < last; k++) begin
      if (order[k] < 256) between++;
    end
    return between;
  endfunction

  function automatic void take_packet();
    int lane;
    int slot;
    int first_bin;
    lane = int'(words[0][55:54]);
    slot = int'(words[0][53:52]);
    if (packet_user == 2'd0) begin
      if (words.size() != 2 || words[0][63:56] != RECORD_TAG || words[0][49:48] != 2'b00
          || words[0][31:16] != 16'h0) begin
        $display("ERROR stream: bad record packet, %0d words, first %h", words.size(), words[0]);
        errors++;
        return;
      end
      records[lane].push_back({words[0], words[1]});
      order.push_back(lane << 2 | slot);
    end else if (packet_user == 2'd1) begin
      first_bin = int'(words[0][39:32]);
      if (words.size() != 5 || words[0][63:56] != DUMP_TAG || words[0][51:40] != 12'h0
          || words[0][31:0] != 32'h0 || first_bin % 16 != 0) begin
        $display("ERROR stream: bad dump packet, %0d words, header %h", words.size(), words[0]);
        errors++;
        return;
      end
      if (first_bin != next_bin[lane][slot]) begin
        $display("ERROR stream: dump of lane %0d slot %0d sent bin %0d, expected %0d", lane, slot,
                 first_bin, next_bin[lane][slot]);
        errors++;
      end
      next_bin[lane][slot] = (first_bin + 16) % 256;
      for (int w = 1; w <= 4; w++) begin
        for (int j = 0; j < 4; j++) begin
          counts[lane][slot][first_bin + 4 * (w - 1) + j] = words[w][16 * j +: 16];
        end
      end
      dump_packets[lane][slot]++;
      order.push_back(256 | lane << 2 | slot);
    end else begin
      $display("ERROR stream: packet with tuser %0d", packet_user);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    // reset holds tvalid low, which a netlist started from random state shows only after an edge
    if (!rst_n) begin
      reset_edges++;
      if ((started || reset_edges > 2) && tvalid !== 1'b0) begin
        $display("ERROR stream: tvalid high during core reset");
        errors++;
      end
      held = 1'b0;
      words.delete();
    end else begin
      reset_edges = 0;
      started = 1'b1;

      // a beat that was offered must stay until it is taken
      if (held && (tvalid !== 1'b1 || {tdata, tlast, tuser} !== held_beat)) begin
        $display("ERROR stream: beat %h withdrawn or changed before tready", held_beat);
        errors++;
      end
      if (tvalid === 1'bx) begin
        $display("ERROR stream: tvalid unknown");
        errors++;
      end
      held = tvalid && !tready;
      held_beat = {tdata, tlast, tuser};

      if (tvalid && tready) begin
        if (words.size() == 0) begin
          packet_user = tuser;
        end else if (tuser != packet_user) begin
          $display("ERROR stream: tuser changed inside a packet");
          errors++;
        end
        words.push_back(tdata);
        if (tlast) begin
          take_packet();
          words.delete();
        end else if (words.size() > 5) begin
          $display("ERROR stream: packet longer than 5 words without tlast");
          errors++;
          words.delete();
        end
      end
    end

    tready <= !force_stall && ($urandom_range(0, 99) >= stall_percent);
  end

endmodule
