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
