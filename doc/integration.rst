==================================
Meaux-RMA integration datasheet
==================================

``meaux_rma`` is the remote memory-operation unit of the NIC. It executes the
puts, gets and atomics that arrive on the NIC's four 100 Gb/s network ports
against host memory, and keeps the words that atomics touch in four cache
banks. It is a hard block in ASAP7, timed at 900 MHz, for setup at SS
0.63 V 100 C and for hold at SS and FF. It contains 12 SRAMs and
four copies of the hardened port partition ``rma_port`` (``u_port0`` to
``u_port3``), one for each network port. The NIC places it as one block with
one supply domain, one core clock, one asynchronous ring clock and four
resets.

The signal-level rules of every port are given in the interface
specification (``interface.rst``), and the implementation in the plan
(``plan.rst``). Figures that depend on the layout come from run 16, in
which ``make signoff`` built both levels from a clean clone of ``5de76e8``,
with the partition's mended link logic, and signed both off. Its floorplans
are those of runs 12 and 13 but for the partition's width, one column of
sites wider (100.602 um), the channels that narrow by as much, and the
top's keep-out at the notch's inner corner (section 1.2). The outline,
placement, clock arrivals, crossing report, sign-off figures and hand-off
checks are run 16's. Figures marked run 12 or run 13 (pin positions, the
power grid's pitches, the phase cycles after each reset) were measured on the layouts of release 1.0 and were not measured
again on run 16's. The trials behind the outlines are recorded in runs 10,
12 and 16. Every layout figure changes with any new outline, and the rules
that produce them hold for any outline.

1 Outline and pins
==================

1.1 Outline
-----------

The top is a 2:1 rectangle whose top-right quarter is notched out for the
NIC's event-queue block. With the die's lower-left corner at the origin, its
height H and its width 2H, the outline runs through (0, 0), (2H, 0),
(2H, H/2), (H, H/2), (H, H) and (0, H), with the lower half then grown by
the port band's lift (2.16 um in run 12). The core lies two rows (0.54 um)
inside every edge, the notch's two edges included. The floorplan script
(``flow/meaux_rma/floorplan.tcl``) takes H/2 as the larger of two needs,
rounded up to whole rows of 0.27 um:

* the partition row and a crossbar strip of at least 14 um above it. The
  row stands on the first 2.16 um grid line above the core edge, so H/2
  holds 2.16 um, the partition's height and the strip.
* 52% utilization over the top's core outside the partitions. The need
  counts the top's own scan netlist, grown by 24.1% for what placement adds
  (the growth measured in run 09, SRAMs aside), its SRAMs and its taps.

The crossbar strip then takes the height that the outline leaves above the
partition row. The partition is nearly square. Its height in rows is taken
first from the area of its scan netlist, grown by 5% for placement, and its
taps at 58% utilization, and its width then follows from the same area
(``plan.rst``, section 6.2). Its core lies 0.54 um inside its die. The
outline figures are listed below.

========================  ================================  ====================================
Figure                    Rule                              Run 12
========================  ================================  ====================================
Top die                   2H x H, top-right quarter         481.680 x 243.000 um
                          notched out, lower half grown
                          by the band's lift
Top bounding box          2H x (H + lift)                   117,048.2 um2
Top die area              bounding box less the notch       88,046.3 um2
Top core                  0.54 um inside every edge         480.600 x 242.460 um, the notch's
                                                            inner corner at (240.300, 122.040)
Height set by             the larger need                   utilization, 240.79 um, against
                                                            233.74 um for the partition row
                                                            and a 14 um strip
Crossbar strip            the height left above the         17.55 um, from the row's top edge
                          partition row                     at y = 105.030 um to the notch at
                                                            y = 122.580 um
Partition die             rows from the scan netlist,       100.602 x 100.710 um
                          then the width                    (10,131.6 um2)
Partition core            0.54 um inside every edge         99.522 x 99.630 um
========================  ================================  ====================================

In run 16 the partition places at 57.7%, and the top at 49.6% of its core
outside the partitions and the keep-out. The top's limits file
(``signoff/meaux_rma.limits.toml``) bounds its bounding box at 118,000 um2
and the partition's file bounds the partition at 10,300 um2. Both run-16
outlines lie within their bounds.

1.2 Placement inside the outline
--------------------------------

The partitions stand in port order along the bottom edge, ``u_port0`` at the
left, at one pitch of the partition's width and an 8 um channel rounded to a
0.432 um grid. The row starts 10 um from the core's left edge, rounded up to
the same grid, so that it lies nearest the banks and the crossbar, and the
space right of ``u_port3`` is left free. The four bank columns of SRAMs stand
against the top edge in the upper-left quadrant, each with its tag SRAM at
its foot, and end about 24 um short of the notch. The crossbar runs below
them and through the strip above the partition row, the host port lies at
the left edge beside its pins and the event port at the notch's inner
corner. The clock generator has a 16 by 8 um fence at the middle of the
partition row's top edge. Cells keep off a box about the notch's inner
corner, where the crossbar strip narrows to its own height and all of the
strip's wires pass, so that the router has room there. The placements of run
16 are listed below.

========================  ===========================================================
Item                      Run 16
========================  ===========================================================
Partitions                lower-left corners at x = 10.800, 119.232, 227.664 and
                          336.096 um and y = 4.320 um, a pitch of 108.432 um with
                          channels of 7.830 um
Port band                 twelve rows under each partition, y = 0.540 to
                          3.780 um, an exclusive fence for the 2,072 network
                          port buffers (``BUFx2_ASAP7_75t_R``)
Beside the row            10.800 um from the die's left edge to ``u_port0``, and
                          44.982 um from the right edge of ``u_port3``
                          (x = 436.698 um) to the die's right edge
Bank columns              from x = 22.518 to 216.312 um, data SRAMs at
                          y = 157.680 um, tag SRAMs at y = 133.920 um
Clock generator fence     (215.749, 107.030) to (231.749, 115.030) um during
                          placement; the final database keeps no fence
Corner keep-out           a hard placement blockage from (234.300, 110.040) to
                          (248.300, 122.040) um, 6 um left of the notch's inner
                          corner, 8 um right of it and 12 um below it
========================  ===========================================================

.. figure:: images/meaux_rma_route.png

   Top level after routing (run 16): SRAM columns at the upper left, the
   crossbar band and strip with the keep-out at the notch's inner corner,
   and the four partitions along the bottom, with the space right of
   ``u_port3`` left free.

1.3 Pin map
-----------

Every signal pin lies on the left edge, the bottom edge or one of the
notch's two edges. The floorplan script places each row of pins evenly over
its span, in the order of its port patterns, each bus in bit order and the
ports of one pattern by name, and snaps every pin to a track of its layer. A
row that would leave less than two tracks for each pin stops the floorplan.
The rows are listed below, counted from the lower or left end of each span.
Positions in run 13 are pin centres in um from the die's lower-left corner,
read from the final layout.

=================  ========================================  ===========================  =====  ===============================
Interface          Ports in order                            Edge and span                Layer  Run 13
=================  ========================================  ===========================  =====  ===============================
Scan, reset, ring  ``scan_en``, ``scan_mode``, ``scan_in``,  left edge, 0.45 H to         M4     y = 109.404 to 119.004
                   ``scan_out``, ``rst_core_n``,             0.49 H
                   ``rst_evt_n``, ``rst_port_n``,
                   ``rst_ring_n``, ``clk_ring``,
                   ``ring_in_data``, ``ring_in_valid``,
                   ``ring_out_data``, ``ring_out_valid``
                   (89 pins)
