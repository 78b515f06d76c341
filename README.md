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

It builds the engine, runs the 132 unit tests through ctest, takes the reduced pktbuf
(4,600 cells, one SRAM) through the stock flow and sign-off extraction, runs
`penknife run`, `route` and `count` on changes 01 (one gate) and 04 (a new state bit
without reset), proves each routed result equal to its revised netlist with signoff's
equiv, and plants the committed faults of `tests/faults/faults.tsv`. It ends with
`ci: N passed, M failed` and fails on any failure that `tests/known_misses.tsv` does not
list. `.ci/run` with an empty HOME, from a fresh clone of commit 6579525, passed 100
of 100 in 12.7 minutes on this machine while other runs shared it.

Full-size runs are make targets outside CI: `make pktbuf-start pktbuf-signoff-start`
(the start, about 20 minutes on 10 cores, then sign-off), `make pktbuf-revised`,
`make pktbuf-rerun`, `make pktbuf-eco`, `make pktbuf-baseline`, `make pktbuf-judge` and
`make pktbuf-correlate` (`mk/eco.mk`), and `make hdrparse-synth hdrparse-revised` for the second block.

## Bars

pktbuf's sources, settings and change set are frozen at commit 88d0656, and its start
is recorded in runs/pktbuf/start.rst. hdrparse is frozen at commit 9c2022b and has not
been laid out.

| bar | pktbuf, full size (frozen start, 13 runs) | pktbuf, reduced (11 of 12 changes) | hdrparse |
|---|---|---|---|
| 1, patched block equal to the revised netlist | open: equiv passes on the routed 01, 03, 06 and 09; 02, 04, 05, 07, 11, 12 and the combined drop left unmapped, 08 out of memory, 10 unfinished | passes on the 11 changes that mapped; 08 and the combined drop unmapped | not run |
| 2, 30% fewer counted cells than the baseline | open: 74 against 1,642 on the four changes both mapped, no full set | 317 against 1,369 on the 11 changes (77% fewer), not the full set | not run |
| 3, no endpoint that met fails, WNS and TNS no worse than the no-edit rerun | open: met on 01 and 06; on 03 and 09 no endpoint that met fails, but slow setup TNS loses 0.3 and 15.8 ps on the start's failing counters with the route guard (1.9 and 47 ps without) | no negative slack in any mode or corner; no rerun compared | not run |
| 4, legal placement, no new DRC or antenna violation, area under +3% | open: placement and antenna pass on 01, 03, 06 and 09, area within ±0.02%, routing check passes on 01; DRC not finished on any | placement and antenna pass | not run |
| run time of export, plan and apply under 30 minutes | open: 224 to 715 s on the eleven runs that ended normally, combined drop 646 s; 08 ended in an error after 379 s and 10 was still planning after 28 minutes; since fixed, the plan step alone takes 344 s on 08 and 16 s on 10 | 10 to 43 s | not run |

Full-size figures are from runs/pktbuf/eco_full.rst (engine of commit 25a7d7c, front
end of 7f71639, frozen start of 88d0656), bar 3 on 03 and 09 with the route guard
from runs/pktbuf/reroute_disturbance.rst (same plans, route of commit b62e1a7), and
reduced ones from runs/ci/engine.rst (commit 8dd03a9). The baseline's counts are on the same starts.

No bar is met on a full change set yet, so neither release is made.

## Known issues

Each item names its cause and, where one exists, the run that shows it.

- **Full-size change set not carried through.** On the frozen pktbuf start, the tool
  mapped, proved and routed changes 01, 03, 06 and 09 and left 02, 04, 05, 07, 11, 12
  and the combined drop unmapped with their reasons; 08 stopped on memory and 10
  did not finish
  (runs/pktbuf/eco_full.rst). No bar is therefore judged on the full change set.
- **Change 05 mapped but not routed.** Its select decodes sit behind the hold buffers
  of ``sel_queue[0]`` and arrive at 5.7 to 7.4 ns at slow, so the patch was left
  unmapped on ``TIMING``. With late frontier nets opened up through their driving
  gates (Penknife specification, Mapping and placement) the plan step maps and
  proves it with 15 counted cells, 45 ps above its margin at eg_a slow setup. It has
  not been routed or signed off.
