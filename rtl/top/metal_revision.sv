// Metal revision field of the ID register, one tie cell a bit.
module metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit keeps a tie cell of its own, so that a metal-only change can invert any bit
  // through a spare inverter without touching the base layers.
  for (genvar i = 0; i < 8; i++) begin : gen_bit
    if (VALUE[i]) begin : gen_one
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[i])
      );
    end else begin : gen_zero
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[i])
      );
    end
  end

endmodule
