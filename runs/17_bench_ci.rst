=================================================================
Run 17: the bench split by test, CI in lanes, record and release
=================================================================

The design's inputs did not change in this run: no RTL, constraint or layout
script. The bench and the order of CI's steps changed, and the record and
release runs were made on layouts rebuilt from the tree.

1 The bench's compile
=====================

The last landing's CI took 8,258 s, and in a clean clone of ``812ce25`` the
partition's function checks alone (``signoff run signoff/rma_port.toml
--only lock,design,bench,coverage,mutants``) took 64 minutes. The sign-off's
bench build left one C++ file of 20 MB, ``Vbench_meaux_rma_tb__0.cpp``,
276,188 lines, nearly all of it one coroutine of 275,702 lines: the single
initial process that ran every test, with every task it calls expanded into
it. The compiler spent over half an hour on that file in each build of the
bench; the bench, coverage and mutants checks were seen compiling it side
by side.

Commit ``045f08c`` runs each test in an initial process of its own, started
by number from the run and waited for; no test, check or seed changed. In
clean clones of ``b457d9e``, without and with the change:

==================================  ==============  ===============
Function checks of ``rma_port``     Before          After
==================================  ==============  ===============
bench check                         2,255 s         149 s
whole run                           40 min 30 s     296 s
mutants                             29 of 30,       29 of 30,
                                    18 of 20        18 of 20
lines, branches                     99.6%, 99.5%    99.6%, 99.5%
==================================  ==============  ===============

The twelve bench runs printed the same lines before and after, save the
simulator's closing line of CPU time, and the three surviving mutants were
the same. At the top the checks gave 28 of 30 and 20 of 20 mutants, lines
99.7% and branches 99.6%, as in run 16.

2 CI in lanes
=============

Commit ``a434831`` runs ``make ci``'s steps in four lanes side by side: the
partition's function checks, the top's, the partition's placement with its
equivalence, early sign-off and floorplan checks (and the top's early
sign-off, which reads the same synthesis), and the mutant proofs with the
unit bench and the link cases. Each step writes its own log, and the logs
are printed in the list's order at the end. ``.ci/run`` in a clean clone of
``a434831`` with an empty HOME passed all 11 steps in 9 min 33 s:

==========================  =====
Step                        s
==========================  =====
ci-function-rma_port        360
ci-function-meaux_rma       509
ci-place-rma_port           16
ci-equivalence-rma_port     19
ci-early-rma_port           200
ci-early-meaux_rma          129
ci-floorplan                3
mutant-proofs               556
unit-port                   4
link-cases                  5
link-cases-fault            8
==========================  =====

3 Record
========

``make signoff SIGNOFF_FLAGS="--record -j 14" THREADS=8`` in a clean clone
of ``a2b8e03`` took 89 min 25 s and passed all 20 steps. Both levels gave
SIGNOFF PASS (``runs/excerpts/signoff_rma_port_run17.txt``,
``runs/excerpts/signoff_meaux_rma_run17.txt``): the partition's sign-off
took 660 s and the top's 2,786 s, against 2 h 5 min and 2 h in run 16. The
recorded figures were run 16's to the last digit, so ``--record`` left
``runs/signoff.csv`` unchanged, and the four flat timing tables of ``make
layout-checks`` matched run 16's (``runs/excerpts/flat_timing_run16.txt``)
line for line.

4 Release
=========

``signoff run --release -j 14`` on the same layouts in the same clone, one
level after the other:

- ``rma_port``: SIGNOFF PASS, 28 checks, the record check included, in
  857 s (``runs/excerpts/release_rma_port_run17.txt``).
- ``meaux_rma``: SIGNOFF PASS, 30 checks, the record check included, in
  2,203 s (``runs/excerpts/release_meaux_rma_run17.txt``).

The project's own misses in ``signoff/pending`` (keys without a colon) did
not stop either release run.

5 Hand-off
==========

In the same clone, after the record: ``make handoff`` passed (crossing 16 of
16 rows within 50 ps, 21 files, 7 of them marked as estimates), ``make
handoff-pins`` passed (1,030 pins of the partition, 3,425 of the top), and
``make handoff-check`` failed on the same 8 of 444 judged rows as in run 16,
``net_peer_up`` at SS in both modes, 5.64 ps optimistic.

``make view-probe`` (``449a821``), run on layouts that ``make`` rebuilt from
``a2b8e03`` in another clone, whose ``make handoff-check`` gave the same
figures, sets the pin and ``clk_port`` to 20 ps transition in a session of
the partition alone at SS:

=====================  ==============  =========  ============
Derates                Static timing   View       Difference
=====================  ==============  =========  ============
constraints' 5%        938.41 ps       932.82 ps  5.59 ps
all at 1               876.66 ps       871.33 ps  5.33 ps
=====================  ==============  =========  ============

Static timing's figure is the data's delay from the pin to
``u_egress.credits[8]`` (1,097.23 ps with the derates), plus the register's
setup time (21.74 ps), less the clock's delay from ``clk_port`` to the
register (180.56 ps). The view's figure is its table entry at the same two
transitions. A one-off session outside the tree wrote the view again with
the pin's budget counted from the clock rather than from the reference pin,
and the table came out the same. What in the view writer makes the
difference was not found; the miss stays open.

6 Not run
=========

``make handoff-check-fault`` was not run in this clone; run 16 found its
crossbar case missed through the same eight rows, and nothing that it reads
changed.
