class kowhai_expectation;

  kowhai_frame    frame;
  kowhai_decision decision;
  int             ingress;
  int             egress;
  int             queue;
  realtime        tag_time;
  bit             may_drop;
  bit             must_drop;
  bit             check_latency;
  byte unsigned   bytes[$];

endclass
