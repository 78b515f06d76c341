pktbuf, plan time and the stops of changes 08 and 10
====================================================

The first full-size ECO runs ("pktbuf, first full-size ECO runs") lost change 08 to
``std::bad_alloc`` in the logic stage and stopped change 10 after 28 minutes in the
plan step. Changes 07, 12 and the combined drop planned, but each whole run took over
ten minutes. These runs looked for the causes with the engine alone
(``penknife-engine plan``) on the frozen start's export and the revised netlists of the
change set, at most three runs at a time on a machine that other runs shared, so the
times are upper bounds.

Causes and fixes
----------------

Change 08 crashed in the engine of commit 25a7d7c only. Run again under gdb, that engine
stopped with a segmentation fault in ``free`` below ``Rectifier::node_for`` while it
appended a ``# copies`` comment to the last pending record, which the point's record
list did not yet have. The ``bad_alloc`` of the first run was most likely the same heap
damage, which shows differently from run to run. Commit b165090 had already fixed it,
and the engine of commit ef85476 plans 08 to its end, with 583 MB at most. No bound on the candidate sets was needed.

Change 10 never left the physical stage. Its logic stage took 6 s. A backtrace showed
the plan in ``improve_component``, with each timing judgement running for minutes, and
a count of pin visits in the judgement found the same pins visited 50 times and more:

.. code-block:: text

   place9916/A level 65 hit 50, value 1042 queue 189
   place9916/X level 66 hit 50, value 1042 queue 189
   _40410_/A1 level 67 hit 50, value 1042 queue 195
   new level 68 hit 50, value 1042 queue 189

The patch drives ``place9916/A``, a buffer from ``_06990_`` to ``net9915``, and reads
``net9917``, another buffered copy of ``_06990_``, as a frontier net. Of the buffer
tree's nets the plan took ``net9915``, the nearest to the patch cell, so the cell fed
itself through the buffer and the delta propagation went round the loop until the
arrivals settled. A frontier net now takes no copy below a buffer
whose input the patch drives or moves, or below a buffer that takes a patch signal at
its input (commits 0828c44 and d9953b0). The rule is in the specification under
"Frontier and patch".

Change 07 spent 240 of its 246 physical seconds swapping spares in ``improve``, the
stage's own time limit, for components whose new net drives 128 loads against a fanout
limit of 8. No placement can fix that, and every such component ended unmapped as
``ELECTRICAL``. Swaps are no longer tried for them (commit 837ba00). The logic stage of
07 and 08 runs six refinement rounds or stops starting rounds after 120 s. Each round
spent its time scoring candidates. The whole window was evaluated for each of them (a
fifth of the profile samples), and every window net and revised node was matched
against their patterns. The window is now evaluated only in the fan-out of the
overridden pins, and matching reads only the words with deciding patterns, which took a
round of 08 from 25 to 30 s down to 13 to 20 s (commit 51d1571). The patches of 01, 03
and 06 are byte for byte those of commit ef85476.

Results
-------

Engine of commit ef85476 against the engine of commit d9953b0, plan step alone. Time is
wall clock, memory the peak resident size.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
     - result before
     - result after
   * - 01
     - 11 s, 554 MB
     - 13 s, 551 MB
     - proved, 2 cells
     - same change list
   * - 03
     - 11 s, 546 MB
     - 14 s, 552 MB
     - proved, 20 cells
     - same change list
   * - 06
     - 8 s, 543 MB
     - 10 s, 549 MB
     - proved, 46 cells
     - same change list
   * - 07
     - 353 s, 555 MB
     - 73 s, 565 MB
     - 1,135 points ``ELECTRICAL``
     - 1,135 points ``ELECTRICAL``
   * - 08
     - 375 s, 583 MB
     - 344 s, 586 MB
     - 65 points ``TIMING``
     - 65 points ``TIMING``
   * - 10
     - stopped after 5 minutes, still judging
     - 16 s, 530 MB
     - none
     - 1 point ``TIMING``
   * - 12
     - 379 s, 560 MB
     - 106 s, 571 MB
     - 5 points ``ELECTRICAL``
     - 5 points ``ELECTRICAL``
   * - combined
     - 447 s, 581 MB
     - 413 s, 594 MB
     - 1,101 points unmapped (1,095 ``ELECTRICAL``, 6 ``NO_SPARE_FLOP``)
     - 1,112 points unmapped (1,106 ``ELECTRICAL``, 6 ``NO_SPARE_FLOP``)

