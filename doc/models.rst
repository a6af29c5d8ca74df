=========================
Meaux-RMA protocol models
=========================

The ordering rules between the ports, a cache bank and host memory are held
in two Murphi models, which are checked with rumur before the bank and port
RTL is written. The message model holds the requests and responses of two
ports, one bank with one line, and host memory. The pipeline model holds one
bank cycle by cycle, with its input queue, its SRAMs and every register of its
pipeline. Both are kept at the smallest size at which requests collide. The
checker visits every reachable state and checks every property in each.

1 Running the models
====================

``make model`` at the top level, or ``make -C model``, writes each checker as C
into ``build/model``, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it
on two threads. A run passes only when the checker exits with 0, reports no
error and gives its state count within 300 s. A missing rumur, a report that
does not parse or a time-out fails the run. The targets are listed below.

===========  =====================================================  ==============================================
Target       Runs                                                   Passes when
===========  =====================================================  ==============================================
``all``      both models                                            no error, every cover reached
``faults``   each model with one of its rules removed (section 6)   every variant stops on its expected error
``open``     the message model with the open fault of finding 5     the variant still stops on that fault
===========  =====================================================  ==============================================

The figures of the final models come from one run of ``make -C model`` on
the project machine, with the sources as committed. Seconds are the checker's
own count and include the liveness pass. The ``faults`` and ``open`` targets
took about six minutes in the same run.

=====================  ==========  ===========  =======
Model                  States      Rules fired  Seconds
=====================  ==========  ===========  =======
``rma_protocol``       6,624,749   26,092,210   90
``rma_bank_pipeline``  3,472,287   8,901,933    103
=====================  ==========  ===========  =======

2 Message model
===============

2.1 Agents
----------

``model/rma_protocol.m`` holds the agents below. Each rule fires one step of
one agent, and the checker tries every order of steps.

=============  ==========================================  ===================================================
Agent          State                                       Behaviour
=============  ==========================================  ===================================================
Port 0, 1      one source, 3 requests, at most 2 in        Sends fetch-adds, puts and gets to the line, and
               flight                                      fenced flag puts. A fence waits until nothing is
                                                           in flight, sends FLUSH to both banks and issues
                                                           its flag put once both FLUSH_DONE have returned.
Data bank      input queue of 4, one line of one word      Takes one request at a time in arrival order.
               with a dirty bit per port, host queue of    An atomic that hits is applied at once and sets
               2, queue of outstanding reads, walk state   its port's dirty bit. A miss reads the line and
               per port                                    the bank waits for it. A put or get that hits
                                                           writes the line back if dirty, invalidates it and
                                                           goes to host memory. FLUSH starts a walk.
                                                           The line can be evicted at any time outside a fill.
Flag bank      input queue of 4, host queue of 2, no line  Stands for the other banks. Takes flag puts and
                                                           FLUSH.
Host port      one register                                Takes the next request of either bank.
Host memory    one word                                    Performs requests in the order it accepts them
                                                           and returns read data in that order. A write is
                                                           complete when it is accepted.
=============  ==========================================  ===================================================

The messages are listed below. Every receiver checks that its state expects
the message, and raises an error otherwise (an acknowledgement with nothing in
flight, FLUSH_DONE without a FLUSH, read data with no read outstanding, fill
data outside a fill, or a second FLUSH from one port).

==================================  =========================  ==========================================
Message                             Path                       Content
==================================  =========================  ==========================================
ATOMIC_ADD, BLOCK_PUT, BLOCK_GET    port to data bank          fetch-add of 1, put or get of the line
FLAG_PUT                            port to flag bank          the fence's flag write
FLUSH                               port to both banks         start of a walk for the port
ATOMIC_ACK, PUT_ACK, GET_DATA       bank to port               old value, acknowledgement, get data
FLUSH_DONE                          bank to port               end of the walk and of its drain
write, read                         bank to host port, memory  host request
read data                           host memory to data bank   value at acceptance of the read
==================================  =========================  ==========================================

