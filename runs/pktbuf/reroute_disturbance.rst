pktbuf, slack lost in the reroute of changes 03 and 09
=====================================================

On the frozen full-size pktbuf start, the routed changes 03 and 09 met every endpoint
that met in the no-edit rerun, yet slow setup TNS fell from -2.4634 to -2.4653 ns on
03 and to -2.5100 ns on 09, so bar 3 was missed on both. The plan had left the
arrival of every losing endpoint unchanged, so none of them carried a margin. The
runs compared here are those of "pktbuf, first full-size ECO runs": the no-edit
rerun with its sign-off, and the routed changes 03 and 09 with their sign-off
timing. Changes 01 and 06 of the same runs serve as cases without a loss.

We timed the worst paths again in OpenSTA on each run's routed database and
sign-off SPEF, with the slow Liberty, the eg_a SDC, propagated clocks and OCV. The
slacks matched signoff's to 0.1 ps. Wiring was compared net by net in the routed
DEFs, and parasitics in the slow SPEFs.

Losing endpoints
----------------

.. list-table::
   :header-rows: 1

   * - change
     - endpoint (u_ingress.u_stats)
     - rerun slack (ns)
     - after the ECO (ns)
     - loss (ps)
   * - 09
     - count[1053], count[1054], count[1055]
     - -0.0646, -0.2092, -0.2103
     - -0.0801, -0.2246, -0.2257
     - 15.4 each
   * - 09
     - count[1148] to count[1151]
     - -0.1249 to -0.2652
     - -0.1250 to -0.2653
     - 0.1 each
   * - 03
     - count[1148] to count[1151]
     - -0.1249 to -0.2652
     - -0.1254 to -0.2656
     - 0.45 each
   * - 03
     - count[1087]
     - -0.0018
     - -0.0018
     - 0.06

On 03 the loss was thus spread over five failing counters, not one.

Cause
-----

The three 09 paths start at ``count[1024]`` and share every stage up to ``_23418_``.
They part from the rerun's at one net, ``_15471_``, which the nand4_1 ``_23416_``
drives:

.. code-block:: text

   rerun   3  0.0221  0.4608  0.5049  6.9331 v _23416_/Y (sg13g2_nand4_1)
   09      3  0.0229  0.4690  0.5171  6.9458 v _23416_/Y (sg13g2_nand4_1)
   rerun   5  0.0219  0.3109  0.3674  7.3021 ^ _23418_/Y (sg13g2_nor3_2)
   09      5  0.0219  0.3122  0.3695  7.3170 ^ _23418_/Y (sg13g2_nor3_2)

The load grew by 0.8 fF, the stage got 12.2 ps slower, and its slower slew added
another 2.1 ps at ``_23418_`` and 0.3 ps at the XNOR. The clock paths moved by less
than 0.2 ps. ``_15471_`` itself was not rerouted. Its wiring in the DEF is the same in
both runs:

.. list-table::
   :header-rows: 1

   * - net
     - run
     - wire (um)
     - by layer (um)
     - vias
     - SPEF C (fF)
     - SPEF R (ohm)
     - coupling to reg_rdata[3] (fF)
   * - ``_15471_``
     - rerun
     - 64.7
     - Metal2 17.6, Metal3 47.0
     - 8
     - 9.20
     - 189.1
     - 0
   * - ``_15471_``
     - 09
     - 64.7
     - Metal2 17.6, Metal3 47.0
     - 8
     - 9.99
     - 189.1
     - 0.99
   * - ``reg_rdata[3]``
     - rerun
     - 482.8
     - Metal2 13.4, Metal3 298.0, Metal4 171.4
     - 5
     - 100.6
     - 312.9
     -
   * - ``reg_rdata[3]``
     - 09
     - 608.4
     - Metal2 232.9, Metal3 375.5
     - 14
     - 97.9
     - 549.8
     -