- **Timing margin for a changed start point.** The margin now holds only the capture
  spread gained below the shared clock pin. With it the plan step maps and proves
  changes 02, 04 and 11 on the frozen start, which the whole spread had cost by 8 to
  17 ps, but they have not been routed or signed off (run record "pktbuf, start-point
  margin from the shared clock pin"). Registers behind the egress clock mux and
  endpoints reached from an input port get no shared pin and keep the whole spread.
- **Unmapped points not all listed.** On change 12 the plan maps no cell but lists
  only 5 of its 1,172 failing points as unmapped (``ELECTRICAL``, fanout 146 on
  ``_01072_``), so the other points have no reason in the report. The engine of
  commit 25a7d7c listed 1,127; the cause was not found.
- **Already failing endpoints lose slack.** Endpoints whose arrival a patch leaves
  unchanged carry no margin, yet a rerouted touched net near one of their nets adds
  coupling to it. The route step's guard keeps rerouted nets off the next track
  beside nets under 20 ps of slack, and on the full-size 03 and 09 it found and
  cleared the one pair of each. Slow setup TNS still loses 0.3 ps on 03 and 15.8 ps
  on 09 against the no-edit rerun (1.9 and 47 ps before the guard), because the
  rerouted net of 09 now runs two tracks away and still adds 0.2 fF that the
  extractor lumps to ground. Bar 3 is therefore missed on both
  (runs/pktbuf/reroute_disturbance.rst).
- **Guard rounds cost a session each.** The detailed router ignores obstructions
  added after its first run in a session, so each guard round saves the database
  and is routed in a new OpenROAD session. The whole route of the full-size 09 with
  one round took 837 s (runs/pktbuf/reroute_disturbance.rst).
- **Coupled rectification points.** Changes 08 and 12 and the combined drop are still
  rectified at or near their register pins and end unmapped (`TIMING`, `ELECTRICAL`).
  Their shared fixes take several nets that only together set a failing point right:
  the loads of `word[7]`, `word[6]` and their inverters in 12, and the bits of the
  length added to `wr_commit` and to the egress ring pointer in 08. The greedy still
  prefers fixes fitted to a few simulation patterns, which the joint proof rejects. Change 07 now
  maps with 20 counted cells (runs/pktbuf/plan_time.rst, section "Shared
  rectification points of changes 07, 08 and 12").
- **Whole runs not repeated.** The logic stage now stops on a count of candidate
  evaluations rather than on wall clock, so its patch no longer depends on the
  machine's load. The plan step alone takes 12 to 20 s on 01 to 06 and 09 to 11 and
  60 s on 07 (runs/pktbuf/plan_time.rst), but no whole `penknife run` has been
  repeated since.
- **Error bounds exceeded.** On the reduced pktbuf, endpoints came out below the
  prediction less its margin on changes 03, 07, 10 and 12, by up to 154 ps, all of them
  with 0.74 ns or more of slack left (runs/ci/engine.rst). At full size every routed
  change has endpoints outside their margin (6 of 962 endpoint checks on 01, 344 of
  1,738 on 03, 162 of 21,104 on 06, 46 of 1,018 on 09), by up to 91 ps at slow hold on
  the register-bus outputs and 24 ps at slow setup, and the reroute alone moves
  untouched endpoints by up to 138 ps (runs/pktbuf/correlation.rst). The bounds have
  not been raised yet.
- **Baseline on the frozen start.** Its counts and signoff equiv on the frozen start
  exist for every change (runs/pktbuf/eco_full.rst); the baseline document's own
  tables are of an earlier start, and its routed combined drop was still running at
  this commit.
- **Tool tuned on the reduced pktbuf before the freeze.** The engine was developed
  on the reduced configuration of earlier pktbuf revisions (commits 2987c14 to
  88d0656) and on unit cases. It was never run on hdrparse.
- **hdrparse not laid out.** Its sources and change set are frozen with their
  synthesized cell counts; its periods are provisional, its reduced configuration is
  7,200 cells, and a line reset inside a register-bus setup window can leave the bus
  master and the block disagreeing on whether an access was taken.
- **Start sign-off not clean.** pktbuf's start misses setup at slow on 12 ingress
  counters (-0.399 ns), one SRAM output drives 68.2 fF against 64 fF, and signoff's
  extraction leaves one spare tie net's cell off the net (listed in signoff/pending,
  the last as a tool fault). The export accepts a tie net that is only partly
  annotated for the same reason.
- **Metal-only antennas.** Route repairs antennas under -metal_only with jumpers only
  where OpenROAD offers them and connects no spare diode, and that path never ran,
  since no antenna violation arose (runs/ci/metal_only.rst).
- **Incremental routing.** Route makes the router redo a touched net by disconnecting
  and reconnecting one of its pins before global_route -start_incremental, an
  internal behaviour of this OpenROAD checked only on the test blocks.
- **Planted faults.** Row 2 of the fault table does not build and row 3 is shown
  equivalent. A tightened clock period or delay passes every check that runs without
  a layout, because signoff's sdc check refuses only constraints easier than the
  specification's.
- **Reduced pktbuf size.** The CI block has 4,600 cells against an aim of 4,000, most
  of the excess hold buffers at its SRAM.
- **Export.** Group labels ``clock`` and ``genclk`` for clock-network paths and the
  long exception texts are not in the formats; SDC hashes cover only the named file.
- **Not run on the start.** Gate-level simulation, coverage, mutants, the kit's extra
  DRC rules and density.
