=========================================
Run 14: surviving mutants of release 1.0
=========================================

Release 1.0's mutants check left six survivors at the partition level and
three at the top (``mutants/mutants.csv`` of both levels in the release
build). Each was read against the RTL and the interface specification. Two
directed cases were added to the bench and catch three of them, three were
proved to change no output, and three remain survivors for the reasons in
section 4. The RTL did not change.

1 Verdicts
==========

The table below gives each survivor by level and sign-off number, with the
test or proof that answers it. Every mutant stands as a patch against
``rtl/`` in ``tests/cases/mutant_<name>.patch``. A caught mutant was applied
by hand to a copy of the RTL outside the repository (``patch -p1 -d COPY <
tests/cases/mutant_<name>.patch``), the bench was built from that copy with
sign-off's Verilator options, and ``+test=directed +period_ns=1.111`` failed
on it. The unmodified RTL passed the same run.

=====  ============================  ==============================  ======================  ============================================  ==========================
No.    Mutant (patch)                What it changes                 Test or proof           Command                                       Result
=====  ============================  ==============================  ======================  ============================================  ==========================
P 11   ``ingress_grant_sum``: bit 2  nothing, since the sum is       proof at                ``make mutant-proof-ingress_grant_sum``       proved equivalent (23 s)
       of ``occupied_count +         below 16 exactly when its bit   ``rma_ingress``
       credits_out`` stuck at 1      4 is low, which bit 2 cannot
                                     reach
P 16   ``source_table_default``:     a response's source reads       none possible; the      ``make mutant-proof-fault``                   surviving: the top never
       bit 14 of the default source  ``0x4000`` when the crossbar    proof at                                                              returns such an entry
       inverted                      returns an entry of 32 or more  ``rma_source_table``                                                  (4.1)
                                                                     fails in frame 0
P 20   ``ring_snapshot_load``: the   STATUS0 and STATUS1 load in     ``case_status_age``     ``+test=directed`` on a patched copy          caught: 6 of 36 reads over
       snapshot load condition       every clk_core cycle but the                                                                          the bound
       inverted                      handshake's, so a read is
                                     about one clk_core cycle old
P 99   ``issue_data_phase_load``:    the data-phase slot and bank    proof at ``rma_issue``  ``make mutant-proof-issue_data_phase_load``   proved equivalent (3 s)
       ``pick_put`` stuck at 1 as    load in every cycle, but are
       the load condition            read only in the cycle after a
                                     put was picked
P 108  ``crossing_bypass``: the      a single-beat request reaches   none found              none                                          surviving: timing only
       empty-queue bypass never      the crossbar one clk_core                                                                             (4.2)
       taken                         cycle later
P 109  ``ring_status_hold``:         the ring side copies the new    ``case_status_age``     ``+test=directed`` on a patched copy          caught: 6 of 36 reads over
       ``status_hold`` loads         snapshot up to two clk_ring                                                                           the bound
       without the acknowledge       edges early
T 1    ``issue_data_phase_bank``:    a put's data beat leaves        proof in three parts:   ``make mutant-proof-data-bank-issue``,        proved equivalent at the
       bit 1 of ``data_phase_bank``  ``u_port1`` with bank 0 or 1,   issue logic, crossing,  ``-crossing``, ``-crossbar``                  top (3.2)
       stuck at 0                    which the crossbar never reads  crossbar
T 10   ``source_table_count``: bit   ``entries_used`` of             none possible           none                                          surviving: unreachable
       1 of ``valid[4] + valid[5]``  ``u_port2`` is 2 high, or 2                                                                           (4.3)
       inverted                      low when both entries are
                                     valid
T 106  ``issue_idle``: ``idle`` of   a fence flushes without         ``case_fence_ports``    ``+test=directed`` on a copy with             caught: 611 clk_core
       ``u_port0`` stuck at 1        waiting for its source's                                ``u_port0`` patched                           cycles on port 0, 633 on
                                     earlier requests                                                                                      the others
=====  ============================  ==============================  ======================  ============================================  ==========================

The top's mutants sit in one partition instance, but sign-off's partition
level mutates the module, so all four ports carry a partition mutant there.
The patches mutate the module. For T 106 the hand-applied copy gave
``u_port0`` its own renamed copy of the partition and issue modules, so that
only that port carried the mutant, as at the top.

2 Bench cases
=============

The bench already has twelve runs, the most that sign-off allows, so the two
cases run inside ``+test=directed``, after its other cases and before its
final flush. Neither design file changed.

2.1 Snapshot age
----------------

A partition's snapshot is loaded in the clk_core domain as the acknowledge
rises, and the clk_ring side copies it only after that acknowledge has passed
its two synchronizer flops. A read whose data word the ring master injects at
clk_ring edge E meets node 1 at edge E+3, so the snapshot it returns was
loaded before edge E+1, and it counts no request whose flit was sent after
E+1. ``case_status_age`` sends a single-flit atomic on port 0 every nine
clk_core cycles, so that each passes an empty ingress buffer, and reads node
1's STATUS0 36 times with gaps of 14 to 17 clk_ring edges. Each read must
count no more requests than port 0's partner had sent by edge E+1.

