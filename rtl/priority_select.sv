module priority_select
  import kowhai_pkg::*;
#(
  parameter int QUEUE_BITS = QUEUES_PER_PORT > 4 ? 3 : 2
) (
  input  logic [QUEUES_PER_PORT-1:0] queue_ready,
  input  logic [7:0] gate_open,
  input  logic idle,
  output logic start,
  output logic [QUEUE_BITS-1:0] start_queue
);

  logic [QUEUES_PER_PORT-1:0] eligible;

  assign eligible = queue_ready & gate_open[QUEUES_PER_PORT-1:0];
  assign start = idle && |eligible;

  // highest queue number wins
  always_comb begin
    start_queue = '0;
    for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
      if (eligible[queue]) begin
        start_queue = QUEUE_BITS'(queue);
      end
    end
  end

endmodule
