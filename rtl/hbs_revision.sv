// ------------------------------------------------------------------
// hbs_revision.sv   ID revision bits on tie cells
// ------------------------------------------------------------------

module hbs_revision #(
  parameter logic [7:0] REVISION = 8'h03
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  // Each bit has a tie-high and a tie-low cell, and its net is wired to the
  // one that gives REVISION. A later revision moves the net to the other
  // cell in metal and vias alone, so both cells are kept while unread.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high[index])
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low[index])
    );

    assign revision[index] = REVISION[index] ? high[index] : low[index];
  end

endmodule
