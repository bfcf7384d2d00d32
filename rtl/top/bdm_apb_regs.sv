module bdm_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        core_alive,
  input  logic        core_ready,
  input  logic        run,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        dump_busy,
  input  logic        sram_locked,
  input  logic [7:0]  revision
);

  localparam logic [23:0] ID_PREFIX = 24'h42444D;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT
  } state_t;

  state_t      state;
  logic [7:0]  seen;
  logic        ack_seen;
  logic        alive_seen;
  logic [5:0]  status_seen;
  logic        done_held;
  logic        pass_held;
  logic        enable_refused;
  logic [31:0] status_word;
  logic        access;
  logic        is_id;
  logic        is_status;
  logic        is_register;
  logic        is_plan;
  logic        is_stats;
  logic        finish;
  logic        finish_error;
  logic        held_ctrl;
  logic [1:0]  settle;
  logic        settled;

  bdm_sync #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({ack, core_alive, sram_locked, dump_busy, mbist_done, mbist_busy, run, core_ready}),
    .q     (seen)
  );

  // the MBIST pass flag settles a whole clear before done rises and holds until a settle
  // count after it falls, so it is taken unsynchronized while the synchronized done is
  // high, and done shows one edge later
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      done_held <= 1'b0;
      pass_held <= 1'b0;
    end else begin
      done_held <= status_seen[3];
      if (status_seen[3]) begin
        pass_held <= mbist_pass;
      end
    end
  end

  // the synchronized view of the core is refilled three pclk edges after
  // presetn rises, so accesses are wait-stated until then
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = &settle;

  assign ack_seen = seen[7];
  assign alive_seen = seen[6];
  assign status_seen = seen[5:0];
  assign status_word = {24'd0, status_seen[5:4], enable_refused, done_held && pass_held, done_held, status_seen[2:0]};

  // address map
  assign access = psel && penable && !pready && settled;
  assign is_id = (paddr[15:2] == 14'd0);
  assign is_status = (paddr[15:2] == 14'd1);
  assign is_register = (paddr[15:6] == 10'd0) && (paddr[5:2] >= 4'd2) && (paddr[5:2] <= 4'd9);
  assign is_plan = (paddr[15:10] == 6'b000001);
  assign is_stats = (paddr[15:12] == 4'b0001);
  assign held_ctrl = req_write && (req_addr == 14'd2);

  // end of a transfer that went to the core clock
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b1;
    if (state == REQUEST && !alive_seen) begin
      finish = 1'b1;
    end
    if (state == WAIT) begin
      if (!alive_seen) begin
        finish = 1'b1;
      end else if (ack_seen) begin
        finish = 1'b1;
        finish_error = resp_error;
      end
    end
  end

  // the access held for the core side, without a reset: the core side can still take it for two
  // clk edges after a pclk-side reset has dropped the request, so it must not change then
  always_ff @(posedge pclk) begin
    if (state == IDLE && access && (is_register || is_plan || is_stats)) begin
      req_write <= pwrite;
      req_addr <= paddr[15:2];
      req_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      req <= 1'b0;
      enable_refused <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;

      case (state)
        IDLE: begin
          if (access) begin
            if (is_register || is_plan || is_stats) begin
              state <= REQUEST;
            end else begin
              pready <= 1'b1;
              pslverr <= pwrite || !(is_id || is_status);
              if (pwrite) begin
                prdata <= '0;
              end else if (is_id) begin
                prdata <= {ID_PREFIX, revision};
              end else if (is_status) begin
                prdata <= status_word;
              end else begin
                prdata <= '0;
              end
            end
          end
        end

        // a new request waits for the previous acknowledge to fall
        REQUEST: begin
          if (alive_seen && !ack_seen) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end

        default: begin
        end
      endcase

      if (finish) begin
        req <= 1'b0;
        pready <= 1'b1;
        pslverr <= finish_error;
        if (finish_error || req_write) begin
          prdata <= '0;
        end else begin
          prdata <= resp_rdata;
        end
        if (held_ctrl && req_wdata[8]) begin
          enable_refused <= 1'b0;
        end
        if (held_ctrl && req_wdata[0] && finish_error) begin
          enable_refused <= 1'b1;
        end
        state <= IDLE;
      end
    end
  end

endmodule
