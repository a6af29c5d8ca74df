=======================================
Meaux-RMA block implementation plan
=======================================

Meaux-RMA executes remote puts, gets and atomics for the four 100 Gb/s network
ports of the NIC. It is built in ASAP7 and signed off at SS 0.63 V 100 C for
setup, and at SS and FF for hold. The ports and the behaviour seen at them are
specified in the interface specification (``interface.rst``). This document
gives the implementation: units, clocks, pipeline, floorplan, clock trees,
power and the derivation of the main sizes.

1 Levels and units
==================

The design has two levels, which are listed below.

=========  =============  ==========================  ==============  ======
Level      Module         Instances                   Planned cells   SRAMs
=========  =============  ==========================  ==============  ======
Partition  ``rma_port``   ``u_port0`` .. ``u_port3``  23,000 each     none
Top        ``meaux_rma``  1                           19,000 own      12
=========  =============  ==========================  ==============  ======

The units are one module per file, as follows.

=======================  =======  ==================  =================================================
Unit                     Level    Clock               Function
=======================  =======  ==================  =================================================
``rma_ingress``          port     clk_port            16-flit ingress buffer, credit return, link start
``rma_source_table``     port     clk_port            CAM of ``SOURCE_TABLE_DEPTH`` sources with
                                                      outstanding count and fence state
``rma_issue``            port     clk_port            oldest issuable request, order per source,
                                                      egress reservation, fence flush
``rma_port_crossing``    port     clk_port, clk_core  request and response crossings, operations in
                                                      flight, crossbar credits, port reset drain
``rma_egress``           port     clk_port            16-flit egress buffer, sends on credits
``rma_crossbar``         top      clk_core            request queues, request and response switches
``rma_bank``             top      clk_core            tag lookup, read-modify-write, forwarding,
                                                      replay, fill, eviction, flush walk, tag clear
``rma_host_port``        top      clk_core            round-robin onto host memory, in-order return,
                                                      restart handshake
``rma_event_port``       top      clk_core, clk_evt   completion merge, 8-entry queue, crossing
``rma_clock_gen``        top      clk_core            dividers, bypass and balancing muxes, phases
``rma_ring_node``        both     clk_ring            register ring node with status snapshots
``rma_sram_data``        top      clk_core            wrapper of ``fakeram_256x128``
``rma_sram_tag``         top      clk_core            wrapper of ``fakeram7_128x64``
``rma_clock_gate``       both     any                 wrapper of the kit's ICG
``rma_clock_mux``        top      any                 static clock select
``rma_sync``             both     any                 two-flop synchronizer
``rma_reset_sync``       both     any                 reset synchronizer
=======================  =======  ==================  =================================================

2 Clocks and modes
==================

The clocks are defined below. Their SDC names are the same in both modes.

==========  =====================================  ==========  ==========  ===================================
Clock       Source                                 Functional  Shift       Sinks
==========  =====================================  ==========  ==========  ===================================
clk_core    pin ``clk_core``                       1.111 ns    10 ns       banks, crossbar, host and event
                                                                           merge, partitions' core side
clk_port    divide-by-2 flop and bypass mux        2.222 ns    10 ns       partitions' network side
clk_evt     divide-by-4 flop and bypass mux        4.444 ns    10 ns       event port's pin side
clk_ring    pin ``clk_ring``, asynchronous         10 ns       10 ns       ring nodes
==========  =====================================  ==========  ==========  ===================================

There are two modes, ``func`` and ``shift``. In shift, ``scan_mode`` switches
both bypass muxes and the balancing mux to clk_core, ``scan_en`` is high, and
the tester runs ``clk_core`` and ``clk_ring`` at 100 MHz. The mode pins change
only while the clocks are stopped, so the muxes are not glitch-free. The
divided clocks are generated clocks in both modes (divide-by 1 in shift).

Paths between clk_core, clk_port and clk_evt are timed as single-cycle paths at
1.111 ns. A core register that feeds a divided domain loads in the cycle before
the phase cycle, so its data is stable across the divided edge. A divided
register that feeds the core is captured by core registers enabled in the
phase cycle. Crossings to and from clk_ring pass ``rma_sync`` and carry a
maximum delay of one clk_core period with no hold check.

3 Resets
========

Each reset pin is asserted asynchronously. ``rst_core_n`` and ``rst_ring_n``
pass an ``rma_reset_sync`` at each level (asynchronous assertion, two-stage
release). ``rst_port_n`` and ``rst_evt_n`` pass a plain two-flop ``rma_sync``
on clk_core and are applied to their divided domain at a divided edge. The
reason is that the core side keeps running through these resets: an
asynchronous assertion could reach the core side's counters and the divided
side's registers in different core cycles, which leaves an operation counted
twice or a completion record sent twice. All other flops use synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. The registers that
qualify transfers at the pins are cleared at once when ``rst_core_n`` asserts,
because the divided clocks stop during a core reset.

