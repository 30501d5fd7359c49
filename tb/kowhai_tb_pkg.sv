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

  // longest waits at the link controller, kept by kowhai_link_service_check:
  // the free list classes in their service order, then writers' link entries
  // and readers' link reads
  localparam int LINK_CLASSES = 7;
  localparam string LINK_CLASS[LINK_CLASSES] = '{"first", "end", "single", "next", "count", "entry", "read"};
  localparam int LINK_BOUND[LINK_CLASSES] = '{25, 30, 49, 76, 191, 134, 129};

  bit    link_checked;
  int    link_longest[LINK_CLASSES];
  string link_longest_at[LINK_CLASSES];
  int    link_served[LINK_CLASSES];
  int    link_wait_faults;
  int    link_holdoff_faults;
  int    link_reports;

  function automatic void report_link_waits();
    if (!link_checked) begin
      $display("LINK WAIT not measured, no checker is bound to a link controller in this build");
      return;
    end
    for (int k = 0; k < LINK_CLASSES; k++)
      if (link_served[k] == 0)
        $display("LINK WAIT %s none of %0d, no request served", LINK_CLASS[k], LINK_BOUND[k]);
      else
        $display("LINK WAIT %s %0d of %0d (%s, %0d served)", LINK_CLASS[k], link_longest[k], LINK_BOUND[k],
                 link_longest_at[k], link_served[k]);
    if (link_holdoff_faults > 0)
      $display("LINK HOLDOFF %0d first cell requests broke the holdoff rule", link_holdoff_faults);
  endfunction

endpackage
