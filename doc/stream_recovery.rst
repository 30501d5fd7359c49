Stream recovery
===============

Stream recovery (``frer``, inside ``fwd_lookup``) removes the second copy of
every frame that reaches the bridge on both ring ports. It runs the vector
recovery algorithm of IEEE 802.1CB with a 32-frame history, one entry per
stream in ``u_frer_table`` (512 x 64). A frame is checked when its destination
hits a forwarding entry with the recovery flag, the frame carries an R-tag and
FRER_CTRL.enable is set. The entry is chosen by the handle {way, set[7:0]} of
the hit, and set[9:8] is kept in the entry as its tag. The entry layout is
given in :doc:`interface` (Recovery entries).

A checked frame is either accepted, and then forwarded to the destinations of
its lookup, or discarded for every destination. Acceptance is provisional until
the frame ends. A frame that ends with a bad FCS or ``rx_er`` is undone by a
second access, so that the intact copy from the other ring can still be
accepted.

Recovery decision
-----------------

Every request reads the entry, decides and writes it back before the next
request reads. A request carries the handle, the tag, the sequence number s,
the ingress port and the millisecond count now. The entry is fresh when it is
invalid, when take_any is set, or when its age (now - last_ms) mod 4,096 has
reached FRER_CTRL.reset_ms. The decision is taken in this order.

1. A valid entry with another tag passes the frame without recovery. The frame
   is treated as unchecked, FRER_ALIASES counts it and the entry is unchanged.
2. If (handle, s) matches a rollback record, the frame is discarded when it
   comes from the recorded ingress port or when the record is marked used.
   Otherwise the record is marked used and the next steps decide.
3. A fresh entry accepts the frame and restarts with the request's tag,
   rec_seq = s, history = 1, take_any = 0 and last_ms = now.
4. Otherwise d = s - rec_seq is taken as a signed 16-bit number. For d from 1
   to 31 the history shifts left by d, bit 0 is set, rec_seq = s and the frame
   is accepted. For d from -31 to 0 the frame is accepted and bit -d is set if
   that bit was clear, and discarded if it was set. Any other d is rogue and
   discarded.
5. An accepted frame sets last_ms = now. A discarded frame changes nothing and
   counts in FRER_DISCARDS.

The lookup result reports an accepted frame with ``lk_res_recovered`` and
``lk_res_handle``, and ``lk_res_takeany`` tells that the entry was fresh.

Undo and rollback memory
------------------------

The undo request of a port carries the handle and the sequence number s of the
errored frame. It is served in the same serial order as lookups.

1. If (handle, s) matches a rollback record that is marked used, the number has
   already been opened once. The history bit is left set, so that the laps of
   both damaged copies stop, and the record is kept.
2. Otherwise the record (handle, s, ingress port, now) is written over a record
   of the same (handle, s), or else over the next of the four records in turn,
   which is the one first written longest ago, expired or not.
3. On a valid entry that is not in take-any, the bit of s (rec_seq - s, when
   that lies from 0 to 31) is cleared, except in case 1.
4. If no history bit other than that of s is then set, take_any is set.

An undo on an entry that is invalid or in take-any changes only the rollback
memory. The ``undo_takeany`` input of ``fwd_lookup`` is not used, because rule
4 covers every case in which it would apply.

A record is dropped when it has lived for the reset time, or earlier once the
window can no longer take its number. For expiry the four records are checked
in turn, one in each cycle in which the table is free, and a record whose age
has reached FRER_CTRL.reset_ms is dropped. The write-back of every accepted
frame that sets rec_seq also compares each record of the same handle with the
new rec_seq, as d = rec_seq - record (signed, 16 bits).

===================  ====================================================
Write-back           Records of the handle
===================  ====================================================
take-any restart     dropped for d from 32 to 32,767, marked pending for d
                     from -32,768 to -32, unmarked otherwise
advance of 1 to 31   dropped for d outside -31 to 31, and when pending
===================  ====================================================

