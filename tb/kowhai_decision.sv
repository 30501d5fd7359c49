class kowhai_decision;

  bit [7:0]  mask;
  int        queue;
  bit [11:0] vlan_id;
  bit        hit;
  int        way;
  int        set;
  bit        to_recovery;
  bit        recovered;
  bit        take_any;
  bit        discarded;
  bit        aliased;
  bit        dropped;
  bit        uncertain;

endclass