A walk passes the line at any point after its FLUSH was taken, so requests
and evictions of either port may come before or after it. At the end of the
walk the bank records how many requests its host queue holds, counts them off
as the host port takes them, and sends FLUSH_DONE when the count reaches zero.

2.2 Checks
----------

The checks of the message model are listed below. The serial value is the
value of the word after every atomic and put that the data bank has taken, in
the order it took them.

========================================================  ==========  ===================================================
Check                                                     Kind        Holds that
========================================================  ==========  ===================================================
the cached line holds the serial value                    invariant   a valid line equals the serial value
a clean or absent line leaves the serial value in memory  invariant   host memory, after the queued writes, equals the
                                                                      serial value unless the line is dirty
a port's unwritten atomic keeps its dirty bit             invariant   the line holds the dirty bit of every
                                                                      port whose atomic it holds unwritten
atomic and get values                                     assertion   a fetched value or get data equals the serial
                                                                      value when the bank took the request
flag reached host memory before the data it orders        assertion   when host memory accepts a port's flag, no write
                                                                      of an atomic acknowledged before its fence is
                                                                      still in the line, a queue or the host port (R5)
responses of one source to one bank left out of order     assertion   fetched values and get data reach the port in
                                                                      the order of its requests
every request completes                                   liveness    from every state, a state with every request done
                                                                      and every queue empty can be reached
========================================================  ==========  ===================================================

A run fails unless each of these cases is reached at least once: an empty walk
that waits for a write-back queued before it (the case of review R5), a walk
that writes back the port's line, both ports flushing at once, an eviction
between a FLUSH and its walk, and a fill read behind a get.

2.3 Left out
------------

The model leaves out the following, which the bench must cover:

* a second line in the bank, so a conflicting fill is modelled as an eviction
  at any time, and requests of one source to two lines of a bank are seen only
  by the open variant of finding 5
* more than one source per port, more than three requests per port and more
  than two in flight
* banks that hold lines besides the data bank, and fenced requests other than
  a put to the flag bank
* crossbar credits, the response switch, completion records, the event port
  and resets
* other atomics than a fetch-add of 1 modulo 4, and puts of other values than
  2 from port 0 and 3 from port 1

3 Pipeline model
================

3.1 Sizes
---------

``model/rma_bank_pipeline.m`` holds one bank. Its sizes are compared with the
design below.

==========================  =====  ====================
Item                        Model  Design
==========================  =====  ====================
sets                        2      128
ways                        2      2
data SRAM halves            2      2
64-bit words per half       2      2
ports (dirty mask bits)     2      4
input queue entries         3      3 (decision 1)
host requests queued        2      not set by the plan
bits per word               2      64
requests per run            5      unbounded
==========================  =====  ====================

3.2 Cycle
---------

One firing of the model's only rule is one clk_core cycle, in which every
register is computed from the values before the edge. In each cycle the
crossbar may offer one request and host memory may accept one, in any
combination. The stages and registers act as listed below.

================  ===================================================================================
Stage             Action in one cycle
================  ===================================================================================
input queue       Keeps each request until it passes the hit check. A request is taken when the
                  queue held fewer than 3 at the start of the cycle and no miss or hit write-back is
                  in progress.
tag read          The oldest request that has not read its tag reads its set. It waits one cycle,
                  while the tag write register is written, when that register holds another set, or
                  holds this set while the request in the hit check is to another set.
hit check         The row is taken from the tag write register when it holds the set, else from the
                  tag SRAM output. A fetch-add that hits points the LRU bit at the other way, loads
                  the tag write register when its port's dirty bit is not yet set, and leaves the
                  queue. A miss squashes the younger request and starts the miss sequencer. A put or
                  get that hits squashes the younger request, invalidates the way through the tag
                  write register and starts the hit write-back. A put or get that misses is queued to
                  host memory. Without room at the host port, a put or get is replayed.
data read         The half is taken from its write register when that holds the row, without
                  reading the SRAM. Else the SRAM is read. When the write register holds another row,
                  the hit check result is kept and the read waits one cycle.