An undo writes its record unmarked. For an advance, the records dropped are
those that the window has just left behind by 32 numbers, a record that an
undo wrote after its frame had fallen out of the window, and the records that
the restart before it left far ahead. A restart drops what it leaves behind
at once. It only marks what it leaves far ahead, because the copy that
restarted may still be undone. Two damaged copies of one frame, one with its
own number and one with a number corrupted far from it, would otherwise each
drop the other's record when they restart the entry in turn, and both would
be accepted again on every lap. With the mark, one of the two records always
survives the other copy's restart. After an intact frame has restarted the
entry, its bit keeps the entry live, so rec_seq next moves by an advance,
which drops the marked records. Only the reset time can return the entry to
take-any first, and by then the marked records have reached their own reset
time.

A record whose number the stream has sent therefore goes before the numbers
come round to it, however far a restart jumps, unless no intact frame of the
stream numbered more than 31 from the record sets rec_seq in a whole lap of
the numbers (Limits). A record whose number lies 1 to 31 ahead of rec_seq
keeps its effect until the window moves past it or it expires.

Reset timer and background scan
-------------------------------

An entry whose last accepted frame is older than the reset time is fresh, so a
talker that restarts its numbering is accepted again. The stamp is 12 bits of
milliseconds, so an age of 4,200 ms would read as 104 ms. A background scan
therefore visits the entries in turn, one every 128 cycles, and sets take_any
on a valid entry that is not in take-any and whose age has reached the reset
time. Each entry is visited at least once every 65,536 + 128 cycles, which is
less than the 100,000 cycles of one step of the millisecond count, so every age
value of every entry is seen. A due visit waits only while the table serves
other requests. Even with all eight ports ending and starting frames together,
their 16 lookups and undos take less than the 128 cycles before the next visit
is due.

The scan starts only when no lookup is reading or about to read the table, so
it never delays a lookup.

Pipeline
--------

Requests are arbitrated in the cycle in which they are raised, and the grant is
registered, so ``lk_req_grant`` is high in the next cycle g and the ports see
no logic of the lookup between their request and grant registers. The undo
grant is registered in the same way. Every result appears six cycles after its
grant, whether the frame goes to recovery or not.

=========  =================================================================
Cycle      Step
=========  =================================================================
g-1        arbitration
g          grant, hash, read of both forwarding ways
g+1        DOUT of both ways registered, VLAN match and flood set
g+2        compare, VLAN mask, ring block, result registered
g+3        recovery read
g+4        recovery DOUT registered
g+5        update from the registered DOUT, write-back, accept
g+6        ``lk_res_valid``
=========  =================================================================

The table serves one access at a time (read at edge t, DOUT registered at t+1,
write-back at t+2, next read at t+3 at the earliest) and there is no bypass.
The following rules keep every lookup on its fixed read cycle.

- A request with an R-tag is granted only if no R-tag request was granted in
  the two cycles before. Two ring copies raised together are therefore granted
  three cycles apart, and the second reads the update of the first. Requests
  without an R-tag are granted in any cycle. A waiting table access to the
  forwarding ways holds back new grants and takes the first cycle without a
  lookup read.
- An undo, a table access or a scan visit starts only when no access is in
  progress, no lookup reads in that cycle, and no R-tag request was granted in
  the two cycles before. Its write-back then comes before the read of any
  lookup granted in its start cycle or later.
- While an undo or a recovery table access waits, R-tag requests are held back
  until it starts. After each undo or table access one R-tag request may be
  granted before the next is held back, and a table access and an undo that
  wait together take turns.

A frame that meets no other lookup request, no R-tag grant in the two cycles
before, and no waiting undo or table access is granted in the cycle after its
request and reaches the result six cycles later, in cycle 7 of the cut-through
count.

The update path from the registered DOUT to the DIN pins compares the upper 11
bits of the sequence numbers only for equality, and checks the age against a
window of stamps computed a cycle earlier, so no carry chain of the entry
fields lies on it. After synthesis at the slow corner, with
ideal clocks and wires estimated from fanout, the path reaches the macro's
enable at 3.7 ns and its DIN pins at 3.9 ns, against 9.1 ns required at the
enable. These figures are estimates before placement.

