# Penknife

Penknife is a functional ECO tool for routed and extracted IHP SG13G2 blocks. It reads
the routed OpenROAD database with its Liberty, LEF, SDC and sign-off SPEF, and the
block's current and revised gate-level netlists. It finds the smallest logic patch by
function rather than by name, maps it onto the block's scattered spare cells and free
sites while judging its timing at every mode and corner, and writes a change list that
replays on a fresh database, the patched netlist, and a report with a reason for every
change it could not map. A Tcl front end runs inside OpenROAD (`bin/penknife`,
`src/tcl/penknife`), and a C++ engine (`penknife-engine`, `src/engine`) does the logic
difference, the mapping and the differential timing judgment.

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | commands, rules, limits, timing model, error bounds, patch count |
| [doc/formats.rst](doc/formats.rst) | export tables, logic patch, change list, plan outputs |
| [doc/user_guide.rst](doc/user_guide.rst) | how to run it on a block |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/baseline.rst](doc/baseline.rst) | the baseline script the tool is measured against |
| [doc/pktbuf.rst](doc/pktbuf.rst), [doc/hdrparse.rst](doc/hdrparse.rst) | the two test blocks and their change sets |
| [runs/](runs) | run records: starts, CI, engine, metal-only, full-size ECOs, their correlation, the shared clock pin, the reroute's disturbance |

## Building and testing