ALU               The operand half is taken from the result register when it holds the same row
                  and half, else from the data read. The word is incremented, and the whole half goes
                  to the result register and to the half's write register.
write registers   Each is written to its SRAM in the first cycle in which that SRAM is not read.
miss sequencer    In the cycle after the miss the victim is the LRU way. A dirty victim is read and
                  its write queued, then the fill read is queued. When the data returns both halves
                  and the tag row are written, the LRU bit points at the other way, and the missing
                  request replays from the queue.
hit write-back    In the cycle after the hit a dirty line is read (from the write registers where
                  they hold it) and its write queued, followed by the get or put. The RTL differs
                  for a put (section 4, item 7).
================  ===================================================================================

3.3 Requests and start states
-----------------------------

Lines A, B and C share set 0, and line D is in set 1. The crossbar offers the
ten requests below, five per run.

======  ==========  ====  ====  ===============================
Choice  Operation   Port  Line  Word
======  ==========  ====  ====  ===============================
0       fetch-add   0     A     half 0, word 0
1       fetch-add   1     A     half 0, word 0
2       fetch-add   0     A     half 0, word 1
3       fetch-add   1     A     half 1, word 0
4       fetch-add   0     B     half 0, word 0
5       fetch-add   1     C     half 0, word 0
6       fetch-add   0     D     half 0, word 0
7       get         0     A     whole line
8       get         0     C     whole line
9       put of 3    1     A     whole line
======  ==========  ====  ====  ===============================

Each run starts from one of three states, in which every word is zero: all
tags cleared, A clean in way 0 and B dirty by port 1 in way 1, or A dirty by
port 0 in way 1, B clean in way 0 and D clean in set 1.

3.4 Checks
----------

The checks of the pipeline model are listed below. The serial image is the
memory that results from executing every request in the order in which it
passed the hit check.

=====================================================  ==========  ===========================================================
Check                                                  Kind        Holds that
=====================================================  ==========  ===========================================================
atomic fetched a value out of serial order             assertion   every fetched old value equals the serial image
get returned a block out of serial order               assertion   get data equals the serial image at its hit check
evicted, written-back or filled line                   assertion   lines moving to or from host memory equal the serial image
no set holds a line twice                              invariant   no two valid ways of a set hold one tag (R2)
a port that wrote a cached line keeps its dirty bit    invariant   the tag row, after the pending tag write, holds the dirty
                                                                   bit of every port that wrote the line since it was filled
                                                                   or written back (R1)
the final memory image equals the serial execution     invariant   when the bank is idle, cache and host memory hold the
                                                                   serial image
every accepted request completes once                  invariant   completions never exceed requests, and equal them when idle
write register, tag write register overwritten         assertion   no pending write is replaced before it reaches its SRAM
fill or victim with a pending write                    assertion   a fill never meets a pending write of its row or set, and
                                                                   a victim row never has a pending write
the bank drains                                        liveness    from every state, an idle bank can be reached
=====================================================  ==========  ===========================================================

A run fails unless each of these cases is reached at least once: port 1's
fetch-add taking port 0's new dirty bit from the tag write register in the
cycle after it was set (review R1), a fetch-add one cycle behind a miss to its
word being squashed, an atomic one cycle behind a get that hits being squashed
(both of review R2), an atomic taking its half from the result register and
from a write register, a data read waiting for a write to another row, a tag
read waiting for the tag write register, a dirty victim, a hit write-back of a
dirty line taken from a write register, and a get or put replayed for lack of
room at the host port.

3.5 Left out
------------

The model leaves out the following, which the bench must cover:

* the FLUSH walk, which the message model holds at message level only
* completion records and the stall on a full event queue
* the tag clear after reset, the crossbar and the response switch
* atomics other than a fetch-add of 1, and compare-swap in particular
* more than five requests per run, requests outside the ten above, and other
  start states

4 Decisions
===========

The plan leaves the points below open. The models take them as stated, and
the specification should record them.

1. The input queue has three entries. Each entry stays until its hit check, two
   cycles after it arrives, and the queue signals room from its count at the
   start of the cycle, so two entries take only two requests in three cycles.