Host memory        ``host_req_addr``, ``host_req_be``,       left edge, 0.50 H to         M4     y = 121.548 to 240.540
                   ``host_req_data``, ``host_req_ready``,    0.99 H
                   ``host_req_valid``, ``host_req_write``,
                   ``host_restart``, ``host_restart_ack``,
                   ``host_rsp_data``, ``host_rsp_ready``,
                   ``host_rsp_valid`` (1,129 pins)
Network port N     ``netN_in_valid``, ``netN_in_data``,      bottom edge, each pin        M5     x = 11.916 to 110.028 (N = 0),
                   ``netN_in_credit``, then                  under the pin of                    120.348 to 218.460,
                   ``netN_out_valid``, ``netN_out_data``,    ``u_portN`` that it feeds           228.780 to 326.892,
                   ``netN_out_credit``, ``netN_link_up``,                                        337.212 to 435.324
                   ``netN_peer_up`` (518 pins)
Port phase         ``clk_port_phase``                        bottom edge, middle of the   M5     x = 223.596
                                                             channel between
                                                             ``u_port1`` and ``u_port2``
Clock and event    ``clk_core``, ``clk_evt_phase``,          the notch's vertical edge,   M4     x = 240.692, y = 123.612,
                   ``evt_valid``, ``evt_ready``              from 0.54 um above its              124.620, 125.628, 126.636
                                                             inner corner at a 1.0 um
                                                             pitch
Event data         ``evt_data`` (128 pins)                   the notch's horizontal       M5     y = 122.432, x = 241.500 to
                                                             edge, over 32 um from               273.276
                                                             0.54 um right of its
                                                             inner corner
Supplies           ``VDD``, ``VSS``                          straps over the whole die    M7     44 straps of ``VDD`` and 45
                                                             (section 4)                         of ``VSS``
=================  ========================================  ===========================  =====  ===============================

A network port's pins follow the partition's own bottom rows, inputs over
0.01 to 0.49 of its width and outputs over 0.51 to 0.99, so that each port's
pins lie right under its partition (run 13: ``net0_in_*`` at x = 11.916 to
59.868, and ``net0_out_*``, ``net0_link_up`` and ``net0_peer_up`` at 62.076
to 110.028). All 2,072 network pins stand at the x of the partition pin
that they join. The host row sets the least die height that the pin rules
allow, since 1,129 pins at two M4 tracks (0.096 um) each over 0.49 H need H
of at least 221.2 um. The row of scan, reset and ring pins needs 213.6 um.

1.4 Pin layers and shapes
-------------------------

Pins on the vertical edges are on M4 and pins on the horizontal edges on M5,
so that each pin's wire leaves the die in its layer's direction. A signal pin
is a rectangle of its layer's width (0.024 um) and four widths deep
(0.096 um), reaching into the die from the edge. On the notch's edges the
pins stand 0.1 um inside the die, because in a trial pins that touched the
notch broke end-of-line spacing against it (264 router markers). The supply
pins are the top's M7 straps (section 4).

1.5 Keep-outs and free routing layers
-------------------------------------

The top uses every layer up to M7 within its outline and none above. The
partitions own M1 to M5 over their outlines, and the top routes M6 and M7
over them. In the top's own database the notch carries routing blockages on
M1 to M7 from 0.1 um inside its edges. The layers left to the NIC are listed
below.

======================================  ==============================  ===============
Area                                    Used by the block               Free for the NIC
======================================  ==============================  ===============
Top outside the partitions              M1, M2 rails, M2 to M7          M8, M9
                                        signals, M5 to M7 straps
Over the partitions                     M1 to M5 (partition), M6 and    M8, M9
                                        M7 (top)
Notch                                   none                            every layer
======================================  ==============================  ===============

The final DEF of run 13 holds no shape on M8, M9 or Pad. The NIC must place
nothing inside the outline below M8, and its grid takes M8 to feed the top's
M7 straps (section 4). Its wires and pins along the notch's edges keep the
layer's spacing from the top's pins there. Inside the outline the top keeps
its own cell keep-outs: a 2 um halo around every SRAM and partition, and up
to 2 um above the partitions' top edge the 10 um channel left of partition
0, the channels between partitions and everything right of partition 3. In
run 12 these reach y = 107.030 um, and below that line the top has only the
port band's buffers and taps, under the partitions and up to 0.54 um from
their bottom edges.
These keep-outs need nothing from the NIC.

2 Clocks
========

2.1 Clock pins
--------------

The block has two clock pins, listed below. The constraints drive every
input, the clock pins included, from a ``BUFx2_ASAP7_75t_R``, and the figures
of this section assume that driver.

============  ===========================  ================  ==================  ===========================================
Pin           Place                        Functional        Shift               Load
============  ===========================  ================  ==================  ===========================================
``clk_core``  notch's vertical edge,       1.111 ns          10 ns (100 MHz)     one SLVT root buffer (``BUFx8_ASAP7_75t_SL``)
              lowest pin                   (900 MHz)                             beside the pin, which feeds only the clock
                                                                                 generator
``clk_ring``  left edge, scan row          10 ns,            10 ns, in phase     the ring nodes' tree at both levels
                                           asynchronous      with ``clk_core``
============  ===========================  ================  ==================  ===========================================

In shift the NIC's tester must run ``clk_ring`` in phase with ``clk_core``,
because the chains that pass from one clock to the other are timed as
ordinary paths there. ``scan_mode`` changes only while ``clk_core`` is
stopped and ``rst_core_n`` is low. The clock muxes that it switches are not
glitch-free, and a change in traffic leaves the partners and the block
disagreeing about the divided edges, which corrupts data. With ``scan_mode``
high, ``clk_core`` runs at 100 MHz or slower, the rate at which the shift
constraints time that mode.

2.2 Divided clocks and phase outputs
------------------------------------

``rma_clock_gen`` divides ``clk_core`` by 2 into clk_port and by 4 into
clk_evt with divider flops, and passes each through an AO22 mux cell (the kit
has no mux) that selects ``clk_core`` while ``scan_mode`` is high. The
constraints define the divided clocks at those mux outputs. Both divided
clocks rise on the same ``clk_core`` edge, clk_evt with every second clk_port
rising edge, and both stop low while the core reset is asserted. They are not
pins. The network and event partners are clocked by ``clk_core`` and find the
divided edges from the two phase outputs, which are listed below.

==================  ===================================  ==============  =============================
Pin                 High in                              ``scan_mode``   Core reset
                                                         high
==================  ===================================  ==============  =============================
``clk_port_phase``  the ``clk_core`` cycle that ends on  high            low at once on assertion
                    a clk_port rising edge (every
                    second cycle)
``clk_evt_phase``   the ``clk_core`` cycle that ends on  high            low at once on assertion
                    a clk_evt rising edge (every fourth
                    cycle)
==================  ===================================  ==============  =============================

Each phase output is driven by a ``clk_core`` register with an asynchronous
reset, loaded one cycle ahead of the generator's own phase, and has an
output budget of 500 ps (section 6.3). The start of the phases after a core
reset is given in section 3.3.