The pipeline model gives these bounds in cycles with two ports, counted from
the cycle of ``tbl_valid`` to the done pulse, and from the request to its grant
for lookups and undos. Each is the smallest limit at which the model passes.

=============================  ======  ==========================================
Request                        Bound   Note
=============================  ======  ==========================================
recovery table access          18      the specification's limit is 24
lookup                         13      both ports requesting all the time
undo                           20      both ports, one undo each
=============================  ======  ==========================================

The recovery table bound does not depend on the number of ports, because each
turn admits one access. A forwarding table access starts in the cycle after
``tbl_valid``, or one cycle later when a lookup reads in that cycle. A write is
done one cycle after it starts and a read three cycles after.

With eight ports the lookup and undo bounds follow from the turn rules and
from how often each requester can ask. A port has at most one lookup and one
undo in any of the waits below, because it refuses a frame until the report
and undo of its last frame are done, and asks for a lookup no earlier than 14
bytes after the SFD. The SPI slave asks for at most one table access per frame,
and the scan for one visit in 128 cycles. While an undo or table access waits,
each start lets one R-tag request through. A start and that R-tag grant delay
the next start by at most 8 cycles (a pair), since the grant comes two cycles
after the start and its recovery access holds the table for the five cycles
after the grant.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Request
     - Bound
     - Longest wait
   * - undo
     - 61
     - the last 2 cycles of a scan visit, seven pairs with the other ports'
       undos, and a table read (3)
   * - lookup with an R-tag
     - 60
     - the last 2 cycles of a scan visit, the first undo or table start (1),
       seven pairs, and its own arbitration (1)
   * - lookup without an R-tag
     - 10
     - the grants of the other seven ports, a forwarding table access (2), and
       its own arbitration (1)
   * - undo of a frame that ends before its lookup result
     - 71
     - seven pairs, its own arbitration (1), the 9 cycles from its grant to its
       undo request, the last 2 cycles of a scan visit, and a table read (3)

A bound counts the cycles from the request to the grant of the lookup or to the
start of the undo, whose grant follows one cycle later, and in the last row
from the lookup request. The bounds take each port's lookup and undo as
independent, so they are not tight. At the pins they give the bounds in
:doc:`interface` (Forwarding, Stream recovery), with the lookup request three
cycles after the sample of the last tag dibit, the result six cycles after the
grant, and the undo request three cycles after the first sampled ``crs_dv``
low, or nine cycles after the grant when the frame has ended before its lookup
result.

Table access and sweep
----------------------

A table request for 0x5000-0x53FF is held until it can start as above. A write
changes one word with the bit mask and is done in the following cycle. A read
returns its word three cycles after it starts. An SPI access is therefore
served between two requests and never between a read and its write-back.
Software must write both words of an entry to change it, so it clears valid in
the high word first and sets it last.

After ``rst_n`` the 512 entries are written to zero, one per cycle, and the
rollback memory is cleared. ``sweep_done`` rises when this sweep and the
1,024-cycle sweep of the forwarding ways have both ended, and no lookup is
granted before.

Limits
------

- A copy whose recovery decision is made before the other copy has ended, or
  before its undo has been served, is discarded even when the other copy fails
  its FCS. The window runs from the decision to the end of the undo.
- A damaged copy whose sequence number was corrupted to a larger number within
  the window moves rec_seq forward. The undo clears its bit but cannot move the
  window back, so copies more than 31 numbers behind the corrupted number are
  rogue. If the corrupted number equals a later frame's, that frame is
  discarded on the damaged copy's port, or on both ports when both copies were
  damaged to that number, until the window passes the number or the reset time
  ends, whichever comes first, and otherwise accepted from the other ring.
- A record is dropped once the window has moved 32 numbers past it, at once by
  a restart that lands 32 to 32,767 numbers past it, and otherwise by the first
  advance after a restart that leaves it more than 31 numbers away. A damaged
  copy whose lap takes longer than 31 frames of its stream, or whose stream
  restarts more than 31 numbers from it (also by a copy whose number was
  corrupted), can therefore be accepted once more on its return if the entry
  has gone to take-any in the meantime.
