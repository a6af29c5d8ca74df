=============================================
Run 04: first whole sign-off of the partition
=============================================

The partition was built from RTL to GDS from commit ``e391b72`` with the flow
as later committed in ``550105d``, and given one whole sign-off run
(``signoff run signoff/rma_port.toml``, 27 minutes on 8 cores). Twenty-two
checks passed, among them bench, gate-level simulation, coverage (99.6% of
lines, 99.5% of branches), equivalence to the synthesized netlist and to the
RTL, crossings, routing, DRC, LVS, power and IR drop. Four failed:

.. code-block:: text

   FAIL  electrical   port_buffers: 25 ports meet logic with no buffer or pad between:
                      net_out_credit, net_peer_up, ring_in_data[12], ...
   FAIL  slack        setup/func/SS: -0.061036 ns, xrsp_valid to
                      u_crossing.u_response_gate.u_cell/ENA; 1 of 21720 endpoints
                      hold/shift/SS: -0.066035 ns, u_ring_node.snapshot_request/QN to
                      u_ring_node.u_request_sync.stage/D; 2 of 32600 endpoints
   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
   ERROR record       runs/signoff.csv has no row for rma_port

The fixes that followed were these.

* The crossbar inputs' budget fell from 0.88 to 0.78 ns, because
  ``xrsp_valid`` also enables the response register's clock gate and needs
  more than the 0.23 ns that the partition kept.
* In shift every flop takes its scan input, so the data pins of the ring
  handshake's first stages capture nothing from the other clock. Their hold
  is no longer checked in the shift mode.
* The place stage runs ``buffer_ports``, and gives ``scan_en``, which case
  analysis hides from it, a delay-cell pin buffer and a tree. A plain buffer
  still left one scan flop's ``SE`` 11 ps short of hold in shift.

After the fixes, ``--only slack,electrical`` passed all 42 slack items and 13
electrical items. The timing figures before and after are listed below, in ps,
from sign-off's extraction.

========================  =======  =====
Figure                    Before   After
========================  =======  =====
Setup, func, SS           -61.0    met
Hold, shift, SS           -66.0    met
Hold, func, FF            +2.7     met
Unbuffered ports          25       0
========================  =======  =====

Other figures of the whole run: die 100.1 by 100.2 um, 64.2% of the core
filled after the tree and repairs (58.5% at placement), clock skew 19.5 ps,
clock latency 231 ps at SS, static drop 0.14% against the partition's share
of 1.0%, power 4.1 mW on the workload (SRAM-free level, no estimate), 25,312
synthesized cells. The mutant survivors are listed in ``signoff/pending``.