2.3 Clock tree and insertion delay
----------------------------------

The root buffer at the ``clk_core`` pin feeds the divider flops, a matching
buffer and three mux cells of the same kind, all SLVT. The clk_port mux and a
core mux behind the matching buffer drive two trunks to the four partitions,
built by script with the same three SLVT stages (``BUFx16f``, ``BUFx12f``,
``BUFx8``) on M6 and M7 with double width and spacing. Delay buffers behind
the matching buffer bring clk_port and ``clk_core`` to the partition pins
together in the functional mode. In shift the matching buffer is skipped, as
the divider flops are. The routed trunks reach the row's right half with
``clk_core`` about 15 ps later against clk_port than the left half, so a
stage after the ECO gives the clk_port pin of each partition whose gap lies
more than 7 ps over the least one a delay buffer behind the trunk's last
stage. In run 16 ``u_port2`` and ``u_port3`` each have one
``BUFx4_ASAP7_75t_SL`` there. The top's own ``clk_core`` registers and SRAMs hang on
a branch that starts behind the core mux and is delayed to meet the
partitions' registers, so it follows them in both modes. Each partition
balances its own two trees at its crossing registers.

The specification limits the insertion delay from the ``clk_core`` pin to
600 ps for ``clk_core`` and 710 ps for the divided clocks, the skew within
each domain to 100 ps, and the gap between ``clk_core`` and clk_port at every
partition's crossing registers to 50 ps (section 7). The flat clock report
(``make clock-report``) of run 16 gives the arrivals below, in ps from each clock's source pin, as the least,
mean and largest over every register clock pin of the domain. SRAM clock
pins and the divider flops are not counted.

==========  ======  =========  =======================  =======================  =====
Clock       Mode    Registers  SS (skew)                FF (skew)                Limit
==========  ======  =========  =======================  =======================  =====
clk_core    func    20,137     423.2, 457.6, 491.9      256.9, 287.4, 320.2      600
                               (68.7)                   (63.3)
clk_port    func    37,796     456.7, 479.4, 501.9      288.6, 303.3, 320.4      710
                               (45.2)                   (31.8)
clk_evt     func    133        311.5, 355.8, 372.5      185.2, 215.1, 226.3      710
                               (61.0)                   (41.0)
clk_ring    func    890        237.9, 242.9, 248.3      164.3, 170.5, 176.7      none
                               (10.4)                   (12.4)
clk_core    shift   20,137     361.2, 395.6, 429.9      217.3, 247.8, 280.6      600
                               (68.7)                   (63.3)
clk_port    shift   37,796     381.0, 403.7, 426.2      247.5, 262.3, 279.3      710
                               (45.2)                   (31.8)
clk_evt     shift   133        243.2, 287.5, 304.2      148.2, 178.0, 189.2      710
                               (61.0)                   (41.0)
clk_ring    shift   890        237.9, 242.9, 248.3      164.3, 170.5, 176.7      none
                               (10.4)                   (12.4)
==========  ======  =========  =======================  =======================  =====

Every figure passed its limit. The skew of ``clk_core`` has the least margin,
68.7 ps at SS against 100 ps, and the latest ``clk_core`` register in both
modes and corners is a crossing register of ``u_port2``. The reports of run
16 stand in ``build/flat``, and excerpts of them in ``runs/excerpts/``.

2.4 What the chip's tree must match
-----------------------------------

Each port budget (section 6.3) is counted from the mean arrival of the
registers behind the pins, at the level whose timing checks it. The NIC's
registers that face a port therefore see their clock edge where the budget
puts it only if the NIC's tree brings ``clk_core`` to them at that mean
arrival. An offset of d ps comes out of the NIC's share. A later NIC clock
leaves d ps less for setup into the block's inputs and d ps less hold at the
NIC's registers on the block's outputs, and an earlier one leaves d ps less
hold into the block's inputs and d ps less setup at the NIC's registers.

The references differ by interface, as listed below. The top's sign-off
counts from the register nearest the mean of its own registers, and flat
timing (``make layout-checks``) from the mean of the flat design's
registers, the partitions' included. The means below are the flat clock
report's (section 2.3).

========  ======================  ======================================  ===========================
Clock     Ports                   Reference                               Run 13, func mode,
                                                                          SS / FF
========  ======================  ======================================  ===========================
clk_core  ``host_*``, phase       mean arrival of the top's clk_core      446.5 / 283.6 ps
          outputs, ``scan_*``     registers
clk_evt   ``evt_*``               mean arrival of the event port's        342.9 / 201.8 ps
                                  clk_evt registers
clk_ring  ``ring_*``              mean arrival of the ring registers      275.6 / 192.4 ps
clk_port  ``netN_*``              clk_port at its source, the clock       the source in the top's
                                  generator's mux output, in the top's    sign-off, 469.4 / 297.6 ps
                                  sign-off, because every clk_port        in flat timing
                                  register stands in a partition, and
                                  the flat mean in flat timing
========  ======================  ======================================  ===========================

Each of the 2,072 network pins has one top buffer (``BUFx2_ASAP7_75t_R``)
in the port band, between the pin and the partition pin straight above it,
4.32 um from the die's edge (run 12); no other top cell stands on those
nets, and the partition's input budget and hold repair stand at its pins.
The top's sign-off counts the network budgets from clk_port as it leaves
the clock generator's mux, while the partitions' clk_port registers take
their clock later, by the delay of the trunks and of the partition's own
tree. The partition's constraints record that delay as up to 230 ps at SS,
on a trial outline of run 10 (trial B). They therefore start the hold budget of the
network inputs 250 ps before the partition's own mean clk_port arrival, so
that the delay that hold needs is placed inside the partition beside its
pins, and they give the inputs and outputs 950 ps for setup, the top's
900 ps and 50 ps for the wire and the top's tree. For the NIC this means
the following.

* The partition's hold repair covers data at its network inputs that
  changes from the clk_port edge at the clock generator's mux on, which is
  the top's 0 ps minimum, as long as the partition's registers take clk_port
  no more than 250 ps after that edge. A transport block whose registers
  take their clock at that edge or later needs no hold delay of its own on
  these nets.
* At a network input the NIC's driver sees the top's port buffer in the
  port band, which drives the partition's own pin buffer straight above it,
  and a network output passes from the partition's pin buffer through the
  top's port buffer to the pin.
* The top's sign-off times the partitions from their views, with the
  trunks' delay and the delay inside the partition included, so it checks
  that the partition's hold delay covers the real delay from the source
  edge to the partition's registers.

Each of the four checks at a port (setup and hold, into the block and into
the NIC) only gets easier as the reference moves one way. Once the top's
sign-off and flat timing both meet the network budgets, a transport block
clocked anywhere between the clk_port source and the flat mean meets them
as well. That follows from the two kinds of timing and is not run itself.
Both met the network budgets at SS and FF in run 09. On the run-13 layouts
the top's sign-off met every slack item (worst setup +7.4 ps at SS, worst
hold +1.4 ps at FF), and flat timing met every group in both modes at SS and
FF.

3 Resets
========

3.1 Each reset alone
--------------------

Every reset pin is active low and asserted asynchronously. The table below
gives where each pin is synchronized and when it takes effect. The effect of
each reset on the unit's state is given in ``interface.rst``, section 6.

