module bdm_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        start_req,
  input  logic        start_ack,
  input  logic        start_refused,
  input  logic        core_alive,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [14:0] mbist_fail,
  input  logic [3:0]  revision
);

  localparam logic [27:0] IDCODE_PART = 28'hBD01001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [3:0]  seen;
  logic        ack_seen;
  logic        alive_seen;
  logic        done_seen;
  logic        done_held;
  logic        pass_held;
  logic [14:0] fail_held;
  logic        refused;
  logic [19:0] status_value;

  bdm_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({mbist_done, mbist_busy, core_alive, start_ack}),
    .q     (seen)
  );

  assign ack_seen = seen[0];
  assign alive_seen = seen[1];
  assign done_seen = seen[3];

  // pass and the fail map settle a whole clear before done rises and hold until a settle
  // count after it falls, so they are taken unsynchronized while the synchronized done is
  // high, and done shows one edge later
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      done_held <= 1'b0;
      pass_held <= 1'b0;
      fail_held <= '0;
    end else begin
      done_held <= done_seen;
      if (done_seen) begin
        pass_held <= mbist_pass;
        fail_held <= mbist_fail;
      end
    end
  end

  // busy also covers a start that the core has not yet answered
  assign status_value = {done_held ? fail_held : 15'd0, 1'b0, refused, done_held && pass_held, done_held, seen[2] || start_req || ack_seen};

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IDCODE;
      ir_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IDCODE;
        end
        CAPTURE_IR: begin
          ir_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          ir_shift <= {tdi, ir_shift[3:1]};
        end
        UPDATE_IR: begin
          instruction <= ir_shift;
        end
        default: begin
        end
      endcase
    end
  end

  // data registers share one shift register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: dr_shift <= {revision, IDCODE_PART};
        MBIST_STATUS: dr_shift <= {12'd0, status_value};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        MBIST_STATUS: dr_shift[19:0] <= {tdi, dr_shift[19:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // tdo leaves a rising-edge register; the bit shifted out at one edge is on tdo until the next
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // mbist start handshake
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_req <= 1'b0;
      refused <= 1'b0;
    end else if (start_req) begin
      if (!alive_seen) begin
        start_req <= 1'b0;
        refused <= 1'b1;
      end else if (ack_seen) begin
        start_req <= 1'b0;
        refused <= start_refused;
      end
    end else if (state == UPDATE_DR && instruction == MBIST_START && dr_shift[0] && !ack_seen) begin
      if (alive_seen) begin
        start_req <= 1'b1;
      end else begin
        refused <= 1'b1;
      end
    end
  end

endmodule
