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
- ``STATUS`` bit 2 covers the cycle in which an alive flag rises.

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

On the mended RTL (commit 30f0d42 with the bench of the merge after it) both targets
pass, 12 of 12 start runs and 6 of 6 runs on changed RTL, and signoff's own bench check
passes 18 of 18 items. The first run of ``reg_reset_in_transfer`` on the mended start
failed with seed 9 once ``config_after_reg_reset`` had left its queue disabled, which
broke the test's premise that the old setting admits the stream. The test now enables
its queue first; each of the three start tests still fails alone on the old start RTL
with seed 9.

Run
---

On 2026-12-22, from a checkout of commit 30f0d42, on 15 cores that the hdrparse runs
shared:

.. code-block:: sh

   make pktbuf-start PKTBUF_CORES=9      # ORFS, about 15 minutes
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
     - mended start
   * - cells in the synthesis netlist, of them registers
     - 25,419, 4,896
     - 26,199, 4,971
   * - cells placed
     - 31,912
     - 32,940
   * - standard-cell area
     - 521,263 um2
     - 533,907 um2
   * - utilization, cells and SRAMs over the core
     - 65.3%
     - 66.1%
   * - signal wire length, vias
     - 1.318 m, 189,339
     - 1.308 m, 192,876
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - clock latency, skew
     - 2.09 ns, 0.23 ns
     - 1.90 ns, 0.17 ns
   * - worst setup slack, slow, both modes
     - -0.399 ns (12 endpoints fail)
     - +0.044 ns
   * - worst hold slack, fast, both modes
     - +0.054 ns
     - +0.033 ns

No endpoint fails in either mode at any corner. The ingress counters that missed by up
to 0.4 ns in the earlier start (``inc_q`` to ``count``) now meet. We did not look into
why. From the sign-off log::

   PASS  crossings    10 of 10 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 43 s
   FAIL  electrical   17 of 20 items passed, 51 s
           fail slew/eg_a/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_bank.g_lane[0].u_ram/A_DIN[10] 0.6844 ns (at most 0.5952)
   PASS  lvs          10 of 10 items passed, 306 s
   PASS  drc          3 of 3 items passed, 312 s
   SIGNOFF FAIL pktbuf (not signed off): 19 passed; failed: slack, electrical; open: parasitics

The slack group fails only on the pending row of the earlier start's setup miss, which
has nothing left to cover, and electrical also on the earlier start's capacitance row;
both rows were removed from ``signoff/pending``. What fails on the start itself:

- One SRAM input, ``g_bank[3].u_bank.g_lane[0].u_ram/A_DIN[10]``, sees a 0.684 ns edge
  at the slow corner against its 0.595 ns limit. The start is kept as the stock flow left
  it, and the pending row names it.
- The extraction leaves the tie cell of ``spare_c32_lo_1`` off its net, as it did with a
  spare tie net in both earlier starts, while routing, antenna and LVS find the net whole.

.. image:: start_mended_placement.png

Paths of the change set
-----------------------

``runs/pktbuf/paths.tcl`` reports the worst setup slack at slow in mode ``eg_a`` over
each endpoint group, from ``6_final.odb`` and sign-off's slow SPEF::

   g_queue*.u_desc.mem*/D       descriptor writes    1024 pins  worst 0.421 ns
   u_ingress.wr_commit*/D       ring write pointers    64 pins  worst 0.534 ns
   u_ingress.u_stats.inc_q*/D   counter events         33 pins  worst 0.703 ns
   u_regs.reg_rdata*/D          register read data     32 pins  worst 0.516 ns
   u_egress.head_quantum*/D     head load, quantum      8 pins  worst 1.507 ns
   u_egress.head_deficit*/D     head load, deficit      9 pins  worst 1.819 ns
   u_egress.ret_data*/D         SRAM reads            128 pins  worst 0.786 ns
   u_egress.fifo_data*/D        output FIFO           128 pins  worst 3.172 ns

The change table of the block's document carries these figures. The head load is no
longer within 15% of ``clk_eg_a``, so change 10 lies on no near-critical path now.

Not run
-------

The kit's extra DRC rules and density rules, gate simulation, coverage and mutants.
The reduced configuration was not laid out here; CI builds it from the same RTL.
