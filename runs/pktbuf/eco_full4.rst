pktbuf, routes of the advisory patches of 08 and the combined drop
=================================================================

The c1 plans of "pktbuf, third full-size ECO runs" map change 08 and the combined
drop only under ``-timing_advisory``, with slow setup predicted several nanoseconds
worse than the start. Their guarded routes spent hours in guard rounds, so these
routes used ``penknife route -no_guard`` (the specification, "Routing without the
guard"), which routes in one session and guards no net. The patches are the c1
change lists and applied databases, unchanged. The routes were made with checkout
50665b9 on 2026-12-21, on the frozen start of commit 88d0656, and judged the same way as the third runs: ``penknife count``
against the start's ``6_final.odb``, signoff's equiv, placement, antenna, routing,
timing and drc, each with its own ``--out``, ``flow/bar3.tcl`` against the signed-off
no-edit rerun, and ``flow/correlate.tcl``.

The run folders were on a machine that was replaced after these runs, so the
figures below were copied from the route logs, count output and signoff reports at
the time they were made, and the logs themselves can no longer be read again.

First tries
-----------

The first guarded route of the combined drop stopped with
``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance
spare_c44_o21ai_0``. The spare holds the first pin of two touched nets, and the
route restored its dont_touch flag after the first net's pins were back, before the
second one's. Route now restores the flags only after every touched net's pin is
reconnected (commit 0cff872), and a unit test with such a spare fails before that
commit. Both guarded routes were started again and stopped by hand in their first
detailed route at 11:35, when ``-no_guard`` replaced them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 08 c1
     - combined c1
   * - route
     - code 0, 996 s, 712 touched nets, 240 new or moved cells, antenna round 1 took 3 violations to 0
     - code 0, 1,048 s, 949 touched nets, 295 new or moved cells, antenna round 1 took 15 violations to 0
   * - count
     - 240 added, 100 rewired, 340 counted, 267 removed, 5 diodes
     - 295 added, 149 rewired, 444 counted, 288 removed, 16 diodes
   * - equiv, placement, antenna, routing
     - pass (6 of 6, 3 of 3, 1 of 1, 4 of 4)
     - pass
   * - drc
     - pass (327 s)
     - pass (327 s)
   * - cell area
     - 521,507.5 um2 (+0.047% against 521,263 um2)
     - 522,062.8 um2 (+0.153%)
   * - bar 3
     - not met: slow setup WNS -0.3989 to -2.9187 ns, TNS -2.4634 to -704.7082 ns, 1,156 endpoints newly failing; fast corner and every hold check unchanged at 0
     - not met: slow setup WNS -2.7675 ns, TNS -828.4961 ns (eg_a) and -761.3054 ns (eg_b), 1,247 and 1,161 endpoints newly failing
   * - predicted by the plan
     - slow setup WNS -3.7383 ns, TNS -1,719.6 ns
     - slow setup WNS -4.0060 ns, TNS -2,349.2 ns (eg_a) and -2,209.7 ns (eg_b)

::

  mode   corner           check  WNS rerun  WNS eco   TNS rerun   TNS eco  newfail
  eg_a   slow_1p08V_125C  setup    -0.3989  -2.9187     -2.4634 -704.7082     1156
  bar 3 not met

The new failures of 08 include the descriptor memory of the queues, for example
``g_queue[1].u_desc.mem[13][7]`` D at -0.7083 ns.

Correlation
-----------

``flow/correlate.tcl`` ended with code 3 on both routes, because endpoint checks lie
outside their margins:

.. list-table::
   :header-rows: 1

   * - check
     - 08 c1
     - combined c1
   * - slow setup
     - 142 of 1,795 endpoints, largest excess 0.184 ns
     - 268 of 2,495, largest excess 0.108 ns
   * - slow recovery
     - 406 of 409, largest excess 0.143 ns
     - not copied
   * - slow hold
     - 72, largest excess 0.062 ns
     - 192, largest excess 0.316 ns (at ``step_q[288]``)
   * - fast hold
     - not copied
     - 132, largest excess 0.064 ns

Where a cell reads "not copied", no figure for that check was kept from the report,
so whether it lay within its margins is not known.

The plan predicted both patches worse than they signed off, slow setup WNS by 0.82
and 1.24 ns. That is the direction of the known issue "Advisory figures pessimistic
on new groups", whose lower bound on a new group's required time credits no clock
latency. The endpoints outside their margins were not sorted into new groups and
old ones, so how much of the error that issue explains was not measured.

What was decided
----------------

With these two routes every one of the thirteen full-size ECOs of pktbuf has been
run, routed and judged. 08 and the combined drop meet bars 1 and 4 and miss bar 3 by
nanoseconds, as their plans predicted, so the open work on them is the logic patch
and its mapping, not the route. The errors outside the margins on the advisory
patches stay in the known issues.

Not done: no guarded route of either patch finished, so the guard's effect on
these patches is not known, and the picture of the routed blocks was not made.
