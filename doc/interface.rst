==================================
Meaux-RMA interface specification
==================================

Meaux-RMA executes puts, gets and atomics that arrive on four network ports
against host memory, and keeps the words that atomics touch in four cache
banks. This document gives what is seen at the pins and in the ring registers,
fully enough to build a reference model and a testbench from it. All buses are
little-endian: byte ``i`` of a field lies at bits ``8i+7:8i``.

1 Ports
=======

1.1 Top level
-------------

The top level, ``meaux_rma``, has the ports below. A bus named ``netN_`` exists
once for each port ``N`` from 0 to 3.

=======================  ====  =====  ========  ===========================================
Port                     Dir   Width  Clock     Function
=======================  ====  =====  ========  ===========================================
``clk_core``             in    1      --        900 MHz core clock
``clk_ring``             in    1      --        100 MHz ring clock, asynchronous
``rst_core_n``           in    1      async     core reset, active low
``rst_port_n``           in    1      async     network-side reset of all partitions
``rst_evt_n``            in    1      async     event-port reset
``rst_ring_n``           in    1      async     ring reset
``host_req_valid``       out   1      clk_core  host request valid
``host_req_ready``       in    1      clk_core  host request accepted
``host_req_write``       out   1      clk_core  1 write, 0 read
``host_req_addr``        out   34     clk_core  address bits 39:6 of a 64-byte block
``host_req_be``          out   64     clk_core  byte enables of the block
``host_req_data``        out   512    clk_core  write data
``host_rsp_valid``       in    1      clk_core  read data valid
``host_rsp_ready``       out   1      clk_core  read data accepted
``host_rsp_data``        in    512    clk_core  read data of the block
``host_restart``         out   1      clk_core  restart request to host memory
``host_restart_ack``     in    1      clk_core  restart done
``netN_in_valid``        in    1      clk_port  request flit valid
``netN_in_data``         in    256    clk_port  request flit
``netN_in_credit``       out   1      clk_port  one ingress flit slot granted
``netN_out_valid``       out   1      clk_port  response flit valid
``netN_out_data``        out   256    clk_port  response flit
``netN_out_credit``      in    1      clk_port  one egress flit slot granted
``netN_link_up``         out   1      clk_port  port ready to run the link
``netN_peer_up``         in    1      clk_port  transport block ready to run the link
``evt_valid``            out   1      clk_evt   completion record valid
``evt_ready``            in    1      clk_evt   completion record accepted
``evt_data``             out   128    clk_evt   completion record
``clk_port_phase``       out   1      clk_core  high in the cycle that ends on a clk_port rising edge
``clk_evt_phase``        out   1      clk_core  high in the cycle that ends on a clk_evt rising edge
``ring_in_valid``        in    1      clk_ring  ring word valid
``ring_in_data``         in    32     clk_ring  ring word
``ring_out_valid``       out   1      clk_ring  ring word valid
``ring_out_data``        out   32     clk_ring  ring word
``scan_en``              in    1      --        scan shift enable
``scan_mode``            in    1      --        scan mode, bypasses the dividers
``scan_in``              in    8      --        scan chain inputs
``scan_out``             out   8      --        scan chain outputs
=======================  ====  =====  ========  ===========================================

clk_port and clk_evt are made in the top by dividing clk_core by 2 and by 4.
They are not pins, so the network and event partners are clocked by clk_core and
use ``clk_port_phase`` and ``clk_evt_phase`` to find the divided edges. Each
phase output is high during exactly one clk_core cycle of each divided period,
the one that ends on the divided clock's rising edge. With ``scan_mode`` high
both dividers are bypassed and both phase outputs stay high.

1.2 Port partition
------------------