2. The bank matches each read return to the oldest of its outstanding reads,
   gets and fills alike, because host memory returns reads in order.
3. A put can be acknowledged when its write is queued. A later fence of the
   same source still orders it, because its FLUSH reaches the bank behind the
   put and the drain counts the queued write.
4. A walk may pass a line before or after requests and evictions that follow
   its FLUSH. FLUSH_DONE waits for every host request queued when the walk
   ended, writes of other ports included.
5. When the data read must wait for a write to another row, the hit check
   result is kept, and its tag write, LRU update and queue exit take place only
   once.
6. The miss victim is the LRU way, even when the other way is invalid. The
   model shows that the victim row never has a pending write and that a fill
   never meets a pending write or tag write, because the registers are written
   in the cycles between the miss and the fill. The RTL differs here: a miss
   fills an invalid way of its set when there is one, and evicts the LRU way
   only when both are valid.
7. A put or get that hits waits for room for two host requests (the write-back
   and its own), and one that misses for room for one. Without it the request
   is replayed. The RTL differs for a put that hits a dirty line: the put is
   merged into the line and goes to host memory in the write-back, as one
   write with all 32 byte enables of its half.
8. The bank takes no request from the crossbar during a miss or a hit
   write-back.
9. A data read that takes the half from a write register does not read the
   SRAM (finding 2), the result register holds the whole half (finding 3), and
   FLUSH_DONE counts acceptance where every bank's requests share one in-order
   path to the pins (finding 4).

5 Findings
==========

Each finding below comes from a counterexample of the checker. The bench case
on the last line of each is a testbench case to be written from it.

1. **Tag write register overwritten.** Line A is dirty by port 0 in set 0 and
   line D is clean in set 1. Fetch-adds to A from port 1, to D from port 0 and
   to A from port 0 arrive in consecutive cycles. The hit check of the first
   loads the tag write register with set 0. In the next cycle the hit check of
   D must load it with set 1, while the tag SRAM is read for the second A, which
   the plan allows because it is the pending set. Set 0's row, with port 1's
   new dirty bit, would be lost. The plan's rule that an access to another row
   costs one cycle did not count the hit check's own tag write. Rule added: a
   tag read also waits one cycle when the tag write register holds its set but
   the request in the hit check is to another set, and the register is written
   in that cycle. The check needs only registered values.
   Bench case: preload A dirty by port 0 and D clean, send fetch-adds to A
   (port 1), D (port 0) and A (port 0) in consecutive cycles, then fence port 1
   and check that host memory accepts A's line before the flag.

2. **Read beside a pending write.** This was found by the variant in which a
   data read that takes its half from the write register also reads the SRAM.
   With A clean in way 0 and B dirty in way 1 of one set, fetch-adds to A, B and
   A (half 0, word 0) arrive in consecutive cycles. A's write is pending when
   B's result must be loaded, and the SRAM is busy with the second A's read, so
   A's write is lost. Rule: a read that forwards from the write register does not
   read the SRAM, so that the pending write is done in that cycle.
   Bench case: preload A and B in one set, send fetch-adds to A, B and A (same
   half and word) in consecutive cycles, and check the three fetched values and
   both final words.

3. **Result register forwarding only the word.** This was found by the variant
   in which the result register forwards only the word in use. Fetch-adds to
   words 0 and 1 of one half of A in consecutive cycles merge the second word
   into a stale half, so the write register loses the first update, and a later
   fetch-add to word 0 fetches the old value. Rule: the result register holds
   the whole 128-bit half, and the next atomic to the same half takes all of it.
   Bench case: send fetch-adds to word 0, word 1 and word 0 of one half in
   consecutive cycles, and check that the third fetches the first one's result.

