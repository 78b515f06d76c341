hdrparse start
==============

The start is the full-size hdrparse as the stock flow leaves it, routed and filled,
with its sign-off run. Its sources, flow settings and change set are those frozen at
commit 9c2022b ("hdrparse freeze"), and no file that these commands read has changed
since. On 2026-12-21 we ran, on 15 cores that other jobs shared:

.. code-block:: sh

   make hdrparse-start HDRPARSE_CORES=4        # ORFS, 4,485 s
   signoff run signoff/hdrparse.toml -j 4 --only logic,timing,layout,decks --out build/signoff/hdrparse-start
   make -j3 hdrparse-revised                     # the twelve changes and the combined drop

The revised netlists have the cell counts of the freeze record (25,413 for 01,
25,412 for 12, 24,760 for all twelve), and the start's synthesis has its 25,258
cells. ``tests/cases/hdrparse/setup_full.tcl`` describes the start to Penknife, with
the parasitics that this sign-off run extracted.

Figures
-------

All from the sign-off report.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed, fill aside
     - 30,562
   * - of which spares
     - 1,080 (1,008 combinational, 72 flip-flops), in 72 clusters
   * - cells in the start's synthesis netlist
     - 25,258
   * - standard-cell area, core area
     - 486,043 um2, 733,177 um2
   * - utilization
     - 66.3%
   * - signal wire length, vias
     - 1.214 m, 191,933
   * - router violations, DRC markers
     - 0, 0
   * - clock latency, skew
     - 1.50 ns, 0.16 ns
   * - power
     - 53.8 mW

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack
     - worst hold slack
   * - slow_1p08V_125C
     - +0.198 ns
     - +0.161 ns
   * - typ_1p20V_25C
     - +3.200 ns
     - +0.088 ns
   * - fast_1p32V_m40C
     - +4.188 ns
     - +0.036 ns

No endpoint fails. The worst setup slack is 2.3% of the 8.8 ns period of
``clk_line``, inside the target of zero to 15% that the hdrparse specification sets,
so the periods stand as frozen.

::

  SIGNOFF PARTIAL hdrparse-full (not signed off): 21 passed; not applicable: frozen, macros;
    not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every group that was run passed, the kit's extra DRC rules included, since this
block's sign-off configuration does not turn them off. The groups left out by
``--only`` were not run on the layout. The bench ran at the freeze.

.. image:: start_placement.png

Combinational spares are red and spare flip-flops orange, drawn larger than they are
(``runs/pktbuf/picture.tcl`` and ``picture.py``). A few clusters sit in the corners
that the cells leave free.

Plans and baseline
------------------

``penknife export`` of the start took 2 min. The engine of commit 7160fdb then planned
each change without options (``penknife-engine plan``, ``PENKNIFE_THREADS=3``), and
changes that stayed unmapped were planned again with ``-timing_advisory``. Each change
list was applied to a fresh copy of the start and counted with ``penknife count``. The
baseline script (``penknife baseline``) ran on the same changes beside it, applied and
counted the same way. Both ran one change at a time, side by side with routes and a
CI run.

.. list-table::
   :header-rows: 1

   * - change
     - failing points
     - plan
     - counted (added, rewired)
     - baseline counted
     - plan time
   * - 01
     - 32
     - mapped, proved
     - 3 (2, 1)
     - 788
     - 52 s
   * - 02
     - 6
     - mapped, proved
     - 2 (1, 1)
     - 1,555
     - 33 s
   * - 03
     - 669
     - mapped, proved
     - 7 (3, 4)
     - 844
     - 147 s
   * - 04
     - 45
     - ``TIMING`` (``csum_acc[18]`` setup predicted 0.1767 ns against a margin of 0.1767 ns); with ``-timing_advisory`` mapped and proved, 3 advisory checks
     - 30 (20, 10) on advice
     - 761
     - 102 s, 97 s
   * - 05
     - 668
     - mapped, proved
     - 1 (1, 0)
     - 739
     - 32 s
   * - 06
     - 192
     - mapped, proved
     - 56 (10, 46)
     - 850
     - 27 s
   * - 07
     - 14
     - mapped, proved
     - 29 (20, 9)
     - 912
     - 62 s
   * - 08
     - 41
     - mapped, proved
     - 7 (4, 3)
     - 805
     - 41 s
   * - 09
     - 6
     - ``TIMING`` (``hits[0]`` setup predicted 0.5349 ns against 0.6873 ns); on advice mapped and proved, 1 advisory check
     - 85 (56, 29) on advice
     - 3,090
     - 456 s, 552 s
   * - 10
     - 32
     - ``TIMING`` (``s4_hash[15]`` setup predicted 1.519 ns against 1.67 ns); on advice mapped and proved, 5 advisory checks
     - 616 (604, 12) on advice
     - not finished: stopped in its proof after 123 minutes
     - 412 s, 526 s
   * - 11
     - 32
     - mapped, proved
     - 55 (35, 20)
     - 792
     - 109 s
   * - 12
     - 16
     - mapped, proved
     - 19 (13, 6)
     - 790
     - 40 s
   * - all twelve
     - 1,079
     - 84 points ``TIMING`` (``csum_acc[10]`` setup predicted -0.3539 ns against 0.9886 ns)
     - not written
     - not finished: stopped after 69 minutes
     - 1,683 s

