// One bit of a metal-programmable field. Both tie cells stand in the base
// layers side by side; the RTL reads the one that VALUE names, and the other
// is left open. A metal revision moves the reader's wire from one cell to the
// other, so the field takes any value without a change to the base layers.
// Both cells are kept: synthesis neither folds their constant into the logic
// that reads them nor removes the open one.
module link_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic low;
  logic high;

  (* dont_touch = "true" *) sg13g2_tielo u_tie_low (.L_LO(low));
  (* dont_touch = "true" *) sg13g2_tiehi u_tie_high (.L_HI(high));

  assign value = VALUE ? high : low;

endmodule
