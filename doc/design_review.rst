=======================
Meaux-RMA design review
=======================

The plan was reviewed before design work by reading it against the block
implementation specification. A second review of the plan added three cases
on resets, and the protocol models and the first integration added more.
R25 was found after release 1.0 by reading the RTL, and fixed in release 1.1.
R24 is fixed in the port's link logic after release 1.1. Each
finding below has a failing case, a severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named by their plusargs
(``test=review``) and cases by the bench task that drives them.

1 Findings of the first review
==============================

The findings of the first review are listed below.

=====  ========  ===============================================  ===============================================  ==============================================
No.    Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ==============================================
R1     serious   Ports 0 and 1 hit one clean line in              Tag write register per bank, forwarded by set    bench ``test=review``, ``case_r1``; bank unit
                 consecutive cycles; the second tag write erases  to younger lookups                               bench; pipeline model cover R1
                 port 0's dirty bit, so its fence skips the line
R2     serious   Two fetch-adds to one missing word in            Input queue keeps each entry until its hit       ``test=review``, ``case_r2``; bank unit bench;
                 consecutive cycles fill the line twice; the      check; a miss or a put or get hit squashes and   pipeline model covers R2
                 same behind a get that hits                      replays younger requests
R3     serious   A get's two beats and a fetch-add's value reach  One beat per clk_port period in ``port_phase``   ``test=review``, ``case_r3``; crossbar unit
                 one partition in three core cycles and one is    cycles; GET_HIGH follows GET_LOW                 bench
                 overwritten
R4     serious   Slow egress credits let one-flit atomics take    While the oldest request waits only for credits  ``test=review``, ``case_r4``; port unit bench
                 every freed slot, so the oldest get starves      or egress space, no younger request takes them
R5     serious   A get's write-back waits on a stalled host       FLUSH_DONE only after host memory accepted       ``test=review``, ``case_r5``; message model
                 port while a fence's flag passes the empty walk  every write the bank queued before the walk
                                                                  ended
R6     minor     Latency table left out a register and counted    Wrappers add no register; buffers cut through    bench figure ``fetch_hit_port_cycles``
                 wrapper registers                                when empty
R7     serious   Partners lose alignment after the dividers       ``clk_port_phase`` and ``clk_evt_phase``         ``test=resets`` (core resets in mid-traffic);
                 restart; credits hold during reset; outputs X    outputs; qualifying registers cleared at reset   four-state script
                 at power-up                                      assertion
R8     serious   Port reset between a put's flits makes the next  Core side passes a put only with both beats      ``test=resets`` (port reset in a put); port
                 atomic's flit complete the put                   and drops a lone header                          unit bench
R9     serious   A late response after two port resets            Core side counts operations in flight; the       ``test=review``, ``case_r9``; port unit bench
                 decrements a reused entry's count                network side stays in reset until it is zero
R10    serious   Random tag SRAM contents at power-up are hit or  Tag clear of 128 rows after every core reset     ``test=resets`` (access after core reset);
                 evicted                                                                                           gate-level runs from random and all-ones
                                                                                                                   starts; four-state script
R11    serious   Event reset loses records held in the pin-side   Queue frees an entry only on acceptance at the   ``test=review``, ``case_r11``; event port
                 registers                                        pins and resends after release                   unit bench
R12    serious   Scan flops (0.36 um2) do not fit an 84 um        Partition sized from the scan netlist            synthesis counts in ``runs/``; floorplan
                 partition at 58%                                                                                  check (utilization)
R13    serious   SRAMs, flops and hold buffers fill 53% of a      Outline of 440 by 220 um or more, sized from     floorplan check (utilization)
                 400 by 200 um top                                synthesis with hold buffers
R14    minor     In shift mode the clk_core branch keeps the      Balancing mux driven by ``scan_mode`` skips the  crossing report in both modes
                 matching buffer                                  buffer
=====  ========  ===============================================  ===============================================  ==============================================

2 Findings of the second review
===============================

The second review found three cases in the reset rules, which are listed
below.

=====  ========  ===============================================  ===============================================  ============================================
No.    Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ============================================
R15    serious   After a core reset alone, host memory still      ``host_restart`` and ``host_restart_ack``        ``test=resets`` (core reset while host
                 owes a read, and its data is taken as the        handshake; no host request until host memory     memory owes a read, with stale responses
                 answer to the next read                          has discarded what it owed                       held back by the host model)