Nine changes map without options and three more on advice, where each prediction is
still positive but within its margin of zero, except the combined drop, which is
predicted to fail by 0.35 ns at a checksum register. Its plan alone took 1,683 s,
which with the export comes to about 1,800 s, the limit. On the twelve changes the
tool counts 910 cells, 731 of them on advice (616 on 10). The baseline counts 11,926
on the eleven changes other than 10, so the tool's count is at least 92% lower on
the whole set whatever the baseline's count of 10.

``summary.tsv`` counts 11 cells for 03 and 60 for 06, four more than ``penknife
count``. On 06 the four are antenna diodes (``ANTENNA_12`` to ``ANTENNA_15``) whose
nets the plan rewires, which the specification's count lists apart. 03 was not
looked at.

Routes
------

Changes 01, 02, 03, 05 and 08 and an empty change list (the no-edit rerun) were
routed with ``penknife route`` of checkout a1b2076 (guarded) and judged with
``signoff/hdrparse-eco.toml`` (``--only equiv,timing,placement,routing,antenna,drc``,
without the kit's extra rules) and ``flow/bar3.tcl`` against the rerun.

.. list-table::
   :header-rows: 1

   * - case
     - route
     - equiv, placement, antenna
     - routing
     - drc
     - cell area
     - bar 3
   * - rerun
     - code 0, 940 s
     - not run, pass, pass
     - fail, 3 shorts to metal fill
     - pass
     - 486,043.3 um2
     - reference
   * - 01
     - code 0, 953 s
     - pass
     - fail, 10 shorts to metal fill
     - fail, M3Fil.c and M4Fil.c
     - +0.002%
     - met
   * - 02
     - code 0, 951 s
     - pass
     - fail, 7 shorts to metal fill
     - fail
     - +0.000%
     - met
   * - 03
     - code 0, 1,288 s
     - pass
     - fail, 12 shorts to metal fill
     - fail
     - +0.003%
     - met
   * - 05
     - code 0, 1,253 s
     - pass
     - fail, 5 shorts to metal fill
     - fail
     - -0.010%
     - met
   * - 08
     - code 0, 2,173 s
     - pass
     - fail, 9 shorts to metal fill
     - fail
     - +0.006%
     - met

Every endpoint meets at every corner on the routed changes, as on the start, so
bar 3 holds trivially there. The shorts are all between rerouted wires and the
start's metal fill: hdrparse is the first block laid out with density fill
(``USE_FILL``), and the route step left the fill in place while it routed (review
row AD1).

Routes with the metal fill taken out
------------------------------------

Route now takes the block's metal fill out before it routes and lays it again with
``density_fill`` from the setup's ``fill_rules`` (commit bdd4a46). The rerun and the
changes were routed again with that checkout and judged the same way, with a rerun of
their own.

.. list-table::
   :header-rows: 1

   * - case
     - route
     - equiv, placement, antenna
     - routing, drc
     - cell area
     - bar 3
   * - rerun
     - code 0, 790 s, 45,682 fill shapes removed and laid again
     - not run, pass, pass
     - pass, pass
     - 486,043.3 um2
     - reference
   * - 01
     - code 0, 806 s
     - pass
     - pass, pass
     - +0.002%
     - met
   * - 02
     - code 0, 1,036 s
     - pass
     - pass, pass
     - +0.000%
     - met
   * - 03
     - code 0, 1,030 s
     - pass
     - pass, pass
     - +0.003%
     - met
   * - 05
     - code 0, 1,013 s
     - pass
     - pass, pass
     - -0.010%
     - met
   * - 08
     - code 0, 1,884 s
     - pass
     - pass, pass
     - +0.006%
     - met
::

  hdrparse-eco-full-01: 13 passed (placement, antenna, parasitics, electrical, slack, corners,
    equiv, exceptions, constrained, clocks, sdc, routing, drc)
  func slow_1p08V_125C setup  WNS rerun 0.0000  WNS eco 0.0000  newfail 0   bar 3 met

Changes 01, 02, 03, 05 and 08 thus meet all four bars after reroute and extraction.

Not run: routes of 06, 07, 11, 12 and the changes mapped on advice, and the
correlation of predicted and signed-off slack.
