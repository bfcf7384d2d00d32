module bdm_core_regs #(
  parameter logic [15:0] THRESHOLD_RESET = 16'hA020
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,
  input  logic        stats_clearing,
  input  logic [3:0]  lane_ready,
  input  logic        lanes_idle,
  output logic        core_ready,
  input  logic        sram_locked,
  input  logic        dump_busy,
  input  logic [15:0] lost_records,
  input  logic [15:0] frame_number,
  input  logic [14:0] mbist_fail,
  output logic        run,
  output logic        config_write,
  output logic [15:0] window,
  output logic [15:0] threshold,
  output logic [3:0]  kp_shift,
  output logic [3:0]  ki_shift,
  output logic        dump_request,
  output logic [1:0]  dump_lane,
  output logic [1:0]  dump_slot,
  output logic        plan_req,
  output logic        plan_write,
  output logic [7:0]  plan_addr,
  output logic [31:0] plan_wdata,
  input  logic        plan_done,
  input  logic [31:0] plan_rdata,
  output logic        stats_req,
  output logic        stats_write,
  output logic [11:2] stats_addr,
  output logic [31:0] stats_wdata,
  input  logic        stats_done,
  input  logic [31:0] stats_rdata
);

  localparam logic [3:0] CTRL = 4'd2;
  localparam logic [3:0] WINDOW = 4'd3;
  localparam logic [3:0] THRESHOLD = 4'd4;
  localparam logic [3:0] LOOP = 4'd5;
  localparam logic [3:0] DUMP = 4'd6;
  localparam logic [3:0] LOST_RECORDS = 4'd7;
  localparam logic [3:0] FRAME = 4'd8;
  localparam logic [3:0] MBIST_FAIL = 4'd9;

  logic        taken;
  logic        begin_access;
  logic        is_register;
  logic        is_plan;
  logic [3:0]  index;
  logic        register_error;
  logic [31:0] register_data;
  logic        register_write;
  logic        window_clock_en;
  logic        threshold_clock_en;
  logic        loop_clock_en;
  logic        rdata_clock_en;
  logic        window_clk;
  logic        threshold_clk;
  logic        loop_clk;
  logic        rdata_clk;

  assign begin_access = access_req && !taken;
  assign is_register = (access_addr[15:10] == 6'd0);
  assign is_plan = (access_addr[15:10] == 6'd1);
  assign index = access_addr[5:2];

  assign plan_write = access_write;
  assign plan_addr = access_addr[9:2];
  assign plan_wdata = access_wdata;
  assign stats_write = access_write;
  assign stats_addr = access_addr[11:2];
  assign stats_wdata = access_wdata;

  // register outcome before any side effect
  // a configuration write is also refused while any lane is busy (lanes_idle low), since
  // clearing RUN does not end the windows and bursts in progress, and a lane takes its configuration
  // through two registers with no hold of its own
  always_comb begin
    register_error = !core_ready;
    register_data = '0;
    case (index)
      CTRL: begin
        register_data = {31'd0, run};
        if (access_write && access_wdata[0] && sram_locked) begin
          register_error = 1'b1;
        end
      end
      WINDOW: begin
        register_data = {16'd0, window};
        if (access_write && (run || !lanes_idle)) begin
          register_error = 1'b1;
        end
      end
      THRESHOLD: begin
        register_data = {16'd0, threshold};
        if (access_write && (run || !lanes_idle)) begin
          register_error = 1'b1;
        end
      end
      LOOP: begin
        register_data = {24'd0, ki_shift, kp_shift};
        if (access_write && (run || !lanes_idle)) begin
          register_error = 1'b1;
        end
      end
      DUMP: begin
        register_data = {31'd0, dump_busy};
        if (access_write && (dump_busy || sram_locked)) begin
          register_error = 1'b1;
        end
      end
      LOST_RECORDS: begin
        register_data = {16'd0, lost_records};
        register_error = register_error || access_write;
      end
      FRAME: begin
        register_data = {16'd0, frame_number};
        register_error = register_error || access_write;
      end
      MBIST_FAIL: begin
        register_data = {17'd0, mbist_fail};
        register_error = register_error || access_write;
      end
      default: begin
        register_error = 1'b1;
      end
    endcase
  end

  // ready once the first clear after reset has ended, and stays so
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!stats_clearing && (&lane_ready)) begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
      plan_req <= 1'b0;
      stats_req <= 1'b0;
      run <= 1'b0;
      dump_request <= 1'b0;
      dump_lane <= '0;
      dump_slot <= '0;
    end else begin
      access_done <= 1'b0;
      dump_request <= 1'b0;

      if (!access_req) begin
        taken <= 1'b0;
        plan_req <= 1'b0;
        stats_req <= 1'b0;
      end else if (begin_access) begin
        taken <= 1'b1;
        if (is_register) begin
          access_done <= 1'b1;
          access_error <= register_error;
          if (access_write && !register_error) begin
            case (index)
              CTRL: begin
                run <= access_wdata[0];
              end
              DUMP: begin
                dump_request <= 1'b1;
                dump_lane <= access_wdata[1:0];
                dump_slot <= access_wdata[5:4];
              end
              default: begin
              end
            endcase
          end
        end else if (sram_locked || (is_plan && (!core_ready || (access_write && run)))) begin
          access_done <= 1'b1;
          access_error <= 1'b1;
        end else if (is_plan) begin
          plan_req <= 1'b1;
        end else begin
          stats_req <= 1'b1;
        end
      end else if (plan_req && plan_done) begin
        plan_req <= 1'b0;
        access_done <= 1'b1;
        access_error <= 1'b0;
      end else if (stats_req && stats_done) begin
        stats_req <= 1'b0;
        access_done <= 1'b1;
        access_error <= 1'b0;
      end
    end
  end

  // configuration registers, each clocked only by its own write
  assign register_write = begin_access && is_register && access_write && !register_error;
  assign window_clock_en = (register_write && (index == WINDOW)) || !rst_n;
  assign threshold_clock_en = (register_write && (index == THRESHOLD)) || !rst_n;
  assign loop_clock_en = (register_write && (index == LOOP)) || !rst_n;

  // an accepted configuration write, for the interlock's check in the top
  assign config_write = register_write && ((index == WINDOW) || (index == THRESHOLD) || (index == LOOP));

  bdm_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_clock_en),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  bdm_clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (threshold_clock_en),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  bdm_clock_gate u_loop_gate (
    .clk     (clk),
    .enable  (loop_clock_en),
    .scan_en (scan_en),
    .gclk    (loop_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 16'd256;
    end else begin
      window <= access_wdata[15:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= access_wdata[15:0];
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift <= 4'd2;
      ki_shift <= 4'd6;
    end else begin
      kp_shift <= access_wdata[3:0];
      ki_shift <= access_wdata[7:4];
    end
  end

  // read data, loaded with every answer
  assign rdata_clock_en = (begin_access && (is_register || sram_locked || (is_plan && (!core_ready || (access_write && run)))))
                       || (access_req && taken && ((plan_req && plan_done) || (stats_req && stats_done)))
                       || !rst_n;

  bdm_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_clock_en),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (begin_access && is_register && !access_write) begin
      access_rdata <= register_data;
    end else if (begin_access || access_write) begin
      access_rdata <= '0;
    end else if (plan_req && plan_done) begin
      access_rdata <= plan_rdata;
    end else begin
      access_rdata <= stats_rdata;
    end
  end

  // a simulation may start from any state, so the gate checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  window_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> window_clock_en);

  threshold_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> threshold_clock_en);

  loop_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> loop_clock_en);

  rdata_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> rdata_clock_en);

  // configuration changes only with an accepted write of its own register
  window_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(begin_access && is_register && access_write && !register_error && (index == WINDOW))
      |-> $stable(window));

  threshold_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(begin_access && is_register && access_write && !register_error && (index == THRESHOLD))
      |-> $stable(threshold));

  loop_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(begin_access && is_register && access_write && !register_error && (index == LOOP))
      |-> $stable({kp_shift, ki_shift}));

  // read data changes only with an answer
  rdata_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !access_done |-> $stable(access_rdata));

  // writes and refused memory accesses answer with read data 0
  write_read_data: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    access_done && access_write |-> access_rdata == '0);

  refused_read_data: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    access_done && access_error && !is_register |-> access_rdata == '0);

endmodule