On the unmodified RTL the reads fell 1 to 7 requests under the bound. Both
ring mutants went over it in 6 of the 36 reads, as in these lines of the
directed run::

  ERROR 54010.700 ns bench: STATUS0 of node 1 counts 66 requests, 64 flits sent by edge E+1
  ERROR 53390.700 ns bench: STATUS0 of node 1 counts 3 requests, 2 flits sent by edge E+1

The first is P 20, the second P 109. A dense stream of requests did not
catch P 20, because requests then wait in the ingress buffer for about two
clk_ring cycles, which hides a fresh snapshot behind the bound.

2.2 Fence time on the four ports
--------------------------------

The four partitions are copies of one module. ``case_fence_ports`` runs the
same fence on each port in turn: a get to bank 0 that waits 300 cycles for
host memory, then a fenced atomic of the same source that hits in bank 1.
Before it, a fence of its own leaves each port with exactly one dirty line,
in bank 2, so that the fence's flush does the same work on every port. The
time from the fenced atomic's send to its response must be the same on all
four. With ``idle`` stuck at 1 the flush starts before the get is
acknowledged. The banks still order it behind the get, so the ordering rules
hold, but the fence ends sooner::

  ERROR 64270.539 ns bench: fence behind a get: 611 633 633 633 clk_core cycles on ports 0 to 3

2.3 Cost
--------

The cases add 14 us of simulated time to the directed run. Sign-off's
Verilator build (``-O1``) of the bench before and after was timed on this
machine, under other users' load. The directed run's wall time is the mean
of five runs:

=============================  ==============  ==============
Run                            Before          After
=============================  ==============  ==============
``+test=directed``, simulated  71 us           85 us
``+test=directed``, wall       1.36 s          1.60 s
All twelve runs, wall          10.7 s, 11.9 s  12.1 s, 11.0 s
=============================  ==============  ==============

The twelve-run figures are two single passes each, which move by about a
second, so the 0.24 s of the directed run is the cost to quote. The limit is
40 s.

The unmodified RTL also passed the directed run with ``+seed=2``, ``5`` and
``9``, which move the clk_ring period by up to 0.8%, and the caught mutants
failed with ``+seed=2``, ``5`` and ``3``.

3 Proofs
========

3.1 Method
----------

``tests/mutant_proof.py`` runs inside Yosys. It copies ``rtl/``, applies the
patch to one copy and reads both with read_slang. A module is compared with
its mutant through a miter of all outputs. A harness instead instantiates
both copies' modules, renamed, and drives one output, ``trigger``, that must
never rise. A flip-flop behind a clock gate becomes a flip-flop on the gate's
clock with the gate's enable, since the gate latches the enable while the
clock is low. The design starts from zeros, as sign-off's proofs do, with
every input free in every cycle, and ABC's ``dprove`` must answer "Networks
are equivalent". ``make mutant-proofs`` runs the five proofs and two fault
cases, and CI runs it in about five minutes.

The first fault case proves the P 16 patch at ``rma_source_table``. That
module's ``source_entry`` input may be 32 or more, so the default source
reaches the output, and ABC found the difference in frame 0::

  mutant proof: abc: Networks are not equivalent.
  FAIL mutant proof: rma_source_table with mutant_source_table_default.patch differs at an output

The second runs the T 106 patch through the issue harness of section 3.2,
which rejects it in frame 13. P 11 and P 99 were proved at their module,
whose inputs are free, so the proofs hold in the partition and the top as
well.

3.2 Data beat's bank (T 1)
--------------------------

The crossbar starts a put only with its data beat queued behind the header,
takes that beat through the bank that the header chose, and blocks the
partition meanwhile, so the data beat's bank field is never read. The
mutant changes the partition's ``xreq_bank``, so the claim needs the
crossbar, and it was proved in three parts. Each harness holds two copies,
lets them differ where the part before it allows, and fails where they
differ anywhere else or where a property that the next part takes as given
breaks. The parts are given below with ABC's time:

=====================================  ==============================================  ======
Harness (``tests/cases/``)             Allowed difference and proved properties        Time
=====================================  ==============================================  ======
``mutant_issue_pair.sv``               RTL against mutant issue logic: only            5 s
                                       ``beat_bank``, in the cycle after a valid
                                       header
``mutant_crossing_pair.sv``            two RTL crossings fed by the RTL's issue        132 s
                                       logic, the second with that bank: only
                                       ``xreq_bank`` on a beat that is not valid or
                                       follows a sent header; at most four beats
                                       out at the crossbar; the beat after a header
                                       is last
