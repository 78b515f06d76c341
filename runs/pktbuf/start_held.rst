pktbuf start with the configuration held after a domain reset
==============================================================

The start of the record "pktbuf start after the crossing and reset mends" broke two
rules of the block's document. Review rows AE3 and AE2 give the cases.

- A domain leaving its own reset ran on the reset value of its configuration copy
  (``CTRL`` 3, every queue enabled) until the register domain had sent the
  configuration again, about ten cycles later. After an ingress reset with ``CTRL`` = 1
  or a disabled queue, packets were admitted, and after an egress reset with
  ``CTRL`` = 2 the scheduler could send.
- The handshake flags take no reset, so a four-state run from unknown state never left
  ``R_DRAIN`` and kept ``reg_ready`` low, or unknown where every branch is a
  multiplexer (the RTL after Yosys's ``proc``).

The first mend (commit 5f56a81) clears the copy under its domain's reset and flags the
first word loaded after it. The ingress keeps ``in_ready`` low until then, and the
cleared egress copy runs no scheduler and enables no queue. It also cleared the
requests after twelve cycles of register reset. A review of that commit (rows AF1 to
AF5) found that this clear left the bus hung after a power-up reset of 74 ns or less,
withheld the configuration for 75 to 86 ns, and could, at the document's clock limit,
withdraw a request before a slow domain had answered it. Commit 61d50bc tried a clear
after ten cycles with a six-cycle settle, which needed power-up resets of about 90 ns
after ``proc`` and had the same weakness. Commit 83dd850 replaced both. The register
side now clears a request only while it and the domains that the request goes to are
all in reset, as from power-up, and starts nothing for fourteen ``clk_reg`` cycles
after such a clear. A domain that saw the request answers within four of its own
cycles, three of ``clk_reg`` and two crossing delays, which fits in fourteen
``clk_reg`` cycles while no domain clock period exceeds twice that of ``clk_reg``.
Outside that overlap every request still stays high until acknowledged, so no reset
leaves one half answered. The twelve patches were refreshed and still apply alone and
together.

Bench
-----

The new runs fail on the RTL before the mends (commit 365697d, with the two
elaboration edits of the egress that Icarus needs, and the bench of this commit):

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 365697d
     - RTL of 83dd850
   * - ``settings_after_in_reset`` (seed 9)
     - ``round 0, CTRL = 1: rx_packets[3] reads 2 after an ingress reset of 9 cycles``,
       ``out_valid was high for 6 cycles after an ingress reset``, and with queue 1
       disabled ``rx_packets[1] reads 2``
     - pass
   * - ``settings_after_eg_reset`` (seed 9)
     - pass: a DRR queue needs two passes to send, and the window after ``rst_eg_n`` is
       shorter. It fails on a copy whose reset value sets the strict bit.
     - pass
   * - ``make pktbuf-bench-xstate``, RTL
     - ``reg_ready stayed 0 for 200 cycles with register 0x000 offered``
     - pass
   * - ``make pktbuf-bench-xstate``, after ``proc``
     - ``reg_ready is x`` at 141 ns, and ``0 of 24 packets left``
     - pass

On commit 5f56a81 the run after ``proc`` failed too, with ``reg_ready`` unknown from
141 ns and ``in_ready`` from 150 ns. On 83dd850, ``make pktbuf-bench`` passes 12 of 12,
``make pktbuf-bench-revised`` 7 of 7 and ``make pktbuf-bench-xstate`` 4 of 4. The
review bench of rows AF1 to AF5, adapted to 83dd850 by the mend's author, passed its
power-up runs (all resets together for 20, 30 and 100 ns, and staggered releases), its
overlapping, long and short resets, and its reads and transfers under reset, with no
send, snapshot start or configuration load from an unsettled request.

A review of 83dd850 by a reviewer who had no part in it (rows AG1 to AG5) found no
overlapped handshake and no packet admitted against the settings, and five cases that
the document did not cover: a domain reset shorter than one ``clk_reg`` period that the
register side never sees, a power-up reset of exactly three slow cycles held from time
zero that leaves ``in_ready`` unknown after ``proc`` where ``clk_reg`` is ten times
slower than a domain, register resets near a domain reset, the crossing delays in the
``reg_ready`` figures, and the answer to a withdrawn request. Commit 5840836 answers
them in the document, with a power-up reset of four slow cycles and a domain reset of
at least two ``clk_reg`` cycles, and adds two four-state runs for each tree at those
limits. ``make pktbuf-bench-xstate`` then passes 12 of 12, and its slow ``clk_reg`` run
fails after ``proc`` with a reset of three cycles (``in_ready is x`` at 492 ns). The
layout below is unchanged by that commit, whose only RTL change is a comment.

``settings_after_eg_reset`` does not fail on the RTL before the mend, so it guards the
egress side of row AE3 only where a strict queue would be sent from.

Run
---

On 2026-12-22, from a checkout of commit 0fde161, whose RTL, flow settings and patches
are those of commit 83dd850, on 15 cores that CI and a review bench shared:

.. code-block:: sh

   make pktbuf-start PKTBUF_CORES=12     # ORFS, 26 minutes
   make pktbuf-signoff-start             # signoff --only logic,timing,layout,decks
   make pktbuf-eco-start                 # the ECO runs' start sign-off and parasitics
   openroad -exit -no_init runs/pktbuf/paths.tcl

The layout was made twice from the same commit, the first time on an earlier machine
whose build was lost. Both gave the same sign-off figures to the last digit, which
``figures.py`` wrote into ``start_held.csv``, and ``picture.tcl`` and ``picture.py`` drew
the same ``start_held_placement.png`` from both routed databases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - mended start (commit 3cd3f24)
     - this start (commit 83dd850)
   * - cells in the synthesis netlist, of them registers
     - 25,940, 5,006
     - 26,113, 5,021
   * - cells placed
     - 33,005
     - 32,988
   * - standard-cell area
     - 537,786 um2
     - 537,873 um2
   * - utilization, cells and SRAMs over the core
     - 66.4%
     - 66.4%
   * - signal wire length, vias
     - 1.310 m, 192,147
     - 1.316 m, 192,507
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - clock latency, skew
     - 2.20 ns, 0.18 ns
     - 2.22 ns, 0.20 ns
   * - worst setup slack, slow, both modes
     - +0.069 ns
     - +0.183 ns
   * - worst hold slack, fast, both modes
     - +0.061 ns
     - +0.054 ns

No endpoint fails in either mode at any corner. From the sign-off log::

   PASS  crossings    10 of 10 items passed, 98 s
   FAIL  parasitics   0 of 3 items passed, 101 s
           fail slow_1p08V_125C: 3 of 31880 loaded nets have no or partial parasitics
           (unrouted or open?): spare_c85_lo_0, spare_c23_lo_0, spare_c73_lo_0
           fail capacitance/eg_a/slow_1p08V_125C: 1 pins over; worst
           g_bank[2].u_bank.g_lane[1].u_ram/B_DOUT[8] 66.39 fF (at most 64) [open: ...]
   PASS  slack        42 of 42 items passed, 104 s
   PASS  lvs          10 of 10 items passed, 661 s
   PASS  drc          3 of 3 items passed, 648 s
   SIGNOFF FAIL pktbuf (not signed off): 20 passed; failed: parasitics; open: electrical

The three nets that fail parasitics are tie nets of spare gates. Each has its wire in
the routed database, and routing and LVS pass, but OpenRCX writes no ``D_NET`` for them,
in sign-off's SPEF and in the flow's own ``6_final.spef`` alike. The earlier layouts
showed the same fault on one such net. The SRAM output ``B_DOUT[8]`` of bank 2, lane 1
drives 66.39 fF at slow against its 64 fF limit, and ``signoff/pending`` names it. The
start is kept as the stock flow left it.

.. image:: start_held_placement.png

Paths of the change set
-----------------------

``runs/pktbuf/paths.tcl`` on this start::

   g_queue*.u_desc.mem*/D       descriptor writes    1024 pins  worst 0.407 ns
   u_ingress.wr_commit*/D       ring write pointers    64 pins  worst 0.336 ns
   u_ingress.u_stats.inc_q*/D   counter events         33 pins  worst 0.549 ns
   u_regs.reg_rdata*/D          register read data     32 pins  worst 0.529 ns
   u_egress.head_quantum*/D     head load, quantum      8 pins  worst 2.044 ns
   u_egress.head_deficit*/D     head load, deficit      9 pins  worst 1.873 ns
   u_egress.ret_data*/D         SRAM reads            128 pins  worst 0.924 ns
   u_egress.fifo_data*/D        output FIFO           128 pins  worst 3.097 ns

The change table of the block's document carries these figures. Register read data
(change 09) is now 0.53 ns from its limit, still within 15% of ``clk_reg``.

Not run
-------

The kit's extra DRC rules and density rules, gate simulation, coverage and mutants. The
reduced configuration was not laid out here; CI builds it from the same RTL.
