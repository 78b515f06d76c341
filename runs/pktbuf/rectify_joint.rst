pktbuf, joint rectification of changes 08 and 12
================================================

Changes 08 and 12 and the combined drop stayed unmapped in the second full-size runs
("pktbuf, second full-size ECO runs"). These runs looked at why, with the engine alone
(``penknife-engine plan -allow_partial``, ``PENKNIFE_DEBUG=1``) on the frozen start's
export of that record and the revised netlists of the frozen change set, two to four
runs at a time on a machine that other runs shared.

What the logic stage did
------------------------

Change 12 makes the top two bits of the header's length field reserved
(``hdr_length = {2'b00, word[5:0]}``). The fix a designer would make ties the
length-side sinks of ``u_ingress.word[7]``, ``u_ingress.word[6]`` and of their buffered
and inverted copies to constants. The engine of commit 4fc3e49 never proposed it. Its
candidate for ``word[7]`` drove every sink in the failing cones, and two of them also
feed pseudo-outputs that stay equal: the inverter ``_29781_`` feeds the hold mux of the
``word[7]`` register itself, and the repair buffers ``place11252`` to ``place11254``
carry the word on to ``mem_wr_data``. The function that the candidate needed was then
no constant, and the greedy patched the comparators' inner nets one by one for twelve
steps, left the rest to the failing points' own pins and accepted 1,133 fixes of
estimated size 37,198. Mapping stopped on a net of fanout 146 (``ELECTRICAL``).

Change 08 adds a guard word in two adders and turns a ``>=`` into ``>``. Its accepted
set was 129 fixes of estimated size 2,221, and every point stayed unmapped for
``TIMING`` at ``g_queue[0].u_desc.mem[0][0]$_DFFE_PP_/D`` (predicted -0.70 ns against a
margin of 1.05 ns).

Traced proposal by proposal, the cheapest sets of 12 failed for three reasons apart from
the shared sinks:

- A move onto a net in the fan-out of another fix of the set was rejected before any
  proof, so the cheap greedy sets of 8 and 18 fixes never reached the SAT call.
- A set that simulated right and failed its proof was dropped, and the next round's
  greedy chose a different set, so no round built on the last one.
- The points that a fix drove at their own register pins were never checked against
  their revised function in simulation, so a set that left them wrong looked complete.

Fixes
-----

Commit df44068 and the specification's "Rectification" section:

- A net whose window sinks include shared ones also offers a candidate without them.
- A constant costs its rewired pins less a quarter, ahead of a move of the same
  rewiring.
- A move onto a net in another fix's fan-out becomes a copy of that net's old function.
- A set that simulates right and fails its proof is refitted: the functions are found
  again with the counterexamples, the greedy resumes, and then each proof's remaining
  wrong points go to their own pins.
- The greedy runs up to 48 steps, and the budget is 120,000 evaluations. 1,024
  differing patterns are sampled, and a rejection adds up to 4,096 counterexamples.
- Points driven at their own pins are checked in simulation, and the frontier's
  forbidden nets are the accepted set's.

Commit c3a5095 then counted a sink as shared only when driving it alone changes an
equal output, tried every buffered or inverted copy of a committed fix's net with the
same function, and kept registers outside a net's own fan-in out of resubstitution (one
such fit on 12 read ``g_queue[0].u_desc.mem[8][5]`` and brought a path under the
descriptors' max-delay exception, which the timing model had no required time for).
Commit 153fbd4 followed the review of these rules (design review rows W1 to W6): the
sampled differing patterns are kept, a rejection adds at most 512 counterexamples, and
a resubstitution source is traced behind buffers and inverters.

Results
-------

Plan step alone, engine of each commit, frozen start's export. Size is the logic
stage's estimate of the accepted set, and own pins are the failing points of that set
rectified at their own register pins.

.. list-table::
   :header-rows: 1

   * - change
     - engine
     - accepted set
     - own pins
     - AND nodes in patch
     - physical stage
     - plan time
   * - 12
     - 4fc3e49
     - 1,133 fixes, size 37,198
     - about 1,100
     - not kept
     - 1,172 unmapped, ``ELECTRICAL`` (fanout 146 on ``_01072_``)
     - 380 s
   * - 12
     - df44068
     - 30 fixes, size 448
     - 11
     - not kept
     - 1,160 ``TIMING`` (no required time of a max-delay state at ``g_queue[0].u_desc.wr_ptr[0]``), 8 ``LOOP``
     - 921 s
   * - 12
     - c3a5095 without the cover-size change
     - 25 fixes, size 67
     - 0
     - 505
     - 1,168 ``ELECTRICAL`` (slow transition at ``_30009_/Y``)
     - about 600 s
   * - 12
     - 153fbd4
     - not traced
     - not traced
     - 127
     - 1,172 ``TIMING``, ``g_queue[0].u_desc.mem[0][0]`` setup predicted -0.0026 ns against a margin of 0.295 ns, and ``u_stats.step_q[294]`` -1.625 ns against 0.589 ns
     - 623 s
   * - 08
     - 4fc3e49
     - 129 fixes, size 2,221
     - not traced
     - not kept
     - 1,222 ``TIMING``, ``mem[0][0]`` predicted -0.70 ns against 1.05 ns
     - 599 s
   * - 08
     - 153fbd4
     - not traced
     - not traced
     - not kept
     - 1,222 ``TIMING``, the same endpoint and figures
     - 931 s

The ten changes that mapped before were planned again with the engines of commits
913fd60, c3a5095 and 153fbd4 (8 to 142 s each). All ten map with the counted cells of
the second full-size runs, and nine change lists are byte for byte the ones that were
routed and signed off. Change 10's differs from its routed list (67 counted cells
against 68), which an engine between 8b6c4ca and 913fd60 had already changed.

What is left
------------

- On 12 the logic stage now finds the designer's kind of fix (ties on the length-side
  sinks of ``word[7]``, ``word[6]`` and their copies), but the accepted set still keeps
  a few functions that were read off deciding patterns and are built as logic, which
  the physical stage judges too slow at ``g_queue[0].u_desc.mem[0][0]``, the end of the
  admission path, whose start slack is 0.399 ns.
