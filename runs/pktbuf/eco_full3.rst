pktbuf, third full-size ECO runs
================================

These runs took changes 08, 12 and the combined drop of the frozen pktbuf start
(commit 88d0656, "pktbuf start") through the ECO flow again while the engine was
changed under them, and made one more route of 04 with the third route guard. They
were made between 05:44 and 11:00 on 2026-12-21 on a machine that up to eight other
jobs shared, so run and route times are upper bounds. Every run read the export of
the second full-size runs (``build/s3/full/04/export``, the frozen start) through
``penknife run``, and the revised netlists of the frozen change set
(``build/lead/pkt/full/revised``). Routes used ``penknife route`` with the export of
their own run, then signoff's equiv, placement, antenna and routing checks, signoff
timing, ``flow/bar3.tcl`` against the signed-off no-edit rerun of the first runs,
``flow/correlate.tcl`` and signoff's drc, each with its own ``--out``, as in the
second full-size runs. The engine of each run was a copy of the build of the commit
named, so that later builds did not change it.

Plans
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - engine
     - options
     - exit
     - unmapped
     - counted
     - whole run
   * - p1
     - 12
     - 6a94308
     - ``-allow_partial``
     - 3
     - 1,172 ``TIMING`` (``mem[0][0]`` setup -0.0026 ns against 0.295 ns)
     - none mapped
     - 714 s
   * - p1
     - 08
     - 6a94308
     - ``-allow_partial``
     - 3
     - 1,222 ``TIMING`` (``mem[0][0]`` setup -0.70 ns against 1.05 ns)
     - none mapped
     - 1,010 s
   * - p1
     - combined
     - 6a94308
     - ``-allow_partial``
     - 3
     - partial proof not equal at points not listed as unmapped, so only ``error.txt``
     - none written
     - 1,157 s
   * - a1
     - 12
     - 0211667
     - ``-timing_advisory``
     - 0
     - 0, 2,364 advisory checks, slow setup WNS -2.32 ns predicted
     - 79
     - 728 s
   * - a1
     - 08
     - 0211667
     - ``-timing_advisory``
     - 0
     - 0, 2,363 advisory checks, slow setup WNS -4.65 ns and TNS -1,870.9 ns predicted
     - 558
     - 964 s
   * - h1
     - 12
     - 581fea2
     - none
     - 0
     - 0, proved
     - 14 (1 added, 13 rewired)
     - 499 s
   * - b1
     - 08
     - merge of f57bf71 with the physical-stage branches and 292eee6 (not kept)
     - ``-timing_advisory``
     - 2
     - every point mapped, then a combinational loop through ``_21547_`` in the patched netlist
     - none written
     - 1,325 s

   * - c1
     - 08
     - 130338e (built from a merge with the same sources)
     - ``-timing_advisory``
     - 0
     - 0, proved, 2,358 advisory checks, slow setup WNS -3.74 ns and TNS -1,719.6 ns predicted
     - 340 (240 added, 100 rewired)
     - 1,588 s (export 367 s, plan 1,216 s)
   * - c1
     - combined
     - 130338e (built from a merge with the same sources)
     - ``-timing_advisory``
     - 0
     - 0, proved, 2,489 advisory checks, slow setup WNS -4.01 ns and TNS -2,349.2 ns predicted
     - 444 (295 added, 149 rewired)
     - 1,660 s (export 372 s, plan 1,283 s)

Without ``-timing_advisory`` the engine of commit fdcf74d leaves 1,476 points of the
combined drop ``TIMING``, of which 4 carry their own failure (``mem[0][0]`` setup
-0.908 ns against 0.956 ns) and the rest were accepted jointly with them or read
their fixes. With ``-allow_partial`` the same engine writes every output, and the
partial list proves at the points it claims (engine runs of that commit).

What each run decided:

- p1 showed that the logic stage of 6a94308 still built 127 AND nodes on 12 and that
  a partial list of the combined drop could not be written. The rectification was
  reworked (neighbour patterns, constants shared by copies, "pktbuf, joint
  rectification of changes 08 and 12"), and points that read an unmapped
  component's fixes are now listed with it (commit 09e3d83).
- a1 gave the first mapped patches of 08 and 12, under the new
  ``-timing_advisory`` option, with timing far off. The a1 patch of 12 was routed
  until h1 replaced it.
- 12 then stopped only at a fast hold margin at ``u_ingress.word[7]`` D, whose hold
  path the ties speed up. The hold fix in front of a data pin outside the patch
  (commit 581fea2) adds one buffer there, and h1 maps with the designer's ties.
- b1 tried the fourth look at 08's logic on top of the physical fixes. It stopped at
  the final check with a loop, and those rectification rules were not kept.
- c1 maps 08 and the combined drop only on advice. The false-path and maximum-delay
  rules for new groups (commit fdcf74d) removed the checks without a prediction that
  had held the combined drop's 312 last points, and the fanout count of commit
  0e41f8d its fanout violation. Both patches miss timing by several nanoseconds and
  were not routed. The whole runs took 1,588 and 1,660 s, within the 30 minutes but
  close to them on a shared machine.

Routes
------

.. list-table::
   :header-rows: 1

   * - route
     - checkout
     - route
     - equiv
     - placement
     - antenna
     - routing
     - drc
     - area
     - bar 3
     - correlation
   * - 12 h1
     - 581fea2
     - code 0, 1,193 s, one guard round (1 stretch held)
     - pass
     - pass
     - pass
     - pass
     - pass (823 s)
     - +0.001% (521,269.9 um2)
     - met, slow setup TNS -2.4634 to -2.4634 ns, no endpoint newly failing
     - every endpoint check within its margin
   * - 08 a1
     - 3d0788d
     - not finished: three hours in, its first guard round held 114 stretches and a release followed, with 15 violations left in the detailed route
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - not judged
     - 
   * - 08 c1
     - d8ce2a5
     - stopped by hand for the end of the session, 31 minutes in: the first detailed route left 14 violations to the guard, whose round 1 held 77 stretches, and that round's detailed route stood at 11 violations after 11 iterations
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - not judged
     - 
   * - 04 g3y
     - 6a94308
     - stopped by hand after 3.7 h in guard round 2 (31 stretches held), its detailed route at 7 violations after 54 iterations
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - not judged
     - 
   * - 12 a1
     - 3d0788d
     - stopped by hand in guard round 1 when h1 replaced it
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - not judged
     - 

On 12 the hold fix works as predicted. At ``u_ingress.word[7]`` D the fast hold
slack was 0.1779 ns at the start, 0.1437 ns predicted with the ties and the buffer,
and 0.2002 ns signed off (error 0.0565 ns against a margin of 0.1348 ns). The
correlation found every changed endpoint check of 12 within its margin, the first
full-size change since 01 of which that holds.

::

  mode     corner             check  WNS rerun    WNS eco  TNS rerun    TNS eco  newfail
  eg_a     slow_1p08V_125C    setup    -0.3989    -0.3989    -2.4634    -2.4634        0
  eg_a     fast_1p32V_m40C    hold      0.0000     0.0000     0.0000     0.0000        0
  bar 3 met

The route of 04 with the third guard is the second such attempt after the one of the
previous runs, which was still in its first round when it was stopped. Both held a
few hundred shapes, or a few dozen in a second round, and left the detailed route
with violations that it did not clear within hours.

Plans with the engine of this record's last code commit
-------------------------------------------------------

The plan step alone (``penknife-engine plan``, no options, two at a time) was run
once more on 01 to 07 and 09 to 12 with the engine of commit d8ce2a5, whose sources
are those of every code change above. All eleven map and prove, in 10 to 63 s.
The change lists of 01 to 07 and 11 are byte for byte those of the second full-size
runs' plans, and that of 12 is byte for byte the h1 list that was routed. 09 takes
other cells for the same 6 counted cells, and 10 needs 66 cells where its routed
list had 68.
