module bdm_march #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     busy,
  output logic                     done,
  output logic                     fail,
  output logic                     bist_en,
  output logic                     bist_men,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [$clog2(DEPTH)-1:0] bist_addr,
  output logic [WIDTH-1:0]         bist_din,
  output logic [WIDTH-1:0]         bist_bm,
  input  logic [WIDTH-1:0]         bist_dout
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam logic [ADDR_BITS-1:0] LAST_ADDR = ADDR_BITS'(DEPTH - 1);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    LAST,
    QUIET,
    LEAVE
  } state_t;

  state_t                 state;
  logic [2:0]             element;
  logic                   phase;
  logic [ADDR_BITS-1:0]   address;
  logic                   data_bit;
  logic                   check_read;
  logic                   check_compare;
  logic                   expect_read;
  logic                   expect_compare;
  logic [WIDTH-1:0]       read_data;

  logic                   op_write;
  logic                   op_value;
  logic                   two_ops;
  logic                   descending;
  logic                   element_end;
  logic                   op_last;
  logic                   mismatch;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always_comb begin
    two_ops = (element != 3'd0) && (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);
    op_write = (element == 3'd0) || (two_ops && phase);
    op_value = (element == 3'd2) || (element == 3'd4);
    if (op_write && two_ops) begin
      op_value = !op_value;
    end
  end

  assign element_end = descending ? (address == '0) : (address == LAST_ADDR);
  assign op_last = (element == 3'd5) && element_end;

  // operation sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_bit <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            busy <= 1'b1;
            done <= 1'b0;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
          end
        end

        ENTER: begin
          bist_en <= 1'b1;
          state <= SETTLE;
        end

        SETTLE, RUN: begin
          bist_men <= 1'b1;
          bist_wen <= op_write;
          bist_ren <= !op_write;
          bist_addr <= address;
          data_bit <= op_value;
          if (op_last) begin
            state <= LAST;
          end else begin
            state <= RUN;
          end

          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              if (element == 3'd2 || element == 3'd3) begin
                address <= LAST_ADDR;
              end else begin
                address <= '0;
              end
            end else if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end

        LAST: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          state <= QUIET;
        end

        QUIET: begin
          bist_en <= 1'b0;
          state <= LEAVE;
        end

        LEAVE: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_din = {WIDTH{data_bit}};
  assign bist_bm = {WIDTH{1'b1}};

  // read data is registered at the pins before the compare
  always_ff @(posedge clk) begin
    read_data <= bist_dout;
  end

  assign mismatch = check_compare && (read_data != {WIDTH{expect_compare}});

  // compare pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_compare <= 1'b0;
      expect_read <= 1'b0;
      expect_compare <= 1'b0;
      fail <= 1'b0;
    end else begin
      check_read <= bist_men && bist_ren;
      expect_read <= data_bit;
      check_compare <= check_read;
      expect_compare <= expect_read;
      if (state == IDLE && start) begin
        fail <= 1'b0;
      end else if (mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
