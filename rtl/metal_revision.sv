// One bit of a version field, drawn as a tie-high and tie-low pair that a metal change can swap.
module metal_revision #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both ties and the bit's net stay through synthesis, so that the loads
  // read a net that one wire can move to the other tie.
  (* dont_touch = "true" *) logic high;
  (* dont_touch = "true" *) logic low;

  (* dont_touch = "true" *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* dont_touch = "true" *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