R16    serious   After a port reset alone, the transport block    ``netN_link_up`` and ``netN_peer_up``; both      ``test=resets`` (port reset with the partner
                 keeps stale credits and a half-sent put, so      sides clear credits and partial packets while    holding credits in the middle of a put)
                 flits are lost or misframed                      the link is down
R17    serious   An asynchronous port or event reset reaches the  ``rst_port_n`` and ``rst_evt_n`` are             ``test=sweep`` (assertion and release swept
                 core side's counters and the divided side's      synchronized to clk_core and applied at a        over a clk_core period)
                 registers in different core cycles               divided edge
=====  ========  ===============================================  ===============================================  ============================================

3 Findings of the models and the integration
============================================

The protocol models (``models.rst``) and the first integration found the
cases below.

=====  ========  ===============================================  ===============================================  =============================================
No.    Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  =============================================
R18    serious   Three fetch-adds in consecutive cycles (line A,  The tag read waits while the request in the      bank unit bench, ``case_tag_row_other_set``
                 line D of another set, line A) lose a pending    hit check is to another set                      run alone by ``case=r18_tag_row_other_set``;
                 tag row and its dirty bit                                                                         pipeline model
R19    serious   A read that takes its half from the write        A forwarded read does not read the SRAM          bank unit bench, ``case_forwarded_read``
                 register also reads the SRAM, and the pending                                                     run alone by ``case=r19_forwarded_read``;
                 write is lost                                                                                     pipeline model
R20    serious   A result register that forwards only the word    The result register holds and forwards the       bank unit bench, ``case_result_half``
                 loses an update to the other word of its half    whole 128-bit half                               run alone by ``case=r20_result_half``;
                                                                                                                   pipeline model
R21    serious   A get to a missing line, then a fetch-add that   A bank takes no request while a get or put is    message model (``make -C model open`` keeps
                 hits another line of the bank, sends the         in progress                                      the plan's fault); bank unit bench
                 fetch-add's value first
R22    serious   A zero-delay simulation gives a divided-clock    A core register read by a divided domain         ``test=basic`` and every other run on RTL and
                 flop the new value of a core register that       changes only at core edges that are not          netlists
                 changes at the same edge, so credits are lost    divided edges
R23    minor     The top synthesized to 60,567 cells against the  Clock gates on wide registers, two-entry bank    synthesis counts in ``runs/``
                 bar of 57,000                                    queue, write registers as the line buffer
R24    serious   A response flit sent in the cycle that the link  The port judges each credit and flit by the      ``make link-cases`` (four cases, also in
                 drops is discarded by the partner, and the port  link state at the edge that sampled it, keeps a  ``test=resets`` seed 2) and port unit bench
                 has freed it, so the response is lost; after a   response until its flits crossed, reads          (link drop); ``make link-cases-fault`` on
                 one-cycle drop a credit is counted by one side   ``netN_peer_up`` at the pin before it drives a   release 1.1's link logic
                 only                                             credit or flit, and counts egress credits in
                                                                  16 bits
R25    serious   The top's synchronizer of rst_core_n and the     The phase pin registers leave reset by the       make reset-race (phase_race, both orders, on
                 clock generator's resolve a cycle apart: the     generator's synchronizer, as the dividers do     RTL and both netlists); reset-race-fault on
                 first phase pulse is missing, or both phases     (release 1.1, an ECO on release 1.0's layout)    release 1.0's netlist
                 are high a cycle early on no divided edge
=====  ========  ===============================================  ===============================================  =============================================

The bank unit bench runs each of R18 to R20 alone, and ``make unit-bank-fault``
shows each case failing on a copy of the RTL with its fault put back
(``tests/cases/bank_r1[89]_fault.patch``, ``bank_r20_fault.patch``). The RTL
differs from the pipeline model in three ways: its input queue holds two
entries, a write register always reaches its SRAM in the next cycle, and a
read that needs that SRAM in the same cycle is replayed. The exact sequences
of R18 and R19 therefore pass on the faulty copies, and are kept as misses. The
R18 case adds a line in the way of line A in line D's set, and the R19 case
adds the order B, A, A. These variants fail on the faulty copies.
