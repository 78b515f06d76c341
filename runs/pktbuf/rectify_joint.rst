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
