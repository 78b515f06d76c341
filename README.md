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

It builds the engine, runs the 287 unit tests through ctest, takes the reduced pktbuf
(one SRAM) through the stock flow and sign-off extraction, runs `penknife run`, `route`
and `count` on changes 01 (one gate) and 04 (a new state bit without reset, routed
without the route guard), proves each routed result equal to its revised netlist with
signoff's equiv, and plants the committed faults of `tests/faults/faults.tsv`. It ends
with `ci: N passed, M failed` and fails on any failure that `tests/known_misses.tsv`
does not list. `.ci/run` with an empty HOME, from a fresh clone of commit eb6c96a, ended with
`ci: 299 passed, 1 failed`, the failure a listed miss (one unit test of the buffer tree),
in 39 minutes on this machine with no other run, 23 of them in planting the faults. The
commits after eb6c96a change documents only.

Full-size runs are make targets outside CI: `make pktbuf-start pktbuf-signoff-start`
(the start, about 12 minutes on 12 cores, then sign-off), `make pktbuf-revised`,
`make pktbuf-eco-start`, `make pktbuf-rerun`, `make pktbuf-eco`, `make pktbuf-baseline`,
`make pktbuf-judge` and `make pktbuf-correlate` (`mk/eco.mk`), and for the second block
`make hdrparse-start hdrparse-revised` with `make hdrparse-eco-start`, `hdrparse-rerun`,
`hdrparse-eco`, `hdrparse-baseline` and `hdrparse-judge` (`mk/hdrparse_eco.mk`).
`make pktbuf-eco ECO_PLAN_OPTIONS=-timing_advisory ECO_ROUTE_OPTIONS=-no_guard` plans
and routes with those options, and `ECO_RUN_LOCK=build/eco/pktbuf/full/%/run.lock`
gives each case a lock of its own so that runs go side by side (their times are then
shared). The benches of the test blocks are `make pktbuf-bench` and `make hdrparse-bench`,
and `make pktbuf-bench-revised` and `make hdrparse-bench-revised` run the bench on
changed RTL (the runs that design.json lists under `bench.revised`).

## Bars

