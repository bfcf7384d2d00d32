module bdm_phase_loop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [15:0]       start_phase,
  input  logic [15:0]       start_freq,
  input  logic [3:0]        kp_shift,
  input  logic [3:0]        ki_shift,
  input  logic              lookup_request,
  input  logic              lookup_parity,
  output logic [15:0]       theta,
  input  logic              turned_valid,
  input  logic              turned_last,
  input  logic              turned_parity,
  input  logic signed [9:0] turned_i,
  input  logic signed [9:0] turned_q,
  output logic              decided_valid,
  output logic              decided_last,
  output logic [7:0]        decided_bin,
  output logic signed [9:0] error_i,
  output logic signed [9:0] error_q,
  output logic [15:0]       loop_freq
);

  localparam logic signed [9:0] IDEAL_LEVEL = 10'sd80;

  logic [15:0]        phase_even;
  logic [15:0]        phase_odd;
  logic [15:0]        integrator;
  logic [15:0]        carrier_freq;
  logic               decided_parity;
  logic signed [15:0] correction_prop;
  logic signed [15:0] correction_int;

  logic signed [10:0] along_q;
  logic signed [10:0] along_i;
  logic signed [10:0] detector;
  logic signed [9:0]  detector_clipped;
  logic signed [15:0] phase_error;
  logic [7:0]         clipped_i;
  logic [7:0]         clipped_q;
  logic [15:0]        integrator_next;
  logic [15:0]        phase_next;
  logic [15:0]        phase_other;

  // nco phase for the point entering stage 1
  assign theta = lookup_parity ? phase_odd : phase_even;

  // stage 3: qpsk decision, phase detector, histogram bin, error vector
  assign along_q = turned_i[9] ? -$signed({turned_q[9], turned_q}) : $signed({turned_q[9], turned_q});
  assign along_i = turned_q[9] ? -$signed({turned_i[9], turned_i}) : $signed({turned_i[9], turned_i});
  assign detector = along_q - along_i;

  always_comb begin
    if (detector > 11'sd511) begin
      detector_clipped = 10'sd511;
    end else if (detector < -11'sd511) begin
      detector_clipped = -10'sd511;
    end else begin
      detector_clipped = detector[9:0];
    end
  end

  assign phase_error = $signed({detector_clipped, 6'b0});

  always_comb begin
    if (turned_i[9:7] == 3'b000 || turned_i[9:7] == 3'b111) begin
      clipped_i = turned_i[7:0];
    end else begin
      clipped_i = turned_i[9] ? 8'h80 : 8'h7f;
    end
    if (turned_q[9:7] == 3'b000 || turned_q[9:7] == 3'b111) begin
      clipped_q = turned_q[7:0];
    end else begin
      clipped_q = turned_q[9] ? 8'h80 : 8'h7f;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
      decided_last <= 1'b0;
      decided_parity <= 1'b0;
    end else begin
      decided_valid <= turned_valid;
      decided_last <= turned_last;
      decided_parity <= turned_parity;
    end
  end

  always_ff @(posedge clk) begin
    correction_prop <= phase_error >>> kp_shift;
    correction_int <= phase_error >>> ki_shift;
    decided_bin <= {clipped_i[7:4], clipped_q[7:4]};
    error_i <= turned_i[9] ? turned_i + IDEAL_LEVEL : turned_i - IDEAL_LEVEL;
    error_q <= turned_q[9] ? turned_q + IDEAL_LEVEL : turned_q - IDEAL_LEVEL;
  end

  // stage 4: loop filter and nco update for the point two ahead
  assign phase_other = decided_parity ? phase_even : phase_odd;
  assign integrator_next = integrator + correction_int;
  assign phase_next = phase_other + carrier_freq + integrator + correction_int + correction_prop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_even <= '0;
      phase_odd <= '0;
      integrator <= '0;
      carrier_freq <= '0;
    end else if (start) begin
      phase_even <= start_phase;
      phase_odd <= start_phase + start_freq;
      integrator <= '0;
      carrier_freq <= start_freq;
    end else if (decided_valid) begin
      integrator <= integrator_next;
      if (decided_parity) begin
        phase_odd <= phase_next;
      end else begin
        phase_even <= phase_next;
      end
    end
  end

  assign loop_freq = carrier_freq + integrator;

  // loop latency checks: shadow copies of the nco phase, indexed by point count
  logic [11:0] lookup_count;
  logic [11:0] update_count;
  logic [11:0] even_owner;
  logic [11:0] odd_owner;
  logic [15:0] even_expected;
  logic [15:0] odd_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_count <= '0;
      update_count <= '0;
      even_owner <= '0;
      odd_owner <= 12'd1;
      even_expected <= '0;
      odd_expected <= '0;
    end else if (start) begin
      lookup_count <= '0;
      update_count <= '0;
      even_owner <= '0;
      odd_owner <= 12'd1;
      even_expected <= start_phase;
      odd_expected <= start_phase + start_freq;
    end else begin
      if (lookup_request) begin
        lookup_count <= lookup_count + 12'd1;
      end
      if (decided_valid) begin
        update_count <= update_count + 12'd1;
        if (update_count[0]) begin
          odd_owner <= update_count + 12'd2;
          odd_expected <= phase_next;
        end else begin
          even_owner <= update_count + 12'd2;
          even_expected <= phase_next;
        end
      end
    end
  end

  nco_loop_four_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    !decided_valid || $past(lookup_request, 3) && $past(lookup_parity, 3) == decided_parity);

  nco_correction_two_points: assert property (@(posedge clk) disable iff (!rst_n)
    !lookup_request || (lookup_count[0] ? odd_owner : even_owner) == lookup_count
                       && theta == (lookup_count[0] ? odd_expected : even_expected));

endmodule
