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
  localparam int LINK_BOUND[LINK_CLASSES] = '{25, 30, 49, 76, 191, 100, 89};

  bit    link_checked;
  int    link_longest[LINK_CLASSES];
  string link_longest_at[LINK_CLASSES];
  int    link_served[LINK_CLASSES];
  int    link_wait_faults;
  int    link_holdoff_faults;
  int    link_reports;

  // least margins of the needs that the wait bounds leave out: a writer's
  // link entry against its next cell and a unicast reader's next word after a
  // release (kowhai_link_need_check), and a stored frame's first word, a
  // cut-through reader's words and a receive port's frame end against the
  // next standard SFD (kowhai_link_bound_check)
  localparam int LINK_NEEDS = 5;
  localparam string LINK_NEED[LINK_NEEDS] = '{"entry", "supply", "first", "cutthrough", "ending"};

  bit     need_checked;
  bit     bound_checked;
  int     need_measured[LINK_NEEDS];
  int     need_least[LINK_NEEDS];
  int     need_port[LINK_NEEDS];
  longint need_cycle[LINK_NEEDS];
  string  need_detail[LINK_NEEDS];
  int     need_faults[LINK_NEEDS];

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
    if (!need_checked) begin
      $display("LINK NEED not measured, no checker is bound to the core in this build");
      return;
    end
    for (int k = 0; k < LINK_NEEDS; k++)
      if (k >= 2 && !bound_checked)
        $display("LINK NEED %s not measured, no bound checker is bound to the core in this build", LINK_NEED[k]);
      else if (need_measured[k] == 0)
        $display("LINK NEED %s none measured", LINK_NEED[k]);
      else
        $display("LINK NEED %s least_margin=%0d at port %0d cycle %0d (%s; %0d measured, %0d missed)", LINK_NEED[k],
                 need_least[k], need_port[k], need_cycle[k], need_detail[k], need_measured[k], need_faults[k]);
  endfunction

endpackage
