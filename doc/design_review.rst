Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and who worked concrete cases through it. Findings R1 to R12 came from the first
review, S1 to S6 from a second reading of the plan. Each row names the case that
fails, the fix now in the Penknife specification, and the test or run that covers
it. Findings T1 to T9 came from a third review, of the rules that S1 to S6 and
later work changed, in which each case was run on the engine. Findings U1 to U7
came from a fourth review, of the rules changed since commit ef85476: the shared
clock pin and clock muxes, the model of rerouted nets and lost coupling, the route
guard, the frontier copy rule, the route step's refill and name lookups, and the
plan-time fixes. Its cases were worked through the Penknife specification and the
code. The guard bench tests and the unit tests of the shared clock pin, the
rerouted-net model and the frontier copy were run (18 tests, all passing), and the
slacks of the frozen full-size pktbuf export were counted. U1 was run on the guard
bench, and the other rows were argued from the code and the run records, since a
full-size route takes tens of minutes. The same review argued that an inverter in
the clock tree, a clock gate whose enable changes, an inverter below a redriven
pin, the refill's row bins and the route step's unescaped name lookups give no
fault. U1 has since been fixed in the specification and the guard. U2 to U7 have
no fix yet, so each of those rows names what would fix it. A cover marked open has
not run yet, and every open cover of R1 to U7 is listed in the known issues. The
unit tests named in rows R1 to T9 passed, all 87 of them, at commit 02e3a90 (ctest
in a build of that commit).

Findings V1 to V7 came from a fifth review, of the rules changed since commit
7f69921: the candidate order, proposals and work budget of the rectification, the
frontier copy choice and the late frontier nets opened in a second plan, the
guard's next-track run and its giving up, SDC files read through ``source``, and
the route log kept on failure. All 128 unit tests were run at commit 83aabd4 and
passed. The SDC reader was run on hand-written SDC files through a small driver
linked with the engine, and the guard bench was run with its stand-in router
changed so that the last session routes differently from the held one. V4 to V7
were argued from the code. No full-size plan or route was run. The same review
argued that an opened gate can't read a net in the patch's own fanout, because its
inputs lie in the fan-in of a frontier net that the frontier rule already keeps out
of that fanout and the walk stops at a buffer whose input the patch drives or
moves. It also argued that an opening which bypasses a hold buffer is judged for
hold at every corner in the second plan, which must be feasible as a whole. V3 has since
been fixed in the specification and the code, with tests. V1 was first fixed in the
reader of the mode SDC, and V1 and V2 are now fixed by reading the constraints that
the timer writes in the export instead, with tests. V4 to V7 have no fix
yet, and their open covers are listed in the known issues.

Findings W1 to W6 came from a sixth review, of the rectification rules of commits
df44068 to c3a5095. These cover shared sinks, the function of a candidate and its
cost, copies of a fixed net, moves onto nets in another fix's fan-out, the refit, the
partial acceptance after the last round, and the counterexamples and work bound. The
cases were worked through the Penknife specification. Those of W1 to W4 were also run
through ``penknife-engine diff`` at commit c3a5095 on small netlists written for the
review, which are not committed. W1 and W3 were run again on scratch builds of that
commit, one with the copy step switched off and one that reads the partial acceptance
as the specification words it. W5 was argued from the text and the engine's pattern
store, and W6 from the text alone. The same review found no fault in a constant
needed at every load of a gate's net (the engine ties an input of that gate) or in a
move onto a net that has an equal clone outside the other fix's fan-out (the clone was
taken in both declaration orders). The copy that replaces a move in another fix's
fan-out is built from nets outside it, so the frontier rules of S4 and T5 still hold,
and the new rules otherwise fit the plan's rectification and patch extraction, which
they refine. W3, W5 in part and W6 have since been fixed in the specification and the
engine, without a test of their own yet. W1, W2 and W4 have no fix, so their rows name
what would fix them, and every open row is listed in the known issues.

Findings X1 to X6 came from a seventh review, of the third route guard of commits
ab2ed72 to 5fcda32. It covers crossings by layer, the extracted capacitance of
guarded nets, the nets named by a gain, the nets that are held or left to the
router, held crossing pieces, the release of held shapes near a violation, the
round limit and the log. The cases were worked through the Reroute section of the
Penknife specification and checked against the run record "pktbuf, slack lost in
the reroute of changes 03 and 09" and the route step's code at commit 5fcda32. The
cases were a crossing on a new layer, a gain with no net to name, a gain on a clock
net, an untouched net moved by the router, crossing pieces at a segment end and
next to a power strap, a violation beside held shapes, an antenna round, the round
limit and a failed extraction. No route, extraction or unit test was run. The same
review found no fault in the crossing pieces next to a power strap, because a piece
left out there lies on a track that a wire could use only by breaking the same
spacing. A crossing moved to a track within one step of a segment end is held by
its own piece in the next round or ends in a guard given up with code 3, so it
costs rounds but reports no false success. X1, X2, X5 and X6 have since been fixed
in the specification and the route step, and the guard's unit tests now cover X1,
X2 and X5. X6 changed only the text. X3 and X4 have no fix yet, so their rows name
what would fix them.

Findings Y1 to Y6 came from an eighth review, of the rules that changed in the
Penknife specification and the file formats between commits 6a94308 and b4c65aa, and
of the code that implements them. These are the unheld pairs and gains of the route
guard, its release, round and session limits and the dropped crossing bound, the
neighbour patterns, kept patterns, shared constants, group ranking and
register-output rule of the rectification, and the plan's ``-timing_advisory``,
fanout count, split buffer and retry. The cases were worked through the text and the
code at commit b4c65aa. All 177 unit tests passed on a build of that commit. The
logic stage (``penknife-engine diff``) was run on a small netlist written for the
review, which is not committed, and change 08 was planned at full size with
``-timing_advisory`` on a scratch build of b4c65aa that adds a trace line and can
skip one early return (Y6). Y1, Y2, Y4 and Y5 were argued from the code, and Y3 also
from the sampling traces of the full-size plans at commit 7801e45. No route was run.
The same review found no fault in the session bound. Counted from the code, the
detailed route adds at most 9 sessions, each antenna round 11 and the route after a
give-up on violations one, which gives 66, and each release is made at most once
between two checks. A released touched net is never held again, and its pairs and
gains and a gain that names no net end route with code 3 as the text says. Crossings
only name nets in the code too, so dropping their bound changed no result. On the
review netlist an inverted copy with few deciding patterns took the plain copy's
constant in place of its own pin move, but the engine made the candidates again
after the tie was committed and then chose the move, so the override cost no patch
size there. The group ranking commits the same copies that it counts, and the fan-in
test of a paired register's output follows the current net's rule. Y1 and Y2 have
since been fixed in the specification and the route step, and Y4 to Y6 in the
specification and the plan, all with unit tests. Y3 has since been fixed in the
specification and the logic stage, and a unit test now covers it.

Findings Z1 to Z3 came from a ninth review, of the rules changed between commits
f57bf71 and 130338e and of the plan and timing code that implements them. These are
the hold fix at a data pin outside the patch, the exception states of groups new at
a pin (false paths, maximum delays and the cases left without a prediction), the
listing of points that read an unmapped component's fixes, and the fixes of rows Y4
to Y6. All 207 unit tests passed on a build of 130338e. The engine's exception
reader was run in a small driver built from its own source on the states of the
frozen pktbuf export and on a hand-written multicycle state (Z2). Z1 and Z3 were
argued from the code. No full-size plan was run, and none of the ten mapped changes
adds a hold fix. The same review found no fault in the reading of the pktbuf
states. A hold check from ``clk_reg`` into ``clk_in`` comes out untimed and one into
``clk_reg`` plain, a setup check into ``clk_in`` takes the 6.0 ns bound, and a
``-from`` list cut at 21 names is skipped as it should be. The bound leaves out the
launch latency, so it stays below the timer's required time as the text gives it. The dependency walk stops at registers, which is right because the
proof cuts there. The per-group fanout demand keeps every set of groups within the
limits whichever are dropped, and the split buffer's host follows the text. Z1 has
since been fixed in the plan, Z2 in the specification and the timing model, and Z3
in the specification and the plan, each with unit tests. Row Z4 was
found later, in the code that ties a pin to a constant, and is fixed in the
specification and the plan, with a unit test.

Row AA1 was found by a full-size route of the combined drop, which stopped on it, and
is fixed in the route step.

Finding AA2 came from no review either. The unit tests written from the specification
for a fix that moves below a dont_touch side input found it, and it is kept here with
the review rows. It was fixed in the logic stage, the plan and the specification
(Edit rules), and all 220 unit tests passed on a build of commit 4b41233. The kept
fan-in of a dead dont_touch cell was also planned once on a copy of the case with a
buffer in front of ``u_side``, which is not committed. The buffer stayed and no
``remove`` record was written.

Row AA3 was found by timing a patched netlist of a small
case in OpenSTA, against the engine of commit 371b951. The case (two gates that the
revision leaves dead beside a short hold path) was written for the row and is not
committed. The unit case ``removed_load`` was written later for the same fault and
is covered by the tests that the row names.

Findings AB1 to AB6 came from a tenth review, of the rules changed between commits
130338e and 5e9770d and of the code that implements them. These are the constraints
that export writes with the timer's ``write_sdc`` and that the engine now reads alone,
``route -no_guard`` and the restore of dont_touch flags after the reconnection, the
exception test order, the outside hold fix shared by every group that breaks the check
alone, the WNS and TNS figures of the ``TIMING`` section, and the new tie cells and a tie
net's fanout limit. All 250 unit tests passed on a build of 5e9770d. ``penknife
export``, ``penknife-engine time`` and ``penknife-engine plan`` were run on copies of the
``timer_sdc`` unit case with constraint sets and revisions written for the review, which
are not committed, and OpenSTA timed the edited netlists on the case generator's wires.
``plan`` was also run on the ``tie_net_fanout`` export with such a revision. The route
changes, the owners of a hold fix and the exception order were argued from the code. No
full-size plan or route was run. The same review found no fault in the restore of
dont_touch flags, because a cell's flag is read once before it is first cleared and set
back only after the last pin is reconnected, while each net's own flag follows its pin.
With ``-no_guard`` no extraction is set up, every check passes at once and no code 3 can
follow, and the export's nets are still looked up. A shared hold fix stays live and keeps
its spare while any owner is accepted, and the ``-to`` list is now tested before the type
as the text says. The inter-clock uncertainties, which ``write_sdc`` prints once for each
pair of edges, and the limits it prints one port to a line are read as the text gives
them. A tie net gets no room back for pins that the patch takes off it. On
``tie_net_fanout`` a revision that uses a spare and ties five pins high gets a new tie
cell although ``hi_n`` ends with six loads, but the freed pins belong to another group,
which the group rule of the fanout count would not credit either, so no row is made. The
figures of the run records "pktbuf, routes of the advisory patches of 08 and the combined
drop" and "pktbuf, the timer's constraints at full size" that follow from others
recompute. AB1 to AB6 have since been fixed, AB4 in the export and the engine, AB6
in the text only, and the others in the specification and the engine. AB1 to AB5 are
covered by unit tests written from the rows, each of which failed on the engine
before the fixes. The fixes of
AB1, AB2, AB3 and AB5 were checked by running the engine of commit 73913df on the
review's own copies of ``timer_sdc`` and timing the edited netlists in OpenSTA on
the case generator's wires, as the review did. All 258 unit tests passed on a build
of that commit.

Findings AC1 and AC2 came from an eleventh review, of the rules changed between
commits 5e9770d and 7160fdb and of the code that implements them. These are the
judgement of removed cells, dead dont_touch cells kept with their fan-in and fixes
moved below a dont_touch side input, the kept pattern slots of the rectification, the
reason of a joint set's first unmapped component, the port table ``ports_MODE.tsv``
and the port model, and the fixes of rows AB1 to AB5. ``penknife export`` and
``penknife-engine time`` of commit 7160fdb were run on copies of the ``timer_sdc``
unit case with netlists, change lists and constraint sets written for the review,
which are not committed, and OpenSTA timed the start and edited netlists on the case
generator's wires. The removal judgement, the dead-logic walk, the kept pattern
slots and the joint-set listing were read in the code and argued only, and no fault
was shown in them. The 34 unit tests of the ``Time`` and ``Removal`` suites and
``Plan.InputPortNetKeepsDesignFanout`` and ``Plan.RemovedFailingGroupLeavesTimingFigures``
passed on a build of 7160fdb. The rest of the suite, and any full-size plan or route,
was not run. The same review found the port table's reader consistent with the text for
``set_driving_cell``, ``set_drive``, ``set_input_transition`` and ``set_load`` on a
port. That a drive resistance changes delay and slew by R times the change of load,
as the timer's load delay does, was argued and not run. AC1 and AC2 have since been
fixed in the specification and the engine. The fixes were checked by running
``penknife export`` and the engine of commit 3b0ddfd on the review's cases and on
variants of them, and OpenSTA on the edited netlists, as the review did. All 269 unit
tests passed on a build of that commit. Unit tests written from the rows, which
failed on the engine before the fixes, now cover both.

