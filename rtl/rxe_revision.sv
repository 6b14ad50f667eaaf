// Revision code whose every bit a change of one metal or via layer can invert.
module rxe_revision #(
  parameter logic [7:0] CODE = 8'h00
) (
  output logic [7:0] code
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    // Both ties stay in the layout: the bit's path from one passes a jumper on
    // every layer from Metal1 to Metal5, and the other feeds a stub beside each
    // jumper, so that a metal revision can reconnect the buffer to either.
    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    (* keep *) sg13g2_buf_1 u_drive (
      .A (CODE[index] ? high : low),
      .X (code[index])
    );
  end

endmodule
