// One bit of the revision field, held by a tie cell that a metal change can swap for its neighbour.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
  end

endmodule
