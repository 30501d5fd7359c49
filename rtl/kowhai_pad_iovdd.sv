module kowhai_pad_iovdd ();

  // The supply pins are joined by the global connections of the floorplan.
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
