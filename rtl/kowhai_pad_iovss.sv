module kowhai_pad_iovss ();

  // The supply pins are joined by the global connections of the floorplan.
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
