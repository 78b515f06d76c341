pktbuf, the change set on the mended start
==========================================

The twelve changes and the combined drop were planned, routed and judged on the start
of the record "pktbuf start after the crossing and reset mends" (commit 3cd3f24), with
the patches of that commit: changes 04 and 05 mended as its document says, and every
patch refreshed for the mended RTL. The engine was that of commit 3134b88, which adds
to the one of the earlier runs the inverter for an inverted output of added state
(review row AE5) and the buffer tree of a wide patch output (row AE6).

Run
---

On 2026-12-22, from a checkout of commit c817d82, whose RTL and patches are those of
commit 3cd3f24 and whose engine is that of 3134b88, on 15 cores that CI and other runs
shared, at a load average of about 30:

.. code-block:: sh

   make -j4 build/pktbuf/full/revised/{01,...,12,combined}/done
   make pktbuf-eco-start
   make pktbuf-rerun
   make pktbuf-eco ECO_ROUTES=4 ECO_RUN_LOCK=build/eco/pktbuf/full/%/run.lock
   make pktbuf-baseline ECO_ROUTES=3
   # changes that stopped on TIMING, again with the advisory option, in a folder of their own
   make pktbuf-eco ECO_BUILD=build/eco/pktbuf/full-adv ECO_CASES="01" ECO_PLAN_OPTIONS=-timing_advisory
   make pktbuf-eco ECO_BUILD=build/eco/pktbuf/full-adv ECO_CASES="05 06 08 combined" \
     ECO_PLAN_OPTIONS=-timing_advisory ECO_ROUTE_OPTIONS=-no_guard
   # 08 and the combined drop once more on a quiet machine
   make pktbuf-eco ECO_CASES="08 combined" ECO_PLAN_OPTIONS=-timing_advisory ECO_ROUTE_OPTIONS=-no_guard

Every run had a lock of its own, so the times below were taken side by side with
up to eight other plans, routes and sign-off runs, and are longer than a run alone.

Plans
-----

Nine changes map without options. 01, 05 and 06 stop on ``TIMING`` and map under
``-timing_advisory``, and 08 maps under it only in a second plan (below):

- 01: predicted +0.146 ns at ``u_regs.cfg_live[101]`` D against a margin of 0.204 ns;
- 05: predicted -0.249 ns at ``u_egress.deficit[0]`` D against 0.861 ns;
- 06: predicted +0.166 ns at ``g_queue[0].u_desc.mem[10][0]`` D against 0.239 ns.

In the first plans 08 and the combined drop mapped in neither way. 08 stopped on ``ELECTRICAL``: its patch
puts 15 loads on the register output ``u_ingress.word[7]``, whose limit is 8, and no
buffer takes them (1,141 points), and 22 points stay ``TIMING`` (predicted -5.41 ns
at ``g_queue[0].u_desc.mem[0][0]`` D). Under ``-timing_advisory`` all 1,163 points
stopped on the same fanout. The combined drop leaves 2,746 points ``TIMING`` and 110
``ELECTRICAL``, where a patch edge at ``g_bank[0].u_bank.g_lane[0].u_ram/B_ADDR[1]``
reaches 0.614 ns against the SRAM's 0.595 ns limit; under ``-timing_advisory`` the
same 110 points stop on that transition. Its plan took 1,955 s, and 1,864 s with the
option.

Results
-------

Times are export and plan from ``run/time.tsv``. Counted cells are those of
``penknife count``, the baseline's from its own applied result. The checks are
signoff's equiv, placement, antenna, routing and drc; cell area is against the
start's 537,786 um2; bar 3 is ``flow/bar3.tcl`` against the no-edit rerun.

.. list-table::
   :header-rows: 1

   * - change
     - plan
     - export, plan
     - counted (baseline)
     - checks, cell area
     - bar 3
   * - 01
     - ``-timing_advisory``
     - 277 s, 19 s
     - 4 (339)
     - pass, +0.005%
     - met
   * - 02
     - default
     - 355 s, 32 s
     - 1 (1,460)
     - pass, -0.001%
     - met
   * - 03
     - default
     - 354 s, 28 s
     - 20 (23)
     - pass, +0.018%
     - met
   * - 04
     - default
     - 343 s, 22 s
     - 9 (231)
     - pass, +0.004%
     - met
   * - 05
     - ``-timing_advisory``
     - 330 s, 603 s
     - 815 (1,107)
     - pass, +0.691%
     - missed
   * - 06
     - ``-timing_advisory``
     - 326 s, 430 s
     - 38 (2,357)
     - pass, +0.019%
     - met
   * - 07
     - default
     - 302 s, 39 s
     - 21 (4,905)
     - pass, -0.004%
     - met
   * - 08
     - ``-timing_advisory``, second plan
     - 161 s, 1,045 s
     - 435 (5,444)
     - pass, +0.200%
     - missed
   * - 09
     - default
     - 265 s, 28 s
     - 3 (30)
     - pass, +0.003%
     - met
   * - 10
     - default
     - 284 s, 35 s
     - 57 (72)
     - pass, +0.071%
     - met
   * - 11
     - default
     - 298 s, 112 s
     - 3 (5,090)
     - pass, +0.002%
     - met
   * - 12
     - default
     - 282 s, 44 s
     - 14 (2,096)
     - pass, +0.010%
     - met
   * - combined drop
     - unmapped
     -
     - none (6,095)
     - not routed
     -