==============  ====================================  ==============================  ================================
Pin             Synchronized                          Assertion                       Release
==============  ====================================  ==============================  ================================
``rst_core_n``  an ``rma_reset_sync`` in the top,     at once, as valids, readys,     two or three ``clk_core`` edges
                one in the clock generator and one    credits, ``netN_link_up`` and   after the pin rises, as each
                in each partition                     the phase outputs fall,         synchronizer resolves
                                                      ``host_restart`` rises and the
                                                      divided clocks stop low
``rst_port_n``  a two-flop ``rma_sync`` on            at a clk_port edge, at most     at a clk_port edge, at most four
                ``clk_core`` in each partition        four clk_port cycles after the  clk_port cycles after the pin
                                                      pin falls                       rises, and only once the core
                                                                                      side's operations in flight for
                                                                                      that partition are zero
``rst_evt_n``   a two-flop ``rma_sync`` on            at a clk_evt edge, at most      at a clk_evt edge, at most four
                ``clk_core`` in the event port        four clk_evt edges after the    clk_evt edges after the pin
                                                      pin falls                       rises
``rst_ring_n``  an ``rma_reset_sync`` on              at once in the synchronizers,   a node takes accesses from the
                ``clk_ring`` in each ring node        at the next ``clk_ring`` edge   third ``clk_ring`` edge after
                                                      in the nodes                    the pin rises
==============  ====================================  ==============================  ================================

Inside the block each reset pin reaches its synchronizers and the flops
that qualify transfers at the pins within one ``clk_core`` period
(section 6.4). The valids, readys, credits and ``netN_link_up`` fall
asynchronously on a core reset, without a clock edge, so the NIC's
registers that take them must treat that fall as a reset of the link or
transfer. Each partition
synchronizes ``rst_port_n`` on its own, so the four ports may leave their
reset at different clk_port edges.

The two pins that act at divided edges have a least low time.
``rst_port_n`` must stay low for at least three ``clk_core`` cycles, because
each partition samples its own synchronized copy only at clk_port edges, so a
shorter pulse can be missed, or taken by some ports and not by others.
``rst_evt_n`` must stay low for at least five ``clk_core`` cycles, because the
event port takes its synchronized copy into the register that the clk_evt
edge reads in only three of every four ``clk_core`` cycles.

3.2 Order of release
--------------------

The RTL needs no order of release. ``rst_port_n`` and ``rst_evt_n`` act at
divided edges, which stop during a core reset and start again only after it,
and the network side further waits until its count of operations in flight
is zero, which a core reset clears. ``rst_ring_n`` acts on the ring alone.
The testbench brings the block up as follows, and the four-state run holds
all four resets low for 8 ``clk_core`` cycles and releases them together.

#. Run ``clk_core`` and ``clk_ring`` with all four resets low (20
   ``clk_core`` cycles in the testbench).
#. Release ``rst_ring_n``.
#. Release ``rst_evt_n`` and ``rst_port_n``.
#. Release ``rst_core_n`` one ``clk_core`` cycle later.
#. Answer ``host_restart`` (section 3.4) and raise ``netN_peer_up`` once each
   transport block is ready.

3.3 First cycle after each reset
--------------------------------

A reset ends where its synchronized release takes effect inside the block.
The table below gives what each group of ports shows in the first cycle
after that and when it becomes active. Inputs of a port whose logic is in reset
are ignored.

==============  ===============  ===================================  =============================================
Reset           Ports            First cycle after the reset ends     Then
==============  ===============  ===================================  =============================================
``rst_core_n``  host memory      ``host_req_valid`` and               ``host_restart`` falls and ``host_rsp_ready``
                                 ``host_rsp_ready`` low,              rises on the ``clk_core`` edge after the one
                                 ``host_restart`` high                that registers ``host_restart_ack`` high;
                                                                      host requests follow traffic, after each
                                                                      bank's tag clear (128 ``clk_core`` cycles)
``rst_core_n``  phase outputs    low                                  both high in the cycle that ends on the first
                                                                      divided rising edge, the second ``clk_core``
                                                                      edge after the reset ends, then every second
                                                                      and every fourth cycle
``rst_core_n``  network ports    ``netN_link_up``,                    ``netN_link_up`` rises at a clk_port edge once
                                 ``netN_in_credit``,                  the network side leaves its reset
                                 ``netN_out_valid`` low               (``interface.rst``, section 6); credits as in
                                                                      section 3.4
``rst_core_n``  event port       ``evt_valid`` low                    the pin side stays cleared for two clk_evt
                                                                      edges, and as the queue is empty,
                                                                      ``evt_valid`` first rises with the first
                                                                      completion record
``rst_core_n``  ring             unaffected                           STATUS counters count again from zero
``rst_port_n``  network ports    ``netN_link_up``,                    ``netN_link_up`` rises at the next clk_port
                                 ``netN_in_credit``,                  edge; the ingress and egress buffers are empty
                                 ``netN_out_valid`` low
``rst_evt_n``   event port       ``evt_valid`` low                    at the next clk_evt edge the oldest record not
                                                                      yet accepted is offered again, if one waits
``rst_ring_n``  ring             ``ring_out_valid`` low               words in flight are dropped; a node takes
                                                                      accesses from the third ``clk_ring`` edge
==============  ===============  ===================================  =============================================

The control outputs are known (neither X nor Z) from the first
``clk_core`` cycle after release, on the RTL and on both synthesized
netlists (four-state run, run 09). Data buses are not checked there.

The phase output registers and the dividers leave reset together, by the
clock generator's own synchronizer of ``rst_core_n``. The rest of the core
logic leaves it by the top's synchronizer and each partition's own, which
sample the same pin and can resolve one ``clk_core`` cycle before or after
the generator's when the pin rises near a clock edge. For the phase outputs
the reset therefore ends at the generator's synchronizer, and the table
above counts from there. The cycles below were measured in release 1.1 with
one synchronizer made a cycle late by the reset race check
(``make reset-race``, ``runs/14_reset_race.rst``), and are the same on the
RTL and on the synthesized and routed netlists. Cycle 1 runs from the first
``clk_core`` edge after the pin rises to the second, and a divided clock
rises at the end of the cycle before the one where its column first shows
1. The first synchronizer to release does so at edge 2 and the other at edge 3.

================  =====  ==========  ================  ========  =======  ==================  =================
First to release  Cycle  Top's sync  Generator's sync  clk_port  clk_evt  ``clk_port_phase``  ``clk_evt_phase``
================  =====  ==========  ================  ========  =======  ==================  =================
generator first   2      0           1                 0         0        0                   0
                  3      1           1                 0         0        1                   1
                  4      1           1                 1         1        0                   0
                  5      1           1                 0         1        1                   0
                  6      1           1                 1         0        0                   0
top first         3      1           1                 0         0        0                   0
                  4      1           1                 0         0        1                   1
                  5      1           1                 1         1        0                   0
                  6      1           1                 0         1        1                   0
================  =====  ==========  ================  ========  =======  ==================  =================