``mutant_crossbar_pair.sv``            two RTL crossbars whose partitions send only    70 s
                                       with a credit and end a packet after a
                                       header, the second with that bank on
                                       partition 1: no difference; no credit
                                       without a beat out
=====================================  ==============================================  ======

The harnesses draw clk_port from a copy of the clock generator's divider, as
a clock gate on clk_core, and take ``scan_mode`` once. The inputs of the
issue logic from the rest of the partition, the other partitions and the
banks are free. Data bits that no control logic reads are held at zero, with
one bit of each bus left free in their place: the proof rests on every such
bit passing the same registers and multiplexers as the free one, which was
read from the RTL and not proved. A first harness that joined all three
parts (``tests/cases/mutant_request_path.sv``) stayed undecided: ABC's
correspondence left 3,490 of 10,877 registers, and its property-directed
search stopped in frame 12 at the 1,500 s limit. It stays, outside CI, as
``make mutant-proof-request-path``.

4 Survivors
===========

4.1 Default source (P 16)
-------------------------

The default source is used only for an entry of 32 or more. The crossbar
returns the entry that the bank took from the request header, where the
ingress or issue logic wrote the source table's lookup entry, and a lookup
entry is below 32 by construction. No input at the top's pins reaches the
mutant, and the partition's bench is the top's bench. At the partition's own
pins the mutant does change ``net_out_data``, so it cannot be proved
equivalent there either.

4.2 Crossing bypass (P 108)
---------------------------

Without the bypass, a request that finds the crossing's queue empty waits one
clk_core cycle in it. Responses return to the partition on clk_port edges,
which absorbed that cycle in every case measured: with the mutant, the
fetch-hit latency stayed at 8 clk_port cycles, the acceptance at 1000
requests per 1000 clk_port cycles, and the atomics at 2000 per 1000 clk_core
cycles. The cycle still reaches the crossbar and the banks, but the
specification gives bounds there and no cycle counts, and all four ports
carry the mutant at this level, so no port can serve as the reference. No
test was written.

4.3 Source-table count (T 10)
-----------------------------

``entries_used`` feeds only the table term of the credit grant, which holds
back a credit when the used entries and the credits out reach 32. The
ingress term allows at most 16 buffered flits and credits. With the mutant's
count the table term can therefore decide only when more than 14 sources
have operations outside the ingress buffer, and more than 16 with the
unmodified count. A scratch case stalled host memory and sent 36 fetching
atomics of as many sources to the banks in turn. On every port the partner
stopped at 30 sources with no credit out, so 14 operations were outside the
full buffer: the crossing's two queue slots, the crossbar's four, and the
rest in the banks. No test was found that makes the mutant grant or hold a
credit differently, and a proof would need the partition, the crossbar and
the banks together, which was not attempted. The same count means that the
table term of the credit rule (section 2.2 of ``doc/interface.rst``) was not
reached in this design, by the bench or by the scratch case.

5 Sign-off
==========

Both levels ran ``signoff run signoff/<level>.toml --only bench,mutants``
from ``8cad6e1`` into folders of their own. Sign-off draws mutants from the
RTL's text, which did not change, and it does not read this run's proofs,
so the proved mutants still count as survivors in its tally. The counts
before and after are given below:

=========  ==============  ==============  ==============  ==============
Level      All, release    All, run 14     Control,        Control,
                                           release         run 14
=========  ==============  ==============  ==============  ==============
rma_port   27 of 30        28 of 30        17 of 20        18 of 20
meaux_rma  28 of 30        28 of 30        19 of 20        20 of 20
=========  ==============  ==============  ==============  ==============

The partition's run ended ``SIGNOFF PARTIAL rma_port (not signed off): 2
passed``, with mutants 20 and 109 caught by ``test=directed`` and these
survivors noted::

  note: survivor 11 (all): rtl/rma_ingress.sv:178: bit 2 of 'occupied_count + credits_out' stuck at 1 ...
  note: survivor 16 (all): rtl/rma_source_table.sv:140: bit 14 of a constant inverted ...
  note: survivor 99 (control): rtl/rma_issue.sv:454: u_issue.pick_put stuck at 1 ...
  note: survivor 108 (control): rtl/rma_port_crossing.sv:111: 'capture & beat_last' stuck at 0 ...

The top's run ended ``SIGNOFF PARTIAL meaux_rma (not signed off): 2
passed``, with mutant 106 caught by ``test=directed`` and survivors 1 and 10
noted. Each level's bench check timed its twelve runs as follows, against
the release build, which ran under another load:

=========  ==================  ==================
Level      Release             Run 14
=========  ==================  ==================
rma_port   12.7 s (directed    8.7 s (directed
           1.37 s)             1.14 s)
meaux_rma  11.2 s (directed    12.9 s (directed
           1.17 s)             1.71 s)
=========  ==================  ==================

No other check ran, so neither level was signed off here.