pktbuf was frozen at commit 88d0656 and judged on that start until its crossings and
resets were mended. Its start is now that of commit 83dd850, laid out again with the
same flow settings and periods after the configuration copies were held clear after a
domain reset and the handshake given a known state at power-up (the run record "pktbuf
start with the configuration held after a domain reset"), with every patch refreshed.
Its figures are in the run record "pktbuf, the change set on the held-configuration
start". The start of commit 3cd3f24 and its change set are in "pktbuf start after the
crossing and reset mends" and "pktbuf, the change set on the mended start", and the
first start's in "pktbuf start" and the records that follow it. The scripts of those
records are the tool's own make targets and run at the commits that the records name.
hdrparse is frozen at commit 9c2022b, with changes 01 and 02 mended since so that
change 02's sense of CTRL bit 0 reaches every use. Its start was rebuilt on this
machine to the same figures, and its results are in the run records "hdrparse start"
and "hdrparse, changes 01, 02 and 06 with change 02's sense of CTRL bit 0". The pktbuf
figures below are those of commit 1eaed9e and its run records, and the hdrparse figures
those of commit cd731ae and the runs its records name.

| bar | pktbuf, full size (start of 83dd850, 13 runs) | pktbuf, reduced (CI) | hdrparse, full size (frozen start) |
|---|---|---|---|
| 1, patched block equal to the revised netlist | open: signoff's equiv passes on the eleven routed changes (05, 06 and 08 planned with `-timing_advisory`); 12 and the combined drop are unmapped | passes on 01 and 04 | open: equiv passes on every routed change (01, 02, 03, 05, 06 and 08); 04, 09 and 10 map only with `-timing_advisory`, 07, 11 and 12 map but were not routed, and the combined drop leaves 790 points `TIMING` |
| 2, 30% fewer counted cells than the baseline | open: 1,485 counted cells against the baseline's 15,098 on the eleven mapped changes, 90.2% fewer (05 alone 27.0%, 10 alone 24.3%); 12 and the combined drop have no count, where the baseline counts 2,164 and 5,751 | not compared | met by count on the twelve changes: 909 counted cells (731 of them in the patches of 04, 09 and 10 under `-timing_advisory`) against 13,353 of the baseline on the eleven changes other than 10, whose baseline did not finish, so at least 93% fewer |
| 3, no endpoint that met fails, WNS and TNS no worse than the no-edit rerun | not met: met on the eight default plans (01, 02, 03, 04, 07, 09, 10, 11); missed on 05 (`eg_a` slow setup WNS -1.86 ns, 91 endpoints in the egress scheduler), 06 (-0.240 ns, 25 descriptor writes) and 08 (-4.53 ns, 1,157 endpoints), all three advisory; 12 and the combined drop not routed | not judged | open: met on every routed change (01, 02, 03, 05, 06 and 08), whose start and results have no failing endpoint; not judged on the rest |
| 4, legal placement, no new DRC or antenna violation, area under +3% | not met: placement, antenna, routing and drc pass on the eleven routed changes, cell area -0.005% to +0.628%; 09 connects new gates to three port nets ahead of their input buffers (signoff's `port_buffers`); 12 and the combined drop not routed | placement and antenna pass on 01 and 04 | open: met on 01, 02, 03, 05, 06 and 08 (cell area -0.010% to +0.015%); not judged on the rest |
| run time of export, plan and apply under 30 minutes | not met: 331 to 643 s on the eight default plans and 1,179 s on 06, taken side by side with other runs; 05 took 1,823 s and 08 3,427 s under `-timing_advisory`, and the logic stage alone of 12 and of the combined drop took over 30 minutes | 10 to 41 s in CI | met on every plan that mapped (export 41 s to 2 minutes, plans of 10 to 456 s); the combined drop's plan took 940 s and left it unmapped |

On pktbuf at full size no bar is met on the whole change set: 12 and the combined drop
are unmapped, bar 3 is missed on 05, 06 and 08, bar 4 on 09, and the advisory plans of
05 and 08 take over 30 minutes, so the first release is not made. On hdrparse the four
bars are met on changes 01, 02, 03, 05, 06 and 08 and not yet measured on the rest, so
the second release is not made either.

## Known issues

Each item names its cause and, where one exists, the run that shows it.

- **The combined drop and 12 unmapped on pktbuf.** On the start of commit 83dd850 the
  combined drop leaves 1,521 points ``ELECTRICAL``, a patch edge reaching 0.649 ns at
  ``g_bank[0].u_bank.g_lane[0].u_ram/B_ADDR[0]`` against the SRAM's 0.595 ns limit,
  with and without ``-timing_advisory``. 12 leaves 1,170 points ``TIMING`` (predicted
  -1.44 ns at ``g_queue[0].u_desc.mem[0][0]``), and under ``-timing_advisory`` its
  plan maps every point and then stops with code 2 on ``combinational loop through
  instance _20897_``, a gate of the start that the patch closes into a loop; the fault
  was not traced. 08 maps only under ``-timing_advisory`` and misses bar 3 by 4.53 ns
  (the run record "pktbuf, the change set on the held-configuration start"). On
  earlier starts the combined drop and 08 mapped only under ``-timing_advisory`` and
  missed bar 3 by nanoseconds after three attempts on their logic (the run records
  "pktbuf, joint rectification of changes 08 and 12" and "pktbuf, routes of the
  advisory patches of 08 and the combined drop"), and 08's advisory plan mapped only
  on a quiet machine, which the plan's wall-clock limits (review row V6) likely cause.
  On this start it mapped at a load average of about 25.
- **A patch reads port nets ahead of their input buffers.** 09's change list connects
  new gates to ``reg_addr[0]``, ``reg_addr[1]`` and ``reg_addr[8]`` themselves, so
  signoff's ``port_buffers`` item fails and 09 misses bar 4 on the start of commit
  83dd850. The plan takes a frontier net by function and does not prefer the buffered
  copy of a port; no unit test covers it.
- **Changes 05 and 06 miss bar 3 on pktbuf.** The mended change 05 pays the deficit at
  the scheduler's CHECK state, which puts its patch on the egress scheduler's paths.
  It maps only under ``-timing_advisory``, with a predicted miss of 0.307 ns at
  ``u_egress.deficit[0]``, and routed it misses by 1.86 ns in ``eg_a`` at slow, with 91
  endpoints newly failing (0.885 ns and 85 in a first run of the same start, 1.28 ns
  on the start of commit 3cd3f24). 06 stops on ``TIMING`` at a predicted +0.216 ns
  against a margin of 0.274 ns and, planned with the option, misses by 0.240 ns on 25
  descriptor writes; on the start of commit 3cd3f24 it met bar 3.
- **Buffers of a wide patch output do not take nearby loads.** The unit test
  ``Plan.WideOutputBuffersTakeNearbyLoads`` fails. Loads inside the patch are
  clustered at the centre of their component, since they are not placed yet, so the
  halving splits them in an arbitrary order. On ``buffer_tree_output`` one buffer of
  the lower level takes loads at x 24 and 94 um, across the whole block.
- **Advisory figures pessimistic on new groups.** A new group under a maximum delay
  gets a lower bound on its required time that credits no clock latency, so its
  advisory slack can read up to the launch clock's latency (about 1.3 ns for
  ``clk_reg`` at slow) worse than the timer's.
- **Run time over its limit.** On the start of commit 83dd850, beside up to twelve
  other runs, the advisory plans of 05 and 08 took 1,823 s and 3,427 s with export and
  apply, and the logic stage alone of 12 and of the combined drop took 2,050 and 2,300 s
  under ``-timing_advisory`` (1,360 and 1,570 s without). The default plans that map
  take 331 to 643 s, most of it the export. On the start of commit 3cd3f24 the combined
  drop's plan took 1,955 s.
- **Bar 3 on the earlier pktbuf start.** On the start frozen at commit 88d0656, whose
  ingress counters failed setup by up to 0.4 ns, 03, 04 and 06 missed bar 3 by 0.3 to
  36.4 ps of slow setup TNS after three attempts on the route guard (the run record
  "pktbuf, slack lost in the reroute of changes 03 and 09"). The starts of commits
  3cd3f24 and 83dd850 have no failing endpoint. On both, 03 and 04 meet bar 3, and 06
  met it on the first.
- **Guard given up on some routes (earlier pktbuf start).** 05 and 10 now route with the guard met (code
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
  On the start of commit 83dd850, ``flow/judge.tcl`` finds 9,761 of 56,572 judged
  endpoint checks of the eight default results outside their margins, on either side,
  and ``make pktbuf-correlate``, which counts only the checks below the prediction less
  the margin, passes 11 alone among the eleven routed changes; the worst excess is
  0.628 ns on 05, 0.182 ns on 08 and at most 52 ps on the rest (the run record "pktbuf,
  the change set on the held-configuration start").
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
  Rows AE1 to AE7 came from the review of pktbuf's mended crossings and from the first
  plans on the mended start. AE1 (a word captured in part as ``rst_in_n`` falls) and
  AE4 are fixed in the block, AE5 and AE6 in the engine with unit tests, AE2 and AE3
  in the block (commits 83dd850 and 5f56a81), with rows AF1 to AF5 and AG1 to AG5 from
  the reviews of the two mends, and AE7 is open (below).
- **pktbuf design rows still open.** Review row AE7 has no fix: the bench's
  ``reg_access`` can wait forever when a register reset clears ``abort_reg`` on the edge
  at which it is checked, which no committed run meets. The bench run
  ``settings_after_eg_reset`` passes on the RTL before the mend of row AE3 as well,
  since a DRR queue needs two passes to send and the window after ``rst_eg_n`` is
  shorter, so it guards the egress side of that row only where a strict queue would
  send. The review of commit 83dd850 (rows AG1 to AG5) led to rules in the block's
  document, not to RTL changes: a power-up reset of four cycles of the slowest clock,
  a domain reset of at least two ``clk_reg`` cycles (a shorter one can go unseen and
  leave that domain's copy clear until the next register write), no domain clock
  period above twice that of ``clk_reg``, and ``reg_ready`` figures that count no
  crossing delay. No check enforces the reset lengths or the clock rule, and no
  committed run has crossing delays. pktbuf's bench checks the three hazards that a
  zero-delay run can't show (Gray steps, reset assertion, snapshot stability) with
  bound checks, not in gate simulation.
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
  commit 8dd03a9, on the earlier RTL; CI runs changes 01 and 04 of it on every landing.
- **Tool tuned on the reduced pktbuf before the freeze.** The engine was developed on
  the reduced configuration of earlier pktbuf revisions (commits 2987c14 to 88d0656)
  and on unit cases. Since the freeze it was changed on the full-size runs of the
  frozen pktbuf. It was first run on hdrparse on 2026-12-21, after the start's
  figures and the baseline's were recorded, and was not changed for it, except that
  route now handles the metal fill that hdrparse's start has.
  After pktbuf's crossings and resets were mended, its first full-size plans found two
  faults of the engine, fixed as review rows AE5 (the inverted output of added state)
  and AE6 (the buffer tree), each with unit tests of its own, before the change set
  was planned again.
- **hdrparse only partly judged.** Its start was laid out with the frozen settings,
  which lack what pktbuf's start needed (``REMOVE_ABC_BUFFERS``, ``SKIP_REPORT_METRICS``,
  the repair margins), and met its timing target with +0.198 ns of setup slack at
  slow. On the start rebuilt on this machine to the same figures, 01, 02 and 06,
  with change 02's sense of CTRL bit 0 carried to every use, route and meet all four
  bars (the run record "hdrparse, changes 01, 02 and 06 with change 02's sense of CTRL
  bit 0"), as 03, 05 and 08 did on the first build of the start (the run record
  "hdrparse start"). 07, 11 and 12 map but were not routed, and no correlation of
  predicted and signed-off slack was made. Changes 04, 09 and 10 stay ``TIMING``
  within their margins without ``-timing_advisory``, where the margins are large (1.67
  ns at ``s4_hash[15]`` on 10, against a predicted slack of 1.52 ns). The combined
  drop, planned again with the mended 01 and 02, leaves 790 points ``TIMING`` after a
  plan of 940 s, most of them accepted jointly with ``u_capture.word_index[3]`` or
  ``in_ready``, where the earlier combined drop left 84. The baseline's run of 10 was
  stopped unfinished after 123 minutes, and its runs of the combined drop after 69
  minutes on the first start and after 134 minutes on this one. The plan's
  ``summary.tsv`` counts antenna diodes whose nets it rewires, which the
  specification's count lists apart (4 cells on 03 and 06). Its reduced configuration
  is 7,200 cells, and a line reset inside a register-bus setup window can leave the bus
  master and the block disagreeing on whether an access was taken.
- **Start sign-off not clean.** pktbuf's start of commit 83dd850 fails signoff's
  parasitics check on three spare tie nets (``spare_c85_lo_0``, ``spare_c23_lo_0``,
  ``spare_c73_lo_0``), which have their wires in the routed database and pass routing
  and LVS, but for which OpenRCX writes no ``D_NET``, in signoff's SPEF and in the
  flow's own ``6_final.spef`` alike; earlier layouts showed it on one such net. Its
  electrical check fails on one SRAM output, ``g_bank[2].u_bank.g_lane[1].u_ram/B_DOUT[8]``,
  which drives 66.39 fF at slow against its 64 fF limit (signoff/pending). Every routed
  ECO result and the no-edit rerun fail both in the same places. The export accepts a
  tie net that is only partly annotated for that reason.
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
- **CI time.** `.ci/run` from a fresh clone took 39 minutes on a quiet machine (commit
  eb6c96a), 23 of them in planting the faults, and 39 minutes too beside the full-size
  pktbuf start (commit 0fde161), against the aim of 20. It took 18.8 minutes at commit
  5f7df9f beside one full-size route, and why it has grown was not looked into.
- **CI's route of 01 ended with code 3 before.** On the reduced start of commit 3cd3f24
  the route of change 01 left clock nets 0.0001 to 0.0033 fF above their start with no
  net named, which the guard's rule counts as acting unheld, so route ended with code
  3. It passes on the reduced start of commit 83dd850 (CI of 0fde161), where it is no
  longer a listed miss. A gain has no lower bound in the specification, so the same
  small gains can end a route with code 3 again.
- **CI routes 04 without the guard.** On the same reduced start the guard's first round
  on 04 held 109 stretches, and its detailed route still had 10 violations after 45
  iterations and 40 minutes, so CI routes 04 with ``-no_guard`` (``CI_NO_GUARD`` in
  mk/ci.mk). Holding many stretches can leave the router unable to finish, as on the
  full-size 03 and 06 of the earlier start.
- **Reduced pktbuf size.** The CI block had 4,600 cells against an aim of 4,000 before
  the mends, most of the excess hold buffers at its SRAM; it was not counted again.
- **Export.** Group labels ``clock`` and ``genclk`` for clock-network paths and the
  long exception texts are not in the formats; SDC hashes cover only the named file.
- **Not run on the start.** Gate-level simulation, coverage, mutants, the kit's extra
  DRC rules (left off on the ECO results too) and density.
