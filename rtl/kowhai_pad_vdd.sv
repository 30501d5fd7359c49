module kowhai_pad_vdd ();

  // The supply pins are joined by the global connections of the floorplan.
  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