- On 08 nothing changed. Its guard word needs the length plus one at the inputs of
  eight adders, a function of several nets at once that no single candidate carries,
  and the accepted set rebuilds the adders' sum bits at the registers.
- The logic stage of 08 takes 434 s and that of the combined drop 516 s, up from 142 s
  and about 200 s, so the run-time bar needs the combined drop's whole run measured
  again.
- The patches of 12 were not applied, routed or signed off, since none mapped.
- Rows W1, W2 and W4 of the design review and the rest of W5 have no fix.

The whole run of the combined drop (``penknife run``, export, plan and apply) with
checkout fdbe50f, whose engine is that of commit 153fbd4, took 1,400 s and 1.4 GB at
most, and ended with code 3 (unmapped), while three guard routes shared the machine.
That of 08 took 1,113 s, also with code 3.

Neighbour patterns and shared constants
---------------------------------------

A third look traced single candidates (``PENKNIFE_DEBUG_NETS``, added for it) with
the logic stage alone (``penknife-engine diff``) on the same inputs.

On 12 the engine of 6a94308 started its greedy with ``_04961_``, whose candidate fitted
a register output on 10 deciding patterns, and ``_04631_``, the inverted copy of
``u_ingress.word[7]`` at the comparators, fitted a move onto ``net9553``. A few of
its deciding patterns want ``~word[7]`` at 0, because there ``word[6]`` is still
untied and ``cur_reason[1]`` and ``u_stats.inc_q`` come out right only by accident.
After six rounds the set kept was 9 fixes of size 76.18, two of them
(``_04633_``, ``_04833_``) revised functions of about 32 cells, which are the 127 AND
nodes of the patch. The frontier was not the cause.

On 08 the greedy's first step tied the ``length_now[6]`` sink of ``word[6]`` to 1::

  candidate u_ingress.word[6] unshared: 1 pins, 1014 points, care 1771 (1676 sampled), constant 1, cost 0.75
  greedy: error 32011 -> 8700 with u_ingress.word[6] (1 pins, cost 0.75)