- A record outlives a lap of the numbers only if no intact frame of its stream
  numbered more than 31 from it sets rec_seq in that lap, which takes 65,473
  frames in a row lost or damaged within the record's life (0.44 s at line
  rate). The frame that then carries the record's number on the record's port
  is discarded. A record of a corrupted number that lies 1 to 31 ahead of the
  number at which the stream next restarts is kept in the same way, and the
  frame of that number from the record's port is discarded until the window
  passes it or the record expires. A record also outlives a change of the
  stream on its handle and an SPI write to the entry, until the window of the
  new stream lies more than 31 numbers from it.
- The rollback memory holds four records, written in turn, and a record
  written again for the same (handle, s) keeps its place. A record is
  therefore replaced by the fourth new record after its first write, even
  while another record is empty, and its damaged copy can then be accepted
  once more on its next lap.
- SPI writes to an entry leave the rollback memory unchanged.

Protocol models
---------------

Two Murphi models in ``model/`` check the recovery rules and their pipeline
before and alongside the RTL. ``make model`` generates each verifier with
rumur, compiles it with ``-O2 -mcx16``, runs it on four threads with a limit of
five minutes, and then runs each model once more with one rule switched off,
which must produce the named error. Unused fields are undefined, so that states
differing only in them are merged.

The message model (``frer_messages.m``) has one stream, one bridge and its two
ring ports. The talker sends three frames on both rings and then up to five
more, one at a time. While the entry is live each is one to three numbers
after rec_seq. While the entry is invalid or in take-any each is 1 to 15
numbers after the one before. A step of more than one stands for frames lost
on both rings, and a step of four or more for a run longer than the window (32
to 65,535 numbers in the RTL), which a live entry would take as rogue. Five
steps of three, or two long ones, take the numbers once round the 16 values of
the model, so a new frame can carry the number of a rollback record from the
previous lap while that record would still live, whether the window advanced
past the record or restarted at any distance from it. A copy can arrive in any
order, be lost, or arrive damaged with its own number, a far number or, as a
separate case, a near number. A damaged accepted copy is undone after its end.
Every copy the bridge forwards may come back on the same port after a lap. Once
the talker has stopped, the millisecond count may advance, and the talker may
restart after the reset time at its old number or a far one. A frame without
recovery enters from a ring port or a local port. The model checks:

- no frame is delivered twice (data),
- an intact first copy of an undelivered frame is accepted unless an accepted
  copy of it, or an accepted damaged copy, is still in flight (data, order),
  which includes a new frame with the number of a record from the previous
  lap,
- no copy is forwarded on a second lap (data),
- an undo finds the bit of its number set (a message the state does not
  expect),
- each ring port holds at most one copy at a time (ownership),
- no state is left without a way forward (deadlock).

The pipeline model (``frer_pipeline.m``) runs the lookup stages, the recovery
access stages and the table macro cycle by cycle, with two ports, one entry,
the table port and the scan timer, and with only the stalls given above. Each
entry value is a version number. It checks:

- at most one access per macro per cycle, and no read before the previous
  write-back (ownership),
- no change of the entry between a read and its write-back (data),
- each recovery decision lines up with its lookup, and each result reaches a
  waiting port (order),
- an uncontended request is granted in its first cycle, table accesses finish
  within 24 cycles, lookups within 13 and undos within 20, and the scan starts
  within three cycles once due and free (deadlock).

Results
-------

=================  ==========  ==========  ========
Model              States      Time        Result
=================  ==========  ==========  ========
frer_messages      16,575,410  134-142 s   no error
frer_pipeline      1,051,703   35-38 s     no error
=================  ==========  ==========  ========

The times are with four threads. Each run with one rule switched off finds the
error named for it in ``model/model.mk``, the longest within 19 s. With two
recovery entries instead of one the pipeline model explores 13,651,172 states
in 783 s with no error. That is past the five-minute limit, so ``make model``
runs it with one entry.

