module rev_bit #(
  parameter VALUE = 0
) (
  output value
);

  // The tie cell is kept through synthesis, so that a metal-only release can move its net to the spare of the other
  // value beside it.
  if (VALUE) begin : tie
    (* keep *)
    sg13g2_tiehi u_cell (
      .L_HI (value)
    );
  end else begin : tie
    (* keep *)
    sg13g2_tielo u_cell (
      .L_LO (value)
    );
  end

endmodule
