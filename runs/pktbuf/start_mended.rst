pktbuf start after the crossing and reset mends
===============================================

The start of the record "pktbuf start" broke rules of the block's own document at its
clock-domain and reset crossings. The ring read pointer stepped by a whole packet, so
several Gray bits could flip at once. An asynchronous reset assertion fed registers
that the same reset leaves alone (commit pointers, descriptors, SRAM writes, the
configuration word and the counter snapshots). The register side took a domain that it
saw in reset as having acknowledged, and after a register reset it saw both domains in
reset for two cycles. The RTL was mended, the twelve patches refreshed for it, and the
block laid out again. This start replaces the earlier one for every later run.

The mends, in short:

- each ring pointer crosses as a copy that follows the reads one word a cycle, so its
  Gray code changes one bit per cycle;
- logic that decides registers a reset leaves alone takes the reset on its clock as
  well, two edges later, and the ports still close at once;
- the handshake flags, the configuration word and the snapshots take no reset, a
  domain in reset acknowledges without loading, and a request falls only on its own
  acknowledge;
- ``STATUS`` bit 2 covers the cycle in which an alive flag rises;
- the ingress port registers load only from terms that change on ``clk_in`` edges, so
  a word offered as a reset is asserted is taken whole or not at all (review row AE1,
  found after the first layout of the mended RTL).

The block was laid out twice. The first layout, of commit 30f0d42, was replaced once
review row AE1 had been mended, and its plans are in the record "pktbuf, first plans
on the mended start". The figures below are those of the second, of commit 3cd3f24.

Bench
-----

``make pktbuf-bench`` and ``make pktbuf-bench-revised`` on the start RTL of commit
8fd4d1c, with the tests and bound checks of the mends, fail as follows:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - first error
   * - ``traffic``, ``stalls``, ``mode_b``
     - start
     - ``g_queue[0].u_ring_ptr.u_gray_check: Gray pointer went from 00000000 to 00000011``
   * - ``reset_in``
     - start
     - the Gray check, then ``snapshot went from 00000032 to 00000000`` and
       ``rst_in_n changed the ingress commit and write inputs``
   * - ``reset_eg``, ``reset_reg``
     - start
     - the Gray check, and for ``reset_eg`` the snapshot check
   * - ``config_after_reg_reset``
     - start
     - ``rx_packets[1] reads 0 in the first cycle after a register reset, expected 6``
   * - ``reg_reset_in_transfer``
     - start
     - ``round 0: drop_other[1] went up by 3, expected 0``
   * - ``status_after_in_reset``
     - start
     - ``round 0: drop_congested[1] reads 0, expected 1``
   * - ``ingress_read_in_flush``
     - combined, 06
     - ``ingress counter 0x116 took 1648.5 ns to read during an egress reset``
   * - ``one_word_wrong_length``
     - combined, 04
     - ``a short packet counts 0 1 0 0, a one-word packet 0 0 0 1``
   * - ``deficit_mode_change``
     - combined, 05
     - ``queue 5 sent 512 words after turning DRR``
   * - ``reset_in`` with ``pktbuf_capture_check``
     - start of commit 30f0d42
     - ``rst_in_n changed what the ingress port registers capture from 69c043854 to
       000000000 (bits 69c043854) ahead of the clk_in edge``

On the mended RTL of commit 3cd3f24 both targets pass, 12 of 12 start runs and 6 of 6
runs on changed RTL, and signoff's own bench check passes 18 of 18 items. The first run of ``reg_reset_in_transfer`` on the mended start
failed with seed 9 once ``config_after_reg_reset`` had left its queue disabled, which
broke the test's premise that the old setting admits the stream. The test now enables
its queue first; each of the three start tests still fails alone on the old start RTL
with seed 9.

Run
---

On 2026-12-22, from a checkout of commit 3cd3f24, on 15 cores that other runs shared:

.. code-block:: sh

   make pktbuf-start PKTBUF_CORES=12     # ORFS, about 12 minutes
   make pktbuf-signoff-start             # signoff --only logic,timing,layout,decks
   make pktbuf-eco-start                 # the ECO runs' start sign-off and parasitics
   signoff run signoff/pktbuf.toml --only bench --out build/signoff/pktbuf-start-bench

``start_mended.csv`` holds the figures, written by ``figures.py`` from the sign-off
report, and ``start_mended_placement.png`` was drawn by ``picture.tcl`` and
``picture.py`` from the routed database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier start
     - first mended layout
     - mended start
   * - cells in the synthesis netlist, of them registers
     - 25,419, 4,896
     - 26,199, 4,971
     - 25,940, 5,006
   * - cells placed
     - 31,912
     - 32,940
     - 33,005
   * - standard-cell area
     - 521,263 um2
     - 533,907 um2
     - 537,786 um2
   * - utilization, cells and SRAMs over the core
     - 65.3%
     - 66.1%
     - 66.4%
   * - signal wire length, vias
     - 1.318 m, 189,339
     - 1.308 m, 192,876
     - 1.310 m, 192,147
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - clock latency, skew
     - 2.09 ns, 0.23 ns
     - 1.90 ns, 0.17 ns
     - 2.20 ns, 0.18 ns
   * - worst setup slack, slow, both modes
     - -0.399 ns (12 endpoints fail)
     - +0.044 ns
     - +0.069 ns
   * - worst hold slack, fast, both modes
     - +0.054 ns
     - +0.033 ns
     - +0.061 ns

No endpoint fails in either mode at any corner. The ingress counters that missed by up
to 0.4 ns in the earlier start (``inc_q`` to ``count``) now meet. We did not look into
why. The spare flip-flops are shared as before, 61 on ``clk_in``, 28 on the egress
clock and 7 on ``clk_reg``. From the sign-off log::

   PASS  crossings    10 of 10 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 81 s
   FAIL  electrical   17 of 20 items passed, 84 s
           fail capacitance/eg_a/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_bank.g_lane[1].u_ram/B_DOUT[0] 64.43 fF (at most 64)
   PASS  slack        42 of 42 items passed, 86 s
   PASS  lvs          10 of 10 items passed, 379 s
   PASS  drc          3 of 3 items passed, 380 s
   SIGNOFF FAIL pktbuf (not signed off): 21 passed; failed: electrical

Electrical also failed on the pending row of the first mended layout's SRAM input
slew, which has nothing left to cover, so ``signoff/pending`` now holds one row: the
SRAM output ``g_bank[1].u_bank.g_lane[1].u_ram/B_DOUT[0]``, which drives 64.43 fF at
the slow corner against its 64 fF limit. The start is kept as the stock flow left it.
The extraction fault on a spare tie net of the earlier layouts does not show here.

.. image:: start_mended_placement.png

Paths of the change set
-----------------------

``runs/pktbuf/paths.tcl`` reports the worst setup slack at slow in mode ``eg_a`` over
each endpoint group, from ``6_final.odb`` and sign-off's slow SPEF::

   g_queue*.u_desc.mem*/D       descriptor writes    1024 pins  worst 0.546 ns
   u_ingress.wr_commit*/D       ring write pointers    64 pins  worst 0.425 ns
   u_ingress.u_stats.inc_q*/D   counter events         33 pins  worst 0.694 ns
   u_regs.reg_rdata*/D          register read data     32 pins  worst 0.247 ns
   u_egress.head_quantum*/D     head load, quantum      8 pins  worst 1.693 ns
   u_egress.head_deficit*/D     head load, deficit      9 pins  worst 1.653 ns
   u_egress.ret_data*/D         SRAM reads            128 pins  worst 0.800 ns
   u_egress.fifo_data*/D        output FIFO           128 pins  worst 2.673 ns

The change table of the block's document carries these figures. The head load is no
longer within 15% of ``clk_eg_a``, so change 10 lies on no near-critical path now.

Not run
-------

The kit's extra DRC rules and density rules, gate simulation, coverage and mutants.
The reduced configuration was not laid out here; CI builds it from the same RTL.