The machine needs OpenROAD, OpenSTA, Yosys, KLayout, signoff, the flow scripts in
`$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. The engine needs CMake, CaDiCaL,
LEMON and GoogleTest from Debian's packages, which `.ci/run` installs.

The test command, as CI runs it:

    make ci

It builds the engine, runs the 278 unit tests through ctest, takes the reduced pktbuf
(4,600 cells, one SRAM) through the stock flow and sign-off extraction, runs
`penknife run`, `route` and `count` on changes 01 (one gate) and 04 (a new state bit
without reset), proves each routed result equal to its revised netlist with signoff's
equiv, and plants the committed faults of `tests/faults/faults.tsv`. It ends with
`ci: N passed, M failed` and fails on any failure that `tests/known_misses.tsv` does not
list. `.ci/run` with an empty HOME, from a fresh clone of commit fbf71e0, ended with
`ci: 291 passed, 0 failed` in 42 minutes (2,535 s) on this machine, while full-size
routes and sign-off runs of hdrparse shared it, which is over the 20 minutes that CI
aims at. The same run from commit a1b2076 took 57 minutes beside more of them. The
commits after fbf71e0 change documents only.

Full-size runs are make targets outside CI: `make pktbuf-start pktbuf-signoff-start`
(the start, about 20 minutes on 10 cores, then sign-off), `make pktbuf-revised`,
`make pktbuf-rerun`, `make pktbuf-eco`, `make pktbuf-baseline`, `make pktbuf-judge` and
`make pktbuf-correlate` (`mk/eco.mk`), and `make hdrparse-synth hdrparse-revised` for the second block.
`make pktbuf-eco ECO_PLAN_OPTIONS=-timing_advisory` plans with that option, as the
third full-size runs did for 08 and the combined drop.
The second full-size runs were made with the same commands by hand, several at once
(the run record "pktbuf, second full-size ECO runs"); since the route step took `-export`, the make targets
have been checked with `make -n` only.

## Bars

pktbuf's sources, settings and change set are frozen at commit 88d0656, and its start
is recorded in the run record "pktbuf start", rebuilt on a new machine to the same
figures ("pktbuf start rebuilt, and the change set planned again"). hdrparse is frozen
at commit 9c2022b, and its full-size start, plans, baseline and first routes are in
the run record "hdrparse start".

| bar | pktbuf, full size (frozen start, 13 runs) | pktbuf, reduced | hdrparse, full size (frozen start) |
|---|---|---|---|
| 1, patched block equal to the revised netlist | met: signoff's equiv passes on every routed result of the thirteen, 08 and the combined drop being their patches under `-timing_advisory` routed with `-no_guard` | passes on the 11 changes that mapped at commit 8dd03a9; 08 and the combined drop unmapped there | open: signoff's equiv passes on every routed change (01, 02, 03, 05 and 08); 04, 09 and 10 map only with `-timing_advisory`, the combined drop leaves 84 points `TIMING`, and 06, 07, 11 and 12 map but were not routed (engine of commit 7160fdb) |
| 2, 30% fewer counted cells than the baseline | met on the twelve changes by count: 543 counted cells against the baseline's 15,209 (96% fewer), 08's 340 being its patch under `-timing_advisory`; the combined drop counts 444 against 7,406. The routed lists count the same (`penknife count`) | 317 against 1,369 on 11 changes (commit 8dd03a9), not the full set | met by count on the twelve changes: 910 counted cells (731 of them in the patches of 04, 09 and 10 under `-timing_advisory`) against 11,926 of the baseline on the eleven changes other than 10, whose baseline proof did not finish, so at least 92% fewer |
| 3, no endpoint that met fails, WNS and TNS no worse than the no-edit rerun | not met: met on 01, 02, 05, 07 and 09 to 12 (05, 09 and 10 with the third route guard); missed on 03 by 0.3 ps, on 06 by 5.3 ps and on 04 by 36.4 ps (second guard, given up) of slow setup TNS on the start's failing counters, with no endpoint that met now failing and WNS no worse; missed on 08 (slow setup WNS -2.92 ns, TNS -704.7 ns, 1,156 endpoints newly failing) and the combined drop (WNS -2.77 ns, 1,247 newly failing in eg_a), whose patches the plan predicted to fail; three attempts on the route guard (next track, two tracks, crossings and extracted capacitance) | no negative slack in any mode or corner; no rerun compared | open: met on every routed change (01, 02, 03, 05 and 08), whose start and results have no failing endpoint; not judged on the rest |
| 4, legal placement, no new DRC or antenna violation, area under +3% | met: placement, antenna, routing and signoff's drc pass on every routed result of the thirteen, cell area within +0.153% of the start (the combined drop) | placement and antenna pass | open: met on 01, 02, 03, 05 and 08 routed by checkout bdd4a46, which takes the start's metal fill out and lays it again (placement, antenna, routing and drc pass, cell area -0.010% to +0.006%); their first routes, by checkout a1b2076, failed routing and drc from shorts to the metal fill (row AD1); not judged on the other changes |
| run time of export, plan and apply under 30 minutes | open: met on every run of the eleven changes that map without options (export 383 s and plans of 17 to 120 s, engine of commit 7160fdb) and by every earlier run; the combined drop under `-timing_advisory` took 1,660 s with the engine of commit 130338e, and its plan alone 1,587 s with the engine of commit 7160fdb, about 1,975 s with the export, on a shared machine | 10 to 43 s | met on every plan that ran: export 2 min, plans of 27 to 456 s; the combined drop's plan took 1,683 s and left it unmapped |

Change 04 was routed again from its applied database with checkout 4fc3e49 and signed
off after the rest (the run record "pktbuf, second full-size ECO runs"). Full-size figures of 01 to 07 and 09
to 11 are from the run record "pktbuf, second full-size ECO runs" (checkouts 8b7549f,
8b6c4ca and d6ddb4e as that record lists, frozen start of 88d0656), the baseline's
from the "Baseline ECO script" document on the same start, and reduced ones from the run record "Reduced pktbuf, the engine through the change set"
(commit 8dd03a9). Bar 3 on 05, 09 and 10 comes from routes made again with the third
route guard (checkouts e526c36 and d2b5c4e), and 06's from checkout d2b5c4e, all in
the run record "pktbuf, slack lost in the reroute of changes 03 and 09". The figures of 08, 12 and the combined drop are
from the run record "pktbuf, third full-size ECO runs": 12 was planned with the
engine of commit 581fea2, routed and signed off with that checkout, and 08 and the
combined drop were planned with the engine of commit 130338e. Their routes, made with
`-no_guard` by checkout 50665b9, and their sign-off are in the run record "pktbuf,
routes of the advisory patches of 08 and the combined drop", whose logs were lost
with the machine they ran on. Counted cells of the
ten changes are those of their routed lists (10 counts 68 there; the engine of
commit d8ce2a5 gives 66).

On pktbuf at full size, bars 1, 2 and 4 are met on the full change set and bar 3 is
not, so the first release is not made. On hdrparse the four bars are met on changes 01,
02, 03, 05 and 08 and not yet measured on the rest, so the second release is not made
either.

## Known issues

Each item names its cause and, where one exists, the run that shows it.

- **Change 08 and the combined drop map only with ``-timing_advisory``.** On 12 the
  logic stage now proposes the designer's ties of the length-side sinks of
  ``word[7]`` and ``word[6]`` and their inverted copies, and a hold fix in front of
  the ``word[7]`` register's own data pin keeps its hold path within its margin, so
  12 maps, routes and meets every bar (the run record "pktbuf, third full-size ECO runs"). On 08 three
  attempts on the logic missed: the covering proposal and opened frontier of the
  second full-size runs, the refit and the neighbour patterns
  (the run record "pktbuf, joint rectification of changes 08 and 12"), and a fourth look whose rules were not kept.
  The best of them, the designer's kind of set of commit 292eee6 (not kept), was
  judged 0.090 ns short of its margin at ``g_queue[0].u_desc.mem[0][0]`` D, and the
  engine of this commit leaves 08's accepted set unmapped for ``TIMING`` at that
  endpoint. The combined drop stops at the same endpoint (1,476 points ``TIMING``,
  engine of commit fdcf74d). With ``-timing_advisory`` both map and prove, 08 with
  340 counted cells and the combined drop with 444, but their patches are predicted
  to bring slow setup WNS from the start's -0.40 ns to -3.74 and -4.01 ns. Their
  guarded routes spent hours in guard rounds, so both were routed with `-no_guard`.
  They pass equiv, placement, antenna, routing and drc, and miss bar 3 with slow
  setup WNS of -2.92 and -2.77 ns, over a thousand endpoints newly failing in each
  (the run record "pktbuf, routes of the advisory patches of 08 and the combined
  drop"). On both, the correlation finds hundreds of endpoint checks outside their
  margins.
- **Buffers of a wide patch output do not take nearby loads.** The unit test
  ``Plan.WideOutputBuffersTakeNearbyLoads`` fails. Loads inside the patch are
  clustered at the centre of their component, since they are not placed yet, so the
  halving splits them in an arbitrary order. On ``buffer_tree_output`` one buffer of
  the lower level takes loads at x 24 and 94 um, across the whole block.
- **Advisory figures pessimistic on new groups.** A new group under a maximum delay
  gets a lower bound on its required time that credits no clock latency, so its
  advisory slack can read up to the launch clock's latency (about 1.3 ns for
  ``clk_reg`` at slow) worse than the timer's.
- **Run time over its limit on the combined drop.** The plan step of the combined
  drop under ``-timing_advisory`` took 1,587 s with the engine of commit 7160fdb,
  and with the export's 383 s its whole run would take about 1,975 s, over the
  1,800 s allowed (08: about 1,865 s), on a machine that other plans, builds and unit
  tests shared (the run record "pktbuf start rebuilt, and the change set planned
  again"). With the engine of commit 130338e the whole run took 1,660 s. The eleven
  changes that map without options take 17 to 120 s to plan.
- **Bar 3 not met on 03, 04 and 06 after three attempts.** The route guard was tried on
  the next track, on two tracks, and then with crossings counted by layer, each
  guarded net's extracted capacitance checked against the start's and nets that the
  router moved on its own held when they add to it. The third guard meets bar 3 on
  05, 09 and 10, where the second missed by 0.1 to 0.5 ps. On 06 the best result is
  -2.4687 ns of slow setup TNS against the rerun's -2.4634 ns (5.3 ps, count[1053]
  to count[1055] losing 8.8 ps each), where nets that the router moved run beside
  ``count[1024]`` and ``_15450_`` (+0.54 and +0.41 fF) and one violation with 267
  shapes held gave the guard up. On 03 the best result is still the second runs'
  -2.4637 ns (0.3 ps): the third guard's crossing holds pushed ``eco_net_1`` along
  ``clknet_leaf_385_clk_in_regs`` for 16 um, and its second round, with 114 shapes
  held, left four Metal2 shorts after 44 detailed-route iterations and was stopped.
  04 has no result with the third guard; with the second its guard was given up and
  it missed by 36.4 ps (the run record "pktbuf, second full-size ECO runs"). Two routes of 04 with the third
  guard were stopped by hand: one (checkout e1b84d5) held 226 shapes in its first
  round and was still in that round's detailed route, and the other (checkout
  6a94308, the run record "pktbuf, third full-size ECO runs") reached its second round with 31 shapes held,
  whose detailed route stood at 7 violations after 54 iterations, 3.7 hours after
  the route began. Bar 3 is therefore not met on the
  full change set (the run record "pktbuf, slack lost in the reroute of changes 03 and 09", section "Crossings, extracted
  capacitance and the router's own moves").
- **Guard given up on some routes.** 05 and 10 now route with the guard met (code
  0). 09 ends with code 3 because a new net, ``eco_net_4``, crosses ``net9756`` on
  Metal3 in every round, a gain of under 0.01 fF that moves no endpoint by 0.1 ps.
  06 gave the guard up on one violation with 267 shapes held. The route step now
  releases only the nets held within 2 um of such a violation, which let 06 go on to
  a second round, but that round held 414 shapes and its detailed route still had
  six violations after 45 minutes, so it was stopped. Holding a crossing across 15
  tracks can put hundreds of shapes in a round, which slows the detailed route and
  can leave shorts (03).
- **Error bounds exceeded.** At full size every routed change except 01 has endpoint
  checks below the prediction less its margin (the run record "pktbuf, second full-size ECO runs"). On 02,
  03, 07, 09 and 11 the excess is at most 26 ps, most of it at a margin of zero,
  where the reroute moved an endpoint that the plan did not change. On 05 (82 ps at
  ``u_egress.sel_queue[2]``, whose patch reads frontier nets opened through their
  gates), 06 (89 ps) and 10 (67 ps), whose routes gave the guard up, it is larger.
  The bounds were raised once from the first correlation record (specification,
  Error bounds) and have not been raised again for these.
- **Clock-net tapers lost in the route step.** The start's DEF has 292 ``TAPER``
  segments, the no-edit rerun's 149 and the routed ECOs' 105 to 113, which moves 12
  clock and delay nets by up to 0.19 fF. It costs no slack on the runs checked, and
  its cause was not found.
- **Open review rows.** Rows U2 to U6 of the design review table have no fix yet: nets
  rerouted outside the change list (guard rounds, the DRT-1231 retry) are not
  predicted, a held stretch can cover a pin's access, nets with 20 ps or more of
  slack are not guarded, lost coupling under 1 fF is not modeled, and a start point
  behind a borrowing latch gives too deep a shared clock pin. U7's antenna count
  across a guard round is fixed as Y1 (below). Rows V4 to V7 have no fix either: a
  covering set that fails its proof is proposed again each round outside the work
  budget, a copy chosen for one component moves the readers of another, the
  placement swaps and copy trials stop on wall clock (240 s) and on counts that the
  specification does not give, and the 0.5 ns opening test compares arrivals of
  different clocks. Rows W1, W2 and W4 of the review of the new rectification rules
  have no fix: copies of a fixed net are committed whatever their rewiring costs, a
  covering candidate whose constant is already built counts as size 1 with all its
  pins, and a proof that fails only at an equal output is refitted again and again.
  W5 is fixed in part (SAT calls are still outside the work bound). Rows X3 and X4, from the review of the third route guard,
  have no fix: clock-net gains name only touched nets on every clock net, and
  losses of capacitance are never checked. X1, X2, X5 and X6 are fixed in the
  specification and the route step. A gain that names no net, a released touched
  net that still acts and a guarded net that lost its wire now end route with code
  3, and the guard's unit tests cover these cases, the release limit and the
  driver's last session on the bench. The session bound of X5 (66 sessions) keeps
  a route from being cut, but at 8 to 95 minutes a session a route that used it
  all would take 9 to 105 hours.
  The full-size routes were not made again with these rules. Of the third guard's
  finished route logs (05 g3b and g3c, 06 g3d and g3e, 09 g3b and g3d, 10 g3d), only
  06's g3d and g3e, which gave the guard up anyway, log a gain that names no net,
  and none releases a touched net, so the logs of 05 g3c and 10 g3d argue for code 0
  under the new rules as well. Bar 3 figures in this README come from signoff's
  timing, not from the route code.
  Rows Y1 to Y6 came from the review of the rules changed since commit 6a94308. Y1,
  Y2, Y4 and Y5 are fixed and covered by unit tests (route_guard_test.cpp,
  fanout_group_test.cpp), and Y6 is fixed and covered by advisory_retry_test.cpp.
  Y3 is fixed and covered by Diff.RectifyKeptPatternsFirst: the samples and their
  neighbours now take the kept pattern slots first, and the patterns written before
  the sampling only the room left. Rows Z1 to Z3 came from the
  review of the physical-stage rules changed since commit f57bf71. Z1 (a hold fix
  whose nearest spare buffer was taken left its sink on a delay cell that was never
  placed) is fixed. Z2 (a multicycle whose ``-to`` keeps
  it out left a new group without a prediction) and Z3 (a hold fix outside the patch
  owned by one group, so that another group breaking the same check alone was
  dropped as ``TIMING``) are fixed, and so is Z4 (a tie net took loads beyond its
  fanout limit). Z1 to Z4 are each covered by unit tests (hold_fix_test.cpp,
  exception_state_test.cpp, tie_high_test.cpp). Row AA1 (a dont_touch spare holding
  the first pins of two touched nets stopped the route with ODB-0369) is fixed and
  covered by route_guard_test.cpp. Row AA2 (a dont_touch cell left with no load
  was given a ``remove`` record, so the plan ended with code 3) is fixed and covered
  by Plan.DontTouchSideCellFixedBelow. The report line that lists such a cell is not
  checked by a test.
  Row AA3 (a removed cell took its pins off their nets with no judgement) is fixed
  and covered by removal_test.cpp. Rows AB1 to AB6 came from the review of the rules
  changed since commit 130338e (the timer's constraints, ``-no_guard``, the plan's
  timing fixes) and are fixed, AB1 to AB5 with unit tests (timer_ports_test.cpp).
  Rows AC1 (a new group kept its anchor row's clock pessimism credit) and AC2 (an
  input port behind a driving cell was not held to that cell's Liberty limits) came
  from the review of the rules changed since commit 5e9770d and are fixed, with unit
  tests. The anchor row of AC1 now loses its whole clock spread where its group has
  both port and register start points, which can be pessimistic by up to that
  spread (argued, not run). Row AD1 (route kept the start's metal fill while it
  routed, so new wires on hdrparse shorted to fill) is fixed in route, which now
  takes the fill out and lays it again from the setup's ``fill_rules``, with unit
  tests on the route bench, whose stand-in router can't show how the real router
  routes where the fill stood. In the fill that route lays again, Metal1 keeps 1 of
  its 52 shapes on the bench, because the filler cells go in first.
- **Weaknesses seen in the unit cases.** After a removal on the worst setup path of
  ``removed_load``, the slow hold at ``s_q_reg/D`` is predicted to gain 16.4 ps,
  with a margin of 16.4 ps, where OpenSTA sees a loss of 0.3 ps. A load taken off a
  net should make its arrival earlier, so the sign looks wrong, and the error is
  within the unit tests' 1 ps allowance only. A removed register's clock pin leaving
  its clock net and the ``warning: kept`` lines of the report are not covered by a
  test. A driving cell's own pin limits are not applied to its port's net, inout
  ports are not modelled as drivers, and a sink's default transition limit on a net
  driven by a cell still comes from the driver's library, which matters for SRAM
  inputs. Limits of transition and capacitance on port-driven nets have no test of
  their own.
- **Frontier fanout count.** A frontier net counts the loads that the patch takes off
  it when its fanout is judged, so it can look full when it is not
  (Plan.FrontierCopyBelowDrivenBuffer depends on this).
- **Plan pessimism at a rewired pin.** The loss at a rewired pin is charged against
  the smallest slack along the path, which may be another endpoint's. On 05 that
  charged ``state[1]`` 3.5 ns where OpenSTA sees 1.3 ns (the run record "pktbuf, change 05 left unmapped on timing").
- **Reduced pktbuf figures are old.** The reduced change set was last run in full at
  commit 8dd03a9; CI runs changes 01 and 04 of it on every landing.
- **Tool tuned on the reduced pktbuf before the freeze.** The engine was developed on
  the reduced configuration of earlier pktbuf revisions (commits 2987c14 to 88d0656)
  and on unit cases. Since the freeze it was changed on the full-size runs of the
  frozen pktbuf. It was first run on hdrparse on 2026-12-21, after the start's
  figures and the baseline's were recorded, and was not changed for it, except that
  route now handles the metal fill that hdrparse's start has.
- **hdrparse only partly judged.** Its start was laid out with the frozen settings,
  which lack what pktbuf's start needed (``REMOVE_ABC_BUFFERS``, ``SKIP_REPORT_METRICS``,
  the repair margins), and met its timing target with +0.198 ns of setup slack at
  slow. Five changes were routed and judged. Routed again with the metal fill taken
  out, 01, 02, 03, 05 and 08 meet all four bars; 06, 07, 11 and 12 map but were
  not routed, and no correlation of predicted and signed-off slack was made. Changes 04, 09 and 10 stay ``TIMING`` within their margins without
  ``-timing_advisory``, where the margins are large (1.67 ns at ``s4_hash[15]`` on
  10, against a predicted slack of 1.52 ns), and the combined drop is predicted to
  fail by 0.35 ns at a checksum register after a plan of 1,683 s. The baseline's runs of
  10 and the combined drop were stopped unfinished after 123 and 69 minutes.
  The plan's ``summary.tsv`` counts antenna diodes whose nets it rewires, which the specification's count lists
  apart (4 cells on 03 and 06). Its reduced configuration is 7,200 cells, and a line
  reset inside a register-bus setup window can leave the bus master and the block
  disagreeing on whether an access was taken.
- **Start sign-off not clean.** pktbuf's start misses setup at slow on 12 ingress
  counters (-0.399 ns), one SRAM output drives 68.2 fF against 64 fF, and signoff's
  extraction leaves one spare tie net's cell off the net (listed in signoff/pending,
  the last as a tool fault, which signoff 1.6d still shows on every ECO run). The
  export accepts a tie net that is only partly annotated for the same reason.
- **Metal-only antennas.** Route repairs antennas under -metal_only with jumpers only
  where OpenROAD offers them and connects no spare diode, and that path never ran,
  since no antenna violation arose (the run record "Metal-only change on the reduced pktbuf").
- **Incremental routing.** Route makes the router redo a touched net by disconnecting
  and reconnecting one of its pins before global_route -start_incremental, an
  internal behaviour of this OpenROAD checked only on the test blocks. Each guard
  round costs a new OpenROAD session, because the detailed router ignores
  obstructions added after its first run in a session.
- **Planted faults.** Row 2 of the fault table does not build and row 3 is shown
  equivalent. A tightened clock period or delay passes every check that runs without
  a layout, because signoff's sdc check refuses only constraints easier than the
  specification's.
- **CI time.** The last two CI runs took 42 and 57 minutes, against an aim of 20,
  because full-size routes and sign-off runs of hdrparse shared the machine. The run
  of commit 5cc9e11 took 17.5 minutes beside one route.
- **Reduced pktbuf size.** The CI block has 4,600 cells against an aim of 4,000, most
  of the excess hold buffers at its SRAM.
- **Export.** Group labels ``clock`` and ``genclk`` for clock-network paths and the
  long exception texts are not in the formats; SDC hashes cover only the named file.
- **Not run on the start.** Gate-level simulation, coverage, mutants, the kit's extra
  DRC rules (left off on the ECO results too) and density.