Every routed result fails signoff's electrical check only where the start and the
no-edit rerun fail it, on the capacitance of the SRAM output
``g_bank[1].u_bank.g_lane[1].u_ram/B_DOUT[0]`` at slow. The rerun has no failing
endpoint in either mode or corner.

05, planned on advice with a predicted miss, misses bar 3 in mode ``eg_a`` at slow:
setup WNS -1.283 ns and TNS -41.54 ns, 89 endpoints newly failing, all in the egress
scheduler (``u_egress.remaining``, ``rd_ptr``, ``deficit``), where the rerun has
+1.7 to +2.0 ns. Mode ``eg_b``, at 10 ns, has no failing endpoint. Its patch counts 815
cells and adds 0.69% of cell area. Every other routed change meets bar 3 with no failing endpoint at all.

``flow/judge.tcl -eco build/eco/pktbuf/full`` (``eco_mended_judge.txt``, with the
lines of each endpoint left out), run once 08 was routed, finds 3 input problems, the
missing results of the combined drop, so it meets no bar. On the twelve changes it
reads:

- bar 1: equiv passes on every routed result, and on every baseline result and the
  baseline's routed combined drop;
- bar 2: 1,420 counted cells against the baseline's 23,154, 93.9% fewer; the baseline
  counts 6,095 on the combined drop;
- bar 3: met on ten, missed on 05 and 08;
- bar 4: placement, DRC, antenna and routing pass on all twelve, cell area from
  -0.004% to +0.691%;
- run time: 301 to 1,209 s for export, plan and apply;
- correlation of predicted and signed-off slack: 141,220 checks within their margin and
  40,626 outside it, on either side.

``make pktbuf-correlate`` on the eleven, which counts only signed-off slack below the
prediction less its margin, passes 02 and finds checks outside on the others: 4 on 01,
390 on 03, 40 on 04, 2,910 on 05, 200 on 06, 88 on 07, 46 on 09, 633 on 10, 6 on 11 and
30 on 12. The worst excess is 0.201 ns on 05, 0.105 ns on 10, 0.075 ns on 06 and
0.064 ns on 03, and under 8 ps on the rest.

The baseline's routed combined drop was stopped by mistake when another run was
stopped, and was started again. Routed, it passes equiv, placement, antenna, routing
and drc, and misses bar 3 with slow setup WNS -50.95 ns in ``eg_a``.

Load and the plan
-----------------

08 was planned again under ``-timing_advisory`` once the machine was quiet (load
average about 4, against about 30 for the first plan), with the same engine, export
and revised netlist. It then mapped: 435 counted cells, 113 spares and 301 new cells,
proved, in 1,045 s, where the first plan had left all 1,163 points ``ELECTRICAL`` in
1,471 s. The plan's placement swaps and copy trials stop on wall clock (review row V6),
which we take to be the cause; it was not traced further. The combined drop was
planned again in the same way.

Routed with ``-no_guard``, 08 passes equiv, placement, antenna, routing and drc and
adds 0.200% of cell area. It misses bar 3 in both modes at slow, with setup WNS
-2.896 ns, TNS -1,748.7 ns and 1,162 endpoints newly failing, as its plan predicted
(-5.17 ns at ``u_ingress.wr_commit[9]``). Its sign-off's parasitics check also fails:
the extraction leaves the tie cell of ``spare_c9_lo_1`` off its net, the fault that the
earlier layouts showed on other spare tie nets. The combined drop's second plan left
the same 110 points ``ELECTRICAL`` at the SRAM input in 1,215 s, so it stays unmapped.

Not run
-------

The reduced configuration's change
set beyond CI's 01 and 04, and guarded routes of 05, 06 and 08, which were routed
with ``-no_guard`` to finish within the session.
