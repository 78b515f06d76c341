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

Crossings, extracted capacitance and the router's own moves
-----------------------------------------------------------

After the two-track guard, bar 3 was still missed on 03, 05, 09 and 10 by 0.1 to
0.5 ps of slow setup TNS and on 06 by 9.3 ps ("pktbuf, second full-size ECO runs").
The third attempt changes the route guard as the specification's Reroute section
now gives it: crossings are counted by layer, each guarded net's extracted
capacitance is compared with the start's, a gain names the nets that changed
beside or across the guarded net, and those nets are held and routed again.

Every run here routes again the applied database, change list and export of the
second full-size runs, signs the result off with the same checks and judges it
with ``flow/bar3.tcl`` against the no-edit rerun of the first runs. Each run has a
label (``g3b`` to ``g3f``) and names the checkout it ran.

Cause
~~~~~

We ran the guard's new check offline on the earlier results, with the start figures
from each change's applied database and the extraction of sign-off (OpenRCX, the
kit's pattern rules, 0.1 fF coupling threshold). It explains every loss that was
left:

.. list-table::
   :header-rows: 1

   * - result
     - guarded net, start / routed (fF)
     - net named, and how it moved
     - endpoints (u_ingress.u_stats), loss against the rerun
   * - 09, two tracks
     - ``_15286_`` 10.2398 / 10.2483
     - ``_12341_`` (touched), crosses on Metal2 where the start crossed on Metal4
     - count[1148] to count[1151], 0.14 ps each
   * - 05 and 10, given up
     - ``_15456_`` 11.7410 / 11.7478
     - ``delaynet_6_clk_in`` (router), new crossing on Metal3
     - count[1053] to count[1055], 0.09 ps each
   * - 06, given up
     - ``count[1024]`` 4.7507 / 5.2872, ``_15450_`` 10.1620 / 10.5681
     - ``net9312``, ``net9741``, ``_03751_`` and five more (router), runs of up to 17.76 um
     - count[1053] to count[1055], 9.03 ps each
   * - 03, two tracks
     - four ``clk_in`` leaves, +0.005 to +0.028
     - ``eco_net_1`` (touched), crossings on Metal3
     - count[1086], count[1087] and count[1147] to count[1151], 0.06 ps each

Three of the five misses thus come from nets that the detailed router ripped up and
routed again on its own, which the guard neither measured nor held. The no-edit
rerun shows the same kind of move without any edit: it raises ``clk_in`` by
0.0148 fF, ``clknet_3_5_1_clk_in_regs`` by 0.0209 fF and
``clknet_4_11_0_clk_in_regs`` by 0.0119 fF over the start, because the router moves
``clknet_2_2_0_clk_eg_regs`` across the ``clk_in`` trunk from Metal2 to Metal4. Every
ECO route repeats these three figures exactly, so they cost nothing against the
rerun. ``net10887``, whose held stretch beside ``clknet_0_clk_in_regs`` went with
each give-up, is routed again in the rerun as well.

Fix
~~~

The guard was built in steps, each measured before the next:

.. list-table::
   :header-rows: 1

   * - checkout
     - change to the guard
     - what the runs showed
   * - a219175
     - crossings by layer, capacitance check on a copy extracted in its own session,
       only touched nets held, a crossing acts only through a gain
     - 09: a single held piece moves the crossing a track aside or to the next net of
       the same path, three rounds in a row; 05: the router's move of
       ``delaynet_6_clk_in`` is logged and left, and the 0.1 ps stays
   * - e526c36
     - a net the router moved is held when a gain names it, and its held shapes go
       first if a round leaves violations
     - 05 meets bar 3; the round chases router moves on ``clk_in`` that cost nothing
   * - d2b5c4e
     - a crossing is held across 15 tracks of the crossed segment; gains on clock
       nets name only touched nets
     - 09 and 10 meet bar 3; on 06 one violation with 267 shapes held still gives
       the guard up
   * - b7b5092
     - a violation with touched nets' shapes held releases only the nets held within
       2 um of it
     - 06: the violation's box is not read, so the guard is given up as before
   * - e1b84d5
     - the box read as this OpenROAD writes it
     - 06: the violation releases ``net11507`` (29 shapes), and the nets that the
       router moved beside ``count[1024]`` are held in round 2

