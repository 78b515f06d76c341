pktbuf start
============

This start was replaced on 2026-12-22 by the one of the record "pktbuf start after the
crossing and reset mends", and the figures below are those of the earlier RTL.

The start is the full-size pktbuf as the stock flow leaves it, routed, filled and
signed off. Every later measurement of Penknife on this block starts from its database
and from the parasitics that sign-off extracted from it. The runs that set its RTL,
periods and flow settings are recorded in "pktbuf, runs that set the start".

Run
---

Sources, flow settings and the change set were frozen at commit 88d0656. On 2026-12-20
we ran, from a checkout at that commit:

.. code-block:: sh

   make -f tests/cases/pktbuf/block.mk pktbuf-start           # ORFS, 10 cores, 1,224 s
   make -f tests/cases/pktbuf/block.mk pktbuf-signoff-start   # signoff --only logic,timing,layout,decks

.. list-table::
   :header-rows: 1

   * - what
     - where
   * - every stage's database, logs and reports
     - ``build/pktbuf/full/{results,logs,reports}/ihp-sg13g2/pktbuf/base``
   * - routed start
     - ``6_final.odb``, ``6_final.gds``, ``6_final.def`` in that results folder
   * - start's own synthesis netlist
     - ``1_2_yosys.v`` in that results folder
   * - sign-off report and timing reports
     - ``build/signoff/pktbuf-start/report.json``, ``timing/MODE/CORNER/``
   * - sign-off parasitics, one file a corner
     - ``build/signoff/pktbuf-start/parasitics/slow_1p08V_125C.spef``,
       ``typ_1p20V_25C.spef``, ``fast_1p32V_m40C.spef``

``start.csv`` holds the figures below. ``figures.py`` wrote it from the report, and
``picture.tcl`` with ``picture.py`` drew ``start_placement.png`` from the routed database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed, fill aside
     - 31,912, with 8 SRAMs apart
   * - of which spares
     - 1,440: 960 combinational, 96 flip-flops, 384 tie cells
   * - cells in the start's synthesis netlist
     - 25,419, of which 22,856 logic cells
   * - registers
     - 4,896
   * - standard-cell area
     - 521,263 um2
   * - SRAM area
     - 460,164 um2
   * - core area
     - 1,503,283 um2
   * - utilization, cells and SRAMs over the core
     - 65.3%
   * - signal wire length, vias
     - 1.318 m, 189,339
   * - router violations, DRC markers, antenna violations
     - 0, 0, 0
   * - clock latency, skew
     - 2.09 ns, 0.23 ns

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - endpoints failing
     - worst hold slack
   * - ``eg_a``
     - slow_1p08V_125C
     - -0.399 ns
     - -2.463 ns
     - 12 of 5,178
     - +0.200 ns
   * - ``eg_a``
     - typ_1p20V_25C
     - 0 (+2.077 ns)
     - 0
     - 0
     - +0.108 ns
   * - ``eg_a``
     - fast_1p32V_m40C
     - 0 (+3.084 ns)
     - 0
     - 0
     - +0.054 ns
   * - ``eg_b``
     - slow_1p08V_125C
     - -0.399 ns
     - -2.463 ns
     - 12 of 5,178
     - +0.200 ns
   * - ``eg_b``
     - typ_1p20V_25C
     - 0 (+2.077 ns)
     - 0
     - 0
     - +0.108 ns
   * - ``eg_b``
     - fast_1p32V_m40C
     - 0 (+3.084 ns)
     - 0
     - 0
     - +0.054 ns

The worst setup slack is 6.6% of the 6.0 ns period of ``clk_in``, and the same
counter paths bind in both modes. Hold holds at every corner.

