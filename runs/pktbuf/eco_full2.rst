pktbuf, second full-size ECO runs
=================================

These runs took the change set of the frozen pktbuf start (sources, settings and
changes of commit 88d0656, start recorded in "pktbuf start") through the whole ECO
flow again, after the fixes that the first full-size runs, the correlation record and
the reroute study called for. They were made between 21:05 on 2026-12-20 and 00:15 on 2026-12-21 on a machine
that three to five other runs shared, so run and route times are upper bounds. Each change went through ``penknife run``, ``count`` on the applied
database, ``route`` with ``-export`` of its own run, signoff's equiv, placement,
antenna and routing checks, signoff timing, ``flow/bar3.tcl`` against the signed-off
no-edit rerun of the first runs (``build/runs1/full/rerun.signoff``),
``flow/correlate.tcl`` and signoff's drc, each sign-off run with its own ``--out``.
The steps are the commands of the ``mk/eco.mk`` targets, run by hand with several
changes at once, and the results are in ``build/s3/full``.

Three checkouts were used, because fixes landed while the runs went on:

.. list-table::
   :header-rows: 1

   * - checkout
     - changes
     - what it adds over the one before
   * - 8b7549f
     - run and count of 01 to 04, 06 and 09 to 11, route of 01, 02, 03, 09 and 11 (the routes of 06 and 10 failed, that of 04 was stopped)
     - shared clock pin through the egress mux, neighbour coupling at both ends of its range, frontier copies, plan-time fixes, route guard over two tracks
   * - 8b6c4ca
     - run, count and route of 05, 07, 08, 12 and the combined drop
     - shared rectification points (07), late frontier nets opened through their gates (05)
   * - d6ddb4e
     - route again of 04, 05, 06 and 10 from their applied databases
     - a guard that can't be met is given up (code 3) instead of failing the route, a next-track run may not move closer

The change lists of 01 to 04, 06 and 09 to 11 are byte-identical between the engines
of the first two checkouts, as the engine runs of "pktbuf, plan time and the stops of
changes 08 and 10" showed, so every change's figures below come from one plan.

Results
-------

.. list-table::
   :header-rows: 1

   * - change
     - run
     - plan
     - counted, tool
     - counted, baseline
     - equiv
     - placement
     - antenna
     - routing
     - drc
     - area
     - bar 3 (slow setup TNS, ns)
     - correlation
   * - 01
     - 338 s (rc 0)
     - unmapped 0, proved yes
     - 2
     - 2
     - pass
     - pass
     - pass
     - pass
     - pass
     - -0.002%
     - met, -2.4634 to -2.4634)
     - all within
   * - 02
     - 244 s (rc 0)
     - unmapped 0, proved yes
     - 1
     - 785
     - pass
     - pass
     - pass
     - pass
     - pass
     - +0.001%
     - met, -2.4634 to -2.4634)
     - 6 outside
   * - 03
     - 342 s (rc 0)
     - unmapped 0, proved yes
     - 20
     - 30
     - pass
     - pass
     - pass
     - pass
     - pass
     - +0.017%
     - missed, -2.4634 to -2.4637)
     - 323 outside
   * - 04*
     - 192 s (rc 0)
     - unmapped 0, proved yes
     - 6
     - 277
     - pass
     - pass
     - pass
     - pass
     - pass
     - +0.000%
     - missed, -2.4634 to -2.4998)
     - 38 outside
   * - 05*
     - 450 s (rc 0)
     - unmapped 0, proved yes
     - 15
     - 422
     - pass
     - pass
     - pass
     - pass
     - pass
     - +0.003%
     - missed, -2.4634 to -2.4635)
     - 316 outside
   * - 06*
     - 220 s (rc 0)
     - unmapped 0, proved yes
     - 46
     - 1,579
     - pass
     - pass
     - pass
     - pass
     - pass
     - +0.012%
     - missed, -2.4634 to -2.4727)
     - 310 outside
   * - 07
     - 393 s (rc 0)
     - unmapped 0, proved yes
     - 20
     - 810
     - pass
     - pass
     - pass
     - pass
     - pass
     - -0.025%
     - met, -2.4634 to -2.4634)
     - 28 outside
   * - 08
     - 888 s (rc 3)
     - unmapped 1222, proved no
     - -
     - 5,094
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 09
     - 344 s (rc 0)
     - unmapped 0, proved yes
     - 6
     - 31
     - pass
     - pass
     - pass
     - pass
     - pass
     - +0.007%
     - missed, -2.4634 to -2.4639)
     - 64 outside
   * - 10*
     - 332 s (rc 0)
     - unmapped 0, proved yes
     - 68
     - 95
     - pass
     - pass
     - pass
     - pass
     - pass
     - +0.089%
     - missed, -2.4634 to -2.4635)
     - 952 outside
   * - 11
     - 274 s (rc 0)
     - unmapped 0, proved yes
     - 5
     - 5,076
     - pass
     - pass
     - pass
     - pass
     - pass
     - +0.005%
     - met, -2.4634 to -2.4634)
     - 4 outside
   * - 12
     - 374 s (rc 3)
     - unmapped 1172, proved no
     - -
     - 1,008
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - combined
     - 1108 s (rc 3)
     - unmapped 1469, proved no
     - -
     - 7,406
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -

A star marks a change whose route was made again from its applied database with
checkout d6ddb4e (04 with checkout 4fc3e49, after its first route was stopped); its
figures are of that route.

.. list-table:: Routes
   :header-rows: 1

   * - change
     - route (s)
     - guard
   * - 01
     - 909
     - 1 pair found, cleared in round 1
   * - 02
     - 648
     - 1 pair, cleared in round 1
   * - 03
     - 2,004
     - 4 pairs, cleared in round 1, one antenna round
   * - 04
     - 7,120
     - 2 pairs, given up (code 3) the same way, after a round whose detailed route ran to its last iteration
   * - 05
     - 1,527
     - 2 pairs, given up (code 3): one violation left with the stretches held
   * - 06
     - 2,211
     - 7 pairs, given up (code 3) the same way
   * - 07
     - 986
     - 3 pairs, cleared in round 1
   * - 09
     - 1,424
     - 1 pair, cleared in round 1, one antenna round
   * - 10
     - 1,561
     - 2 pairs, given up (code 3) the same way
   * - 11
     - 844
     - 1 pair, cleared in round 1

Counted cells are the counter's ``counted`` on the applied database, for the tool and
for the baseline ("Baseline ECO script", full size). Area is the placement check's
cell area against the start's 521,263 um2. Bar 3 compares slow and fast setup and
hold WNS, TNS and newly failing endpoints with the no-edit rerun in both modes.
Correlation counts endpoint checks whose signed-off slack lies below the prediction
less its margin.

What the runs show
------------------

- Ten of the twelve changes map, prove and route, and every routed result passes
  signoff's equiv, placement, antenna and routing checks, with cell area within
  0.1% of the start. Changes 08 and 12 and the combined drop are left unmapped:
  their rectification still lands at some 1,100 register pins, where the shared fix
  needs several nets set together ("pktbuf, plan time and the stops of changes 08
  and 10").
- The ten mapped changes count 189 cells against the baseline's 9,107 on
  the same changes. Bar 2 needs the whole set, so it stays open.
- Every whole run, export, plan and apply, took under the 30-minute limit, the
  slowest being the combined drop at 1,108 s and 08 at 888 s, both of which end
  unmapped.
- Bar 3 is met on 01, 02, 07 and 11. It is missed on 03, 05, 09 and 10 by 0.1
  to 0.5 ps of slow setup TNS on the start's failing counters, and on 06 by 9.3 ps,
  with no endpoint that met now failing and WNS no worse anywhere. On 03 and 09 the
  guard found and cleared its pairs, and what is left on 09 is one crossing below
  the extractor's coupling threshold ("pktbuf, slack lost in the reroute of changes
  03 and 09"). On 05, 06 and 10 the first guard round left one Metal2 spacing
  violation beside the ``clk_in`` root nets, which the router could not clear with
  the stretches held, so the guard was given up (route code 3) and those results
  are not guarded. The first full-size runs met bar 3 on 06 without any guard, so
  the give-up route, which routes the round's nets once more without their held
  shapes, cost 06 its bar.
- The first routes of 05, 06 and 10 (checkout 8b7549f and 8b6c4ca) failed on that
  violation and left no result, which is why the route step now gives the guard up
  instead, and keeps ``route.log`` when it fails.
- The correlation check finds endpoint checks outside their margin on every change
  but 01, the largest excesses 82 ps on 05 (``u_egress.sel_queue[2]``, slow setup,
  a patch that reads frontier nets opened through their gates), 89 ps on 06 and 67 ps
  on 10.
  Most of the rest sit at a margin of zero, where the reroute moved an endpoint the
  plan did not change. The predicted rows of 05 came from a plan made again with the
  engine of commit 7047aa3, which drops the rows of the removed ``sel_strict``
  register and is otherwise the same, since the run's own rows named a register
  that the routed block no longer has and the check could not run on them.


Not run
-------

- Changes 08 and 12 and the combined drop were not routed, since they end unmapped.
- The route of 04 with checkout d6ddb4e was stopped in its first guard round by the
  end of a session. It was routed again with checkout 4fc3e49 (``04.g5``), which held
  ``spare_c29_lo_1`` beside ``clk_in`` and ``net10887`` beside the ``clk_in`` root,
  gave the guard up after the round's detailed route left one violation, and took
  7,120 s on a shared machine. Its slow setup TNS is 36.4 ps worse than the
  rerun's (-2.4998 against -2.4634 ns in both modes), all on counters that already
  failed, with WNS equal and no endpoint newly failing. Its 38 endpoint checks
  outside their margin exceed it by 13.8 ps at most (slow hold of
  ``u_ingress.u_stats.inc_q[22]``, at a margin of zero).
- The fast-corner and typical sign-off views were judged only through signoff's
  timing run. Gate-level simulation of the patched blocks was not run.
- The reduced pktbuf change set was not run again (CI runs its changes 01 and 04).