The memory rows see the change within one cycle only for a one-word packet whose
length equals the queue's ``free_words``, so every sampled pattern of theirs carries
such a packet, and the tie kills it. Random patterns carry no accepted packet, so
nothing showed what the tie breaks. The adders were not short of patterns at first
(``_08917_``, queue 3's carry root, had 249 deciding patterns), but after the tie it
had 9, and a move onto ``_12973_`` fitted them. The carry nets of the other queues
(``_08811_`` and its kind, reach 7) count as unchanged, since a revised net carries
``wr_commit[0] & length[0]``. They rank about 1,900th of 5,600 nets and never become
candidates, nor do the bit-0 gates (``_08840_`` and its kind, about 4,300th).

Fixes
~~~~~

- 6e057d3: each sampled differing pattern gets a neighbour, one input of its
  point's cone flipped so that the point is equal and a second flip makes it differ
  again. The samples, their neighbours and the patterns written before are kept, up
  to 3,072.
- 7801e45: copies of a signal share a constant read off the copy with the most
  deciding patterns, and a tie is ranked in the greedy together with its copies.
- 0be9f9f: a paired register's output, as a revised node, joins a resubstitution
  only from the fixed net's fan-in. Without it the new patterns led the
  ``rectify_resub_fanin`` case back to ``tag_eq[1] & tag[0]``.

Results
~~~~~~~

Plan step alone (``penknife-engine plan``, no ``-allow_partial``, ``PENKNIFE_DEBUG=1``,
``PENKNIFE_THREADS=4``) on the frozen start's export. The rows of 6a94308 are runs with
``-allow_partial``, and their accepted set of 12 comes from the logic stage alone with
the trace added.

.. list-table::
   :header-rows: 1

   * - change
     - engine
     - accepted set
     - unmapped
     - plan time
   * - 12
     - 6a94308
     - 9 fixes, size 76.18, 127 AND nodes
     - 1,172 ``TIMING`` (``mem[0][0]`` setup -0.0026 ns against 0.295 ns)
     - 567 s
   * - 12
     - 7801e45
     - 4 fixes on 12 pins, size 11, no AND node, held in round 0
     - 2 ``TIMING`` (fast hold at ``u_ingress.word[7]`` D, 0.101 ns against 0.1178 ns)
     - 23 s
   * - 08
     - 6a94308
     - not traced
     - 1,222 ``TIMING``
     - 861 s
   * - 08
     - 7801e45
     - 62 fixes, size 1,039.8
     - 8 ``TIMING`` (``mem[0][0]`` setup -0.356 ns against 0.943 ns)
     - 830 s
   * - combined
     - 6a94308
     - not traced
     - 1,692, and the partial list not equal at its points
     - about 1,010 s
   * - combined
     - 7801e45
     - 72 fixes, size 1,079.2
     - 2,851 ``TIMING`` (1,380 ``async`` recovery, the rest ``mem[0][0]`` setup -0.81 ns against 0.913 ns)
     - 922 s

On 12 the four fixes are the ties a designer would make: ``word[7]`` and ``word[6]`` at
their length-side sinks (``_29162_/B``, ``_29882_/A``, ``place11252/A``, ``_29064_/A``,
``_30045_/A1``, ``place11253/A``) and their inverted copies at 1 (``_29783_/D``,
``place10887/A``, ``_29836_/A1``, ``_29880_/A1``, ``_30043_/A``, ``place10880/A``). Ten
of the twelve map with 10 cells counted, and the two under ``u_stats.inc_q[40]`` and
``cur_reason[1]`` do not. The ties take three loads off ``word[7]`` and two off its
inverter ``_29781_``, and ``word[7]``, ``_29781_`` and the hold multiplexer ``_34851_``
are the hold path into the ``word[7]`` register itself. Its fast hold slack is
0.178 ns at the start, 0.135 ns predicted with the ten mapped ties against a margin
of 0.108 ns, and 0.101 ns against 0.1178 ns with the other two. With
``-allow_partial`` the plan also ends with code 3, since the ten ties alone leave
1,168 points unequal.

The ten changes that map were planned again with the engine of 7801e45. All ten map
and prove, with the counted cells of the second full-size runs except 10, which
needs 66 instead of 67. Eight change lists are the same byte for byte, and 09's
takes other cells for the same count.

What is left
~~~~~~~~~~~~

- 12 stops at a hold judgment of the physical stage, on a patch that adds no cell.
- The 8 unmapped points of 08 carry the records of its accepted set. With
  ``-allow_partial`` the plan ends with code 3 (837 s), since the mapped rest leaves
  1,166 points unequal.
- On 08 the greedy now starts with ``net10885``, the comparators' copy of
  ``~word[1]``, driven at 0 (``len[1]`` forced to 1). It hides the one-word packets of
  the sampled patterns and holds on all of their neighbours, since a one-input flip
  of such a packet never gives a length of 1 against a ``free_words`` of 2. Only
  ``u_ingress.keep`` sees packets of other lengths, and it gets about one sampled
  pattern of 1,024. Sampling by groups of points was tried and not kept: grouped by
  the roots in their cones, ``keep`` shares a group with 1,057 other points, and
  grouped by the patterns on which they differ there are 1,182 groups.
- The adders' carry and bit-0 gates are still never candidates, and the egress sum
  bit ``_06850_``, whose revised net is its complement, counts as unchanged, so the
  greedy fixes its eight multiplexer sinks one by one.
- On the combined drop 1,468 data points are left unmapped, against about 312 with
  the engine of 6a94308. Its accepted set joins 1,174 of them to one set that fails
  at ``mem[0][0]``. The sets of the two engines were not compared, since the earlier
  run kept no trace.
- The patches were not applied, routed or signed off.

Roots' neighbours, gates on a driver's inputs and side effects
--------------------------------------------------------------

A fourth look at 08 traced the greedy's ranking (``score`` lines of
``PENKNIFE_DEBUG_NETS``) with the plan step alone (``penknife-engine plan``,
``PENKNIFE_DEBUG=1``, ``PENKNIFE_THREADS=4``) on the frozen start's export, two
runs at a time.