From the sign-off log:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 65 s
           fail setup/eg_a/slow_1p08V_125C: -0.39887 ns (at least 0), u_ingress.u_stats.inc_q[21]$_DFF_PN0_/Q
                to u_ingress.u_stats.count[671]$_DFFE_PN0P_/D; 12 of 5178 endpoints miss, by 2.463 ns in all
   FAIL  electrical   17 of 19 items passed, 64 s
           fail capacitance/eg_a/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_bank.g_lane[0].u_ram/B_DOUT[11]
                68.24 fF (at most 64)
   FAIL  parasitics   0 of 3 items passed, 63 s
           fail slow_1p08V_125C: 1 of 30844 loaded nets have no or partial parasitics (unrouted or open?): spare_c39_lo_1
   PASS  lvs          10 of 10 items passed, 474 s
   PASS  drc          3 of 3 items passed, 489 s
   SIGNOFF FAIL pktbuf (not signed off): 19 passed; failed: parasitics, slack, electrical

.. image:: start_placement.png

The eight SRAMs stand along the top and bottom edges with their pins to the core.
Combinational spares are red and spare flip-flops orange, drawn larger than they are.

What failed
-----------

- Setup at the slow corner misses on 12 endpoints, all in the ingress counters, where
  the 32-bit carry from ``u_ingress.u_stats.inc_q`` takes about 5 ns. They are recorded as
  they are, so a patch must leave them no worse.
- One SRAM output, ``g_bank[3].u_bank.g_lane[0].u_ram/B_DOUT[11]``, drives 68.2 fF at the
  slow corner against its Liberty limit of 64 fF. The flow's own estimate was under its
  20% margin.
- The extracted net ``spare_c39_lo_1``, the tie of a spare cluster, leaves its tie cell
  unconnected. The net is routed, the routing check finds no open and LVS matches the
  cell's pin, so we take it as a fault of the extraction. The second start showed the same
  on ``spare_c38_lo_0``.

Paths of the change set
-----------------------

These slacks come from an OpenSTA session of our own on ``6_final.odb`` with sign-off's
slow SPEF and ``pktbuf_eg_a.sdc``, as the worst setup slack over each group of endpoints.
The specification's change table names them.

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack
     - changes on the way
   * - ``g_queue*.u_desc.mem*/D``, descriptor writes
     - 0.210 ns
     - 02, 07, 11, 12
   * - ``u_ingress.wr_commit*/D``, ring write pointers
     - 0.172 ns
     - 08
   * - ``u_ingress.u_stats.inc_q*/D``, counter events
     - 0.328 ns
     - 04
   * - ``u_regs.reg_rdata*/D``
     - 0.451 ns
     - 09
   * - ``u_egress.head_quantum*/D``
     - 0.932 ns
     - 10
   * - ``u_egress.ret_data*/D``, SRAM reads
     - 0.905 ns
     - none
   * - ``u_egress.fifo_data*/D``
     - 3.270 ns
     - 03

What was not run
----------------

The sign-off groups function and project were left out here. The design and bench
checks passed in a run of their own (``--only design,bench``, 11 of 11 bench runs).
Gate simulation, coverage and mutants were not run, nor the kit's extra DRC rules or its
density rules. Power and drop ran on the ``traffic`` run of the bench, the only workload.

Reduced configuration
---------------------

``make -f tests/cases/pktbuf/block.mk pktbuf-reduced-start`` at the same commit took the
reduced block (2 queues, one SRAM) to GDS in 248 s on 4 cores, with 4,579 cells besides
the SRAM: 135 spares, 362 tie cells and 1,024 buffers, most of them hold repair at the
SRAM. That is over the 4,000 we aimed at. Its sign-off
(``signoff run signoff/pktbuf.toml -D config=reduced --only logic,timing,layout,decks``)
passed slack at every mode and corner, electrical, parasitics, routing, antenna, DRC and
LVS. It failed where design.json describes the full size: ``rtl`` compares with the RTL
at its default parameters, ``power`` and ``ir`` run the full-size bench, and
``structure`` finds 12 outputs that two queues and 16-bit words hold constant
(``out_queue[2:1]``, ``reg_rdata[31:24]`` and more).