What the models found
---------------------

Each rule of the undo and the rollback memory answers a counterexample of the
message model, which the model finds again with that rule switched off
(``model/model.mk``).

- The undo sets take_any only when no other history bit is left. Setting it
  on the undo of every copy that was taken in take-any lets a duplicate
  through: copy A of frame n is taken in take-any, copy B of frame n+1 is
  accepted before A ends, A is undone, and A's frame n+1 is then taken in
  take-any again.
- The empty history alone decides. Setting take_any only for copies taken in
  take-any blocks the stream once two damaged copies with far numbers have
  both been accepted and undone, leaving rec_seq at a corrupted number with an
  empty history.
- A second copy marks the record used instead of dropping it. Dropping it
  lets two damaged copies of one frame circulate for ever, each accepted on
  the lap of the other.
- Records expire after the reset time. A record that lives until it is
  replaced blocks a talker that restarts at the corrupted number of an old
  damaged copy.
- The window end drops a record that the window has passed. Without it a new
  frame of a stream that wraps its numbers within the reset time is
  discarded.
- A restart drops the records it leaves 32 or more numbers behind. Without
  it, a record that a restart jumps past stays until the numbers come round
  to it.
- An advance drops the records that lie far ahead of it, and those that the
  restart before it left far ahead. Without it, a restart half the numbers or
  more past a record of a real number finds the record ahead of rec_seq, and
  the stream wraps round to it. In the trace that ``make model`` reported on
  release 1.9 (29 steps, four threads) the entry holds the records of frames
  1 and 4, each damaged and undone, and is in take-any. A step of seven
  restarts the window at 11, which drops the record of 4 and reads the record
  of 1 as ahead. Frames 14 and 1 follow, and frame 1 on the record's port is
  discarded.
- A restart only marks the records it leaves far ahead. Dropping them lets
  the two damaged copies of one frame, one with its own number and one with a
  far corrupted number, restart the entry in turn and drop each other's
  record, so both are accepted on every lap (frame forwarded around the ring
  again).

A restart behind a record still leaves one case open, and the message model
reaches it with no error. Frame 1 on port 0 is damaged, accepted by the
invalid entry and undone. The copy of frame 0 on port 0, damaged to the far
number 8, restarts the entry and drops the record of 1, which then lies seven
numbers behind. After its undo the entry is in take-any again, so the damaged
copy of 1 is accepted once more when it comes back. It is undone again and is
not accepted on its next return, which the checks allow.

The models also show each protection at work. Without provisional acceptance,
without the rollback memory, without the ring block, without the scan, or
without the R-tag spacing and the start rule for undo, table and scan
accesses, the model finds the error named for that rule. An undo or table
access that waits for an idle table, with R-tag grants going on, starves, and
so does an undo behind repeated table accesses, which the turns above answer.

What the models leave out
-------------------------

- Sizes are reduced: sequence numbers modulo 16, a 4-bit history, a stamp
  modulo 4 ms with a reset time of 3 ms, eight frames from the talker with at
  most three on the ring at once, one restart, two damaged copies and two
  rollback records. The rollback memory never overflows.
- The later frames go one at a time, so the window moves at most two numbers
  past a frame with a copy still on the ring, unless a copy with a corrupted
  number restarts it. In the RTL this holds while a lap takes less time than
  31 frames of the stream.
- While the window is live, no later frame is sent more than three numbers
  past rec_seq. A longer run of lost frames makes the next frames rogue until
  the reset time.
- No later frame carries the number of a record that no intact frame has
  left more than three numbers away since the record was written, which are
  the records that Limits keeps within reach. Each record of the model keeps
  a flag for this alone, and with the rule lifted (``RECORD_WITHIN_REACH``)
  the model finds the discarded frame of that limit.
- The millisecond count advances only after the talker has stopped and no copy
  is in flight, so no tick falls inside a frame and every wrap of the numbers
  happens within the life of the records.
- Tags, aliased streams and SPI writes to an entry are not in the message
  model. An aliased frame is represented by the frame without recovery.
