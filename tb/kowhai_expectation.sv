class kowhai_expectation;

  kowhai_frame    frame;
  kowhai_decision decision;
  int             ingress;
  int             egress;
  int             queue;
  realtime        tag_time;
  realtime        end_time;
  bit             ingress_done;
  bit             may_drop;
  bit             check_latency;
  byte unsigned   bytes[$];

endclass