The partition ``rma_port`` carries the ``net_`` ports of one network port
(the top's ``netN_`` without the number), its side of the crossbar, the ring and
the scan ports. Its crossbar side is internal to the unit and is described in
the plan. Its ``ring_id`` input is tied by the top to the partition's ring node
number.

2 Network link
==============

2.1 Link start
--------------

Each port side drives ``netN_link_up`` high once it is out of reset and ready,
and the transport block drives ``netN_peer_up`` high once it has cleared its
own credit counts and partial packets. The link is up at a clk_port edge when
``netN_link_up``, as driven in the cycle that ends at that edge, and
``netN_peer_up``, as sampled there, are both high. Either pin may stay low for
any number of clk_port cycles, one included. At an edge where the link is
down, both sides do the following:

* the sender clears its count of credits received,
* the receiver discards a flit sampled there, and any partial packet (a put
  header whose data flit has not arrived),
* a credit sampled there is discarded.

A credit or flit counts only when it is sampled at an edge where the link is
up. The port reads ``netN_peer_up`` at the pin before each edge, and drives a
credit or a flit in a cycle only when the link is up at the edge that starts
the cycle and at the edge before it. After an edge at which the link is down
the port therefore drives no credit and no flit in the next two cycles. It
grants its first credit no earlier than four clk_port cycles after the first
edge at which the link is up again, and sends again once it holds credits
counted since then. The partner must do the same with its egress credits.

Whole requests that were received before the link went down stay in the
ingress buffer and are executed, and each is answered. The port keeps a
response in its egress buffer until each of its flits has been sampled at an
edge where the link is up. A response of which a flit was sampled with the
link down is sent again once the link is up, and a get whose data flit was
discarded is sent again whole. Source identifiers belong to a port: the same
source number on two ports names two sources.

2.2 Ingress
-----------

Each ``netN_in_credit`` pulse (high for one clk_port cycle) grants one flit
slot of the port's 16-flit ingress buffer. After the link comes up the port
grants one credit per cycle for each free slot, and then one for each slot it
frees. A credit is also held back while the port's 32-entry source table,
counted with the credits already out, has no free entry, so with many sources
outstanding fewer than 16 credits may be out. The partner sends a flit with
``netN_in_valid`` only when it holds a credit. A request is a header flit, and
a put is followed by exactly one data flit, in any later cycle.

The request header is laid out as follows. Bits not listed must be zero and are
ignored.

=========  =============  =============================================
Bits       Field          Use
=========  =============  =============================================
3:0        opcode         table below
4          fetch          atomics: return the old value on egress
5          fence          wait for every earlier operation of the source
6          completion     send a completion record when complete
23:8       source         16-bit source identifier
39:24      tag            16-bit tag, returned in responses and records
79:40      address        40-bit byte address
143:80     operand        64-bit operand
207:144    compare        64-bit compare value of compare-swap
239:208    byte enables   put: which bytes of the 32-byte block are written
=========  =============  =============================================

The opcodes are listed below. An atomic works on the aligned 64-bit word at
``address[39:3]``, and a put or get on the aligned 32-byte block at
``address[39:5]``. Address bits below that alignment are ignored.

======  ======  ===============================================
Code    Name    Effect (``old`` is the word before, ``new`` after)
======  ======  ===============================================
1       PUT     data flit written to host memory under byte enables
2       GET     32-byte block read from host memory
3       ADD     new = old + operand (modulo 2^64)
4       AND     new = old & operand
5       OR      new = old | operand
6       XOR     new = old ^ operand
7       SMIN    new = signed minimum of old and operand
8       SMAX    new = signed maximum of old and operand
9       UMIN    new = unsigned minimum of old and operand
10      UMAX    new = unsigned maximum of old and operand
11      SWAP    new = operand
12      CSWAP   new = operand if old equals compare, else old
======  ======  ===============================================

A header with opcode 0, 13, 14 or 15 is discarded at ingress. It takes one
slot, whose credit is returned, and has no other effect. The fetch bit of PUT
and GET is ignored.

2.3 Egress
----------

The port sends a flit only when it holds a credit from ``netN_out_credit``
(one per pulse), and sends a two-flit packet only when it holds two. The port
counts up to 65,535 egress credits (a 2 MB buffer of 32-byte flits), and the
transport block must not hold out more. A fetching
atomic returns one header flit, and a get returns a header flit followed in the
next flit by the 32-byte block. Puts and atomics without fetch return nothing
on egress. The response header is laid out as follows, with all other bits
zero.

=========  =========  ==================================
Bits       Field      Use
=========  =========  ==================================
3:0        opcode     the request's opcode
4          fetch      1 for a fetching atomic
23:8       source     the request's source
39:24      tag        the request's tag
143:80     value      fetching atomic: the old word
=========  =========  ==================================

Responses of one source leave in the order their requests completed, which may
differ from the order of arrival when they go to different banks.

2.4 Acceptance and latency
--------------------------

A port accepts one flit per clk_port cycle as long as it has granted credits.
A fetching atomic that hits in its bank, with no other traffic, leaves egress
at most 10 clk_port cycles after its header flit enters, counted between the
clk_port edges at which the header is sampled at ``netN_in_data`` and the
response is first driven on ``netN_out_data``. With addresses spread over the
four banks, the four ports together sustain one atomic per clk_core cycle. One
bank takes one request per clk_port cycle, also when two ports send to it, and
alike for requests to one word and to two lines.

3 Ordering and atomicity
========================

Every atomic is indivisible: the final value of a word and all fetched old
values are those of some serial order of the atomics to that word. The rules
below fix the order where requests meet on one address or resource.

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
Two requests of one source                      issued to the banks in arrival order;
                                                requests to one bank complete, and their
                                                responses leave, in that order
Requests of different sources, one port         order free, except that a younger request
                                                never takes crossbar credits or egress space
                                                that the oldest request waits for
Same word from two ports                        order free, each atomic indivisible
Atomic then put or get to the same block,       the put or get sees the atomic's result:
same source                                     the line is written back before host memory
                                                is accessed
Put then atomic to the same block, same source  the atomic sees the put's data
Get or put against a line cached by another     the line is written back, if dirty, and
port                                            invalidated before host memory is accessed;
                                                the get sees every atomic that the bank
                                                applied before it
Fence against traffic of other sources          other sources pass a waiting fence
Fenced request                                  issued only when every earlier request of its
                                                source is acknowledged and every line that
                                                its port dirtied has been written to host
                                                memory and accepted there
Flush against eviction                          a line evicted during a flush is written
                                                once; the flush completes after that write
                                                is accepted
Two puts to one block from two ports            order free; host memory receives both writes
Completion records of one operation             exactly one record for each operation whose
                                                completion bit is set
==============================================  ===============================================

A miss fills an invalid way of its set, or else evicts the least recently used
way, and writes it back first if any port dirtied it. A put that hits a dirty
line is merged into the line and written to host memory with it, in one write.
An operation is complete when its effect is visible to later requests: an
atomic when the bank has applied it, a get when its data has left the bank, and
a put when host memory has accepted its write (``host_req_ready`` high with
``host_req_valid``). A port holds at most 64 operations in flight.

4 Host memory port
==================

The host port follows valid/ready rules: a request or response is transferred
in a cycle where valid and ready are both high, and valid is held with its data
until then. Host memory performs requests in the order it accepts them and
returns read responses in that order. The unit reads and writes 32-byte lines
and blocks: ``host_req_be`` has 32 consecutive bits set on the half of the
64-byte block selected by address bit 5. A put's own write sets only the bits
of its byte enables, and a put merged into a dirty line (section 3) goes out in
the line's write-back, with all 32 bits set. A read response carries the whole
64-byte block, and the unit takes the half that it asked for.

``host_restart`` is high while the core domain is in reset and stays high after
release until the unit samples ``host_restart_ack`` high. On seeing
``host_restart`` high, host memory discards every read response that it still
owes, may withdraw ``host_rsp_valid``, and then raises ``host_restart_ack``.
It drives ``host_restart_ack`` low while ``host_restart`` is low. The unit sends
no host request while ``host_restart`` is high, so no response to a read made
before a core reset is taken as the answer to a later read.

5 Event port
============

A completion record is 128 bits, laid out as follows, all other bits zero.

=========  =========  ==================================
Bits       Field      Use
=========  =========  ==================================
3:0        opcode     the operation's opcode
5:4        port       the network port of the request
6          fetch      the request's fetch bit
23:8       source     the request's source
39:24      tag        the request's tag
79:40      address    the request's address
=========  =========  ==================================

A record's address and fetch bit are copied from the request as they
arrived, for puts and gets too. ``evt_valid``, ``evt_ready`` and ``evt_data``
follow valid/ready rules on clk_evt. The queue holds 8 records and frees an entry only when the record is
accepted at the pins. Banks stall at their completion step while the queue is
full. Records of different banks leave in any order.

6 Resets
========

Each reset pin is asserted asynchronously. The effect of each reset alone is
given below. While the logic behind a port is in reset, that port's valid,
ready and credit outputs are low, and its inputs are ignored.

==============  ==========================================================
Reset           Effect
==============  ==========================================================
``rst_core_n``  Resets every domain but the ring. The divided clocks stop
                low, and the phase outputs, all valids, readys, credits
                and ``netN_link_up`` go low at once, without a clock edge.
                ``host_restart`` rises at once. After release the dividers
                restart at a new phase, the port and event domains leave
                reset two of their own edges later, and each bank clears its
                tag SRAM (128 clk_core cycles) before it accepts requests.
                Every operation in flight is lost.
``rst_port_n``  Resets the network side of all four partitions: ingress and
                egress buffers, source tables and issue logic. Assertion
                and release take effect at a clk_port edge, at most four
                clk_port cycles after the pin changes. The core side keeps
                counting each partition's operations in flight and
                discards their responses, and the network side stays in
                reset, with ``netN_link_up`` and credits low, until that
                count is zero. Each request received before the reset is
                either executed, with its response discarded, or dropped.
                A put whose data flit has not reached the core side is
                dropped whole. The pin's least low time is given in the
                integration datasheet, section 3.1.
``rst_evt_n``   Resets the event port's clk_evt side. Assertion and
                release take effect at a clk_evt edge, at most four
                clk_evt edges after the pin changes. Records stay in the
                queue, whose entries are freed only on acceptance at the
                pins, and after release the oldest record not yet accepted
                is sent. Every record is accepted exactly once. The pin's
                least low time is given in the integration datasheet,
                section 3.1.
``rst_ring_n``  Resets the ring nodes. A ring word in flight is dropped,
                and scratch registers are cleared. Functional registers and
                counters keep their values.
==============  ==========================================================

After ``rst_core_n`` is released, the first request is accepted at a network
port once the link is up and a credit is granted, and a bank takes requests
after its tag clear. A request that arrives in the first cycle in which it is
allowed is executed normally.

7 Register ring
===============

The ring passes through the top's node (number 0) and then partitions 0 to 3
(nodes 1 to 4). Each node delays every word by two clk_ring cycles. A ring
access is two words in consecutive cycles, a header and a data word, both with
``ring_in_valid`` high.

=========  =========  ==============================================
Bits       Field      Use
=========  =========  ==============================================
31         write      1 write, 0 read
30         done       set by the node that performed the access
26:24      node       target node
23:16      address    register address
=========  =========  ==============================================

The node whose number matches, with ``done`` clear, sets ``done``. For a write
it loads the data word into the register. For a read it replaces the data word
with the register's value. A word whose header it does not match is passed on
unchanged. An access to an address not listed below sets ``done``, returns
zero and writes nothing. A write to a listed address returns its data word
unchanged, and a write to a read-only register writes nothing. After
``rst_ring_n`` is released, a node takes accesses from the third clk_ring edge
on.

=======  =========  ======  ================================================
Address  Name       Access  Contents
=======  =========  ======  ================================================
0        ID         RO      ``0x4D52_0000`` plus the node number
1        SCRATCH    RW      32-bit scratch, cleared by ``rst_ring_n``
2        STATUS0    RO      top: completion records accepted at the event
                            port; partition: requests sent to the banks,
                            each fence's four FLUSH beats included
3        STATUS1    RO      top: host requests accepted; partition:
                            operations in flight
=======  =========  ======  ================================================

STATUS0 and STATUS1 are snapshots taken in the clk_core domain and carried to
clk_ring through synchronizers. A snapshot is at most 16 clk_ring cycles old
when read. A STATUS read that a node takes before the sixth clk_ring edge
after ``rst_ring_n`` rises may return the last snapshot taken before the ring
reset. While ``rst_core_n`` is low, a read returns the last snapshot taken
before the reset. Counters wrap at 2^32 and are cleared by ``rst_core_n``.

8 Scan
======

In scan shift ``scan_mode`` and ``scan_en`` are high and ``clk_core`` and
``clk_ring`` run at 100 MHz. Each level has eight chains. At the top, chain
``k`` enters at ``scan_in[k]``, passes the top's own flops and then partitions
0 to 3, and leaves at ``scan_out[k]``. The flip-flops of ASAP7's scan cells
have an inverting output, so a chain may invert the shifted data. In functional
mode ``scan_mode`` and ``scan_en`` are low. With ``scan_mode`` high and
``scan_en`` low the unit works as in functional mode, with every divided clock
equal to clk_core and both phase outputs high, and ``clk_core`` runs at
100 MHz or slower. ``scan_mode`` changes only while ``clk_core`` is stopped and
``rst_core_n`` is low.