Changes 02, 04, 05, 09 and 11 planned in 11 to 19 s with either engine, 09 to the same
change list (6 cells) and the others to the same unmapped rows. The times of 01, 03 and
06 rose with the load of the machine, since their plans are the same work. The combined drop's logic stage ran past its 120 s in both runs and wrote
different patches, and the 11 more unmapped points all sit on the one new net that is
over its fanout limit (84 loads before, 79 after), so they come from the patch, not the
plan. The single ``TIMING`` point of 10 misses by 12 ps against a margin of 0.279 ns,
the case of the known issue on the changed-start-point margin.

What remains
------------

- The logic stage stops starting rounds after 120 s of wall clock, so its patch, and the
  unmapped list that follows from it, depends on the load of the machine. Two runs of
  07 with the same logic code, whose logic stages took 108 and 162 s, wrote different
  patches, though both left the same 1,135 points unmapped.
- The timing judgement has no guard of its own against a combinational loop. It only
  ends when the arrivals stop moving.
- ``fix_hold`` has no time limit. It took 1 s in the one run timed by stage (07).
- Export and apply were not rerun, so no ``penknife run`` time of 08 or 10 exists yet.
  With the 4 minutes of export and 2 of apply of the first runs, every change here
  would take under 14 minutes.

Shared rectification points of changes 07, 08 and 12
----------------------------------------------------

Changes 07, 08 and 12 and the combined drop were rectified at or near each
descriptor-register D pin, 1,144 to 1,222 points each, so their patches rebuilt over a
thousand multiplexers on nets of 128 loads and ended ``ELECTRICAL`` or ``TIMING``.
These runs traced the logic stage (``PENKNIFE_DEBUG=1``) of the engine alone on the
frozen start's export, with at most three engines at a time on a shared machine.

Cause
~~~~~

In change 07 the comparison ``word_count + 8'd1 == cur_length`` becomes ``>=``. The
netlist holds the comparator twice: ``_08792_`` feeds the write enables of all eight
descriptor memories (1,106 failing points), and ``_04971_`` feeds ``wr_commit``, the
statistics and ``wr_ptr`` (38 points). Neither net was ever evaluated. Candidates were
ordered by reach, then deepest first, and cut at 600 nets per search. More than 600
nets of the ingress header and comparator logic reach all 1,144 points. The first
search of the engine of commit e825be2 held 138 roots (77 of them of full reach, at
depths 11 to 22) and then 462 nets of full reach at depths 15 to 27, where the limit
ended it. ``_08792_`` sits at depth 10 and reaches 1,106 points. The greedy also ranks
candidates by the wrong simulation bits they remove per cost, and fixes of one or two
pins fitted to a few dozen deciding patterns won every step:

.. code-block:: text

   greedy: error 9440 -> 5457 with _20213_ (2 pins, cost 3)
   round 0 proposal of 564 fixes, cost 10973.1: _20213_(2 pins, move, 3) ...
     rejected at 11.2521 s

Each such set failed the joint proof, and the fallback at the failing points' own
pins was the one that held. The single-candidate proposal could not help either,
since no single net lies behind both comparator copies.

Fix
~~~

Commits 99dab9f and b54ac88. The nets of changed function now form a list of their
own, ordered by reach and shallowest first, which is taken in turn with the other nets
(deepest first), so the point where a wide change converges is searched. A covering
proposal joins candidates that each set every point they change right on every
pattern, most points per cost first, and is proved like the others. The logic stage
now stops on 40,000 candidate evaluations instead of 120 s of wall clock. The rules
are in the specification under "Rectification". In round 0 the covering set took the
enable nets one gate lower (``_08793_``, ``_04972_``), and the proof rejected it. With
its counterexamples, round 1 took the two comparator outputs (engine of commit
b54ac88):