In both orders the first phase pulse falls in the cycle that ends on the
first divided rising edge, and every later pulse in the cycle that ends on a
rising edge of its divided clock. In release 1.0 the phase registers left
reset by the top's synchronizer, and the same check failed in both orders:
with the top's synchronizer late the first pulse was missing, and with the
generator's late both phases were high one cycle early, in a cycle that
ended on no divided edge. The check covers 20 cycles after each core reset
and compares ``clk_port_phase`` with ``u_port0``'s clk_port pin.

3.4 Host restart and link start
-------------------------------

``host_restart`` is high while the core domain is in reset and after it,
until the block has registered ``host_restart_ack`` high. On seeing it high,
host memory discards every read response that it still owes, may withdraw
``host_rsp_valid``, and then raises ``host_restart_ack``, which it drives low
while ``host_restart`` is low. The block sends no host request while
``host_restart`` is high (``interface.rst``, section 4).

Each port raises ``netN_link_up`` once its network side is out of reset, and
the transport block raises ``netN_peer_up`` once it has cleared its own
credit counts and partial packets. The link is up at a clk_port edge where
both are high, and either may fall for a single cycle. The port grants its
first credit no earlier than four clk_port cycles after the link is up, then
one credit per clk_port cycle for each free slot while its source table has
room, and the transport block must wait as long before its first egress
credit (``interface.rst``, section 2.1). A transport block counts clk_port
cycles as ``clk_port_phase`` pulses.

4 Supplies
==========

4.1 Grid and straps
-------------------

The block has one domain, ``VDD`` and ``VSS``. Every level has M1 and M2
rails. A partition has M5 straps and its supply pins on M5. The top has M5,
M6 and M7 straps, reaches the partitions' M5 pins from M6 and the SRAMs' M4
rails from M5 stripes of the SRAMs' own grid (run 12), and has its supply
pins on M7. The straps are listed below, in um.

=====  ======  ==========  =====  =======  =====  ======  =================================
Layer  Level   Direction   Width  Spacing  Pitch  Offset  Use
=====  ======  ==========  =====  =======  =====  ======  =================================
M1     both    horizontal  0.018  --       row    --      cell rails
M2     both    horizontal  0.018  --       row    --      cell rails
M5     part.   vertical    0.120  0.072    5.4    2.7     the partition's straps and pins
M5     top     vertical    0.120  0.072    10.8   2.7     core straps
M5     SRAMs   vertical    0.216  0.072    1.8    0.9     over each SRAM, to its M4 rails
M6     top     horizontal  0.288  0.096    10.8   2.7     to the partitions' M5 pins
M7     top     vertical    0.544  0.128    10.8   5.4     supply pins
=====  ======  ==========  =====  =======  =====  ======  =================================

The top's M5 and M6 straps stand every 10.8 um, twice the partition's M5
pitch, which leaves their tracks to the crossbar's wires over the
partitions. A trial of run 10 (G1) with the top's straps every 5.4 um did not
route clean. Each M7 pitch holds one ``VDD`` and one ``VSS`` strap, 0.128 um
apart, and the straps run over the whole height of the core, up to the notch
in its right half. In run 13 the first pitch lies at x = 5.94 um and the last at the
core's right edge, where only its ``VSS`` strap fits, so there are 44
``VDD`` and 45 ``VSS`` straps. M6 and M7 are joined by vias at a cut pitch
of 0.08 um. The NIC's grid feeds every M7 strap from M8 every 20 um along
it, and those points are the sources of the block's IR analysis.

4.2 IR drop and power
---------------------

The specification allows 3% static drop on each rail. Because the drops of
the two levels add, the limits files give the top 2.0% and each partition
1.0%. The IR split (``make ir-split``) on the sign-off of the run-16 layouts
gives the drops below, in percent of the supply.

====  ==========================  ==========================  ==========================  ======
Rail  ``meaux_rma``               ``rma_port``                Sum                         Budget
====  ==========================  ==========================  ==========================  ======
VDD   1.21                        0.17                        1.38                        3.00
VSS   1.07                        0.15                        1.23                        3.00
====  ==========================  ==========================  ==========================  ======

In run 11, with the core's M5 straps alone over the SRAMs, the top dropped
3.67% on VDD at the tag SRAMs; their own M5 stripes took that away (run 12).
These drops rest on the power of run 16, 119.8 mW for the top with each
partition at 4.35 mW. The SRAMs' power is not computed from their views but
set in the limits file, 6 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram7_128x64``. That is 60 mW for the 12 SRAMs, more than half of the
top's power, so the power and the drop are estimates.

5 Scan
======

5.1 Chains
----------

Each level has eight chains, stitched by location after the first global
placement. The flops are cut into eight vertical stripes of equal count,
and each stripe is walked clock by clock as a serpentine in 2.16 um bands.
At the top, chain k enters at ``scan_in[k]``, passes the top's own flops in
the clock order ``clk_core``, ``clk_ring``, ``clk_core``, clk_evt, then chain k
of ``u_port0``, ``u_port1``, ``u_port2`` and ``u_port3``, and leaves at
``scan_out[k]``. Inside a partition the order is ``clk_core``, ``clk_ring``,
``clk_core``, clk_port. The ASAP7 scan flops have only an inverting output,
so each chain inverts the data at every stage. The chain figures of run 16,
from the chain reports of the placement stage, are listed below.

========================  ======================================  =========================
Figure                    Top, own flops                          Each partition copy
========================  ======================================  =========================
Flops per chain           1,945 to 1,946 (15,565 in all)          1,354 to 1,355 (10,833)
Lockup latches            12 (1 to 3 a chain)                     18 (2 to 4 a chain)
Clocks in a chain         ``clk_core`` alone in chains 1 to 5,    ``clk_core``, clk_port in
                          with ``clk_ring`` in chain 0 and        every chain, with
                          clk_evt in chains 6 and 7               ``clk_ring`` in chain 7
Whole chain, pin to pin   7,349 to 7,354 flops, so one load
                          takes 7,354 shift cycles (73.5 us at
                          100 MHz)
========================  ======================================  =========================

5.2 Lockup latches
------------------

A chain changes clock only through a lockup latch (``DLLx1_ASAP7_75t_R``),
which is clocked by the last flop's clock and open while that clock is low.
Every chain of each level also ends on one, because whatever takes the chain
on lies outside that level. At the top the last latch of each chain stands
at the ``u_port0`` pin that takes the chain on, since its half-cycle path to
that pin is also timed in the functional mode. The partition's last latch
drives its ``scan_out`` pin.

5.3 Unscanned flops
-------------------

The flops below keep no scan input, 17 at the top and 8 in each partition
copy, 49 in all. The floorplan stage lists them with their reasons in
``build/<level>/floorplan/unscanned.rpt``.

===================  ===  ====  ==========================================  ========================================
Group                Top  Copy  Flops                                       Reason
===================  ===  ====  ==========================================  ========================================
Clock generator      7    --    both dividers, both phase registers,        they make the divided clocks, which
                                ``running`` and the two stages of its       shift bypasses, and carry an
                                reset synchronizer                          asynchronous reset, which no ASAP7 scan
                                                                            flop has
Reset synchronizers  4    4     the two stages of the core's and of the     asynchronous assertion, which no scan
                                ring node's synchronizer                    flop has
Pin registers        6    4     at the top both phase outputs,              they clear without a clock edge on a
                                ``evt_valid``, the host request valid,      core reset, and no scan flop has an
                                response ready and ``restart``, in the      asynchronous reset
                                partition ``xreq_valid``,
                                ``net_out_valid``, ``net_in_credit`` and
                                ``net_link_up``
