module bdm_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  output logic        core_alive,
  output logic        access_req,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKED
  } state_t;

  state_t state;
  logic   req_seen;

  bdm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // address and data are held by the apb side while req is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_alive <= 1'b0;
      ack <= 1'b0;
      access_req <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      core_alive <= 1'b1;
      case (state)
        IDLE: begin
          if (req_seen) begin
            access_req <= 1'b1;
            access_write <= req_write;
            access_addr <= req_addr;
            access_wdata <= req_wdata;
            state <= BUSY;
          end
        end

        // a request withdrawn by an apb reset is dropped unanswered
        BUSY: begin
          if (!req_seen) begin
            access_req <= 1'b0;
            state <= IDLE;
          end else if (access_done) begin
            access_req <= 1'b0;
            ack <= 1'b1;
            state <= ACKED;
          end
        end

        ACKED: begin
          if (!req_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the response has no reset, so that a core reset leaves it as answered while the apb side's
  // synchronized acknowledge still reads 1; it is loaded on the edge that raises ack
  always_ff @(posedge clk) begin
    if (state == BUSY && req_seen && access_done) begin
      resp_rdata <= access_rdata;
      resp_error <= access_error;
    end
  end

endmodule
