`timescale 1ns / 1ps

package kowhai_tb_pkg;

  import kowhai_pkg::*;

  `include "kowhai_frame.sv"
  `include "kowhai_decision.sv"
  `include "kowhai_model.sv"
  `include "kowhai_expectation.sv"
  `include "kowhai_egress_record.sv"
  `include "kowhai_scoreboard.sv"

  kowhai_scoreboard scoreboard;

endpackage