- The pipeline model computes no decision and holds no rollback memory, whose
  records change in the write-back cycle without a table access. Every lookup
  writes back, which is the worst case for ownership, and an undo may follow
  any recovered result. It has two of the eight ports, one entry, and sweeps
  shortened to two cycles and one.
- Other bridges of the ring are not modelled. A forwarded copy simply may come
  back on its ingress port.

Testbench cases
---------------

Each counterexample is a case for the testbench. Unless stated, one recovered
stream with a window of 32 and a reset time of 1,000 ms is used, ring A is port
0 and ring B port 7.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Model error, rule off
     - Stimulus
     - Expected
   * - intact copy discarded, provisional acceptance
     - Copy of n on port 7 with a bad FCS, then the intact copy of n on port 0
       after the undo.
     - The copy on port 0 is accepted.
   * - frame forwarded again, rollback memory
     - Copy of n on port 0 with a bad FCS, undone, then the same damaged copy
       again on port 0, twice.
     - Both returns are discarded. The intact copy of n on port 7 is then
       accepted once.
   * - frame forwarded again, rollback used mark
     - Both copies of n damaged, on ports 0 and 7, each undone, then each
       returns on its own port twice.
     - The second copy is accepted and undone, every return is discarded and
       the entry keeps the bit of n.
   * - intact copy discarded, rollback expiry
     - The first frame of a stream arrives on port 7 damaged, numbered 30000,
       and is undone. After 1,000 ms of silence the talker restarts at 30000
       on port 7.
     - The restarted frame is accepted in take-any.
   * - intact copy discarded, rollback window end
     - Frame S-1 on port 0, a copy of S on port 0 with a bad FCS, which is
       accepted and undone, and the intact copy of S on port 7. Then 2,114
       frames from S+31 to S-2, each 31 numbers after the one before, on the
       ports in turn, and S again on port 3, all within the reset time.
     - Every frame is accepted, the second S included, and FRER_DISCARDS is
       unchanged.
   * - intact copy discarded, rollback restart drop
     - A new stream's S on port 0 with a bad FCS, accepted in take-any and
       undone. S+1 to S+31 are lost (ring B broken), S+32 restarts the entry,
       2,113 frames follow, each 31 numbers after the one before, to S-31, and
       S comes again on port 0, the only copy. A second stream: a 1,500-byte
       copy of S' with a bad FCS on port 0, accepted on a live window, S'+31
       and S'+62 from port 7 accepted while it arrives, so that its undo
       writes a record 62 numbers behind, then frames 31 numbers apart to
       S'-31 and S' on port 0. All within the reset time (``rollback_restart``).
     - S and S' are accepted and forwarded, and FRER_DISCARDS is unchanged.
   * - intact copy discarded, undo take-any
     - The first frame of a new stream arrives on port 0 damaged, its number
       12 corrupted to 30000, and is undone. Then frame 12 on port 7.
     - Frame 12 is accepted in take-any.
   * - frame delivered twice, take-any flag rule
     - Copy of n on port 0 taken in take-any and damaged, copy of n+1 on port 7
       accepted before it ends, the undo, then copy n+1 on port 0.
     - Copy n+1 on port 0 is discarded and the entry is not in take-any.
   * - intact copy discarded, take-any flag with empty window
     - Two damaged copies with far numbers, the first taken in take-any and the
       second one number above it, both undone, then an intact copy with the
       stream's real number.
     - The intact copy is accepted in take-any.
   * - intact copy discarded, background scan
     - A stream accepted at ms 0, then 4,200 ms of silence (the stamp reads
       104 ms), then a frame 20,000 numbers on.
     - The frame is accepted in take-any, and the entry reads take_any before
       it arrives.
   * - unchecked frame forwarded again, ring block
     - RING_CTRL blocks port 7. A flood without R-tag from port 0, the same
       from port 7, and a recovered frame from port 7.
     - The first leaves out port 7, the second is dropped, the third is
       forwarded as its lookup gives.
   * - intact copy discarded, near corruption (a stated limit)
     - Copy n on port 0 accepted, copy n on port 7 damaged to n+2 and undone,
       then frame n+2 on port 7 and on port 0.
     - n+2 from port 7 is discarded and n+2 from port 0 is accepted.
   * - intact copy discarded, far drop, corrupted number
     - The first frame of a new stream, 10, arrives on port 0 damaged to 50
       and is undone. Then frames 10 to 50 on ports 0 and 7, within the reset
       time (``rollback_records``).
     - The restart at 10 marks the record of 50 and the advance to 11 drops
       it. 50 from port 0 is accepted and 50 from port 7 discarded.
   * - intact copy discarded, far drop
     - A new stream's S on port 0 with a bad FCS, accepted in take-any and
       undone, ring B silent. The frames after S are lost up to a restart at
       S+32,768 (S+32,767 on a second stream, S-32 on a third and S+40,000 on
       a fourth), frames 31 numbers apart follow on ports 0 to 6 round to
       S-31 (S-1 on the third), and S comes again on port 0, the only copy
       (``rollback_far_restart``).
     - S is accepted and forwarded on every stream, and FRER_DISCARDS is
       unchanged.
   * - frame forwarded again, restart keeps the records ahead
     - S on port 0 with a bad FCS and its copy on port 7 damaged to S-100,
       both accepted in take-any and undone, then each returns on its own
       port. Then S-10 and S-5 from port 7 and S from both rings
       (``rollback_far_restart``).
     - Both returns are discarded. S-10 restarts the entry just below the
       record of S and clears its mark, so S from port 0 is discarded and S
       from port 7 accepted.
   * - intact copy discarded, record within reach (a stated limit)
     - The first frame of a new stream, 10, arrives on port 0 damaged to 35
       and is undone. Then frames 10 to 35 on ports 0 and 7
       (``rollback_records``).
     - 35 from port 0 is discarded and 35 from port 7 is accepted.
   * - read before write-back, R-tag spacing
     - Requests with R-tags for one stream on ports 0 and 7 in the same cycle,
       and on consecutive cycles.
     - Grants three cycles apart, one copy accepted, both results six cycles
       after their grants.
   * - read before write-back, start rule
     - An undo and a recovery table read raised one and two cycles after an
       R-tag grant, and in the grant cycle itself.
     - The lookup result still comes six cycles after its grant, the undo and
       the read are served, the read within 24 cycles.
   * - lookup starved, lookup turn
     - Undos raised on all eight ports as fast as they are granted, with R-tag
       requests waiting.
     - Every lookup is granted and every undo served.
   * - undo starved, undo turn
     - Recovery table reads issued back to back with an undo waiting.
     - The undo is served after at most one table read.
   * - intact copy discarded, waiting undo (receive port, not modelled)
     - Eight streams, one per port, each with a live entry. On all eight ports
       at once a copy of n with a bad FCS, the copies ending on one edge, then
       a runt that the port refuses while the undo waits: one byte after a gap
       of two dibits, and in a second round no byte after a gap of one dibit.
       In a third round the copies are fragments that end two bytes after
       their tags, whose lookups wait for their grants, and the runts' SFDs
       come between the last grant and its result. Later the intact copy of
       each n alone on port p+4 (``undo_runt``). In ``undo_runt_grant`` the
       fragments end one byte after their tags, so that the next SFD comes
       while at least two lookups wait for their grants, and the next frame is
       a runt or a 64-byte PTP frame without error. A last round sends a PTP
       frame without error numbered n, then a second one after a gap of one
       dibit.
     - Every entry reads with the bit of n clear after the runts, and every
       intact copy is accepted and forwarded with FRER_DISCARDS unchanged.
       The runts count as received frames in error and as drops. A refused
       PTP frame leaves IRQ_STATUS bit p, PTP_SEC and PTP_NS as they were, so
       a PTP frame before it keeps its own stamp.

A case for the scan itself raises an uncontended R-tag request in each cycle
around a scan visit, and expects every grant in the cycle after the request and
every result six cycles after its grant.