===================  ===  ====  ==========================================  ========================================

5.4 Shift
---------

In shift ``scan_mode`` and ``scan_en`` are high and the tester runs
``clk_core`` and ``clk_ring`` at 100 MHz in phase. ``scan_mode`` switches both
bypass muxes and the balancing mux to ``clk_core``, so clk_port and clk_evt
are ``clk_core`` under their own names and both phase outputs stay high. The
shift constraints leave ``scan_en`` free, so they also time capture cycles at
100 MHz. The scan inputs and ``scan_en`` may arrive up to 3 ns after the
clock's mean arrival, and ``scan_out`` settles at least 3 ns before the next
edge (section 6.3). ``scan_en`` enters through a delay cell (``HB4xp67``) and a
buffer tree, because shift checks hold from a ``scan_en`` that may change at
the clock edge. The partition's flow also repairs that hold, and the top's
does not.

Capture into the first stage of each ring synchronizer is not supported.
These flops, ``u_ring_node.u_request_sync.stage`` and
``u_ring_node.u_ack_sync.stage`` in the top's ring node and in each partition
copy, ten in all, take their D input from the other clock, and the shift
constraints do not check hold into it (section 6.4). Before that exception
the partition's first sign-off found hold 66 ps short on the path from
``u_ring_node.snapshot_request``. A test program must mask these ten flops in
every capture cycle, and with more than one capture cycle also the second
stages that take their values (``u_request_sync.q`` and ``u_ack_sync.q``).
Their scan inputs are timed as every other.