The first version extracted in the route session itself. OpenRCX reorders the wires
of the block it extracts, and the next detailed route stopped on them with DRT-1010
("Unsupported non-orthogonal wire"), on 05 and 09 after 210 s (checkout 7693811). The
extraction now reads a saved copy in a session of its own, which takes about 15 s
per check and gives the same figures to 0.0001 fF.

Before and after
~~~~~~~~~~~~~~~~

The figures are slow setup, and the two modes give the same ones in every run. WNS
is -0.3989 ns in the rerun and in every run except 06's g3d and g3e, where it is
-0.3954 ns. Fast setup and hold and slow hold are zero in all of them, and no
endpoint that met in the rerun fails in any. Signoff's
placement, equiv, antenna and routing checks and its drc pass on every result that
was judged. Route times are wall-clock times with four threads on a machine
shared with two to four other runs.

.. list-table::
   :header-rows: 1

   * - change
     - run (checkout)
     - route code, time (s)
     - guard
     - slow setup TNS, rerun / ECO (ns)
     - bar 3
   * - 09
     - two tracks (8b7549f)
     - 0, 1,424
     - 1 pair, cleared in round 1
     - -2.4634 / -2.4639
     - missed
   * - 09
     - g3b (a219175)
     - 3, 1,920
     - crossing moved in each of 3 rounds, given up
     - -2.4634 / -2.4640
     - missed
   * - 09
     - g3d (d2b5c4e)
     - 3, 1,996
     - failing path cleared in round 2, ``net9756`` across ``eco_net_4`` left, given up
     - -2.4634 / -2.4466
     - met
   * - 05
     - given up (d6ddb4e)
     - 3, 1,527
     - 2 pairs, given up on one violation
     - -2.4634 / -2.4635
     - missed
   * - 05
     - g3b (a219175)
     - 0, 423
     - no round, router pairs and gains left
     - -2.4634 / -2.4635
     - missed
   * - 05
     - g3c (e526c36)
     - 0, 1,642
     - 2 rounds, one release of router nets
     - -2.4634 / -2.4632
     - met
   * - 10
     - given up (d6ddb4e)
     - 3, 1,561
     - 2 pairs, given up on one violation
     - -2.4634 / -2.4635
     - missed
   * - 10
     - g3d (d2b5c4e)
     - 0, 944
     - 1 round
     - -2.4634 / -2.4633
     - met
   * - 06
     - given up (d6ddb4e)
     - 3, 2,211
     - 7 pairs, given up on one violation
     - -2.4634 / -2.4727
     - missed
   * - 06
     - g3d (d2b5c4e)
     - 3, 1,767
     - 267 shapes held in round 1, given up on one violation
     - -2.4634 / -2.4687
     - missed
   * - 06
     - g3e (b7b5092)
     - 3, 1,657
     - as g3d, the violation report not read
     - -2.4634 / -2.4687
     - missed
   * - 06
     - g3f (e1b84d5)
     - stopped in round 2
     - one violation released ``net11507``, then 414 shapes held
     - not judged
     - not judged
   * - 03
     - two tracks (8b7549f)
     - 0, 2,004
     - 4 pairs, cleared in round 1, one antenna round
     - -2.4634 / -2.4637
     - missed
   * - 03
     - g3d (d2b5c4e)
     - stopped in round 2
     - 125 shapes held in round 1, then 114
     - not judged
     - not judged

Lines from the route log of 09, run g3d, show the crossing moving off the failing
path and a net that the router moved being held:

.. code-block:: text

   Guard: _15286_ 10.2398 fF in the start, 10.2483 fF routed after detailed route, named: _12341_
   Guard: _15286_ beside _12341_: 0.00 um in the start, 0.00 um routed, crossed on Metal2 1 time(s) against 0, crossed on Metal4 0 time(s) against 1, found after detailed route
   Guard round 1 after detailed route: 22 stretch(es) held, _12341_, eco_net_4 routed again
   Guard: _15289_ 9.6936 fF in the start, 9.7744 fF routed after detailed route round 1, named: _12341_, u_ingress.u_stats.count[1131] (router)
   Guard round 2 after detailed route: 24 stretch(es) held, _12341_, u_ingress.u_stats.count[1131], eco_net_4 routed again
   Guard: _15289_ beside _12341_: 0.00 um in the start, 0.00 um routed, crossed on Metal4 1 time(s) against 0, cleared in round 2
   Guard given up: 1 pair(s) still run beyond their start run after 3 guard rounds (detailed route)

``flow/bar3.tcl`` on that result, slow setup, eg_a:

.. code-block:: text

   mode     corner             check  WNS rerun    WNS eco  TNS rerun    TNS eco  newfail
   eg_a     slow_1p08V_125C    setup    -0.3989    -0.3989    -2.4634    -2.4466        0

In round 2 ``count[1131]``, which had run 1.68 um beside ``_15289_`` in the start,
was routed away from it altogether. ``_15289_`` then carries less than in the start,
and count[1147] to count[1151] gain 4.17 ps each (count[1148] from -0.124922 ns in
the rerun to -0.120749 ns), which is the TNS gain of 09 in the table. The guard is
given up because ``eco_net_4``, a new net, crosses ``net9756`` on Metal3 in every
round. The largest loss left in that result is 0.07 ps, on count[990] and count[991],
which meet with 40 and 37 ps of slack.

On 05, run g3c, the router's move of ``delaynet_6_clk_in`` is held, and the round
leaves violations, so the held shapes of the nets that are not touched go first:

.. code-block:: text

   Guard: _15456_ 11.7410 fF in the start, 11.7478 fF routed after detailed route, named: delaynet_6_clk_in (router)
   Guard round 1 after detailed route: 2 stretch(es) held, delaynet_6_clk_in, net925 routed again
   Guard: 2 held stretch(es) of nets not touched removed (delaynet_6_clk_in, net925), routing again
   Guard: _15456_ beside delaynet_6_clk_in: 0.00 um in the start, 0.00 um routed, cleared in round 1

Round 2 of that run held ``net963`` for a gain of 0.018 fF on ``clk_in``, a move
that costs nothing, which led to the rule that gains on clock nets name only
touched nets (checkout d2b5c4e).

What is left
~~~~~~~~~~~~

- 06 still misses bar 3. Its first round holds 267 shapes, the route leaves one
  violation, and in runs g3d and g3e the guard was given up, so the nets that the
  router moved beside ``count[1024]`` and ``_15450_`` were never held. Run g3e
  (b7b5092) could not read the violation's box, because this OpenROAD writes
  ``bbox = (x, y)`` without the inner spaces that the parser expected. Run g3f
  (e1b84d5) read it, removed the 29 held shapes of ``net11507`` and routed again.
  Its next check named the router's moves beside ``count[1024]`` (4.7507 /
  5.2886 fF) and ``_15450_`` (10.1620 / 10.5681 fF) and held them in a second round
  of 414 shapes. That round's detailed route still had six violations after 26
  iterations and 45 minutes, and we stopped it, so 06 has no result with the guard
  met.
- 03 was not routed to the end with the third guard. Its first round holds 125
  shapes for ``eco_net_1``'s crossings of four ``clk_in`` leaves, after which
  ``eco_net_1`` runs 16.32 um beside ``clknet_leaf_385_clk_in_regs`` (+1.65 fF) and
  14.88 um beside ``clknet_leaf_387_clk_in_regs``. The second round holds 114 shapes,
  and its detailed route still had four Metal2 shorts after 44 iterations and 95
  minutes, when we stopped it. Where the shorts lie was not traced, so whether a
  held piece covers a pin's access (review row U3) is open.
- The crossing band trades one problem for another. A new net that must cross a
  failing path is pushed to the next net of the same path or into a long run beside
  a clock leaf, and a round with hundreds of held shapes makes the detailed route
  slow. It worked on 09, where it moved ``_12341_`` to Metal4 over ``_15289_``.
- The clock-net rule rests on the three ``clk_in`` trunk nets that the rerun moves.
  A router move across a clock leaf that the patch causes is left as well.

Not checked
~~~~~~~~~~~

- Changes 01, 02, 04, 07 and 11 and the no-edit rerun were not routed again with the
  third guard. Their bar 3 figures are those of the second runs.
- The correlation check ran on every new result (``flow/correlate.tcl``) but its
  figures were not examined.
- The guard extracts with extraction model 0 only, which is sign-off's slow
  extraction. Fast-corner capacitance is not compared, and fast setup and hold were
  zero in every result.
- The offline checks in the Cause table ran the guard's check of checkouts b10046d
  and 7693811 on each saved result, extracting in the same session. Their
  capacitances match the route step's, which extracts a saved copy, to 0.0001 fF on
  09 and 05.
- When the rules file is missing the guard stops with an error, and a file that is
  not a rules file makes the extraction fail with RCX-0487. Both were run once by
  hand on 09's applied database. OpenROAD then crashed on exit (signal 11), so the
  session ends with code 139 rather than 1.