The designer's fix of 08 lies at the least significant stage of each adder and
comparator. In the netlist it is one gate each:

- the comparators' borrow out of bit 0 (``_04771_`` for queue 0, ``_04688_``,
  ``_04874_``, ``_04652_``, ``_04741_``, ``_04717_``, ``_04802_``, ``_04839_``), a
  NOR of ``free_words`` bit 0 and ``~word[0]`` that becomes a NAND;
- the commit adders' carry out of bit 0 (``_08811_`` and its kind), a NOR of
  ``~wr_commit`` bit 0 and ``~length_now[0]`` that becomes a NAND;
- the egress sum bit ``_06850_``, an XOR that becomes an XNOR, and the egress
  carry ``_06807_``.

The comparator roots were candidates already, but their deciding patterns all
carry one-word packets (``word[0]`` at 1), so a tie at 1 fitted as well as the
NAND and cost less. The carries and ``_06850_`` were no candidates at all, and
the revised netlist has no node of the carry's new function, so the cheapest
fit was a revised cone of 32 cells.

Fixes
~~~~~

- f162bd0: unchanged nets one cell before a root (or two through a buffer or
  inverter) rank with the root's reach, and a candidate may be another
  two-input gate on its driver's inputs, the dual first. At a root the gate
  excludes ties, moves and one-cell fits. A tie, or a cheap fix of reach 32 or
  more, is committed only if one SAT call finds no output that it turns from
  equal to different, 32 checks at most per greedy set. A fix that drives every
  load of a gate's net with the complement builds the gate again from its inputs.
- 292eee6: every fix of reach 32 or more is checked, an undecided
  check is repeated output by output, and at a root a gate that takes every
  load costs half a cell, since the old gate is removed.