On the run-13 layouts sign-off met the shift mode at every corner at both
levels (the top's worst shift setup +545 ps at SS, hold +1.4 ps at FF),
flat timing met it at SS and FF, and the scan shift check shifted a 128-bit
pattern through all eight chains at each level (1,736 cycles in the
partition, 7,738 at the top). The scan shift check is a zero-delay netlist
simulation, so its timing rests on the static checks.

6 Constraints
=============

6.1 Clocks and modes
--------------------

The top has two modes, ``func`` and ``shift``, in
``constraints/meaux_rma.func.sdc`` and ``constraints/meaux_rma.shift.sdc``,
with the ports of both in ``constraints/meaux_rma.common.sdc``. The clocks
are listed below, in ps.

==========  =====================================  =========  ==========  ==============  ============
Clock       Defined at                             ``func``   ``shift``   Setup           Hold
                                                                          uncertainty     uncertainty
==========  =====================================  =========  ==========  ==============  ============
clk_core    pin ``clk_core``                       1,111      10,000      33.4 / 300      8
clk_port    ``u_clock_gen.u_port_mux.u_cell/Y``    divide by  divide by   66.7 / 300      8
                                                   2          1
clk_evt     ``u_clock_gen.u_evt_mux.u_cell/Y``     divide by  divide by   133.4 / 300     8
                                                   4          1
clk_ring    pin ``clk_ring``                       10,000     10,000      300 / 300       8
==========  =====================================  =========  ==========  ==============  ============

Setup uncertainty is 3% of each functional period and 300 ps in shift. The
functional mode sets ``scan_mode`` and ``scan_en`` to 0 by case analysis, and
the shift mode sets ``scan_mode`` to 1. Paths between clk_core, clk_port and
clk_evt are timed as single-cycle paths at 1.111 ns. A core register that
feeds a divided domain loads in the cycle before the phase cycle, and a
divided register that feeds the core is captured in the phase cycle.

6.2 Variation and environment
-----------------------------

Cells and nets carry 5% OCV (early 0.95, late 1.05), and the SRAMs 10%,
because they have a typical view only. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loads 4 fF. Inside the partition, paths
between ``clk_core`` and clk_port keep 30 ps of hold uncertainty, because the
top delivers the two clocks through different cells and trunks, which flat
timing at FF found up to 20 ps apart at the partition pins.

6.3 Port budgets
----------------

Each budget below is the outside's share of the period, counted from the
reference of section 2.4. The block keeps the rest. Every minimum is 0, and
the budgets of ``constraints/meaux_rma.common.sdc`` hold in both modes.

============  ========================================  ========  ========  ======  ====================================
Interface     Ports                                     Clock     Input     Output  Reason
============  ========================================  ========  ========  ======  ====================================
Host memory   inputs ``host_req_ready``,                clk_core  500 ps    500 ps  the specification's host budget
              ``host_rsp_valid``, ``host_rsp_data``,
              ``host_restart_ack``; outputs
              ``host_req_*``, ``host_rsp_ready``,
              ``host_restart``
Phases        ``clk_port_phase``, ``clk_evt_phase``     clk_core  --        500 ps  the project's budget, as at the host
                                                                                    port
Network       inputs ``netN_in_valid``,                 clk_port  900 ps    900 ps  the specification's network budget
              ``netN_in_data``, ``netN_out_credit``,
              ``netN_peer_up``; outputs
              ``netN_in_credit``, ``netN_out_valid``,
              ``netN_out_data``, ``netN_link_up``
Event         ``evt_ready``; ``evt_valid``,             clk_evt   2.0 ns    2.0 ns  the specification's event budget
              ``evt_data``
Ring          ``ring_in_*``; ``ring_out_*``             clk_ring  5.0 ns    5.0 ns  the specification's ring budget
Scan, func    ``scan_in``; ``scan_out``                 clk_core  500 ps    200 ps  the project's budgets; ``scan_out``
                                                                                    is read only in shift, and keeps
                                                                                    0.9 ns of the period to cross the
                                                                                    die from ``u_port3`` to the left
                                                                                    edge
Scan, shift   ``scan_en``, ``scan_in``; ``scan_out``    clk_core  3.0 ns    3.0 ns  the project's budgets for shift at
                                                                                    100 MHz
Resets        ``rst_*``                                 none      1,111 ps  --      section 6.4
============  ========================================  ========  ========  ======  ====================================

The partition's own budgets (``constraints/rma_port.common.sdc``) face only
the top and ask nothing of the NIC. Its network budgets, which also set
where the hold delay of the network inputs is placed, are given in section
2.4. Sign-off's sdc check passed both levels' budgets in run 09, and on the
run-13 layouts it passed both again.

6.4 Timing exceptions
---------------------

The constraints have no multicycle path. Every exception is listed below
with its reason. Sign-off counted 10 exceptions over 214 end points at the
top and 9 over 166 in the partition in run 09, and
10 over 218 at the top and 9 over 158 in the partition in run 16.

==================  =========================================  =====  =====  ==============================================
Exception           Constraint                                 Mode   Level  Reason
==================  =========================================  =====  =====  ==============================================
Reset pins          at most 1,111 ps with clock latency        both   both   the reset pins are asynchronous, and each must
                    ignored, and no hold check, from                         reach its synchronizers and the asynchronously
                    ``rst_core_n``, ``rst_port_n``,                          cleared pin registers within one ``clk_core``
                    ``rst_evt_n`` and ``rst_ring_n``                         period
Core to ring        the same from clk_core to clk_ring         func   both   clk_ring is asynchronous to ``clk_core``, and
                                                                             status snapshots reach the ring node through
                                                                             ``rma_sync``, held while their request crosses
Ring to core        the same from clk_ring to clk_core         func   both   ring requests and their acknowledge reach
                                                                             ``clk_core`` through ``rma_sync``
Ring synchronizers  no hold check into the D pins of the ring  shift  both   capture into these flops is not supported
                    node's first synchronizer stages                         (section 5.4): they take D from the other
                    (``u_request_sync``, ``u_ack_sync``)                     clock, and a test program masks them in
                                                                             capture cycles; in shift they load their scan
                                                                             input, whose hold keeps its check
Flat copy           the same for ``u_port*/u_ring_node``       shift  flat   flat timing reads the top's constraints, which
                    (``meaux_rma.shift.flat.sdc``)                           see each partition as a block, so the
                                                                             partition's own exception is repeated there
==================  =========================================  =====  =====  ==============================================

7 Crossing report
=================

Requests and responses cross between ``clk_core`` and clk_port in each
partition's crossing registers (``u_crossing``). Both clocks must reach every
one of those registers within 50 ps of each other, at SS and FF and in both
modes. The window is split into 20 ps for the top's delivery of the two
clocks to each partition's pins, 20 ps for each partition's balance of its
two trees and 10 ps of margin (``plan.rst``, section 7). The crossing report
shows it. ``make clock-report`` writes it into ``build/flat`` and ``make
handoff`` into ``build/handoff``, one session for each of ``func`` and
``shift`` at SS and FF, from both levels' final netlists and parasitics in
one flat design.

Each session's report starts with the arrivals of every clock (section 2.3)
and the earliest and latest register of each, and then lists the crossing registers of each partition copy, one line for
each of ``u_port0`` to ``u_port3``. Arrivals are the mean of the early and
late rising-edge arrival at each register's clock pin, in ps from the clock's
source pin. The columns are listed below.

===============  ==========================================================================
Column           Meaning
===============  ==========================================================================
instance         the partition copy
clk_core_min     earliest ``clk_core`` arrival at a crossing register of the copy
mean, max        mean and latest of the same
clk_port_min     earliest clk_port arrival at a crossing register of the copy
mean, max        mean and latest of the same
mean_gap         clk_port mean less ``clk_core`` mean, negative where clk_port arrives first
worst_pair       largest difference between any ``clk_core`` register and any clk_port
                 register of the copy, the larger of ``clk_core`` max less clk_port min and
                 clk_port max less ``clk_core`` min
limit            50 ps
verdict          PASS when worst_pair is at most the limit, else FAIL
===============  ==========================================================================

A copy whose crossing registers of either clock are not found gets a FAIL
line of its own. The last line gives the session's count, for example
``clock_report func SS: 8 passed, 0 failed`` (four clocks and four copies),
and a session passes only with no failure. Read worst_pair against the limit
for each copy. mean_gap shows which clock arrives later on average. The
worst pairs of run 16 are listed below, in ps.

========  =======  =======  ========  ========
Copy      func SS  func FF  shift SS  shift FF
========  =======  =======  ========  ========
u_port0   17.4     13.9     31.1      15.3
u_port1   18.6     14.8     32.3      16.2
u_port2   17.2     10.2     18.8      11.6
u_port3   16.3     10.9     19.7      12.3
========  =======  =======  ========  ========

Every copy passed in every session, and the widest pair is 32.3 ps
(``u_port1``, shift SS). clk_port reaches the crossing registers first
(a negative mean_gap, down to -24.7 ps) in every copy and session but
``u_port2`` and ``u_port3`` at func SS, where it comes 2.5 and 1.6 ps after
``clk_core`` behind the balance stage's delay buffers. A fault case
(``make clock-report-fault``) makes a trunk buffer of one partition's
clk_port 150 ps late and must fail that copy.

8 Sign-off
==========

8.1 What was run
----------------

The run behind this sheet is run 16 (``runs/16_link_logic.rst``), ``make
signoff SIGNOFF_FLAGS="--record -j 14" THREADS=8`` in a clean clone of
``5de76e8``. Earlier runs are listed in ``runs/table.rst``.

============================  ============================================================
Run                           Result
============================  ============================================================
Layouts, run 16               Both levels built from the RTL. The partition places at
                              57.7% and the top at 49.6% outside the partitions. The
                              flow's final reports give setup +33.3 ps at SS and hold
                              +1.9 ps at FF in the partition, and setup +3.60 ps at SS
                              and hold +12.0 ps at FF at the top, with no DRC, wiring,
                              antenna or electrical fault at either level.
Partition sign-off, run 16    SIGNOFF PASS, 27 checks, setup +38.8 ps at SS and hold
                              +2.1 ps at FF, IR drop 0.167%
Top sign-off, run 16          SIGNOFF PASS, 29 checks, setup +5.7 ps at SS and hold
                              +3.6 ps at FF, IR drop 1.21%, 119.8 mW
Own checks, run 16            every step of ``make signoff`` passed: reset race,
                              four-state reset run, scan shift through every chain,
                              floorplan and utilization checks, the clock report
                              (sections 2.3 and 7), flat timing in both modes at SS
                              and FF (worst setup +3.60 ps at SS, worst hold +7.07 ps
                              at FF), SLVT share, IR split (section 4.2), the bank and
                              port unit benches, the link cases, the fence case and
                              the mutant proofs, each with its fault case where it has
                              one
Record and release, run 17    ``make signoff`` in a clean clone of ``a2b8e03`` rebuilt
                              the same layouts and repeated every sign-off figure above;
                              ``signoff run --release`` on them gave SIGNOFF PASS, 28
                              checks in the partition and 30 at the top
Hand-off, run 18              on the same layouts, ``make handoff-check`` and ``make
                              handoff-check-fault`` at ``b1ab4cc`` passed (section 8.2)
============================  ============================================================

No sign-off check is open at either level in runs 16 and 17. ``signoff/pending``
holds the project's own miss: capture into the ring synchronizers
(section 5.4).

8.2 Hand-off views
------------------

``make handoff`` reads the final layouts of both levels and writes the
NIC's views into ``build/handoff``, one folder for each level. It rebuilds
no layout, and it stops where the partition's routed abstract differs from
the one that the top was placed and routed with. The views are listed below
with the limits of each.

===============  ====================================  =================================================
View             Files of each level                   Limits
===============  ====================================  =================================================
Layout           ``.gds``, merged with the standard    The SRAM cells of the top's GDS are empty,
                 cells, the top's also with the        because the kit ships no SRAM layout.
                 partition
Abstract         ``.lef``                              The top's abstract draws its notch as an
                                                       obstruction on every layer, M8, M9 and Pad
                                                       included, because a LEF macro is a rectangle.
                                                       A tool that reads only this LEF sees the notch
                                                       as taken (section 1.5).
Timing models    ``_SS.lib``, ``_TT.lib``,             Functional mode only. The top's models rest on
                 ``_FF.lib``                           the typical-only Liberty of
                                                       ``fakeram7_128x64`` and ``fakeram_256x128``.
                                                       The check tables of ``net_peer_up``, and of
                                                       ``net0_peer_up`` to ``net3_peer_up`` at the
                                                       top, come from static timing (below).
Parasitics       ``.spef``                             One SPEF for each level, extracted once and
                                                       used at SS, TT and FF alike, because the
                                                       installed extraction rules
                                                       (``rcx_patterns.rules``) hold one model and no
                                                       corners. Every timing model rests on it.
Netlists         ``.v``, the top's with the            none
                 partition as a module, and
                 ``.lvs.v`` with physical cells and
                 supplies
Constraints      ``.func.sdc``, ``.shift.sdc``         Written on the routed layout, with each port
                                                       budget counted from the register at the level's
                                                       mean clock arrival.
Crossing report  ``meaux_rma.crossing.rpt``, top only  none (section 7)
===============  ====================================  =================================================

``manifest.txt`` lists every file with the commit of the working tree that
wrote it and the databases that it was made from, with their dates. It marks
as estimates the top's timing models, because of the SRAMs, and the top's
abstract, parasitics and constraints, because they rest on the partition's
abstract in the top's database and not on its routed database. The
manifest stops if the platform's extraction rules hold more than one model,
since each corner would then need its own SPEF.

``make handoff-check`` times the top on the partition's LEF and Liberty
views and compares it with flat timing of both levels' netlists and
parasitics, in both modes at SS and FF. The rows compared are the top's own
end points and every group of partition pins, by bus and direction, in each
copy. In the rows judged, every port budget counts from the clock's source
in both designs. A judged row fails where the views are optimistic by more
than 5 ps in setup (the partition's setup margin) or 7 ps in hold (the top's
hold margin less the partition's), or where only one side times a path. The
check also compares the pins of each LEF with its GDS. The TT models and the
top's own timing models are not compared with flat timing.

Two classes of rows show a limit of the timing model and are not judged.
They are declared once, with their reasons, in ``tests/handoff_timing.py``,
and the report lists them in a section of their own with their figures. A
row of these pins is left out only where every fault that it shows is the
one declared, so any other fault on it fails. A declared pin that shows its
fault in no row of a mode compared fails the check, so that a stale entry
cannot hide a row. The two classes are listed below, with the figures of the
run-16 layouts.

============  ==================  =====  ==========================  ===============================================
Class         Pins                Mode   Run-16 layouts              Reason
============  ==================  =====  ==========================  ===============================================
Reset inputs  ``rst_core_n``,     both   views optimistic in setup   The partition bounds these inputs with
              ``rst_port_n``,            by up to 201.8 ps at SS     ``set_max_delay -ignore_clock_latency``. A
              ``rst_ring_n``             (``rst_ring_n`` up to       Liberty check is taken against the partition's
                                         72.8 ps), no hold path,     clock pin with the clock's delay inside the
                                         48 rows                     partition folded in, so the model cannot leave
                                                                     that delay out.
Scan enable   ``scan_en``         shift  timed only in flat, with    The partition's models are written from its
                                         at least 3,201.6 ps of      functional constraints, which hold ``scan_en``
                                         setup slack at SS and       low by case analysis, so they carry no check on
                                         73.1 ps of hold at FF,      ``scan_en``.
                                         both from the source,
                                         8 rows
============  ==================  =====  ==========================  ===============================================

The check does not bound either effect. For the reset inputs, and for
``scan_en`` in shift, the partition's views are no basis for timing and flat
timing is. In this comparison flat timing met the reset inputs. The top's own timing models are written from
constraints that bound the top's reset pins in the same way. They are not
compared, and by the same reasoning they may be optimistic on those pins.

The timing models are written by the router's view writer, which follows
no timing arc from one output of a cell to another. The worst paths from
``net_peer_up`` run through FAx1 from its CON output to its SN output, so
the written setup tables of that pin were optimistic by 4.5 to 9.1 ps, by
corner and edge, in the partition's views and in the top's flat models
(run 18). ``make handoff`` therefore writes each model and then, in a
session of its own on the same design and corner, replaces the check tables
of those inputs with constraints from static timing
(``flow/handoff/retime.tcl``). The script stops where a re-timed entry
falls below the written one. ``make handoff-check`` fails any cell with
such an arc on another path that a view holds, tracing the top's netlist
through the partition's module, with the reset inputs and the top's
``scan_mode`` left out as above. At both levels every other cell with such
an arc lies on paths between registers alone, or on paths from the reset
inputs alone. The partition's views that the top's own flow reads are the
writer's, so the top was laid out with ``net_peer_up`` 5.6 ps optimistic in
setup, against at least 411 ps of flat setup slack from that pin.

On the run-16 layouts, rebuilt from ``5919be6`` in run 18, ``make handoff``
and ``make handoff-check`` passed at ``b1ab4cc``: no judged row failed of
444, with 56 rows not judged, and every pin of both LEFs matches its GDS
(1,030 pins of the partition, 3,425 of the top). The least and largest
differences of the judged rows, views less flat, are listed below in ps.

======  ======  ==============  ==============  ===========
Mode    Corner  Setup           Hold            Judged rows
======  ======  ==============  ==============  ===========
func    SS      -2.30 to 0.85   -0.14 to 1.38   113
func    FF      -1.44 to 1.37   -0.42 to 0.46   113
shift   SS      -2.30 to 0.84   -0.14 to 1.38   109
shift   FF      -1.45 to 1.37   -0.42 to 0.46   109
======  ======  ==============  ==============  ===========

``make handoff-check-fault`` must see each check fail on a bad input, and
in run 18 it caught every case. Among them, a crossbar input given the
setup optimism of the reset inputs, ``scan_en`` timed only in flat in the
functional mode, a reset input timed in hold on the views alone and a
declared pin missing from the figures each fail the comparison, small
netlists with FAx1 on a view's path fail the arc check, and the FF view
re-timed in an SS session stops the re-timing.

8.3 What was not run, and what rests on estimates
-------------------------------------------------

The limits below apply to every figure of this sheet.

* The SRAMs have a single typical Liberty view (218 ps clock to output,
  50 ps setup and hold). Every setup and hold figure through an SRAM at SS or
  FF, among them the bank's data SRAM read into the ALU and the hold buffers
  at the SRAM inputs, is the typical view with a 10% derate, and so an
  estimate.
* The SRAMs' power (6 and 3 mW each) is an estimate, and the top's power
  (119.8 mW in run 16) and its IR drop rest on it (section 4.2). The IR
  figures are static drop.
* The kit ships no layout of the SRAMs, so their cells are empty in the
  top's GDS, and DRC and LVS do not see inside them. The kit ships no model
  of ``fakeram7_128x64``, and every simulation uses the project's own.
* The SRAM clock pins are not in the clock report's skew and insertion
  figures.
* In run 09 sign-off reported its antenna check not applicable at either
  level (with frozen, rebuilt, faults and record), so no antenna figure came
  from sign-off. In run 16 it again reports it not applicable, as the kit
  has no antenna rules. The flow's own antenna check reports no fault on either run-16
  layout.
* No test patterns were generated, and no fault coverage is claimed. The
  scan shift check is a zero-delay simulation.
* No run includes the NIC's own clock tree, grid or partners. The budgets,
  the ``BUFx2_ASAP7_75t_R`` drivers, the 4 fF loads and the grid's feed points
  stand for them.
* The reset race of the phase outputs (section 3.3) is checked in a
  zero-delay simulation that makes one synchronizer a whole cycle late. No
  run shows whether the layout can split the two synchronizers, and no
  metastable or partial-cycle release is modelled.
* The figures marked run 12 or run 13 change with any new outline, and so
  do the sign-off results of section 8.1.
