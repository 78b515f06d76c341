Reduced pktbuf, the engine through the change set
=================================================

These runs took the reduced pktbuf through ``penknife run`` and ``penknife route`` for
every change of its change set and for the combined drop, and fixed the engine and route
faults that stopped them. Every run used the reduced start in ``build/ci/pktbuf`` (the
one of the first ECO runs) with the sign-off SPEF in ``build/runs1/start-signoff``. The
revised netlists of 01, 04, 11 and the combined drop were already there. Those of the
other changes were made on 2026-12-20 with
``make PKTBUF_BUILD=build/ci/pktbuf build/ci/pktbuf/reduced/revised/NN/done`` from the tree
of that afternoon. Export, plan and sign-off read the SDC in the tree at the time of each
run, which gives ``clk_in`` 6.0 ns.

Faults and fixes
----------------

Change 01 stopped in the physical stage with::

   TIMING eg_a slow hold reg_ready group -: no required time of this launching clock at the port

The patch loads ``_0047_``, the Q net of ``u_regs.read_state[0]``. The timing model
re-evaluated that Q and gave its clock-to-Q arc the group of the clock tag with the
exception state stripped (``clk_reg r -``). The timer's own group at that Q keeps the
state of the ``-from clk_reg`` exceptions, so every path behind the flop turned into a
group that no endpoint knew, and an output port has no required time of its own for it.
The same mismatch gave a used spare flop's D a group that its sibling register lacked,
which is the ``no capture reference for its launching clock`` that stopped 03, 04 and the
combined drop. A register output re-evaluated in place now takes its own reference group
of the same clock, edge and analysis, and a spare flop takes the clock tag's state
without its clock mark (commit 36aa932).

With that fixed, 01 counted 5 cells where the baseline counts 2. The logic patch drives
the three loads of ``net382`` (``_2621_/B``, ``_3947_/A`` and the port buffer
``output384/A``), and the plan moved each load onto a new net, so three start cells
counted as rewired beside the two spares. A patch cell that drives most loads of an
existing net now takes that net over, and the old driver is removed where the patch
lists it as dead (commit d5a0d77). 01 then counts the two spares, as the baseline does.
We found no one-cell patch: ``up & ~read_state[0] & ~reg_rvalid`` is no function of a
single spare of the mix, and a ``mux2`` on ``net382`` would keep ``_2620_`` and rewire
it, again two cells.

Change 03 then failed hold at ``u_egress.fifo_data[*][12]/D`` by 3.6 ns. The new path
from the ``rd_first`` flop reaches the mux input that took the SRAM read data, 1.44 ns
earlier than that data, and the model took this loss off the endpoint's own worst slack,
which belongs to the flop's hold loop. The minimum arrival at D did not move at all. Each
branch now carries the least reference slack of its paths, the largest pin slack met
along it, and a branch is judged from there where that lies above the endpoint's slack
(commit a4f1d47). This cleared 02, 03 and 07.

The other faults, in the order met:

.. list-table::
   :header-rows: 1

   * - change
     - symptom
     - cause
     - fix
   * - 04, the baseline's combined drop
     - route stops with DPL-0033 after one antenna round
     - ``filler_placement`` reuses the placer's view of the block from the antenna repair, which predates the restored start fill
     - ``check_placement`` before ``filler_placement`` reads the block afresh (56b0e7a)
   * - 05
     - final proof: ``state u_egress.sel_strict removed``
     - the removed register and its enable mux form a loop of dead logic that never frees itself from its loads
     - the closed dead set is taken off its inner connections and removed whole (5d92ee3)
   * - 06
     - ``an unclocked launch has no required time`` at an SRAM address pin
     - the model propagated through preset and clear arcs, which the timer leaves out, and carried the reset ports' group to data endpoints
     - no propagation through preset and clear arcs (0f530b3)
   * - 06
     - ``fanout 60 over 8``
     - the reset copy drives 60 ``RESET_B`` pins directly
     - buffers whose loads all take the patch signal take it at their input, and a wide patch output drives clustered buffers (2de34f4)
   * - 11
     - setup at ``g_queue[0].u_desc.mem[0][0]/D``, predicted −0.21 ns
     - the header check came out as a chain of ten AND levels
     - AND trees are balanced on the arrival of their inputs before mapping (2de34f4)
   * - 08
     - crash in the planner
     - a buffer on a full frontier net served two components that were judged apart
     - components sharing such a buffer form one group (2de34f4)

Results
-------