Without the half cell, a tie on ``free_words`` bit 0 at the comparator passes
the check, since it corrects every odd ``free_words`` and breaks nothing that
was equal, and it ranks ahead of the NAND (ratio 2,215 against 1,859). Without
the check of wider fixes, ``_04738_``, a three-cell refit of four queues'
admission, hides the other comparators. With an undecided check refusing, the
NANDs of queues 2, 3 and 5 were lost (``side effects undecided``).

Results
~~~~~~~

Plan step alone, frozen start's export. Size is the logic stage's estimate of
the accepted set.

.. list-table::
   :header-rows: 1

   * - change
     - engine
     - accepted set
     - unmapped
     - plan time
   * - 08
     - 7801e45
     - 62 fixes, size 1,039.8
     - 8 ``TIMING`` (``mem[0][0]`` setup -0.356 ns against 0.943 ns)
     - 830 s
   * - 08
     - f162bd0
     - 25 fixes, size 251.48, round 0
     - 64 ``TIMING`` (``mem[0][0]`` setup -0.636 ns against 0.954 ns)
     - 638 s
   * - 08
     - 292eee6
     - 26 fixes, size 211, round 0
     - 1,222 ``TIMING`` (``mem[0][0]`` setup 0.168 ns against 0.258 ns)
     - 809 s
   * - combined
     - 7801e45
     - 72 fixes, size 1,079.2
     - 2,851 ``TIMING``
     - 922 s
   * - combined
     - f162bd0
     - 1,283 fixes, a partial set after round 5
     - 1,392 ``ELECTRICAL``
     - 938 s
   * - combined
     - 292eee6
     - none held, every point at its own pin (logic stage 1,490 s, 143 side-effect checks, 123 refused)
     - 1,456 (1,362 ``NO_SPARE_FLOP``, 94 ``ELECTRICAL``), 47 cells counted for the rest
     - 1,740 s

The ten changes that map were planned again with the engines of f162bd0 and
292eee6 (12 to 109 s each, two runs sharing the machine). All ten map and
prove with their change lists byte for byte those of 7801e45. Change 12 keeps
its patch records and its two ``TIMING`` points at ``u_ingress.word[7]`` D.

What is left
~~~~~~~~~~~~

- On 08 the accepted set is the designer's kind, but it is one joint set, and
  the physical stage leaves all of it unmapped, predicting 0.168 ns of setup
  slack at ``g_queue[0].u_desc.mem[0][0]`` D against a margin of 0.258 ns. Which
  patch cells lie on that path was not traced.
- The commit adders' sum bit 0 is still fixed at the register pins, six of the
  eight as revised cones of about 32 AND nodes, since a fix function reads the
  old value of ``wr_en``, which the comparators' fixes change.
- On the combined drop the side-effect check refuses many fixes that are right
  but turn an accidentally equal output wrong while another change is still
  unfixed, and the greedy stalls with about half its error left. With 292eee6
  no joint set holds, the logic stage takes 1,490 s and the whole plan 1,740 s,
  against 922 s with 7801e45, so the run-time bar is missed on the combined drop.
- The side-effect checks take up to 32 SAT calls per greedy set, and on 08 the
  logic stage grew from 148 s to 323 s with the output-by-output repeats.
- The patches were not applied, routed or signed off.

These rules were not kept. The commits stay in the history through a merge that
took none of their changes, and the engine on main keeps the rectification of
7801e45. Besides the combined drop, one more run decided it: the whole run of 08
(``penknife run -timing_advisory``) with an engine that joined 292eee6 to the
physical-stage work of the same day (a merge of main at f57bf71 with the hold fix
and fanout work, not kept) mapped every point and then stopped with code 2 at the
final check, since the patched netlist had a combinational loop through
``_21547_``. The loop was not traced. Change 08 thus stays unmapped without
``-timing_advisory`` after three attempts on its logic (the covering proposal and
opened frontier of the second full-size runs, the refit of this record's first
section and the neighbour patterns, and these rules). Its best figure is the
designer's kind of set of 292eee6, judged 0.090 ns short of its margin at
``g_queue[0].u_desc.mem[0][0]`` D.