4 Operation
===========

4.1 Request path
----------------

A request enters the ingress buffer, is tagged with its source-table entry, and
waits until ``rma_issue`` picks it. The pick takes the oldest request whose
source has no earlier request waiting, for which the partition holds crossbar
credits (two for a put) and egress space for the response. While the oldest
request waits only for credits or egress space, no younger request may take
them. A fenced request also waits for its source's outstanding count to reach
zero, sends FLUSH to all four banks, and issues when the four FLUSH_DONE
responses have returned.

The address maps to the banks as follows. Consecutive 32-byte lines go to
consecutive banks.

=========  =======  =====================================================
Field      Bits     Use
=========  =======  =====================================================
word       4:3      64-bit word; bit 4 selects the data SRAM (line half)
bank       6:5      bank and crossbar output
set        13:7     tag SRAM row; the data SRAM row is {set, way}
tag        39:14    26-bit tag
=========  =======  =====================================================

4.2 Crossbar formats
--------------------

A request crosses as 256-bit beats on ``xreq_``, one credit per beat. The header
beat is the network header flit with bits 246:240 replaced by the source-table
entry. A put is a header beat and a data beat with no other beat of that
partition between them. A fence flush is four beats with opcode 15, one to each
bank. Responses return on ``xrsp_`` at most once per clk_port period, in
``port_phase`` cycles, with the kinds below.

==========  ====  ==================================================  =========
Kind        Code  Data                                                Acks
==========  ====  ==================================================  =========
ACK         0     bits 3:0 the opcode                                 yes
FETCH       1     bits 63:0 the old word, 67:64 the opcode            yes
GET_LOW     2     bytes 0 to 15 of the block                          no
GET_HIGH    3     bytes 16 to 31, always the next beat after GET_LOW  yes
FLUSH_DONE  4     none; entry is the fence's                          no
==========  ====  ==================================================  =========

4.3 Bank pipeline
-----------------

A bank takes one request per cycle from its input queue, which keeps each entry
until it has passed the hit check. A hit reads the tag row, reads the 128-bit
half that holds the word, applies the ALU and writes the half back. The data
SRAMs are single-ported with no write mask, so a pending write of a half is
held in a write register per SRAM and forwarded to younger accesses of the
same half, as is the ALU result of the previous cycle. A dependent atomic to
the same word therefore issues the next cycle. A pending tag-row write is held
in a tag write register and forwarded by set. A miss, or a put or get that
hits, squashes every younger request past the tag read, and those are replayed
from the input queue.

4.4 Latency
-----------

A fetching atomic that hits has 20 clk_core cycles (10 clk_port cycles) from
the ingress pins to the egress pins. The budget is shown below in clk_core
cycles.

===========================================================  ========
Step                                                         Cycles
===========================================================  ========
ingress register at the pins                                 2
source-table lookup, issue pick and issue register           2
crossing register on clk_core                                1
crossbar request: hub register, bank input register          2
bank: tag read, data read, ALU result register               3
crossbar response: hub register, partition input register    2 to 3
crossing to clk_port, waiting for its edge                   1 to 2
egress register at the pins                                  2
total                                                        15 to 17
===========================================================  ========

The ingress and egress buffers are passed in the same cycle when empty, so they
add no cycle to this path. In the RTL the bank takes a request straight from
the crossbar's register, which saves the bank's input register, and the core
side captures requests only in phase cycles, which costs one. The testbench
measures 8 clk_port cycles (``fetch_hit_port_cycles``).

5 Memories
==========

Each bank has one ``fakeram7_128x64`` tag SRAM and two ``fakeram_256x128``
data SRAMs, 12 macros in all and 32 KB of line data. Both have a single typical
Liberty view (218 ps clock to output, 50 ps setup and hold), so they carry a
10% derate, and every figure that rests on them is an estimate. The kit ships
no model of ``fakeram7_128x64``, so the project has its own. Read data is used
only in the cycle after a read, and the wrappers add no register. Each tag way
holds valid, a 4-bit dirty mask (one bit for each port that wrote the line),
the 26-bit tag and a spare bit. One LRU bit per set is kept in flops. The tag
SRAMs hold random bits at power-up, so every core reset ends with a tag clear.

6 Floorplan
===========

6.1 Outlines
------------

The partition is a square sized from its scan netlist at 58% utilization. The
top is a 2:1 rectangle of 440 by 220 um with its top-right quarter, 220 by
110 um, notched out for the event-queue block. Its utilization counts its own
cells, taps and SRAMs over its core area outside the partitions' outlines, and
its budget includes the hold buffers at the SRAM inputs. The partitions stand
in port order along the bottom edge with channels of 8 um between them.

6.2 Sizes
---------

