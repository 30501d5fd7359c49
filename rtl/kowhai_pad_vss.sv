module kowhai_pad_vss ();

  // The supply pins are joined by the global connections of the floorplan.
  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