4. **FLUSH_DONE counted at the host port.** This was found by the variant with
   one register per bank in the host port. Port 0's walk writes back its line,
   and the bank counts the write as accepted when the host port takes it into
   the data bank's register and sends FLUSH_DONE. The flag put then passes
   through the flag bank's register and reaches host memory first. Rule: a
   bank counts a write as accepted when ``host_req_valid`` and
   ``host_req_ready`` take it at the pins, or at a point after which every
   bank's requests share one in-order path to the pins.
   Bench case: hold ``host_req_ready`` low while port 0's fence walks a bank
   that holds port 0's dirty line, with the flag put to another bank, and check
   that host memory accepts the line before the flag.

5. **Responses of one source to one bank out of order (open).** This was found
   by the variant with a second, always cached line in the data bank
   (``make -C model open``). Port 0 sends a get to the missing line and then a
   fetch-add to the cached line of the same bank. The fetch-add hits and its
   value leaves before the get's data returns from host memory. The interface
   specification requires responses of one source to one bank to leave in
   arrival order, and the plan does not say whether the bank waits for a get's
   data before it takes the next request. The fault is still open. Either the
   bank (or the partition) holds a source's later responses behind its get, or
   the interface specification allows the reorder.
   Bench case: from one source, send a get to a missing block and then a
   fetching atomic to a cached word of the same bank, and check the egress
   order.

6 Checks seen to fail
=====================

Most checks were seen to fail on a variant with one rule removed or mutated.
``make -C model faults`` builds every variant from a switch in the model,
runs it on one thread so that the first error is repeatable, and passes only
when the variant stops on the error listed below. The figures come from that
target's run on the sources as committed.

======================  ========  ==========================================  ========================================================  =========
Switch                  Model     Change                                      Caught by                                                 States
======================  ========  ==========================================  ========================================================  =========
EARLY_FLUSH_DONE        message   FLUSH_DONE at the end of the walk (R5)      flag reached host memory before the data it orders        486,054
SINGLE_DIRTY_BIT        message   an atomic's dirty bit replaces the mask     a port's unwritten atomic keeps its dirty bit             8,724
GET_SKIPS_WRITE_BACK    message   a get that hits drops a dirty line          a clean or absent line leaves the serial value in memory  8,946
FLUSH_ONE_BANK          message   FLUSH sent only to the data bank            every request completes (liveness)                        1,343,585
PUT_KEEPS_LINE          message   a put that hits leaves the line valid       the cached line holds the serial value                    8,784
DOUBLE_FLUSH_DONE       message   FLUSH_DONE also sent before the drain       FLUSH_DONE without a FLUSH (unexpected message)           32,447
NO_TAG_FORWARD          pipeline  no tag forwarding by set (R1)               a port that wrote a cached line keeps its dirty bit       11,953
NO_REPLAY               pipeline  no squash and replay on a miss (R2)         a port that wrote a cached line keeps its dirty bit       783,977
NO_RESULT_FORWARD       pipeline  no forwarding from the result register      atomic fetched a value out of serial order                69,858
ROOM_CHECK_INVERTED     pipeline  a get or put that hits needs a busy host    the bank drains (liveness)                                2,228,409
                                  port
HIT_CHECK_ONE_WAY       pipeline  the hit check compares way 0 only           no set holds a line twice                                 309,745
DROP_SQUASHED           pipeline  a miss drops the squashed request           every accepted request completes once                     1,703,895
GET_DROPS_DIRTY         pipeline  a put or get that hits drops a dirty line   get returned a block out of serial order                  632,047
======================  ========  ==========================================  ========================================================  =========

Without the squash and replay, the fetch-add that read its tag in the miss
cycle keeps the row read before the fill, hits the evicted line and rewrites
the row, so the filled line loses its dirty bit. This is the failure of review
R2 reached by the shortest path. The check against a line filled twice is
seen to fail with HIT_CHECK_ONE_WAY.

The tag write register and write register checks failed in findings 1 and 2.
The checks below have not been seen to fail, because no variant reached them
before another check stopped it:

* in the message model, the fetched value and get data assertions at the port,
  and the unexpected-message errors other than FLUSH_DONE without a FLUSH
* in the pipeline model, the evicted, written-back and filled line
  assertions, the final memory image, and the fill and victim assertions on
  pending writes