Made with ``build/engine-int/eco.sh`` (run, route, count, signoff ``equiv``,
``placement`` and ``antenna``, then ``parasitics`` and ``slack``, then the baseline
applied and counted) on 2026-12-20 from 18:04, engine built from commit 8dd03a9 in
``build/engine-int/final-cmake``, where all 87 unit tests pass. Each change's folder is
``build/engine-int/eco/NN``. The baseline column is ``penknife baseline`` on the same
start, counted on its applied database.

.. list-table::
   :header-rows: 1

   * - change
     - run exit
     - counted, tool
     - counted, baseline
     - equiv
     - worst slack after route, setup and hold (ns)
   * - 01
     - 0
     - 2
     - 2
     - pass
     - 1.201, 0.0783
   * - 02
     - 0
     - 1
     - 219
     - pass
     - 1.190, 0.0783
   * - 03
     - 0
     - 13
     - 26
     - pass
     - 1.190, 0.0783
   * - 04
     - 0
     - 7
     - 90
     - pass
     - 1.190, 0.0784
   * - 05
     - 0
     - 3
     - 88
     - pass
     - 1.190, 0.0783
   * - 06
     - 0
     - 38
     - 70
     - pass
     - 1.190, 0.0783
   * - 07
     - 0
     - 52
     - 174
     - pass
     - 0.684, 0.0788
   * - 08
     - 3
     - \-
     - 429
     - not run
     - \-
   * - 09
     - 0
     - 4
     - 29
     - pass
     - 1.181, 0.0783
   * - 10
     - 0
     - 16
     - 28
     - pass
     - 1.190, 0.0783
   * - 11
     - 0
     - 10
     - 386
     - pass
     - 0.758, 0.0790
   * - 12
     - 0
     - 171
     - 257
     - pass
     - 0.276, 0.0855
   * - combined
     - 3
     - \-
     - 592
     - not run
     - \-

Signoff's ``placement`` and ``antenna`` passed wherever ``equiv`` ran, and ``slack``
found no negative slack in any mode or corner. Over the eleven changes that went through,
the tool counted 317 cells against the baseline's 1,369. Export, plan and apply took
10.5 to 42.7 s per change (``run/time.tsv``), the plan of 12 alone 30 s. The plan of the
combined drop took 204 s for 2,045 timing judgements and left 10 points unmapped: 4 for
the hold at ``A_WEN`` below and 6 accepted jointly with them.

Change 08 is left with 51 points unmapped::

   TIMING eg_a fast hold g_bank[0].u_bank.g_lane[0].u_ram/A_WEN: predicted 0.03471 margin 0.06518

The patch drives ``A_WEN`` and ``A_MEN`` of the SRAM, and its path arrives 74 ps earlier
at fast. A delay cell at either pin gains only about 44 ps, whatever its size, because
the SRAM's hold time grows with the slow edge that the delay cell gives the pin, and the
hold fix tries one pin at a time, so neither trial lowers the count of violations.

Prediction against sign-off
---------------------------

``build/engine-int/correlate.py`` compares each endpoint in ``predicted.tsv`` with its
slack in signoff's ``sta.tsv`` after the reroute, taking the export's reference for the
groups that the plan left alone. On every change some endpoint checks came out below the
prediction less its margin:

.. list-table::
   :header-rows: 1

   * - change
     - endpoint checks
     - below prediction less margin
     - worst beyond the margin
   * - 01
     - 308
     - 0
     - \-
   * - 03
     - 588
     - 46
     - 33.9 ps, setup at ``u_egress.rd_ptr[4]/D``, slack 3.10 ns
   * - 07
     - 858
     - 76
     - 30.2 ps, hold at the SRAM's ``A_DIN[5]``, slack 0.74 ns
   * - 10
     - 374
     - 95
     - 48.1 ps, setup at ``u_egress.ring_rd_ptr[2]/D`` on a group the plan left alone, slack 6.34 ns
   * - 12
     - 1,792
     - 500
     - 154 ps, hold at ``u_ingress.u_stats.inc_q[1]/D``, slack 1.29 ns

No failing endpoint came of it on these changes, since every one of those endpoints kept
a large slack. The error bounds are still exceeded. On 10 the worst case is a group that
the model did not touch at all and so gave no margin, which the reroute and the new
extraction moved by 48 ps. The correlation of the specification belongs to the full-size
runs, and the bounds must be raised from those figures.

Not run
-------

- The bar judge, with its no-edit rerun under the 6.0 ns SDC. The slack figures above are
  signoff's own and were not compared with a rerun.
- ``equiv`` of the baseline's change lists. Their counts are from ``penknife count`` on the
  applied databases.
- Anything of the full-size block.