``reg_rdata[3]`` is a touched net of the patch. Change 09 gave it one new load
(``eco_cell_4/A0``), so the route step destroyed its whole wire and routed it again.
The new route kept the old detour east to x = 1370 um, but moved its Metal3 run from
y = 689.64 um to 680.40 um, on the track next to ``_15471_``'s Metal3 at y = 680.82 um
(x = 1360.80 to 1368.48 um). That 7.68 um side by side added 0.99 fF of coupling,
which the timer counts in full as load.

On 03 the victim is a clock leaf. The new net ``eco_net_1`` (243 um, mostly Metal3,
from ``spare_c11_inv_0`` to ``eco_cell_1``) passes the clock pin of the unused spare
flip-flop ``spare_c10_dff_0`` on ``clknet_leaf_387_clk_in_regs`` for 8.16 um on the
next track. That adds 1.04 fF to the leaf (12.04 to 12.80 fF), and the leaf clocks
``inc_q[6]``, where the count[1148] to count[1151] paths start. The launch clock came
0.3 ps later and the four endpoints lost 0.45 ps each.

The other suspects were ruled out on 09:

- Legalization moved no cell (apply's displacement was 0.0 um). The only placement
  difference from the rerun, beyond the new cells, is one filler changing master
  at (981.12, 695.52).
- No antenna violation arose and no diode or jumper was added.
- The refill left out 15 of the start's fill cells where new cells stand. Fill holds
  no signal metal.
- The router ripped up three untouched nets (``_12322_``, ``net11245``,
  ``u_ingress.u_stats.count[191]``) to clear violations. None of them is on the worst
  path of any of the 20 endpoints with under 50 ps of slack.
- The patch's cells are far from the victim. ``_23416_`` is 207 um from
  ``spare_c88_nand2_0``, 226 um from ``eco_cell_4`` and 378 to 416 um from the
  others. A keep-out distance around failing cells would have had to exceed 230 um
  to cover this case, while the coupling itself reaches one track.

Fix
---

The feasibility rule cannot see this. A dry run that gave every unchanged endpoint a
margin when one of its path nets lay within 14.4 um (two global-route cells) of a
touched net's start wire or new pins exposed all 20 endpoints with under 50 ps of
slack on 09. The clock trunks pass near every touched net, so that rule would have
rejected every candidate. The coupling, however, is local and easy to measure after
routing.

The Reroute section of the specification now requires the route step to guard every
net with a pin under 20 ps of slack in the export. After detailed routing, no
rerouted net may run on the next track beside a guarded net for longer than it did
in the start. A net that does is routed again with the offending segments held as
blockage, for up to three rounds, and route stops if the run remains. The check,
applied offline to the four routed changes against the start, separates the losing
runs from the others:

.. list-table::
   :header-rows: 1

   * - change
     - rerouted nets
     - guarded nets
     - runs beyond the start's
     - slow setup TNS against the rerun
   * - 01
     - 7
     - 116
     - none
     - no loss
   * - 06
     - 30
     - 116
     - none (``net10161`` keeps its 7.68 and 10.08 um beside two guarded nets)
     - no loss
   * - 03
     - 84
     - 116
     - ``eco_net_1`` beside ``clknet_leaf_387_clk_in_regs``, 8.16 um
     - 1.9 ps lost
   * - 09
     - 26
     - 116
     - ``reg_rdata[3]`` beside ``_15471_``, 7.68 um
     - 46.6 ps lost

The guarded set in this table is taken from the worst paths of the 13 endpoints with
under 20 ps of slack in the rerun's eg_a slow timing, not from the export's pin
slacks. With every net on the 20 paths under 50 ps guarded (178 nets), the same two
runs were found and no others.

Guard in the route step
-----------------------

The route step now carries the guard as the specification's Reroute section gives
it. With the export of the frozen start (136 guarded nets, 500 pairs side by side in
the start), the check found the same single pair on each change as the offline
check, and no other:

.. code-block:: text

   Guard: _15471_ beside reg_rdata[3]: 0.00 um in the start, 7.68 um routed, found after detailed route
   Guard: clknet_leaf_387_clk_in_regs beside eco_net_1: 0.00 um in the start, 8.16 um routed, found after detailed route

The first version routed each guard round in the same OpenROAD session. The held
stretch was ignored and the same run came back in all three rounds, so route
stopped with code 1 on both changes, after 1,877 s (09) and 1,890 s (03):

.. code-block:: text

   penknife route: route failed (exit code 1)
   1 pair(s) still run beyond their start run after 3 guard rounds (detailed route):
     _15471_ beside reg_rdata[3]: 0.00 um in the start, 7.68 um routed

The detailed router keeps the block it read at its first run in a session and does
not see obstructions added later. A single session that read the routed 09, added
the held stretch and routed ``reg_rdata[3]`` again moved it off the track. Each
round now saves the database and ends the session, and the driver routes the round
in a new one. Both pairs then cleared in the first round:

.. code-block:: text

   Guard round 1 after detailed route: 1 stretch(es) held, reg_rdata[3] routed again
   Guard: _15471_ beside reg_rdata[3]: 0.00 um in the start, 0.00 um routed, cleared in round 1
   Guard after detailed route: no pair beyond its start run after 1 round(s)

On 09, ``reg_rdata[3]`` now runs its Metal3 at y = 679.98 um from x = 1346.40 to
1368.48 um, two tracks below ``_15471_``. On 03 the guard passed again after the
antenna round that 03 needs. Signoff's placement, equiv, antenna and routing checks
pass on the new 09.

Before and after
----------------

Bar 3 against the no-edit rerun, from ``flow/bar3.tcl`` on signoff's timing of each
routed result. Both modes give the same figures. Fast corners and slow hold are
unchanged and within the bar in every run. Route times are wall-clock times of
``penknife route`` with four threads on a shared machine, and were not recorded for
the runs before the guard.

.. list-table::
   :header-rows: 1

   * - change
     - route
     - slow setup WNS, rerun / ECO (ns)
     - slow setup TNS, rerun / ECO (ns)
     - newly failing
     - pairs found, rounds
     - route time (s)
   * - 09
     - before the guard
     - -0.3989 / -0.3989
     - -2.4634 / -2.5100
     - 0
     - not checked
     - not recorded
   * - 09
     - guard, rounds in one session
     - not run
     - not run
     - not run
     - 1, not cleared in 3
     - 1,877 (code 1)
   * - 09
     - guard, a session for each round
     - -0.3989 / -0.3989
     - -2.4634 / -2.4792
     - 0
     - 1, cleared in round 1
     - 837
   * - 03
     - before the guard
     - -0.3989 / -0.3989
     - -2.4634 / -2.4653
     - 0
     - not checked
     - not recorded
   * - 03
     - guard, rounds in one session
     - not run
     - not run
     - not run
     - 1, not cleared in 3
     - 1,890 (code 1)
   * - 03
     - guard, a session for each round
     - -0.3989 / -0.3989
     - -2.4634 / -2.4637
     - 0
     - 1, cleared in round 1, then one antenna round
     - 1,181

The losing endpoints, slow setup, eg_a:

.. list-table::
   :header-rows: 1

   * - change
     - endpoint (u_ingress.u_stats)
     - loss before the guard (ps)
     - loss with the guard (ps)
   * - 09
     - count[1053], count[1054], count[1055]
     - 15.4 each
     - 5.1 each
   * - 09
     - count[1148] to count[1151]
     - 0.1 each
     - 0.1 each
   * - 03
     - count[1147] to count[1151]
     - 0.45 each
     - 0.06 each
   * - 03
     - count[1086], count[1087]
     - 0.06 each
     - 0.06 each

The guard removed two thirds of the loss on 09 and most of it on 03, but bar 3 is
still missed on both, by 15.8 ps of TNS on 09 and 0.3 ps on 03. On 09 the
``_23416_`` stage still sees 0.2 fF more load than in the rerun (22.3 against
22.1 fF) and is 3.4 ps slower. In the slow SPEF the coupling capacitances of
``_15471_`` to named nets equal the rerun's within 0.001 fF, while its total
capacitance rose from 8.22 to 8.41 fF, so the extra load is coupling below the
extractor's threshold, lumped to ground. The run two tracks away is the likely
source. The guard's next-track rule does not cover it.

Two tracks guarded
------------------

The guard then took two tracks on either side of a guarded net (checkout 8b7549f of
"pktbuf, second full-size ECO runs"). The plans are the same, since the plans of 03
and 09 are byte-identical across these engines, and both changes were routed and
signed off again:

.. list-table::
   :header-rows: 1

   * - change
     - slow setup TNS, rerun / ECO (ns)
     - newly failing
     - pairs found, rounds
     - route time (s)
   * - 09
     - -2.4634 / -2.4639
     - 0
     - 1 (``clknet_0_clk_in_regs`` beside ``net10887``, 3.84 um), cleared in round 1
     - 1,424
   * - 03
     - -2.4634 / -2.4637
     - 0
     - 4, cleared in round 1 and an antenna round
     - 2,004

What is left
------------

On 09 the remaining 0.47 ps of TNS is four failing counters (``count[1148]`` to
``count[1151]``, start ``inc_q[6]``) losing 0.14 ps each. Timed again in OpenROAD on
each run's final database and slow SPEF (slacks equal to signoff's), their paths
differ in one stage only:

.. code-block:: text

   rerun  2  16.37591  0.28244  0.34856  4.02862 ^ _23228_/Y (sg13g2_nor3_2)   net _15286_
   09     2  16.38543  0.28252  0.34865  4.02872 ^ _23228_/Y (sg13g2_nor3_2)

``_15286_`` rose from 11.46858 to 11.47810 fF, all of it capacitance to ground, while
its coupling entries, resistance and wiring are the rerun's. The rerouted touched net
``_12341_`` must cross ``_15286_``'s Metal3 at y = 427.98 um. In the rerun it crossed
on Metal4 above, and in 09 on Metal2 below. With ``_12341_``'s wire deleted, both
runs extract ``_15286_`` to the same 10.23240 fF raw, so the crossing is the whole
difference: 0.0083 fF on Metal4 against 0.0178 fF on Metal2, under the extractor's
0.1 fF coupling threshold. Launch and capture clocks and the reconvergence credit are
equal in both runs. No run within two tracks can show this. A rule on crossings of
guarded nets by layer, or a comparison of each guarded net's extracted capacitance
with the start's after routing, would catch it, but neither has been built, and
every new crossing of a failing path's net costs about 0.1 ps here.

Not checked
-----------

- A rule over the two or three nearest tracks was not tried. The ``_23416_`` stage
  lost 12.2 ps for 0.8 fF before the guard and 3.4 ps for 0.2 fF with it, so any
  neighbour that the extractor sees will cost these paths some slack, and a wider
  rule may only shrink the loss.
- The 20 ps guard slack rests on these two changes, and so does the 0.13 fF per
  micron of next-track run at slow. On 03, how the loss splits between launch and
  capture clock was not broken down.
- The 0.1 ps on count[1148] to count[1151] in 09 and 0.06 ps on count[1086] and
  count[1087] in 03 come with no pair that the guard finds, and their cause was
  not traced.
- A held stretch that covers the rerouted net's only pin access would stop route
  with DRT-1231. It did not happen here.
- An antenna round whose guard needs a round of its own has not run. After such a
  round the next antenna round starts without the check that the previous one
  reduced the violations.
- The guard ran on 03 and 09 only. On 06 the offline check finds
  ``eco_net_7`` beside ``clknet_leaf_384_clk_in_regs`` for 12.60 um, a leaf that
  the worst-path set of the table above did not hold, so 06 would now take a guard
  round although it lost no slack.
- The signoff routing, equiv, placement and antenna checks ran on the new 09 only.