.. code-block:: text

   cover: _08792_ settles 1103 points, cost 15.15
   cover: _04971_ settles 38 points, cost 15.15
   round 1 proposal of 2 fixes, cost 30.3: _08792_(1 pins, new, 15.15) _04971_(1 pins, new, 15.15)
     accepted at 20.5873 s
   patch: 2 rectification pins, 33 nodes, 0 pin moves, 25 removed

The patch is one 8-bit ``>=`` comparator of 33 AIG nodes that drives ``_34874_/B``
and ``_30122_/B``. It maps onto 9 spares and 10 new cells, 20 counted cells against
the baseline's 810 of "pktbuf, first full-size ECO runs". The predicted worst slack of
every mode, corner and check is unchanged, and the final proof holds.

Changes 08 and 12 are not fixed. In 12 (``hdr_length = {2'b00, word[5:0]}``) the shared
fix ties off the loads of ``word[7]``, ``word[6]`` and their inverters ``_04631_`` and
``_04663_``. Each inverter also drives the hold path of its own enable flop
(``_34851_``, ``_34853_``), so only a subset of its loads may change, and no one of the
four nets sets any failing point right while the others are still wrong. In 08 the
fits check is fixed at two pins (``place9373/A``, ``_30070_/A``), but the extra 1 added
to ``wr_commit`` and to the egress ring pointer reaches every bit of the sums, and the
128 register pins of those sums are still fixed one by one. Three further changes were
tried on 12 and not kept, because the proof rejected every greedy set they led to: a
constant scored at every candidate, a second candidate of the loads that can flip
without changing an equal pseudo-output, and a constant that may miss one deciding
pattern in 16.

Results
~~~~~~~

Plan step alone, engine of commit e825be2 (before) against the engine of commit
b54ac88 (after). Logic patch is the drive records and AIG nodes of the patch, and
counted cells are ``patch_cells`` of summary.tsv. Times are wall clock with other full-size
runs on the machine.

.. list-table::
   :header-rows: 1

   * - change
     - logic patch before
     - logic patch after
     - result before
     - result after
     - plan time before, after
   * - 07
     - 1,144 drives, 3,796 nodes
     - 2 drives, 33 nodes
     - 1,144 points ``ELECTRICAL``
     - proved, 20 cells
     - 82 s, 60 s
   * - 08
     - 130 drives, 929 nodes
     - 130 drives, 926 nodes
     - 1,222 points ``TIMING``
     - 1,222 points ``TIMING``
     - 354 s, 340 s
   * - 12
     - 1,164 drives, 3,990 nodes
     - 1,202 drives, 3,841 nodes
     - 1,172 points ``ELECTRICAL``
     - 1,172 points ``ELECTRICAL``
     - 108 s, 116 s
   * - combined
     - 1,430 drives, 5,011 nodes
     - 1,622 drives, 5,657 nodes
     - 1,469 points (1,463 ``ELECTRICAL``, 6 ``NO_SPARE_FLOP``)
     - 1,469 points (1,267 ``ELECTRICAL``, 196 ``TIMING``, 6 ``NO_SPARE_FLOP``)
     - 423 s, 474 s

Changes 01, 02, 03, 04, 06, 09, 10 and 11 write the same change lists with either
engine (2, 1, 20, 6, 46, 6, 68 and 5 counted cells), and 05 leaves the same 91 points
``TIMING``. Their plans took 11 to 20 s. The single-candidate proposal took the
first candidate of the fewest wrong bits, and the new order put a different one first.
The engine of commit 99dab9f therefore planned 09 to another patch of the same 6
cells, and that of commit 3baa407 left all 1,168 points of 11 ``TIMING`` with a
two-point patch. The proposal now breaks ties as the former order did (a root, then
more reach, then more depth), which restored both.

The logic stage of 07 fell from 75 to 41 s. That of 12 rose from 100 to 110 s, and that
of the combined drop from 171 to 219 s, where the former engine stopped starting rounds
after 120 s. The longest plan, the combined drop, stays under 8
minutes. Its patch grew. The descriptor pins that 07 changes also fail through the
length field of 12 there, so no candidate settles them alone, and the comparator of
07 is not taken either. The unit tests (114) pass. No change was routed or signed off, and export and
apply were not rerun.