Row AD1 was found by signoff on the first full-size routes of hdrparse, whose start
is finished with density fill, and not by a review. pktbuf's start has no metal fill,
so no earlier route met it.

Findings AE1 to AE4 came from a review of pktbuf's mended clock-domain and reset
crossings (the start RTL and the combined drop of commit 3877ea5), by a reviewer who
had no part in the mends and had the block's document, its RTL and patches, and the
list of faults that the mends answered. It ran its own simulations of the start and
the combined drop, with skew injected in a copy of the RTL for AE1, and a four-state
run in Icarus for AE2. AE4 rests on reasoning alone. The same review found that the
bench's ``reg_access`` can wait forever when ``hold_register_reset`` clears
``abort_reg`` on the edge at which it is checked (row AE7); no committed run meets
it. It found the mends of the earlier faults in place, and the SDC bounds and the
``[[crossing]]`` reasons true of the RTL. Rows AE5 and AE6 were found by the first
full-size plans on the mended start (run record "pktbuf, first plans on the mended
start"), not by a review.

Findings AF1 to AF5 came from a review of the mend of rows AE2 and AE3 at commit
5f56a81, by a reviewer who had no part in it, with the block's document, the RTL and
patches and the two rules that the mend answers. It ran its own bench in Icarus and
Verilator, with monitors on the handshake, through power-up, overlapping, short and
glitch resets. AF3 rests on reasoning alone.

Findings AG1 to AG5 came from a review of the mend of commit 83dd850 in the same way, by
another reviewer who had no part in it, at commit 0fde161. Its bench swept power-up
resets over five clock sets (1,600 runs on the start and the combined drop), ran random
resets with writes, counter reads and packets in Icarus and in Verilator with random
initial values, and modelled the crossing delays that the SDC allows on a copy of the
synchronisers. It found no overlapped handshake, no load of an unknown or changed word
and no packet admitted or sent against the written settings. AG4 rests in part on that
delay model, and AG5's configuration case on reasoning. Rows AH1 and AH2 came from the
full-size runs on the start of commit 83dd850 (run record "pktbuf, the change set on
the held-configuration start"), not from a review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A one-gate fix changes the D logic of a named register that others read. Splitting pairs whose next state differs turns it into added and removed state, and the split spreads to every reader.
     - high
     - Registers pair by name, then by structure. A named pair with a different next state stays paired and its D is a failing point.
     - ``Diff.R1NamedRegister`` passes
   * - R2
     - A baseline matched against the routed database loses partners for most cells (clock nets renamed, gates resized, generated names renumbered), so bar 2 would pass whatever the tool did.
     - high
     - The baseline compares the start's own synthesis netlist with the revised one, by RTL names and then forward through gates of equal function and buffers.
     - baseline proved equal by signoff's equiv on every change of the reduced pktbuf and of the frozen full-size pktbuf (15,209 counted cells over the twelve changes, 7,406 for the combined drop). Renumbered names cost it the restructured cones: 785 to 5,094 cells on the five changes that reach about 1,100 register pins, against 2 to 95 where a change stays behind a named net (baseline document, "What renumbered names cost" and "pktbuf, full size"). The tool's counts beside them are in the full-size ECO record.
   * - R3
     - Fill on every free site stops legalization of new cells and diodes (DPL-0036), and refill would be counted.
     - high
     - Apply removes fill and decap, route refills after the antenna loop, and the counter ignores fill and decap and lists diodes apart.
     - ``Count.FillOnlyCountsNothing`` passes; apply and route on the filled reduced pktbuf pass in CI; the filled full-size pktbuf is open
   * - R4
     - A walk from each failing D patches 32 enable muxes where one gate on the shared enable net suffices. A moved header comparator fails the same way, since each point is only right together with the others.
     - medium
     - Candidates by function, deepest first, accepted jointly in one SAT call, pin moves as fixes of their own.
     - unit cases ``Diff.R4InvertedEnable`` (one-cell patch) and ``Diff.R4MovedComparator`` pass
   * - R5
     - Spare flip-flops have a clock pin on the tree, so a rule of all inputs tied rejects them. A new bit without reset gets the domain reset.
     - high
     - Clock pins are left out of the spare test, spares out of the diff, and a used spare's reset follows the revised register's own.
     - ``Plan.R5SpareFlop`` passes; pktbuf change 04 (new bit without reset) passes signoff's equiv on the reduced block in CI; the full-size changes with and without reset are open
   * - R6
     - A change that gates a domain reset, or the clock-mux select, touches no D pin and is never seen.
     - high
     - Every input pin of a register, latch, macro or clock-network cell except the clock pin is a pseudo-output.
     - ``Diff.R6ResetCondition`` and ``Diff.R6ClockSelect`` pass
   * - R7
     - Rewiring onto a reset leaf that already has 8 loads breaks the fanout limit while every slack holds.
     - high
     - Fanout, transition and capacitance limits are hard limits on every changed net at every corner.
     - ``Plan.R7FullLeaf`` passes; signoff's electrical check on the patched full-size blocks is open
   * - R8
     - A used spare's D has no reference slack, an endpoint already failing could fail further, and a hold endpoint inside its band was unprotected or untouchable.
     - high
     - Every changed endpoint is judged, new endpoints meet with margin, WNS and TNS are constraints.
     - ``Plan.R8NewEndpoint``, ``Plan.R8FailingEndpoint``, ``Plan.R8HoldInMargin`` and ``Time.R8FailingEndpointDelta`` pass
   * - R9
     - The max of one arrival per pin hides a delay added to a path from another launching clock.
     - medium
     - Arrivals are kept and propagated per timing group.
     - ``Time.R9TwoClocksAgainstSta`` passes
   * - R10
     - The flow's nominal extraction reads tens of picoseconds optimistic at slow against sign-off's maximum RC.
     - high
     - Export reads the SPEF of each corner that the start's sign-off run extracted.
     - ``export_check.tcl`` on a full-size pktbuf built from an earlier commit of its sources (15,756 endpoints) and on the reduced one: every slack within 1 ps of signoff's at each mode and corner; the frozen full-size start is open
   * - R11
     - Patch nets to scattered spares run 50 to 100 um where the old ones ran 10 to 30, and no fixed guard band fits both long and short paths.
     - high
     - Each changed endpoint carries a margin summed from per-wire and per-cell error bounds on its path.
     - ``Correlate.*`` (7 unit tests) pass at commit 5ec9170; the full-size correlation record of changes 01, 03, 06 and 09 finds bounds exceeded on all four, by up to 91 ps at slow hold and 24 ps at slow setup, and the reroute moving untouched endpoints by up to 138 ps; on the reduced pktbuf (the engine's run record) by up to 154 ps; not yet raised (open)
   * - R12
     - A delay cell fixing hold at fast costs more than twice as much at slow, and was never judged there.
     - high
     - A hold fix is part of the candidate and is judged at every corner.
     - ``Plan.R12HoldFix`` passes; signoff's slow setup on a full-size change with a hold fix is open
   * - S1
     - A reset made equal by proof (kq + k'q) can pulse low when k falls, so an equal patch glitches eight flip-flops.
     - high
     - Asynchronous pins and clock selects are rectified at their own net by a structural copy of the revised gates, and frontier nets there match structurally.
     - ``Diff.S1ResetGlitch`` passes (structural check; no glitch simulation)
   * - S2
     - A metal-only patch still changes the base layers: a dead NAND is removed, fill is redone and diodes are added.
     - high
     - With ``-metal_only`` no cell is added or removed, fill and decap stay, antennas are repaired by routing only, and signoff's frozen check keeps the base layers.
     - metal-only run on a pktbuf change judged by signoff's frozen check (open)
   * - S3
     - Comparing clocks by source and edge misses a move from one clock gate to another, and maps gated state onto an ungated spare.
     - medium
     - Registers are compared by clock function, gating conditions included, and added state maps only onto a spare of equal clock function.
     - ``Diff.S3GatedClock`` and ``Plan.S3GatedClock`` pass
   * - S4
     - A frontier net in the fanout of a rectification pin closes a combinational loop that the joint proof accepted.
     - high
     - The fanout of every accepted pin is excluded from the frontier, and each set is checked for cycles.
     - ``Diff.S4FrontierLoop`` passes
   * - S5
     - An endpoint whose slack is below its margin was only asked to lose no predicted slack, so an error within the bound makes it fail.
     - high
     - A changed endpoint that met keeps s + Δ − e ≥ 0, and one that failed needs Δ − e ≥ 0.
     - ``Plan.S5InsideMargin`` passes
   * - S6
     - One arrival per launching clock merges a multicycle path with a single-cycle one, so a delay added to the latter is hidden.
     - medium
     - Timing is exported and propagated per timing group (clock, edge and exception state), each against its own required time.
     - ``Time.S6MulticycleGroupAgainstSta`` passes
   * - T1
     - The group keeps its latest arrival beside its least slack. A tap that adds 28.6 ps to the least-slack path leaves the latest arrival unchanged, so the endpoint is not judged, and OpenSTA reads −15.9 ps where +12.7 ps was.
     - high
     - An endpoint reached by a changed branch is judged whether or not the group's latest arrival moves.
     - ``Time.T1CrprSideBranchAgainstSta`` passes
   * - T2
     - A single-cycle path new at an endpoint that had only multicycle paths took the multicycle required time, one period too late.
     - high
     - A new group takes its required time only from a row of its own exception state, else from the capture edge, else the candidate is infeasible.
     - ``Time.T2NewGroupRequiredAgainstSta`` and ``Plan.T2NewGroupInfeasible`` pass
   * - T3
     - A register's clock pin moved to another leaf of the same clock. Its own D was never judged, and its hold slack fell from +83 to −102 ps at fast.
     - high
     - Every data and asynchronous pin of a register whose clock net changes is a changed endpoint, its required time shifted by the capture clock's change.
     - ``Time.T3ClockPinMoveAgainstSta`` passes
   * - T4
     - Clock gates paired through a register that moved between gates, so the patch re-gated the old gate and broke the registers left on it.
     - high
     - Clock-network cells pair by enable function or by the registers they clock, never through a register whose clock point fails.
     - ``Plan.T4GatePairing`` passes
   * - T5
     - The frontier exclusion also forbade the rectified net itself and nets driven by ports, so D = port & en was left unmapped where one AND fits.
     - high
     - Only nets in the transitive fanout of the rectification pins are excluded.
     - ``Plan.T5PortFrontier`` passes
   * - T6
     - A proved rebuild left its replaced chain counted as loaded, so a complete patch exited with unmapped points.
     - high
     - Removed cells leave their nets before the next removal is judged, in reverse topological order.
     - ``Plan.T6DeadChain`` and ``Plan.T6MovedComparator`` pass
   * - T7
     - On unmapped changes plan deleted its report and reasons, never set ``proved``, and with ``-allow_partial`` accepted a list that broke equal registers.
     - medium
     - Plan keeps its report on exit 3, sets ``proved``, and proves a partial list at the points it fixes and every point already equal.
     - ``Plan.T7UnmappedStillReports``, ``Plan.T7PartialListKeepsOtherPoints`` and ``Plan.T7ProvedYes`` pass
   * - T8
     - A dont_touch port net was taken as a frontier net, and the change list was then refused on replay.
     - medium
     - A dont_touch net never gains a load; such a point is reported as ``DONT_TOUCH``.
     - ``Plan.T8DontTouchFrontier`` passes
   * - T9
     - The side input of an AND clock gate was traced as clock, so a change to the gating condition was never a pseudo-output and ended as ``GATED_CLOCK``.
     - medium
     - Clock is traced only through the pin that carries it, and every other input of a clock-network cell is an ``async`` point.
     - ``Diff.T9AndGateEnable`` passes
   * - U1
     - The guard compares only the summed run of a pair, so a run that moves from two tracks away to the next track at the same length passes. On the route of 09 the two-track run beside ``_15471_`` (7.68 um) put 0.2 fF on it, while the next track costs about 0.13 fF per um at slow, so the same run one track closer adds about 0.8 fF. That much cost the ``_23416_`` stage 12.2 ps before the guard, on counters that already fail setup, so TNS ends worse than the no-edit rerun.
     - high
     - The run on the next track alone is compared with the start's run on the next track, besides the summed run within two tracks (Reroute, Check and rounds).
     - ``Guard.StartRunMovedToNextTrackIsFound`` passes (a 4.80 um run moved from track 22 to track 21 beside ``clk_l`` is found, held and cleared in round 1) and fails on the guard of 8b7549f; ``Guard.StartRunMovedToSecondTrackIsKept`` passes (the same run moved from track 21 to track 22 is kept).
   * - U2
     - Guard rounds and DRT-1231 retries reroute nets that the change list does not touch. A guard round destroys the wire of the other net of every pair beyond its start run, and that net may be one the router ripped up, a clock leaf included. ``route_in_detail`` destroys the wire of any net with a pin that has no access point, a guarded net included. The new wires of such nets carry load and coupling that the engine never predicted, no margin covers them, and the guard does not check a guarded net's own new length.
     - high
     - None yet. A guarded net must never lose its wire, so a DRT-1231 on one of its pins must stop route with code 1. Every untouched net that route reroutes must be listed in ``route.log`` with its start and routed length, and route must stop where that length exceeds the start's by more than the load bound of the Error bounds table.
     - open
   * - U3
     - A held stretch can cover the rerouted net's own pin access. The held shape spans the stretch and half a wire width beyond each end, which includes the via where the other net's segment ends at its pin if that pin lies beside the guarded wire. The next session then finds no access point, ``route_in_detail`` retries three times with the shape still in place, and route stops with a detailed-route error, not with the guard's message naming the pair.
     - medium
     - None yet. The held shape must leave out the access points of the other net's own pins, or route must stop with code 1 and the pair named before it routes a round in which a held shape covers one.
     - open (listed as not checked in the run record "pktbuf, slack lost in the reroute of changes 03 and 09")
   * - U4
     - Coupling gained by a net with 20 ps of slack or more is neither guarded nor judged. The 20 ps limit rests on the largest loss seen in two changes (15.4 ps), but the loss grows with the length of the new run, which nothing limits beside an unguarded net. At 0.13 fF per um and the 15 ps per fF of the ``_23416_`` stage, a new next-track run of 11 um costs a net with 21 ps of slack its margin, and 06 already routes a new run of 12.60 um beside one net. The frozen pktbuf start has no net between 20 and 30 ps and 38 nets between 30 and 40 ps, so a run of about 16 um is needed there, but the parser and the new drop are not bounded.
     - medium
     - None yet. The guard slack must be derived from the longest new run that route allows beside any net, or new runs beside every net must be capped at the length whose coupling costs less than the net's slack.
     - the slack count was run on the export of the frozen start; the case itself is open
   * - U5
     - Lost coupling below 1 fF, summed over the rerouted nets, is dropped from the model, and the code leaves it to the rerouted net's own bound, which covers only the rerouted net's endpoints. A capture clock leaf that loses 0.9 fF moves the early arrival of its registers, so every setup endpoint on it that already fails loses slack with no row and no margin, and TNS ends worse than the rerun (03 missed bar 3 by 0.3 ps of TNS). The wire delay to the neighbour's sinks, which also falls with the lost coupling, is not modeled at any size.
     - medium
     - None yet. Every lost coupling must be modeled at both ends of its range with no floor, at least on nets that reach a failing endpoint or a capture clock pin, and the neighbour's sink wire delay must take a bound for the lost capacitance.
     - open
   * - U6
     - A start point reached through a latch is taken at the latch. The engine cuts the latch's D to Q arc, so every path from Q starts at the latch's enable pin, while the timer starts a path that borrows at the register before the latch and takes its credit from that register's clock path. The shared pin is then deeper than the timer's common pin and the margin keeps too little of the spread. A delay added before a borrowing latch also moves arrivals after it that the model never propagates. The frozen pktbuf has no latch.
     - medium
     - None yet. A latch whose reference D arrival lies after its opening edge must be traced as transparent for arrivals and start points, or every row reached through a latch output must take the whole spread, and a change whose fanout reaches a borrowing latch must be reported.
     - open
   * - U7
     - A route stopped with code 1 leaves only ``error.txt``. The driver deletes its staging folder, ``route.log``, ``guard.odb`` and the guard's state included, so the rounds and pairs that the specification says ``route.log`` lists are lost and the stop can't be traced. An antenna round whose guard needed a round of its own also resumes without the check that it reduced the violations.
     - low
     - A failed route keeps ``route.log`` beside ``error.txt`` (specification, Commands). The antenna count across a guard round is fixed as Y1.
     - ``Route.FailedRouteKeepsLog`` drives a failing route through the driver with a stand-in for the route session, not a real route; the full-size route of 06 in the second runs failed before the fix and left no log
   * - V1
     - The SDC reader sees a command only where it begins a line and follows ``source`` alone. A mode SDC that sets an uncertainty of 0.05 ns and then runs ``read_sdc`` on a file with an uncertainty of 0.15 ns, ``set_max_fanout 6 [current_design]`` and ``set_false_path -to`` is read as a known uncertainty of 0.05 ns with no fanout limit and no endpoint exception, while the timer applies all three. A derived required time is then 100 ps optimistic at setup and at hold, and a net with 7 loads passes against Liberty's 8. A ``set_max_delay -to`` below the period would likewise be replaced by the capture edge (argued). The same file behind ``eval source`` makes the uncertainty unknown but still drops the fanout limit and the exception. A one-line ``foreach`` body is never read.
     - high
     - The engine no longer reads the setup's SDC. Export writes the constraints that the timer applied in each mode with ``write_sdc`` (``sdc_MODE.sdc``), which has no ``source``, ``read_sdc``, procedure or loop, and the engine reads the uncertainty, design limits, exceptions and derates from it. Every command that ``write_sdc`` writes is either read or on an explicit list of skipped commands, and any other line stops the plan with code 2, as does an export without the file (specification, Electrical limits). The case above is then read with the uncertainty, fanout limit and exception that the timer applied.
     - ``Export.TimerSdcWrittenForEachMode``, ``Time.TimerSdcUncertaintyBehindReadSdc``, ``Plan.TimerSdcFanoutLimitBehindReadSdc`` and ``Plan.TimerSdcFalsePathBehindReadSdc`` export the case above with ``penknife export`` and check each of the three, and a ``set_max_delay -to``. ``Plan.TimerSdcMultiLineCommands`` covers the lines that ``write_sdc`` continues, and three tests cover the lines refused. They pass with the engine and export of commit dccbac6 and fail on the engine of cb96b1e or on an export's file edited to drop what they check
   * - V2
     - A relative path after ``source`` is read from the engine's working folder where a file of that name exists there, and otherwise beside the sourcing file. The timer in the export session resolves it against that session's working folder, and plan can be started from another folder. The same mode SDC with ``source limits.sdc`` gave an uncertainty of 0.15 ns when read from one folder and 0.30 ns from a folder that held another ``limits.sdc``, so the derived required time depends on where plan was started.
     - medium
     - The engine reads no SDC path of the setup. It reads ``sdc_MODE.sdc``, a plain file name in the export folder, which holds what the export session's timer read whatever the folder it resolved ``source`` from (specification, Electrical limits). Where plan is started no longer matters.
     - ``Time.TimerSdcIndependentOfFolder`` runs time and plan from a folder without the sourced file, from one with another of that name and after the setup's SDC files are deleted, with the same results. It passes with the engine and export of commit dccbac6 and fails on the engine of cb96b1e
   * - V3
     - A guard given up names the pairs of the last check with their runs on the route that left violations, never on the last route, which is not checked. On the guard bench, round 1 held n1's next-track stretch beside ``clk_l``, the held route took track 23 and left a violation, and the guard was given up with ``1.92 um in the start, 0.00 um routed``. The last route, without held shapes, put n1 back on the next track for 4.80 um, and code 3 still reported 0.00 um. A guard given up in the first route of an antenna round names no pair at all (argued), because the pairs of the detailed route were cleared before, while every stretch held for them is released for the last route. Bar 3 is still judged by signoff, but the report gives runs that were never measured on the result.
     - medium
     - Each check after a give-up measures every pair again on the route it follows and makes no round, so code 3 names the pairs of the result (specification, Reroute).
     - run on a copy of the guard bench whose stand-in router takes track 23 in the held session and track 21 in the last. ``Guard.ViolationWithHeldStretchGivesGuardUp`` now does the same and passes (code 3 naming the pair with 1.92 um in the start and 4.80 um routed), and fails on the guard of 7047aa3. ``Guard.StubbornPairIsGivenUp`` passes with a later check that names the pair at 3.84 um on the route it follows. A give-up in the first route of an antenna round is open
   * - V4
     - Members of the covering set are taken on their effects alone. With a protected output O = x AND y, where candidate A raises x only on patterns with y at 0 and candidate B raises y only where x is 0, each leaves O equal, but together they raise O where both act. The joint SAT call rejects the set, so no unequal netlist results. The counterexample leaves each member's effect alone unchanged, so the same set is proposed and rejected again in every round while it stays the cheapest, and no round ends the search early. The SAT calls of those rounds are not counted in the work budget.
     - low
     - None yet. The covering set must be simulated jointly before it is proposed, with members dropped from the last until no protected output changes, or a covering set that was rejected must not be proposed again.
     - open
   * - V5
     - The copy that a swap chooses is kept per frontier net for the whole plan, while the swap is judged with only its own component in focus. Another component that reads the same net moves to that copy without a judgement, for example to a copy above a hold buffer where it fails hold at fast. The whole is judged before the change list is written, so no bar is put at risk, but that component is then unmapped as ``TIMING`` although it was feasible.
     - low
     - None yet. A chosen copy must apply only to the component that chose it, or the swap must be judged with every component that reads the net.
     - open
   * - V6
     - The rectification is bounded by a count so that the patch does not depend on the machine's load (Penknife specification, Rectification). The placement swaps and copy trials of each plan still stop 240 s after that plan began, besides their limits of 2,000 judgements and 12 copies per net, and the specification states none of these bounds. On a loaded machine the copy trials, the last step of each round, are cut first, a component keeps its violation and the change list differs.
     - low
     - None yet. The planner's bounds must be counts and must be given in the specification.
     - open
   * - V7
     - Whether a late frontier net is opened is decided by late arrivals taken from each net's row of least slack over every mode and corner. The frontier net and the inputs of its driving gate can take that row from different launching clocks or modes, for example the two egress sources of pktbuf, whose arrivals share no time base. The 0.5 ns test can then open a gate that gains nothing and miss one that gains much. The second plan is judged in full and kept only when it leaves fewer points unmapped, so no bar is put at risk.
     - low
     - None yet. Arrivals must be compared within one launching clock, mode and corner, and a gate opened only where it gains in every scenario that times the net.
     - open
   * - W1
     - A committed fix's copies are committed at once wherever they lower the wrong bits, whatever their rewiring costs, and the order of the copies, the sinks they drive and the bits that count are not stated. Net n = AND2(x, y) feeds u_f0 (four failing registers) and buffer u_nb. Its net nb feeds three equal registers and buffer u_c1, whose net c1 feeds three AND4 gates of failing registers. The revision ties n at u_f0 and at c1 and moves one AND4 input to another port. The greedy ties n at u_f0, and the engine then tries c1 (three loads) before nb (four loads) and ties all three AND4 inputs, so the one pin at ``u_c1/A`` is never tried. The greedy set (estimated 4.52) then loses to the covering set (3.81), which rebuilds the three AND4 gates, and the patch counts about 7 cells. With the copy step switched off the greedy ties n and nb and rebuilds one gate (4 cells), and 3 cells suffice with a pin move.
     - medium
     - None yet. A copy must compete in the greedy's ranking by wrong bits per estimated size like any candidate, or the copies must be tried from the one nearest the fixed net. The text must state their order, that they drive only sinks in the failing cones, and that changed bits of equal outputs count as wrong.
     - none yet
   * - W2
     - A covering candidate whose function an earlier one already builds is counted as size 1, and the engine takes a constant as built. The case of W1, with a revision that has no net of n's function, makes n, nb and c1 nets of changed function, so c1 comes before nb (shallowest first). Once n is tied, the tie of c1's three AND4 inputs (2.75) and the tie of ``u_c1/A`` (0.75) are both counted as 1 and settle the same three points, so the covering set takes c1. The greedy makes the same choice here through W1. The patch counts 4 cells where 2 suffice, and the proposal's total counts the three rewired pins as one.
     - low
     - None yet. Only the logic of a function already built may count as shared. Its rewired pins, and every pin of a constant or a move, must still count.
     - none yet
   * - W3
     - After the last round, the first set that holds once suspect fixes give way to own-pin fixes replaces the one kept, and the text checks the cost only before the first proof. Net n = AND2(x, y) feeds only u_g = AND2(n, m). Its net g reaches failing register F through u_o = OR2(g, z1), six AND2 and OR2 gates with side inputs and a NAND2, and reaches equal register E through AND2(g, rare), where rare is a 16-input AND. The revision moves ``u_o/A`` from g to m, and that move (size 1) holds in round 0. The last greedy set, the tie of ``u_g/A`` (0.75), is tried again because it is cheaper, fails at E, and gives way to F's own pin, which then holds. Read as worded, the rule replaces the one-pin move with a copy of F's whole revised cone (8 AND nodes, eight gates removed and F rewired). The engine stops as soon as the set is no longer cheaper and keeps the move.
     - medium
     - Fixed in the specification (Rectification): each set of the partial acceptance is proved only while its estimated size stays below that of the set kept, which the engine already did.
     - none yet
   * - W4
     - The refit and the rounds have no rule for a proof that fails only at an output that was already equal. In the case of W3 no simulation pattern sets rare, so ``u_g/A`` is not shared and the tie simulates right, while its proof fails at E. The refit finds the same constant again, since on the counterexample either value breaks F or E, and no failing point is wrong in simulation. The text therefore has it prove the unchanged set 24 times. In rounds 1 to 5 ``u_g/A`` is shared, but n has no other sink in the failing cones, so no second candidate is made. The greedy takes the full tie again, because it lowers the wrong bits from 1,029 to 2, the changed bits at E. The engine proves this tie 13 times, refitting it in every round although from round 1 it no longer simulates right, and keeps the move of round 0. The text also leaves open whether a new round starts after the cheapest proposal was refitted and still failed, since it starts one only for a proposal "rejected and not refitted". The covering set of V4 meets the same refit.
     - low
     - None yet. A refit must stop when a proof leaves no failing point wrong in simulation. A set whose simulation changes an equal output must not be proved, and its fixes that reach that output must give way as in the partial acceptance. The text must say that a new round starts whenever the cheapest proposal was not proved without a refit.
     - none yet
   * - W5
     - A rejected set adds its counterexample and up to 4,096 more, while the simulation holds at least 2,048 patterns (4,096 in the engine), and the text does not say which patterns give way. The engine writes counterexamples into its 4,096 pattern slots in turn. A rejection that adds 4,095 more therefore overwrites its own joint counterexample, and three rejections that add 1,100 each (about the number of register pins that change 12 reaches) overwrite the 1,024 sampled differing patterns. A refit then reads its functions off patterns that may no longer hold the proof's counterexample, which the Rectification section takes for granted, and can propose the same set again. The SAT work is also outside the evaluation count. Recomputed from the stated bounds, six rounds of four proposals, each refitted for up to 24 proofs, and eight partial proofs give 608 joint proofs. Each rejection adds single-output proofs that only the number of changed outputs bounds (up to 4,096 counterexamples), so at least 2.5 million calls of up to 20,000 conflicts fit within every stated bound, and at 1 ms a call that alone exceeds the 30-minute run time.
     - medium
     - Partly fixed (commit after c3a5095): the extra counterexamples are capped at 512, and the 1,024 sampled differing patterns are kept for the whole logic stage while counterexamples go round the other 3,072 slots. SAT calls are still outside the work bound, as in V4.
     - none yet
   * - W6
     - The rule that lets a register, latch, macro or port net serve as a resubstitution signal only from the net's own fan-in looks at the signal net's driver alone. A descriptor register q_desc that drives a repair buffer, whose net q_desc_b feeds the memory write data, is refused as q_desc and admitted as q_desc_b. The same is true behind an inverter or any other gate. The chance fit on a few deciding patterns and the path from an unrelated register under another max-delay exception, which the rule was written to keep out, come back wherever repair has buffered the register's output. The text also leaves out the engine's own conditions for trying a resubstitution at all (at least 48 deciding patterns, and no fit within 1.5 cells of the rewiring), so an implementation of the text alone tries it on every candidate and has only this rule against chance fits.
     - low
     - Fixed (commit after c3a5095): the signal's source is followed back through buffers and inverters before the fan-in test, and the specification states when a resubstitution is tried. Commit 0be9f9f applies the same test to a paired register's output taken as a revised node.
     - unit test Diff.RectifyResubstitutionFanIn (a listed miss until commit 0be9f9f)
   * - X1
     - A gain that names no net is left to the router, and a route with only such gains ends with code 0. The nets named for a gain must run beside the guarded net on its own layer or cross it on the layer directly above or below, in the preferred direction. A touched net whose new Metal5 wire lies along a guarded Metal3 wire is neither, while the extraction counts their coupling through Metal4. A guarded net whose pin lost its access point is rerouted by ``route_in_detail`` (row U2) and gains from its own new wire while no other net changes. In both cases the check logs ``named: none`` and the gain as left, and route reports success. On change 05 a gain of 0.0068 fF cost three failing counters 0.09 ps each and missed bar 3, so any unexplained gain on a guarded net that reaches a failing endpoint can break bar 3 without code 3.
     - high
     - Fixed (commit "Route guard: a gain that names no net, ..."). A gain that names no net acts unheld (specification, Reroute). It is logged, no round is made for it, and when the result still has it, route writes its results and ends with code 3, naming the gain. A guarded net whose wire the DRT-1231 retry destroys is logged and ends route with code 3 in the same way, which reports the guarded net of row U2 rather than stopping route.
     - ``Guard.GainNamingNoNetIsLeft``, ``Guard.GuardedNetsMakeNoPair``, ``Guard.UnnamedGainClearedByLaterRound``, ``Guard.GuardedNetLosesWireToDrt1231``, ``Guard.Drt1231OnUnguardedNetIsNotReported``
   * - X2
     - A touched net released for a violation has its pairs left to the router from then on, and left pairs never give code 3. A touched net crosses a guarded net of a failing path on Metal2 and the guarded net gains, as ``_12341_`` did on 09. Round 1 holds its crossing band, and the round's route leaves one violation within 2 um of one of its pieces. The net loses its held shapes and is routed again, and it crosses as before. The next check names it, skips it as released and logs the gain as left, so route ends with code 0 while bar 3 is missed. Before commit b7b5092 the same route gave the guard up with code 3. On 06 (run g3f) one violation released the touched net ``net11507`` in this way, and the run was stopped before its end.
     - high
     - Fixed (commit "Route guard: a gain that names no net, ..."). A released touched net is not held again but keeps its pairs and gains in every later check. A pair or gain of it that acts is logged as acting unheld, and when the result still has one, route writes its results and ends with code 3. Only nets that are not touched are left to the router.
     - ``Guard.ReleasedTouchedNetActsUnheld``, ``Guard.ReleasedTouchedNetRoutedAwayGivesCode0``, ``Guard.UnheldPairBesideHeldPair``
   * - X3
     - A gain on a clock net names only touched nets, for every clock net. The reason given rests on three ``clk_in`` trunk nets whose gains the no-edit rerun repeats exactly. A router move that the patch causes across any other clock leaf is left as well, and the run record lists it as left. On 03 crossings of four ``clk_in`` leaves added 0.005 to 0.028 fF and cost seven failing counters 0.06 ps each, which missed bar 3. The same gain caused by an untouched net that the patch's wire pushed aside, as ``delaynet_6_clk_in`` was pushed on 05, ends with code 0. An untouched clock net is still held and routed again when a gain on a data net names it (``delaynet_6_clk_in`` lost its wire in round 1 of 05, run g3c), and its new length moves the clock of every register below it with no check.
     - medium
     - None yet. A clock net's routed capacitance must be compared with that of the no-edit rerun, not with the start, so that only the rerun's own moves are exempt. An untouched clock net must not lose its wire in a guard round, and such a pair must be reported instead.
     - none yet
   * - X4
     - The check acts only on a gain, while a loss of capacitance also costs slack on two kinds of guarded net. A capture clock leaf that loses capacitance clocks its registers earlier, so failing setup endpoints that it captures lose slack. A net guarded by a ``min`` row that loses capacitance arrives earlier, and its hold slack falls at fast, where the guard does not extract. A touched net that ran 4.80 um on the next track beside such a leaf in the start and is rerouted away takes about 0.6 fF off it, at the 0.13 fF per um of row U1. A guard round can do the same to an untouched net, as round 2 of 09 (run g3d) took ``count[1131]`` away from ``_15289_``. The check reports nothing and route ends with code 0. Row U5 covers the engine's side of lost coupling, not the guard's.
     - medium
     - None yet. A guarded clock net must act on a change of either sign beyond the no-edit rerun's, and a net guarded only by ``min`` rows must act on a loss, with the fast extraction compared for it.
     - none yet
   * - X5
     - The text bounds a check to three rounds but states no limit on checks or on the sessions that releases add. A check follows the detailed route and each antenna round, and each round can be followed by a release of untouched shapes and a release of touched shapes, each in a session of its own, as on 06 (run g3f). The code stops antenna repair after five rounds and the driver stops after 23 added sessions with code 1, and neither limit is in the text. A route whose detailed route and first antenna round each clear in round 3 with both releases after every round needs 9 sessions each, and a second antenna round of three rounds and three releases brings the count to 24. Route then fails with code 1 and writes no result, although every check kept within three rounds. At the 8 to 95 minutes that a session took in the run record, 24 sessions also take about 3 to 38 hours.
     - medium
     - Fixed (commit "Route guard: a gain that names no net, ..."). The specification (Reroute, Limits) states five antenna rounds, at most one release of each kind between two checks and 66 sessions, derived from three rounds a check, so a route within them is never cut. If the 66th session asks for another, the driver starts one more, which gives the guard up before it routes, finishes the route with its results written and ends with code 3. At 8 to 95 minutes a session, a route that used all 66 would still take 9 to 105 hours.
     - ``Guard.SecondReleaseNearViolationsGivesGuardUp``, ``Guard.GiveUpSessionRemovesHeldShapes``, ``Route.SessionLimitGivesGuardUp``, ``Route.SessionBeyondLimitGivesCode1``. The session count of 66 itself needs a route that uses every limit and is not tested
   * - X6
     - The text argues that crossings alone need not make a pair exceed because a crossing adds less than 0.02 fF. The same section states that the router's move of one net across the ``clk_in`` trunk from Metal2 to Metal4 raises three clock nets by 0.012 to 0.021 fF (``clknet_3_5_1_clk_in_regs`` by 0.0209 fF), and the run record gives gains of up to 0.028 fF on 03's leaves from crossings of ``eco_net_1``. The stated bound does not follow from these figures.
     - low
     - Fixed (commit "Specification, Reroute: a gain that names no net, ..."). The bound is dropped, and the text says that the extraction decides whether a crossing acts.
     - none yet
   * - Y1
     - A round that does not reduce the antenna violations is let through when its route needed a second session. Antenna round 2 finds 3 violations and repairs them, and its check makes a guard round, so the session ends with code 10. The next session routes the round, checks it, counts the violations again (3) and starts round 3 from that count. Only a round that ends in the session that repaired it is compared with the count it found, so round 2 is never judged, and route ends with code 0 if round 3 clears the violations, where the Reroute section (Limits) stops it with code 1 after round 2. The log line ``Antenna round N: V before, L after`` is also missing for every round that made a guard round or a release.
     - low
     - Fixed (commit "Route: an antenna round whose route needs another session is judged after its last check, ..."). The count that a round found is saved with the guard's state when its route needs another session, and the session that makes the round's last check compares the count left with it and logs ``Antenna round N: V violation(s) before, L after``. The Reroute section (Limits) states when a round is judged, and the Log table has the line.
     - unit tests Route.AntennaRoundAcrossSessionsNotReducedGivesCode1, Route.AntennaRoundAcrossSessionsReducedIsLogged, Route.AntennaRoundAcrossReleaseNotReducedGivesCode1
   * - Y2
     - A route that ends with code 3 without the guard given up still writes ``routed, but the guard was given up;`` ahead of its lines in ``error.txt`` and ``route.log``. With one gain on ``clk_l`` that names no net, ``error.txt`` reads ``routed, but the guard was given up; 0 pair(s) and 1 gain(s) act unheld after detailed route:``, and a route whose only fault is a guarded net that lost its wire to DRT-1231 reads the same way. The owner, whom code 3 sends to ``error.txt`` first, is told that the guard was given up while every pair that a round could hold was cleared, and ``route.log`` has no ``Guard given up`` line to match.
     - low
     - Fixed (commit "Route: a route ending with code 3 names its cause on the first line, ..."). The Reroute section (Log) gives the first line for each cause, ``routed, but the guard was given up``, ``routed, but U pair(s) and N gain(s) act unheld`` or ``routed, but G guarded net(s) lost their wire to DRT-1231``, with the last joined to either of the others by ``, and``. The lines of each cause follow it. ``error.txt`` starts with ``penknife route:`` and the same first line, and the exit codes name code 3 of route as a routed result that the guard does not cover.
     - unit tests Route.UnheldGainIsNamedFirst, Route.LostWireIsNamedFirst, Route.UnheldGainAndLostWireAreNamedFirst, Route.GivenUpGuardIsNamedFirst
   * - Y3
     - The patterns written before the sampling are kept ahead of the samples and their neighbours, and nothing bounds their number. The logic stage writes one for nearly every failing point whose difference random patterns miss. On 08 the engine of commit 7801e45 wrote 1,136 of them for 1,222 points, so the neighbours of the last 112 samples lie beyond the 3,072 kept slots, where counterexamples overwrite them once 912 more have been written, after about two rejected sets (02, 11 and 12 lose 48 to 64 in the same way). A change with twice as many such points (08 on a descriptor memory twice as deep) writes about 2,272. Then 224 samples and 800 neighbours lie beyond slot 3,071 and are gone after two rejected sets of 513 patterns, and the other 224 neighbours wrap onto slots 0 to 223 over the oldest counterexamples. From about 3,000 on most of the samples themselves are lost in the same way, and with them the patterns that show a tie hiding the difference.
     - low
     - Fixed (commit "Logic: the samples and their neighbours take the first kept pattern slots, ..."). The samples and their neighbours now take slots 0 to 2,047, and the patterns written before the sampling follow in the order they were written, up to slot 3,071. Those beyond go round with later counterexamples. On 08 the engine of this fix writes 1,138 earlier patterns, of which 1,024 are kept and 114 go round, and no sample or neighbour is overwritten however many come before. The specification (Rectification) states the rule.
     - Plans of the eleven changes that map and of 08 with ``-timing_advisory`` (engine of commit 21857c9) give the same logic patches and counted cells as the engine of d8ce2a5 (08 340, with 2,358 advisory checks). Unit test Diff.RectifyKeptPatternsFirst (1,100 rare differences, 1,100 patterns written before the sampling) reads the trace line that counts the samples, neighbours and earlier patterns found in the kept slots after the last round. On a scratch build that writes the earlier patterns first, the line read 958 of 1,024 neighbours and 1,100 of 1,100 earlier patterns, both of which the test rejects (the test itself was not run on that build)
   * - Y4
     - A load that another component takes off a frontier net is counted as free fanout, while components are judged and dropped apart. Net N (fanout limit 8) carries 8 loads. Component A drives one of them from its new gate, and component B adds a gate that reads N (a pin move onto N is a component of its own in the same way). The count gives N one free load, so B's load fits and no buffer is added. Whenever the whole set is infeasible, which one ``TIMING`` component anywhere makes it, each component is judged alone, and B with A left out puts 9 loads on N. B then breaks the fanout limit and is dropped as ``ELECTRICAL`` with no retry, where a buffer would have mapped it, as the count before this rule added one for a cell input. If A is dropped for timing, its pin stays on N as well. The components kept beside a split buffer count the freed pins in the same way.
     - medium
     - Fixed (commit "Plan: a freed pin counts as free fanout only for its own group, ..."). A freed pin now frees fanout only for the loads of the components accepted or dropped with its record. The count sums, over these groups, each one's new loads less the room that its own freed pins add, so B's one load on N meets no free fanout, a buffer is added and B is judged alone within the limit whether A is kept or dropped. The groups kept beside a split buffer and the loads moved behind it are counted the same way. The specification (Electrical limits) states the rule.
     - unit tests FanoutGroup.FreedPinOfOtherComponentNotCounted, FanoutGroup.MoveBesideFreedPinTakesBuffer, FanoutGroup.FreedPinOfDroppedComponentStays
   * - Y5
     - The split buffer is hung on the named net of the first buffered load in net-name order, and a dont_touch named net there reports the change as ``DONT_TOUCH``. A dont_touch input port net (``cfg_en``, the kind of row T8) drives a repair buffer whose net carries 8 loads. A component reads ``cfg_en`` as its frontier net, so its only usable copy is the buffer's net, which is full. The count adds a buffer, finds ``cfg_en`` dont_touch and reports the change as ``DONT_TOUCH``, although a buffer on the copy, with one of its loads moved behind it, maps it. Through the shared pool the same report reaches every other component whose named net shares the copy and sorts after ``cfg_en``, although its own net is not dont_touch.
     - medium
     - Fixed (commit "Plan: a freed pin counts as free fanout only for its own group, ..."). The buffer hangs off the named net of the first load that it takes only where that net is a usable copy. Otherwise it hangs off the usable copy of that net with the most free fanout and takes its overflow loads from there, so on ``cfg_en`` it goes on the repair buffer's net with one of its loads moved behind it. ``DONT_TOUCH`` is reported only when every copy of the net is dont_touch, and ``ELECTRICAL`` when no copy is usable for another reason. The specification (Electrical limits) states the rule. Note that the plan already replaces a dont_touch frontier net by a copy that the logic stage lists with it, so the fault is reached only where no listed copy may take a load and the usable copy is found through the buffer tree alone.
     - unit test FanoutGroup.BufferOnUsableCopyOfDontTouchPort
   * - Y6
     - With ``-timing_advisory`` the text gives a component that it maps on advice the retry of its swaps, but the loop that makes the retry is left at once when the whole set is acceptable on advice. Change 08 was planned at full size with ``-timing_advisory`` on a scratch build of b4c65aa that traces the loop's entry. The whole set was infeasible but acceptable in both plans, and 4 of 17 components in the first plan and 2 of 19 in the second were infeasible alone with their swaps cut short by the budget, and none was retried. With the early return removed the retries ran (plan 1,113 s against 928 s) and changed the placement (240 new cells and 89 spares against 241 and 88), but not the 2,358 advisory checks, so 08 loses nothing. A plan whose advised components are its only infeasible ones keeps their cut-short placements.
     - low
     - Fixed (commit "Plan: with -timing_advisory a set acceptable on advice first retries its unsettled components"). The code now follows the text, because the retry is what gives an advised component a placement that its cut-short swaps did not reach, and it is bounded at 120 s, as the retry after a drop is. Every component whose swaps were cut short and that is infeasible alone is retried before the set is taken on advice, and the set is judged again. If it is then no longer acceptable, the components are judged one by one as without the option. The specification (Timing advisory) states it.
     - unit test Advisory.CutSwapsRetriedBeforeSetTaken, on a case whose 180 components use up the swap budget before the last one
   * - Z1
     - A hold fix stops at the first taken spare in its candidate list and leaves its delay cell half made. The spare loop of ``fix_hold`` returns where it used to skip a taken spare, and by then the delay cell has been added without a spare or master and the sink already points at it. Two patch sinks near one spare buffer both fail hold at fast: the first fix takes that buffer, and the second finds it first in its list by distance and returns. The second sink then stays on a cell that is never placed or emitted, and the connection plan reads the first output of the empty master ``""`` for it. The same return hits a spare flip-flop's data pin and a data pin outside the patch, and it also skips the free-site trials that would have fixed the pin.
     - high
     - Fixed (commit "Plan: a taken spare is passed over in the hold fix's trials, not the end of them"): a taken spare is skipped again, as before the hold fix outside the patch, so the free-site trials follow and the delay cell always gets a spare or a master.
     - unit test HoldFix.SecondSinkPassesOverTakenSpare
   * - Z2
     - A multicycle in the exception state makes every new group of that state unknown, even where its ``-to`` names neither the capture clock, the checked pin nor its instance. The specification (Groups new at a pin) leaves the required time unknown only for a multicycle that takes effect. With ``set_multicycle_path 2 -setup -from [get_clocks clk_a] -to [get_clocks clk_b]``, a new path from a ``clk_a`` register into another ``clk_a`` register has the state ``Multicycle -end 2 -max -from {clk_a} -to {clk_b}``, which has no effect at that check. The engine's ``exception_at`` returns unknown for it at both setup and hold, so the check gets no prediction and the change is reported as ``TIMING``, with ``-timing_advisory`` too. The SDC of pktbuf sets no multicycle, so the ten mapped changes are not affected.
     - low
     - Fixed (commit "Timing: an exception's -to is tested before its type, ..."). The ``-to`` list, of any kind, is tested first, and an exception whose whole list names neither the capture clock, the checked pin nor its instance stays out whatever its type, ``-through`` or transition. A multicycle that takes effect leaves the required time unknown at setup and hold with ``-max`` or no analysis, and at hold alone with ``-min``. The state of the example is then plain at the ``clk_a`` check and still unknown at a check into ``clk_b``, for setup and hold alike. The specification (Groups new at a pin) states the order.
     - unit tests ExceptionState.MulticycleToOtherClockStaysOut, ExceptionState.MulticycleToOtherClockStaysOutWithAdvisory, ExceptionState.MulticycleToCaptureClockLeavesCheckUnknown, ExceptionState.MulticycleToCaptureClockUnknownWithAdvisory
   * - Z3
     - The hold fix at a data pin outside the patch belongs to one group, but every other group that breaks the same check alone is judged without it. Net N drives data pin P on a short path, and groups A and B each take one load off N, so each of them alone brings P's hold slack below zero at fast, A the lower. ``fix_hold`` gives P one delay cell, which belongs to A. When the whole set is infeasible, which one ``TIMING`` component anywhere makes it, ``drop_infeasible`` judges each component alone. B alone then breaks hold at P with no fix, because A's delay cell is not live, and B is dropped as ``TIMING`` with no retry, although a fix of its own at P would have mapped it. The check that fails only with both groups together is not affected.
     - medium
     - Fixed (commit "Plan: an outside hold fix belongs to every group that breaks the check alone, ..."). The groups judged alone to find the owner also name every group whose own hold row at P is infeasible, and all of them own the fix. The delay cell is live while any owner is, so A and B are each judged alone with it in place, and it is dropped and its spare freed only with the last owner. Where no group breaks the check alone, the group that brings it lowest owns the fix as before. A fix for each group was not taken, because P can sit behind one delay cell only and two fixes would stand in series once both groups are accepted. The specification (Feasibility) states the rule.
     - unit tests HoldFix.EachGroupAloneBreaksOutsideCheck, HoldFix.SecondGroupKeepsSharedFix, HoldFix.FixStaysWhenOtherOwnerIsDropped
   * - Z4
     - A tie net takes new loads without regard to its fanout limit, and no check catches it. ``tie_net`` returns the nearest tie net of the value that is not dont_touch, however many pins it already drives, and the timing model skips tie nets in its limit checks. A change that ties nine pins to 1 near one usable ``sg13g2_tiehi`` net puts all nine on it, and the plan writes a net that breaks the Liberty ``default_max_fanout`` of 8 with no ``ELECTRICAL`` report. The plan of pktbuf's change 12 (engine of commit d8ce2a5) ties twelve pins, which go to six tie nets with at most four loads each after the patch, and no other plan of the eleven changes that map ties a pin, so none of them is affected.
     - low
     - Fixed (commit "Plan: a pin tied to a constant that no tie net can take gets a new tie cell ..."). A tie net takes a load only while its fanout room, less the loads that the plan has already put on it, is above zero, and the next tie net of the value is tried. Where none is left a new tie cell is placed, which drives at most its own limit. The specification (Mapping and placement) states it.
     - unit test TieHigh.TieNetTakesLoadsWithinLimit
   * - AA1
     - Route restores a cell's dont_touch flag as soon as the pins of one touched net are back, so a dont_touch cell that holds the first pin of a second touched net stops the reconnection of that net. Route makes the router redo a touched net by disconnecting and reconnecting its first pin, and clears the dont_touch flag of the pin's cell for the edit. An unused spare whose inputs sit on two tie nets that the change list touches holds the first pin of both. On the full-size combined drop, ``spare_c44_o21ai_0`` did, and the route stopped with ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_c44_o21ai_0`` before any wire was made.
     - high
     - Fixed (commit "Route: restore a cell's dont_touch flag only after every touched net's pin is back, ..."). The flags are restored once, after every touched net's pin is reconnected.
     - unit test Route.DontTouchCellHoldingFirstPinsOfTwoTouchedNets, which stops with ODB-0369 on the route step before that commit; the full-size route of the combined drop in the run record "pktbuf, routes of the advisory patches of 08 and the combined drop"
   * - AA2
     - A fix that moves below a dont_touch cell leaves that cell without a load, and the logic stage writes a ``remove`` record for it. In unit case ``dont_touch_side_cell`` the dont_touch ``u_side`` (an ``and2`` reading ``a_in`` and ``t_out``) drives ``r_q_reg/D``. The gate correspondence stops at ``u_side/B`` and fixes ``r_q_reg/D`` on the spare ``and2``, so ``u_side`` drives nothing. The dead-logic walk gives it ``remove u_side``, and the plan, which never removes a dont_touch cell, reports it as ``DONT_TOUCH`` (``instance is dont_touch, kept``). The plan then ends with code 3, and without ``-allow_partial`` writes no change list, although every failing point maps. A cell that only the dont_touch cell reads is given a ``remove`` record as well, which the plan can't carry out while the dont_touch cell still reads it (argued from the code).
     - medium
     - Fixed (commit "Logic and plan: a dont_touch cell that the patch leaves with no load is no longer removed, ..."). The dead-logic walk takes every dont_touch cell as a root, so a dead dont_touch cell and the logic that it reads stay in place, and a fix on a cell that only such a cell reads is dropped. The plan lists each dont_touch cell that the change list leaves with no load, tie cells aside, as a ``warning: kept`` line in the report's ``MAPPING`` section. The specification (Edit rules) states the rule.
     - Unit test Plan.DontTouchSideCellFixedBelow, which failed with code 3 on the engine before the fix. The ``warning: kept`` line is not checked by a test
   * - AA3
     - A cell that the change list removes takes its input pins off their nets, and no judgement sees it. The plan judges the connection plan alone and finds the dead logic only when it writes the change list, so a net that loses the pin of a removed cell keeps its start load in every judgement, the final one that writes ``predicted.tsv`` included. In the case, net ``r_n`` drives the hold mux into ``r_q_reg/D`` and two ``and2`` gates 18 um away, whose registers the revision feeds from ``d_in``. The plan moves both data pins onto ``d_in``, removes the gates and ends with code 0, with ``r_q_reg/D`` at fast predicted at +0.0079 ns of hold slack, unchanged. OpenSTA on the edited netlist gives −0.0152 ns (falling) and −0.0090 ns (rising) there. A removed register takes its data, reset and set pins off their nets in the same way, and its clock pin off the clock net of every other register on it.
     - medium
     - Fixed (commit "Plan: removed cells are judged once the components are settled, ..."). A pin that leaves a net because its cell is removed is a load delta on that net, so every endpoint in the fan-out of the net, and for a clock pin every register on the clock net with the fan-out of its outputs, is judged and listed in ``predicted.tsv``. The removals are judged once the components are settled. A data pin whose hold check they break gets a hold fix, and a dead cell whose removal still breaks a check stays in place, which is always legal, and is named in the report. The specification (Model, Removed cells, Edit rules) states the rules. With the engine of commit 840bd03 the plan of the case puts ``spare_dly_0`` in front of ``r_q_reg/D``, predicted at +0.0747 ns of hold slack at fast, where OpenSTA on the edited netlist gives +0.0752 ns (rising) and +0.0794 ns (falling). Its judgement with the gates removed and no fix predicted −0.0152 ns and −0.0096 ns there. With ``r_q_reg`` dont_touch the plan keeps both gates in place and names them in the report. On the unit case ``removed_register`` the removal of ``r_q_reg`` now changes the other three registers of its clock net. The slow setup of ``a_q_reg/D`` is predicted to lose 20.1 ps, against 19.9 ps in OpenSTA, and the slow hold of ``y_q_reg/D`` to gain 6.5 ps where OpenSTA loses 2.5 ps, within its 51.2 ps margin. The OpenSTA figures come from ``write_export.tcl`` run on the edited netlists. On the unit case ``removed_load`` (engine of commit be29ee0, unit test Removal.DeadLoadOnCriticalNetIsNoLoss) the removal of ``u_g1`` is predicted to gain 16.4 ps of slow hold slack at ``s_q_reg/D``, with a margin of 16.4 ps, where OpenSTA loses 0.3 ps. The prediction less its margin thus lies 0.3 ps above OpenSTA, inside the 1 ps that the unit tests allow for the rounding of both figures.
     - unit tests Removal.DeadLoadKeepsHoldMet, Removal.DeadLoadHoldIsPredicted and Removal.DeadLoadOnCriticalNetIsNoLoss, which fail on the engine of commit 371b951 and pass on that of commit 840bd03
   * - AB1
     - A group new at a pin that is anchored on a row of another launching clock keeps that row's uncertainty, while the Penknife specification (Electrical limits) takes the largest uncertainty of any clock, pin or clock pair for every check and calls it pessimistic. The block of the ``timer_sdc`` unit case was given clocks ``clk`` and virtual ``vclk`` of 2 ns, 0.05 ns of uncertainty on each, ``set_clock_uncertainty -from vclk -to clk -setup 0.5`` and ``r_in`` on ``vclk`` (input delay 0.8 ns). ``spare_and_0`` takes ``s_in`` and ``r_in`` in front of ``z_q_reg/D``, and the ``vclk`` group there is anchored on the ``clk`` row. ``penknife-engine time`` predicts its setup slack at 1.0848 ns slow and 1.1196 ns fast, with margins of 0.0288 and 0.0182 ns, where OpenSTA on the edited netlist gives 0.6350 and 0.6696 ns. The prediction is 0.45 ns optimistic, the excess of the pair's uncertainty over the anchor's. A hold uncertainty of a pair takes the same path through the code (argued, not run). A pin uncertainty is the same for every row of the pin, so only inter-clock uncertainties are affected, and the sign-off modes of pktbuf set none.
     - medium
     - Fixed (commit "Timing: a new group anchored on a row of another launching clock is moved by the difference of the two clock pairs' uncertainties, ..."). The reader keeps the setup and hold uncertainty of each clock, pin and pair of clocks. A row of the new group's own launching clock anchors it first, and a row of another one moves the required time by the difference of the two pairs' uncertainties wherever either pair has a value of its own. A pair without one takes the capture clock's own value, bounded by the pin values where the mode sets any, and each bound is taken against the new group. The Penknife specification (Groups new at a pin) states the rule. On the case of the row, ``time`` now predicts the ``vclk`` setup slack at ``z_q_reg/D`` at 0.6348 ns slow and 0.6696 ns fast, against OpenSTA's 0.6350 and 0.6696 ns. With ``-hold 0.3`` for the pair added to a copy of the export's constraints and to OpenSTA's SDC, without a new export, the hold slack there is predicted at 0.3487 and 0.4507 ns against OpenSTA's 0.3482 and 0.4506 ns. A new group anchored on a row whose own pair has the value (the reverse direction) was argued from the code, not run.
     - unit test Time.ClockPairUncertaintyOnNewGroupAgainstSta (fails on the engine of commit fb7e053)
   * - AB2
     - A ``group_path -from``, which the reader skips as carrying nothing that the engine uses, puts a ``Group`` entry in the exception state of every path it names, and ``exception_at`` leaves the required time unknown for every entry that takes effect and is neither a false path nor a maximum delay. The ``timer_sdc`` block with a flat mode SDC (2 ns clock, multicycle from ``m_in`` and ``p_in``, no exception at the endpoint) and ``group_path -name host_in -from [get_ports {s_in r_in}]`` exports the group ``Group -from {r_in, s_in}`` for the paths from ``s_in``. ``plan -allow_partial`` with the case's ``revised.v`` ends with code 3 and leaves ``y_q_reg/D`` and ``v_q_reg/D`` ``TIMING`` (``no required time of exception state Group -from {r_in, s_in} at this pin``). Without the ``group_path`` both map with code 0, and the new group's slow setup prediction at ``y_q_reg/D`` (0.2862 ns) is OpenSTA's (0.2863 ns). A path group moves no required time, and with ``-timing_advisory`` the check still gets no prediction, so the change is lost. The SDCs of pktbuf and hdrparse have no ``group_path``.
     - medium
     - Fixed (commit "Timing: a path group's entry in an exception state is passed over at every check, ..."). ``exception_at`` skips a ``Group`` entry before any other test, so a state of path groups alone is timed as no exception and a row under one can anchor. The Penknife specification (Groups new at a pin) states it. On the export of the row, ``plan -allow_partial`` now ends with code 0 with both points mapped. The slow setup slack of the ``Group -from {r_in, s_in}`` rows is predicted at 0.2862 ns at ``y_q_reg/D`` and 0.2864 ns at ``v_q_reg/D``, where OpenSTA with the ``group_path`` gives 0.2862 and 0.2865 ns on the edited netlist, and the fast and hold figures agree within 0.3 ps.
     - unit test Plan.PathGroupLeavesNewGroupsMapped (fails on the engine of commit fb7e053); unit test Time.PathGroupNewGroupAgainstSta (fails on the engine of commit fb7e053)
   * - AB3
     - The design limits that the engine reads from the timer's constraints are never applied to a net driven by an input port. The electrical check of the timing model skips every net whose driver is a port, and ``fanout_room`` gives such a net unlimited room, while OpenSTA holds an input port to the design limit. The ``timer_sdc`` unit case with its own constraints (``set_max_fanout 6`` from ``limits.sdc``, logged as ``limits fanout 6``) and a revision in which ``z_q_reg`` samples ``s_in & rst_n``: plan ends with code 0 and puts ``spare_and_0/A`` on ``rst_n``, which already drives the six reset pins. ``report_check_types -max_fanout`` with the design limit of 6 reports ``rst_n`` at fanout 7 (VIOLATED) on the patched netlist and nothing on the start, so signoff's electrical check fails on a new item. pktbuf sets no design limit.
     - medium
     - Fixed (commit "Plan and timing: a net driven by an input port is held to the mode's SDC limits in the fanout count and the judgement, ..."). ``fanout_room`` and the choice of a copy give a net driven by an input port the mode's ``set_max_fanout`` alone, and the judgement holds its fanout and capacitance to the mode's limits and its sinks' transitions to their own Liberty limits and the mode's. The Penknife specification (Electrical limits) states it. On the case of the row, plan now ends with code 0 with ``spare_buf_0`` on ``rst_n`` and ``w1_q_reg/RESET_B`` moved behind it, and ``report_check_types -max_fanout`` with the limit of 6 reports no violator on the patched netlist. OpenSTA's slacks at ``z_q_reg/D`` and ``w1_q_reg/RESET_B`` lie within the predicted margins at both corners. ``time`` on the review's own change list now reports ``fanout 7 over 6 on net rst_n`` at both corners, and with a design capacitance and transition limit added to a copy of the constraints it reports both on ``rst_n`` and its sinks.
     - unit test Plan.InputPortNetKeepsDesignFanout (fails on the engine of commit fb7e053)
   * - AB4
     - ``set_driving_cell`` and ``set_load`` are skipped because their effect is said to be in the exported tables, but the model keeps an input port's arrival and slew whatever its net's load, and gives an output port no capacitance. The ``timer_sdc`` block with one 2 ns clock, no multicycle and ``set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]``: with ``changes_and.tcl``, which adds ``spare_and_0/B`` to ``s_in``, OpenSTA gives ``z_q_reg/D``, the other load of ``s_in``, 21.9 ps less setup slack at slow (0.8025 to 0.7806 ns), while ``time`` predicts no change with a margin of 7.3 ps. With ``sg13g2_buf_4``, the driving cell of every pktbuf input, the loss is 5.8 ps against a margin of 3.5 ps. With ``set_load 0.05`` and an output delay on ``z_out``, and ``spare_buf_0`` put between ``z_q_reg/Q`` and ``z_out``, the slow setup slack at ``z_out`` is predicted at 0.3588 ns against OpenSTA's 0.4661 ns, and the slow hold slack at 1.3860 ns with a margin of 0.0483 ns against 1.3037 ns. Without the load both agree within 0.5 ps. pktbuf puts 10 fF on every output.
     - medium
     - Fixed (commit "Engine: an input port's driving cell or drive resistance from ports_MODE.tsv times its net at the new load, ..."). Each export session reads the timer's own ``sdc_MODE.sdc`` back into ``ports_MODE.tsv``, with the driving cell, its pins and input transitions, the drive resistance, the input transition and the load of every constrained port, per analysis and transition. The engine changes an input port's arrival and slew by the driving cell's NLDM lookup at the new load less that at the reference load, or by the drive resistance times the change of load, and counts a port's load as pin capacitance on its net. ``set_load`` on a net, and a port load that differs between analyses, transitions or modes, are refused with code 2. The Penknife specification (Electrical limits, Model, Error bounds) and the interface formats (ports_MODE.tsv) say what is modelled and what is not. The review's cases were run again with the engine of commit eb5e4ac and OpenSTA on the edited netlists, with the same wires. With ``sg13g2_buf_1`` the slow setup of ``z_q_reg/D`` is predicted at 0.7827 ns (margin 21.2 ps) against OpenSTA's 0.7806 ns, and with ``sg13g2_buf_4`` at 0.8070 ns (margin 8.8 ps) against 0.8064 ns. With the 50 fF load on ``z_out``, its slow setup is predicted at 0.4666 ns against 0.4661 ns and its slow hold at 1.3059 ns (margin 84.6 ps) against 1.3037 ns. A driving cell with ``-from_pin``, a drive resistance, and different cells for ``-min`` and ``-max`` gave errors between −2.1 ps and +1.2 ps at ``z_q_reg/D``, each within its margin. With input transitions and no driving cell or load, the predictions at ``z_out`` are the same as before the fix.
     - unit test Time.DrivingCellOfInputAgainstSta (fails on the engine of commit fb7e053); unit test Time.OutputPortLoadAgainstSta (fails on the engine of commit fb7e053)
   * - AB5
     - The ``TIMING`` figures count a group that the edit takes off a pin at its reference slack, so a gain made by removing the failing path does not show. The ``timer_sdc`` block with ``s_in`` at an input delay of 2.1 ns, which makes ``z_q_reg/D`` the only failing setup endpoint (-0.0825 ns slow, -0.1237 ns fast), and ``r_in`` on a virtual clock of the same period. The revision makes ``z_q_reg`` sample ``r_in``, and plan maps it as one pin move. ``report.txt`` gives ``func slow setup: worst slack -0.0825 -> -0.0825, WNS -0.0825 -> -0.0825, TNS -0.0825 -> -0.0825``, and the same at fast, while OpenSTA on the revision finds a worst setup slack of +1.2001 ns and no TNS. The ``clk`` row at the pin has no current arrival, so ``judge`` skips it as gone and then counts it with the untouched rows. The Penknife specification (Timing) counts a changed group at its new slack, so the gain should show. The figures err on the pessimistic side, so no bar is put at risk.
     - low
     - Fixed (commit "Timing: a reference row whose group no longer reaches its endpoint leaves the TIMING figures, ..."). A row whose group the model no longer carries to its pin is marked as gone, so it is neither judged nor counted among the untouched rows, and an endpoint with no row left counts as none. The Penknife specification (Timing) and the interface formats (report.txt, predicted.tsv) state it. On the case of the row, ``report.txt`` now gives ``func slow setup: worst slack -0.0825 -> 1.2001, WNS -0.0825 -> 0.0000, TNS -0.0825 -> 0.0000`` and a fast worst slack of 1.1685 ns, and OpenSTA on the edited netlist gives worst setup slacks of 1.2001 and 1.1685 ns and no TNS. ``Report.TimingSectionMatchesPredicted`` counted such rows at their reference slack and failed on ``exception_new_group``, whose ``clk_c`` rows leave ``b_q_reg/D`` and ``c_q_reg/D``. Its expected figures now leave out a row whose group no start point in the endpoint's fan-in on the patched netlist carries, and it fails on the engine of commit b5ee7d0.
     - unit test Plan.RemovedFailingGroupLeavesTimingFigures (fails on the engine of commit fb7e053)
   * - AB6
     - The Penknife specification (Routing without the guard) says that a patch of 558 cells was still in its guard's detailed route after three and a half hours, citing the run record "pktbuf, third full-size ECO runs". That record gives the route of 08 a1 (558 counted cells) as not finished three hours in, after a first guard round of 114 stretches and a release. The 3.7 hours of the record belong to route 04 g3y, stopped in guard round 2. The same sentence says that the first guard round of 08 c1 left 11 violations, where the record says that the round's detailed route stood at 11 violations after 11 iterations when it was stopped.
     - low
     - Fixed (commit "Specification and formats: anchored new groups take the clock pairs' uncertainties, ..."). The text now gives the record's figures: the round's detailed route of 08 c1 at 11 violations after 11 iterations when the run was stopped 31 minutes in, and the patch of 558 cells not finished three hours in, after a first guard round of 114 stretches and a release.
     - none yet
   * - AC1
     - A group new at a pin that is anchored on a reference row takes that row's clock reconvergence pessimism credit, which the new path does not get. The Penknife specification (Groups new at a pin) says that the derived required time is never later for setup, or earlier for hold, than the timer's. The exported ``required`` is the arrival plus the slack, so it carries the credit of the row's own worst path. The ``timer_sdc`` block with the ``clock_pair`` constraints and ``z_q_reg/D`` fed from ``en_q`` (a register on ``clk_l0``), and a change list that moves ``z_q_reg/D`` onto ``r_in`` (on ``vclk``): the ``vclk`` group is new at the pin and is anchored on the ``clk`` row, whose path has 23.9 ps of pessimism removal at slow in OpenSTA. ``time`` predicts slow setup 0.7915 ns (margin 2.0 ps) and slow hold 0.2726 ns (margin 3.5 ps), where OpenSTA on the edited netlist gives 0.7675 and 0.2487 ns, with no pessimism removal on the new path. The prediction less its margin is 22.0 ps and 20.4 ps above OpenSTA's slack. At fast, setup 0.7368 ns (4.0 ps) and hold 0.4160 ns (4.1 ps) against 0.7263 and 0.4055 ns, so 6.5 ps and 6.4 ps above. The same holds for a row of the new group's own launching clock with another exception state, such as a path group entry passed over since AB2, where the anchor row comes from a register and the new path from a port (argued, not run). A new group anchored this way is accepted where the sign-off timer finds it failing by up to the capture clock's late-minus-early spread at the common pin.
     - medium
     - Fixed (commit "Timing: a new group anchored on a reference row leaves out the row's clock pessimism credit, ..."). The anchor row's required time is moved earlier for setup, or later for hold, by the capture clock's late-minus-early spread at the register's clock pin, which bounds the credit of any path to the pin. A row of a launching clock whose start points at the pin are all ports has no credit and is not moved. Where the new group's launching clock is the capture clock, the spread at its start points' shared clock pin is given back, since each of its paths gets at least that credit. The Penknife specification (Groups new at a pin) states the rule. On the case of the row, ``time`` now predicts slow setup 0.7673 ns (margin 2.0 ps) and slow hold 0.2484 ns (margin 3.5 ps) against OpenSTA's 0.7675 and 0.2487 ns, and fast setup 0.7261 ns and fast hold 0.4053 ns against 0.7263 and 0.4055 ns. With ``z_q_reg/D`` fed from the port ``s_in`` before the move, so that the anchor row has no credit, the predictions stay those of commit 7160fdb (0.7676, 0.2486, 0.7263 and 0.4055 ns) against the same OpenSTA figures. With ``group_path -from [get_cells en_q_reg]`` added and ``z_q_reg/D`` moved onto ``y_out``, the new ``clk`` group without exception is anchored on the row of the path group and keeps the credit of the shared clock pin. Its slow setup is predicted at 1.3578 ns (margin 27.7 ps) against OpenSTA's 1.3540 ns, 2.8 ps lower than before the fix, and its slow hold at 0.3237 ns against 0.3321 ns. An anchor row whose group has both port and register start points loses the whole spread, so its prediction can be pessimistic by up to the spread (argued, not run). The flag of register start points is kept per launching clock at the pin, not per group, which errs in the same direction.
     - unit test Time.AnchoredNewGroupWithoutPessimismCreditAgainstSta (fails on the engine of commit c092a70)
   * - AC2
     - An input port behind ``set_driving_cell`` is held by the timer to the driving cell's own Liberty limits, and the engine holds it to the mode's SDC limits alone. The Penknife specification (Electrical limits) says that such a net is held to the SDC limits alone, as the timer holds the port, and that its fanout is free where the mode sets none. The ``timer_sdc`` block with the ``drive_buf1`` constraints (``sg13g2_buf_1`` on every input, no design limit) and a change list that puts ``spare_and_0/A``, ``spare_and_1/A`` and ``spare_and_1/B`` on ``rst_n``, which drives six reset pins: ``time`` reports every one of the 36 changed checks feasible and no electrical violation, while ``report_check_types -max_fanout`` on the edited netlist reports ``rst_n`` at fanout 9 over 8 (VIOLATED) and nothing on the start. Without the driving cell OpenSTA reports no fanout limit on the port, so the limit is the driving cell's Liberty ``default_max_fanout``. The same block with ``set_load 0.295`` on ``s_in``, a 10 ns clock and ``changes_and.tcl``: ``time`` reports every check feasible, and OpenSTA reports ``s_in`` at 0.3025 pF over the ``max_capacitance`` of 0.3 pF of ``sg13g2_buf_1/X`` (VIOLATED), against 0.2995 pF on the start. pktbuf drives every input with ``sg13g2_buf_4`` and sets no design limit, so an input port net there with 8 loads may take a ninth without an ``ELECTRICAL`` report.
     - high
     - Fixed (commit "Plan and timing: an input port net behind a driving cell keeps to the cell's own fanout, capacitance and transition limits as well as the mode's, ..."). Each limit of a net driven by an input port is the tighter of the mode's and those of every driving cell of the ``max`` analysis in ``ports_MODE.tsv``. These are the fanout limit of its ``-pin`` together with the library's ``default_max_fanout``, and the pin's ``max_capacitance`` and ``max_transition`` or the library's defaults. ``fanout_room``, the choice of a copy and the judgement of the port's fanout, capacitance and own transition use them. The Penknife specification (Electrical limits, Model) states the rule. On the review's ``drive_buf1`` case, ``time`` now reports ``fanout 9 over 8 on net rst_n`` at both corners. With the same change list and no driving cell, every check is feasible as before, and OpenSTA reports no limit there either. On the ``set_load 0.295`` case it reports ``capacitance 0.3022 over 0.3 on net s_in`` at slow (0.3021 at fast), and OpenSTA on the edited netlist with its SPEF reports ``s_in`` over 0.30 pF (VIOLATED) and nothing on the start. A revision of the ``drive_buf1`` case that puts ``y_q_reg/D`` and ``v_q_reg/D`` behind ``and2`` gates reading ``rst_n`` and moves ``w0_q_reg/D`` onto ``rst_n`` was planned. With the engine of commit 7160fdb, plan ends with code 0 and leaves nine loads on ``rst_n``. Now it ends with code 0 with ``spare_buf_0`` on ``rst_n`` and ``w1_q_reg/RESET_B``, ``w0_q_reg/D`` and ``spare_and_1/A`` behind it, seven loads on the port. OpenSTA's ``report_check_types -max_fanout`` reports ``rst_n`` at 9 over 8 (VIOLATED) on the first plan's netlist and no violator on the second, both edited by hand from the change lists and read without SPEF. A transition over the driving cell's limit at the port was not run.
     - unit test Plan.DrivingCellFanoutLimitOnInputNet (fails on the engine of commit c092a70); unit test Plan.DrivingCellCapacitanceLimitOnInputNet (fails on the engine of commit c092a70)
   * - AD1
     - Route leaves the start's metal fill in the database while it routes, and the detailed router takes no fill shape as an obstruction. The full-size hdrparse start is laid out with the stock flow's density fill (``USE_FILL = 1``, ``density_fill -rules`` with the platform's ``fill.json``). Signoff's routing check of its no-edit rerun (an empty change list) found 3 shorts between clock nets and fill on Metal3 and Metal4. On change 01 it found 10 shorts, and the DRC failed ``M3Fil.c`` and ``M4Fil.c`` (fill space to metal of 0.42 um). A start without fill, as pktbuf's, is not affected.
     - high
     - Fixed (commit "Route: the block's metal fill is taken out before routing and laid again with density_fill after the last check, ..."). The first route session counts and destroys every fill shape (``dbFill``) of the applied database before the guard's start figures and the global route, and stops with code 2 if the block has fill and the setup gives no ``fill_rules``. The count goes with the guard's state into later sessions. After the last check, once the fill and decap cells are back, ``density_fill -rules`` lays the fill again from the setup's ``fill_rules``, before the database, DEF and GDS are written. The Penknife specification (Setup file, Edit rules, Reroute, Metal-only option) states the rule, and the hdrparse setup names the platform's ``fill.json``. The fix was checked on the flow's own ``gcd`` example for ihp-sg13g2, built by the stock flow with density fill (3,238 fill shapes), with two of its gate inputs moved onto far nets by ``penknife apply``. A KLayout check of each routed GDS, not committed, counted Metal1 to Metal5 shapes that overlap fill or lie under 0.42 um from it. Route of commit 97c0e76 left 2 overlaps and 15 spacings under 0.42 um, route of commit bdd4a46 none, and the start none. The same check found 4 overlaps in the GDS of hdrparse's no-edit rerun. Without ``fill_rules`` the route of the case stopped with code 2. On the route bench with one fill shape added to the applied database, the fill was removed in the first session and laid again in the second, after a guard round. Neither full-size hdrparse route has been run again.
     - unit tests Route.MetalFillTakenOutAndPutBack, Route.MetalFillWithoutRulesGivesCode2, Route.MetalFillStaysOutAcrossGuardRound, Route.MetalFillPutBackWithMetalOnly, Route.FillRulesWithoutMetalFillUnused, Route.MetalFillRulesLayingNothingGivesCode1, each failing on the route of commit 97c0e76 (the fill check finds a wire over fill or code 2 for the unknown key); the full-size routes of hdrparse in the run record "hdrparse start"
   * - AE1
     - pktbuf: ``rst_in_n`` falls inside the setup window of a ``clk_in`` edge while ``in_valid`` is high. ``in_ready``, cleared at once by the reset, was the capture enable of all 33 bits of ``word`` and ``word_last`` and the input of ``word_valid``. With skew in that enable, ``word_valid`` can take 1 while some word bits keep the previous word, and the clocked reset acts only two edges later, so the mixed word was committed and written to the SRAM (a one-word packet to a queue the source never addressed, in the review's skewed copy).
     - high
     - Fixed (commit fc28d60). The port registers load only from terms that change on ``clk_in`` edges, and ``word_valid`` drops a word taken after ``in_ready`` fell under the clocked reset. The pointer synchronisers into the ingress and the egress output FIFO pointers take the clocked reset as well. The block's document (Resets) states the rule.
     - bound check ``pktbuf_capture_check`` in the ``reset_in`` runs, failing on the RTL before the fix (commit 3877ea5) at every reset of seeds 6 and 16; run record "pktbuf start after the crossing and reset mends"
   * - AE2
     - pktbuf: in a four-state simulation (Icarus) with all three resets low for 100 ns, ``reg_ready`` stays low and ``read_state`` stays in ``R_DRAIN``, since the synchronisers, ``cfg_req`` and the snapshot requests take no reset and start at X. Where every branch is a multiplexer (the RTL after Yosys's ``proc``), ``reg_ready`` is unknown from 141 ns and, after a first mend that cleared the requests alone, ``in_ready`` from 150 ns too.
     - medium
     - Fixed (commit 83dd850). While the register domain and the domains that a request goes to are all in reset, as from power-up, the register side clears the request, and nothing starts for fourteen ``clk_reg`` cycles after such a clear, which covers the answer of a domain that saw the request while no domain clock period exceeds twice that of ``clk_reg``. Outside that overlap every request stays high until acknowledged, as before. The block's document (Clocks and modes, Resets) states the rule and the power-up reset of three cycles of the slowest clock.
     - ``make pktbuf-bench-xstate``, failing on the RTL of commit 365697d (``reg_ready`` stays low in the RTL run, unknown from 141 ns after ``proc``) and of commit 5f56a81 (``reg_ready`` and ``in_ready`` unknown after ``proc``); run record "pktbuf start with the configuration held after a domain reset"
   * - AE3
     - pktbuf: after its own reset a domain runs on the configuration copy's reset values (CTRL 3, every queue enabled) until the register domain has sent the configuration again. With CTRL = 1, 2 or 3 packets were admitted after every ``rst_in_n``; with queue 3 disabled, ``RX_PACKETS[3]`` read 3; after ``rst_eg_n`` with CTRL = 2 and a write in flight, 1 to 4 rounds of 60 sent a packet. The fault predates the mends.
     - medium
     - Fixed (commit 5f56a81). The configuration copy is cleared under its domain's reset and flags the first word loaded after it. The ingress holds ``in_ready`` low until then, and the cleared egress copy runs no scheduler and enables no queue. The alive flag does not wait for the load. The block's document (Registers, Resets) states the rule.
     - bench runs ``settings_after_in_reset`` (fails on the RTL of commit 365697d: ``RX_PACKETS`` reads 2 after an ingress reset with ``CTRL`` = 1) and ``settings_after_eg_reset`` (passes on that RTL, since a DRR queue needs two passes to send and the egress window is shorter; it fails on a copy whose default strict bit is set), on the start and the combined drop; run record "pktbuf start with the configuration held after a domain reset"
   * - AE4
     - pktbuf document: a ``STATUS`` read up to two ``clk_reg`` edges after a domain's reset is asserted can still show the domain out of reset with bit 2 low while its copy has just been cleared, against "bit 2 stays high until every domain that bits 0 and 1 show out of reset holds the latest values".
     - low
     - Fixed in the block's document (Registers): bit 2 covers the domains whose reset is not asserted.
     - reasoning only
   * - AE5
     - Plan: added state whose inverted output the patch reads, on a block whose spare flip-flops all have Q alone (IHP's ``sg13g2_dfrbpq_1``), found no spare and left the change ``NO_SPARE_FLOP`` (pktbuf's mended change 04, 17 points).
     - high
     - Fixed (commit 5c6f23c). The mapper takes such an output from an inverter on the plain output, at the cost of an inverter in the cover. The Penknife specification (Spares) states the rule.
     - unit tests Plan.AddedStateInvertedOutputFromInverter, Plan.AddedStatePlainOutputTakesNoInverter and Plan.AddedStateInvertedOutputFromSpareQN, each failing on the engine of commit aa245d2
   * - AE6
     - Plan: a patch cell whose output feeds more loads than one level of buffers can serve (80 loads at a limit of 8 on pktbuf's mended change 05) was left to the final fanout check and the change ``ELECTRICAL`` (101 points).
     - high
     - Fixed (commit ee52c60). The buffers of one level become the loads of the next, grouped by the same halving, until the output drives no more than its limit. The Penknife specification (Electrical limits) states the rule.
     - unit test Plan.WideOutputTakesTwoBufferLevels, failing on the engine of commit 5c6f23c; Plan.WideOutputTakesOneBufferLevel and Plan.WideOutputMetalOnlyStaysUnmapped, which pass on both engines; Plan.WideOutputBuffersTakeNearbyLoads, which fails on both and is a listed miss
   * - AE7
     - pktbuf bench: ``reg_access`` waits forever for the answer to a read that was never taken when ``hold_register_reset`` clears ``abort_reg`` on the falling ``clk_reg`` edge at which ``reg_access`` checks it. Seen in 2 of 8 seeds of the review's own run with reads overlapping register resets.
     - low
     - None yet. No committed run overlaps reads with register resets in that way.
     - none
   * - AF1
     - pktbuf, four-state run of commit 5f56a81: with all three resets asserted together for 74 ns or less the register bus hangs with ``reg_ready`` low; for 75 to 86 ns the configuration is never sent and ``in_ready`` never rises; ``rst_reg_n`` of 88 to 105 ns with the other two released at 20 or 60 ns fails the same way. The request clear acted about 15 ``clk_reg`` edges into the register reset, and the unreset acknowledges were still unknown when the register domain left reset.
     - medium
     - Fixed (commit 83dd850), as row AE2 states. The clear acts on the third ``clk_reg`` edge of a power-up reset.
     - ``make pktbuf-bench-xstate``; the review bench's power-up runs at 20, 30 and 100 ns and with staggered releases (run record "pktbuf start with the configuration held after a domain reset")
   * - AF2
     - pktbuf bench: ``make pktbuf-bench`` passed 12 of 12 on the RTL before the mend (commit 365697d), so no run guarded either fault of rows AE2 and AE3.
     - medium
     - Fixed (commit 61d50bc): bench runs ``settings_after_in_reset`` and ``settings_after_eg_reset`` and ``make pktbuf-bench-xstate``.
     - the failures of those runs on the RTL of commit 365697d, as rows AE2 and AE3 give them
   * - AF3
     - pktbuf, commit 5f56a81: at the document's clock limit (a domain clock at half the frequency of ``clk_reg``), a domain's worst answer time plus the crossing delays that the SDC allows is 98 ns, longer than the 91 ns after which the register reset cleared the requests, so the clear could withdraw a request under way.
     - low
     - Fixed (commit 83dd850). No clear depends on the reset's length. The quiet time after a clear counts two crossing delays, and the block's document (Clocks and modes) states the clock limit that it needs.
     - reasoning only; the review bench's overlap runs with ``clk_eg_b`` at 14 and 40 ns show no unsafe send or snapshot start
   * - AF4
     - pktbuf, commit 5f56a81: the request clear acted about 15 ``clk_reg`` edges after ``rst_reg_n`` fell, where the document said twelve cycles, and signoff's crossing reason still said that no reset withdraws a handshake flag.
     - low
     - Fixed (commit 83dd850). The timed clear is gone, and the ``[[crossing]]`` reasons of ``signoff/pktbuf.toml`` state the clear and the quiet time.
     - reading the document and ``signoff/pktbuf.toml`` against the RTL
   * - AF5
     - pktbuf document: a domain reset inside a long register reset keeps ``in_ready`` low, and the egress idle, until the register reset ends (1,716 ns after ``rst_in_n`` rose in a 2 us register reset), which the ``rst_reg_n`` and ``rst_in_n`` rows did not say.
     - low
     - Fixed in the block's document (Resets): a domain that leaves its own reset while ``rst_reg_n`` is asserted waits for the defaults.
     - the review bench's ``long_reg`` run
   * - AG1
     - pktbuf, commit 83dd850: a domain reset shorter than one ``clk_reg`` period can go unseen by the register side, whose synchronised alive flag never falls. The domain's copy is cleared and never sent again, so ``in_ready`` stays low, or the egress sends nothing, until the next register write, while ``STATUS`` reads 3. Seen with ``clk_reg`` at 30 ns and more, domain clocks of 6 to 10 ns and resets of half a ``clk_in`` cycle; the clock table's 7 ns ``clk_reg`` can't show it. Before the mend the same unseen reset left the domain on the copy's reset values.
     - medium
     - Fixed in the block's document (Resets): a reset of the ingress or the egress must be asserted for at least two ``clk_reg`` cycles, and a shorter one can leave the copy clear until the next write. Resending whenever the register side sees a domain alive with an unloaded copy would remove the rule, at the cost of another crossing and a new layout, and was not done.
     - the review bench's ``shortdom`` runs, outside the rule now; no committed run checks the rule
   * - AG2
     - pktbuf, commit 83dd850: with the resets held from time zero with no falling edge, as the four-state bench holds them, for exactly three cycles of the slowest clock, ``clk_reg`` the slowest and a domain clock about ten times faster, the request clear came one ``clk_reg`` edge after that domain left reset, and ``in_ready`` was unknown after ``proc`` for over 1 us (16 of 800 power-up runs on each tree).
     - medium
     - Fixed in the block's document (Resets): the power-up reset is four cycles of the slowest clock. ``make pktbuf-bench-xstate`` runs each tree again with ``clk_reg`` at 70 ns and domain clocks of 3 to 5 ns, and with domain clocks at half the rate of ``clk_reg``, each with resets of four slowest cycles.
     - ``make pktbuf-bench-xstate``; its slow ``clk_reg`` run fails after ``proc`` with resets of three cycles (210 ns: ``in_ready is x`` at 492 ns, 0 of 24 packets left) and passes with four
   * - AG3
     - pktbuf document, commit 83dd850: a register reset that does not overlap a domain reset at the ports, but begins up to about 20 ns after an ingress reset ends or ends up to about 8 ns before one begins, still clears the requests and waits fourteen cycles, so ``reg_ready`` stays low 15 to 18.7 ``clk_reg`` cycles after ``rst_reg_n`` rises, where the document allowed twelve or none; the clear then also acts after the ingress has left reset.
     - low
     - Fixed in the block's document: the crossing paragraph states that the register side clears while it sees the domains in reset through their alive flags, the Resets section defines when a register reset meets a domain reset as the register side sees them, and the ``reg_ready`` and ``rst_reg_n`` rows use that term. The nineteen-cycle bound held (18.99 at most).
     - the review bench's ``gap`` and ``soak`` runs
   * - AG4
     - pktbuf document, commit 83dd850: with crossing delays just under the shorter period, as the SDC allows, ``reg_ready`` stayed low up to 14.81 slower-clock cycles after the end of a register reset that met a counter read, against twelve, and 20.59 ``clk_reg`` cycles after an overlapping reset, against nineteen. With zero delay the peaks were 11.25 and 19.00.
     - medium
     - Fixed in the block's document (``reg_ready`` row): both counts take no crossing delay, and each of the four crossings of a counter read can add up to the shorter period of its two clocks.
     - the review bench's ``readin`` and ``readreset`` runs on its delay model; no committed run has crossing delays
   * - AG5
     - pktbuf, commit 83dd850: a domain still answers a snapshot request that the clear has withdrawn, where the mend was described as starting no answer from an unsettled request. The register side never takes such an answer, since nothing starts for fourteen cycles after the clear.
     - low
     - None needed in the RTL. The block's document says only that a domain may still answer a request that it saw and that nothing starts during the quiet time, which is what happens.
     - the review bench's ``soak`` runs, whose monitor of answers taken from an earlier request never fired
   * - AH1
     - Plan: change 09 on pktbuf connects new gates to the port nets ``reg_addr[0]``, ``reg_addr[1]`` and ``reg_addr[8]`` ahead of the input buffers that the flow placed, and signoff's ``port_buffers`` item fails on the routed result.
     - medium
     - None yet. A frontier net is chosen by function alone, and the buffered copy of a port is not preferred.
     - none; the routed result of 09 shows it
   * - AH2
     - Plan: under ``-timing_advisory`` change 12 on pktbuf maps every point and then stops with code 2, ``combinational loop through instance _20897_``, a gate of the start that the patch closes into a loop.
     - medium
     - None yet. The fault was not traced.
     - none; the advisory plan of 12 shows it
