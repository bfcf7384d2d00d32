module bdm_revision (
  output logic [7:0] revision
);

  // each bit is one tie cell and one net, so that a later revision can be set in metal alone
  localparam logic [7:0] REVISION = 8'h04;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (REVISION[i]) begin : g_one
      (* dont_touch = "true" *)
      sg13g2_tiehi u_tie (
        .L_HI (revision[i])
      );
    end else begin : g_zero
      (* dont_touch = "true" *)
      sg13g2_tielo u_tie (
        .L_LO (revision[i])
      );
    end
  end

endmodule
