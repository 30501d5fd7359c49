class kowhai_egress_record;

  int           port;
  int           queue;
  int unsigned  serial;
  int           ingress;
  int           length;
  realtime      start;
  realtime      stop;
  realtime      tag_time;

endclass
