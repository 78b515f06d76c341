pktbuf, first plans on the mended start
=======================================

The start of the record "pktbuf start after the crossing and reset mends" (commit
30f0d42) was planned, routed and judged with the make targets of ``mk/eco.mk``, the
engine of commit 8fd4d1c, each case with a lock of its own so that the runs went side
by side. The runs were stopped before they finished, because a review of the mended
crossings then found that a word offered as ``rst_in_n`` falls could still be captured
in part (review row AE1), and the start was laid out again with that mended too. Their
folders were kept, and their logs were not committed.

.. list-table::
   :header-rows: 1

   * - change
     - plan
     - outcome
   * - 01, 02, 03, 06, 09, 10, 11
     - 12 to 38 s
     - mapped (3, 1, 20, 14, 6, 55 and 3 counted cells) and routed. 01 passed equiv
       and met bar 3; the sign-off of the others had not finished
   * - 04
     - 39 s
     - 17 points ``NO_SPARE_FLOP``: the mended change reads ``cur_eligible`` in both
       senses, and no spare flip-flop of the kit's population has an inverted output
   * - 05
     - 309 s
     - 101 points ``ELECTRICAL``, ``slow fanout 80 over 8 on net _20385_``: one patch
       cell feeds 80 loads, and one level of buffers can serve at most 64
   * - 07
     - 789 s
     - 1,144 points ``TIMING``, predicted -0.510 ns at ``g_queue[0].u_desc.mem[0][0]`` D
       against a margin of 0.716 ns
   * - 08, ``-timing_advisory``
     - 755 s
     - mapped with 764 counted cells and routed with ``-no_guard``. Equiv passed, and
       bar 3 missed with slow setup WNS -2.93 ns and 1,107 endpoints newly failing
   * - 12
     - 1,074 s
     - 1,172 points ``ELECTRICAL``, ``slow fanout 14 over 8 on net u_ingress.word[7]``
   * - combined, ``-timing_advisory``
     - 1,196 s
     - 1,337 points ``ELECTRICAL``, ``net net11831 is at its fanout limit and no copy of
       it may take a buffer``

What followed:

- The mapper now takes the inverted output of added state from an inverter where no
  spare flip-flop of its clock has one (commit 5c6f23c, review row AE5). With it, 04
  maps under ``-timing_advisory`` (54 counted cells) and stops on ``TIMING`` without.
- A patch output over its fanout limit now drives a tree of buffer levels (commit
  ee52c60, review row AE6). With it, 05 stops on ``TIMING`` at ``u_egress.deficit[0]``
  D, predicted -0.198 ns against a margin of 0.867 ns, instead of ``ELECTRICAL``.
- 07, 12 and the combined drop were not planned again on this start.