The partition's side is the square root of its cell area, with every flop
counted as a scan flop (SDFHx1, 0.36 um2), a hold buffer for a tenth of the
scan flops and the taps, divided by 0.58. The top's height is the larger of
what 52% needs for its own cells, SRAMs, taps and five hold buffers per SRAM
input, and what the partition row, the crossbar strip and the bank columns
need; its width is twice its height. Cores are 1.08 um inside the die on every
side. The frozen outlines, derived so by the floorplan scripts from the scan
netlists of the frozen RTL (the layouts of run 09), are listed below.

===========  =======================  ========================  =============================================
Level        Die (um)                 Core (um)                 Derived from
===========  =======================  ========================  =============================================
Partition    100.116 x 100.170        97.956 x 98.010           5,420.8 um2 of cells with 10,813 scan flops,
             (10,028.6 um2)                                     78.8 um2 of hold buffers and 62.0 um2 of taps
                                                                at 58%
Top          530.280 x 265.140, the   528.120 x 262.980, the    the partition row and a 30 um crossbar strip
             top-right 265.140 x      notch's inner corner at   (264.66 um of height), above the 237.79 um
             132.570 notched out      (264.060, 131.490)        that 52% of its own cells needs
             (105,448.8 um2)
===========  =======================  ========================  =============================================

Routing needed a crossbar strip of 30 um rather than the 14 um minimum (strips
of 15, 20 and 26 um left 4,102, 1,072 and up to 2,707 router markers), so the
top's outline follows the partition row and that strip, and its own cells fill
less of it than 52%. Repairs, hold buffers and the clock trees fill the
partition beyond 58%. The figures of each layout stand in ``runs/``.

6.3 Placement from the data flow
--------------------------------

The SRAMs stand upright, because their pins lie on one long edge on M4. Each
bank is a column in the upper-left quadrant, with its two data SRAMs mirrored
so that their pins face a logic channel of about 12 um between them and its
tag SRAM at the foot. A band below the columns, along the top edges of
partitions 0 and 1, holds the tag SRAMs and the crossbar. The crossbar reaches
partitions 2 and 3 through a strip of at least 14 um between the partition row
and the notch, and may route on M6 and M7 over the partitions. The host port
lies at the left edge beside its pins, the event port at the notch's inner
corner, and ``rma_clock_gen`` at the middle of the partition row's top edge.
Inside a partition, requests flow up from the network pins on the bottom edge
to the crossing registers under the top edge, and responses flow back down.

7 Clock trees
=============

clk_core and clk_port must arrive within 50 ps of each other at every
partition's crossing registers, at SS and FF. The window is split into 20 ps
between the top's delivery of the two clocks to each partition's pins, 20 ps
for each partition's balance of its two trees at its crossing registers, and
10 ps of margin. The clk_core branch to the partitions passes the same mux
cell as the divided clocks and a buffer that matches the divider flop's clock
to output; in shift mode that buffer is skipped, as the divider flops are. The
two trunks from ``rma_clock_gen`` to the partitions are built by script with
the same cells and layers. The top's own clk_core registers and the SRAMs hang
on a separate branch, which starts behind the partitions' mux so that it
follows them in both modes. The insertion delay from the ``clk_core`` pin is at most
600 ps for clk_core and 710 ps for the divided clocks, with the partitions'
trees counted, and skew within each domain is at most 100 ps.

8 Power
=======

Every level has M1 and M2 rails. A partition has M5 straps and its supply pins
on M5. The top has M6 and M7 straps, reaches the partitions' M5 pins from M6,
and reaches the SRAMs' supply pins from M5 and M6. The NIC's grid feeds the
top's M7 straps every 20 um along each strap, and those points are the top's
power sources. The 3% static drop per rail is shared as 2.0% at the top and
1.0% inside a partition, because the two drops add. The SRAMs are estimated at
6 mW for each ``fakeram_256x128`` and 3 mW for each ``fakeram7_128x64``.

9 Timing
========

Setup uncertainty is 3% of each period and hold uncertainty 8 ps, with 5% OCV
and 10% on the SRAMs. Every input is captured by a register beside its pin and
every output is driven by a register. The port budgets are counted from the
mean clock arrival at the port registers: 500 ps at the host port, 900 ps at
the network ports, 2.0 ns at the event port and 5 ns at the ring. The paths
expected to set the clock are the same-word forwarding loop, the data SRAM read
into the ALU, the source-table CAM and issue pick in one clk_port cycle, and
the crossbar's wires to partitions 2 and 3.

10 Scan
=======

Each level has eight chains, stitched by location after the first global
placement. A chain changes clock domain only through a lockup latch. At the
top, chain ``k`` passes the top's own flops and then partitions 0 to 3 in
order. The divider flops, the reset synchronizer flops and the flops with an
asynchronous reset are not scanned.
