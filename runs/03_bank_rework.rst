=====================================
Run 03: bank rework for area and time
=====================================

Runs 01 and 02 showed the bank as the top's main problem: four banks took
about 41,000 of the top's 60,567 cells, and the bank's paths set the top's
worst slack. The bank was reworked as follows.

* The input queue has two entries and issues a request in the cycle it is
  taken, so the crossbar's register serves as the bank's input register.
* Wide registers (queue, write registers, tag write register, results, record,
  LRU groups) load through clock gates (45 per bank) instead of hold
  multiplexers.
* The two write registers also serve as the line buffer for fills and
  write-backs.
* The tag write register loads early, for every atomic, and only its dirty bit
  waits for the hit check.
* The response and host outputs come from flops.

The cells before and after are listed below, from synthesis at SS.

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
Bank cells             10,220        5,023
Bank flops             2,103         1,365
Top cells              60,567        44,344
Tag path into tag      -558 ps       met
write register
=====================  ============  ============

The bank's unit bench passed 15 cases on 12 seeds before and after, with the
same throughput figures, and the fetch-hit latency in the bank fell from 4 to
3 cycles. The bank's worst path, SRAM read through the ALU into a write
register, meets 1,111 ps at the synthesis estimate with 5 ps to spare, and
meets 1,031 ps when synthesis targets it. Placement has not yet been judged on
the new bank.
