Baseline ECO script
===================

The baseline is the script that a block owner would write for a late RTL fix,
in Tcl inside OpenROAD. Bar 2 asks Penknife for a patch at least 30% smaller
than the baseline's, so we keep the script as strong as an owner could honestly
make it. It compares the start's own synthesis netlist with the revised one,
never the routed database, because clock nets, repair buffers and sizes differ
there for every cell. It then copies the logic that changed onto spares and free
sites of the routed block and writes a change list in the format of the Penknife
interface formats document. The baseline is applied, counted and proved equal in
the same way as the tool.

Running it
----------

``penknife baseline -setup FILE -start_synth FILE -revised FILE -out DIR`` runs
the script in a fresh OpenROAD session. It can also be run by hand:

.. code-block:: sh

   PK_SETUP=setup.tcl PK_START_SYNTH=1_2_yosys.v PK_REVISED=revised.v PK_OUT=out \
     openroad -no_init -no_splash -exit src/tcl/penknife/baseline.tcl

.. list-table::
   :header-rows: 1

   * - variable
     - value
   * - ``PK_SETUP``
     - setup file of the Penknife specification (database, Liberty, SDC)
   * - ``PK_START_SYNTH``
     - the start's own synthesis netlist (``1_2_yosys.v``)
   * - ``PK_REVISED``
     - the revised synthesis netlist, made with the same settings
   * - ``PK_OUT``
     - output folder
   * - ``PK_WINDOW``
     - optional, how far a spare may lie from its gate, default 200 um
   * - ``PK_ERROR``
     - optional, a file that receives the error message

The output folder gets ``changes.tcl``, ``report.txt`` and ``prove/``, which
holds the cut netlists, the miter and the Yosys and ABC logs of each
equivalence run below. The exit code is 0 when every change is mapped, 3 when
something is left unmapped (listed in the report), 2 for bad input and 1 for any
other failure, a failed Yosys or ABC run included. On a failure the folder holds
only ``error.txt``. Note that ``penknife baseline`` keeps only ``error.txt`` on
exit code 3 as well, so the report of an incomplete mapping is seen by running
the script by hand.

Both netlists must be flat, as ORFS writes them. Yosys and ``yosys-abc`` must be
on the path.

Pairing
-------

Buffers and inverter pairs are seen through in both netlists, so every net is
taken at its root. Tie cells are constants.

- Ports pair by name.
- Registers pair by instance name with the Yosys suffix removed
  (``ctrl.state.out[1]$_DFF_P_`` becomes ``ctrl.state.out[1]``), else by the
  name of an output net that synthesis did not generate. Both must have the same
  Liberty ``ff`` group, and every output the revision uses must exist on the
  start's master.
- Macros, and library cells that the RTL instantiates by name (a clock mux, for
  example), pair by instance name and function.
- Working forward in topological order, a revised gate pairs with a start gate
  that reads the partners of its inputs and computes the same function of them.
  Both gates are evaluated as truth tables over the distinct start nets that feed
  them, from the Liberty functions. A different drive strength, pin order, a tied
  input or an equivalent cell type therefore still pairs. Where several start
  gates match, the one whose output keeps the revised net's RTL name is taken.
- A revised register left without a partner pairs with a start register of the
  same group whose inputs are the partners of its own. Forward pairing then runs
  again from it, until no pair is added.
- A net that keeps an RTL name in both netlists, and that a gate drives in both
  (``u_regs.reg_ready``, for example), pairs by that name once the equivalence
  run below proves it equal. Its loads then pair forward from it.

Changed compare points
~~~~~~~~~~~~~~~~~~~~~~

Structural pairing can't tell a cone that synthesis restructured from one whose
function changed. An owner runs an equivalence check first for that reason, and
so does the script. Both netlists are cut at paired registers, macros, named
cells and ports into combinational modules with the same port names. Yosys joins
them into a miter with one compare output for every register, macro or
named-cell input pin, every output port and every named net, and ABC sweeps it
(``&fraig``). A compare output that the sweep turns into the constant 1 is
proved unchanged. Every other one is a changed point, an undecided one
included. The script fails if the miter's outputs don't match its list of
points. Added registers are always changed.

A named net whose driver changed is then tried as a cut. A second run treats
those nets as free inputs that their loads read on both sides. If fewer points
fail that way, the start net keeps its loads and is driven by the revised logic
instead, which is how an owner patches a changed enable or ready signal.

We first used Yosys's ``equiv_make`` and ``equiv_simple`` here and dropped them.
On a full-size pktbuf pair (our own synthesis of the RTL as it stood on
2026-12-20, without and with change 01 on ``reg_ready``, in
``build/baseline/runs/pk_full_logic``) they took 9 minutes and reported only the
output port as unproved, although 195 registers that read it had changed too
(``sat -prove`` found a difference at one of them). The sweep found all 196, and
both sweeps together took under two minutes. With ``reg_ready`` driven anew, one
register point was left to rebuild, and the patch held 17 gates.

Patch
-----

The patch contains the unpaired revised gates in the fan-in of the changed
compare points. Each is placed in one of three ways, in this order of
preference:

- **Reused in place.** Walking back from each changed point, the revised gate
  that drives it takes over the start gate that drives the same point, if both
  have the same function and the start gate's output is needed nowhere else. A
  start net is needed if it is the partner of a revised net or lies in the
  fan-in of a compare point that did not change. A named net that is driven
  anew counts as free. Only the inputs that differ are rewired, and the walk
  goes on through them. Every input pin is set explicitly, because repair may
  have swapped like pins.
- **On a spare.** The nearest free spare of the same function within the window,
  at any drive strength and pin order. Spares are found by structure: outputs
  without a load and inputs tied to tie cells, Liberty clock pins aside, narrowed
  by ``spare_pattern`` when the setup gives one.
- **On a new cell.** The revised master at the nearest free site. Fill and decap
  cells count as free, placement blockages and macro halos do not.

An added register goes onto the nearest spare flip-flop of the same ``ff`` group
whose clock pin leads through buffers and inverters to the same source net, with
the same inversion, as the revised register's clock. Its reset stays on the tie
where the revision ties it. Where no such spare is free, the register is reported
as ``NO_SPARE_FLOP``, because a clock net gets no new sink in any other way.

A named net that is driven anew gets the output of its new driver on the start
net, and the old driver loses it.

Connections use the names that survive into the routed database. A start net is
found through its driver, whose instance name repair keeps, and otherwise
through a net of the same name. Any net behind repair buffers carries the same
signal, and the copy nearest the new load is used. A changed register or macro
pin moves to its new net, and an output port moves at the input of its port
buffer. Constants come from the nearest tie net with room.

Once everything is connected, start cells whose outputs reach no load are
removed, walking back from every net that lost a load or driver. Spares,
macros, clock nets, fixed cells and dont_touch cells stay.

Fanout
~~~~~~

The limit is the lower of the Liberty ``default_max_fanout`` and any SDC
``set_max_fanout`` (8 on SG13G2). A patch net over the limit is split behind
buffers. A start net that a new load leaves over the limit, after the dead logic
is gone, first loses the new load to another copy with room. Failing that, a
buffer takes the new loads and as few of the start loads as the limit needs.
Every such buffer and moved load counts in the patch.

Edit rules
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - object
     - handling
   * - dont_touch cell or net
     - never rewired or removed; the point is reported as ``DONT_TOUCH``
   * - used spare
     - ``pk::use_spare`` comes before its first edit
   * - clock net
     - no data pin is connected to one; a clock change on a paired register is reported as ``GATED_CLOCK``
   * - macro
     - never moved or removed; a revised macro without a partner is reported as ``MACRO``
   * - fixed, locked or firm cell
     - never removed

The report has five sections: ``INPUTS`` (files and sha256), ``PAIRING``
(counts by kind of pair and reason), ``PATCH`` (spares used, new cells, rewired
and removed cells, the predicted count), ``PLACED`` (every gate with its spare
or site and distance) and ``UNMAPPED`` (point, reason, detail).

What renumbered names cost
--------------------------

Synthesis keeps register and port names, and some RTL net names, but
renumbers every generated ``_N_`` name after any change, so names pair nothing
beyond those. Pairing by structure would make up for that if synthesis kept the
structure, but ABC maps the whole combinational network at once and a
one-operator change moves most of it. The baseline then pays for a changed point
with its whole restructured cone, down to the nearest nets that still pair.

We measured this on the ORFS ``gcd`` design (ihp-sg13g2, stock settings, 373
cells from synthesis) with four clusters of 18 spares added to the routed
database and five RTL changes, each resynthesized with the same settings. Each
change list was applied and counted with the project's own apply step and
counter (``apply.tcl``, ``count.tcl``) and proved equal to the revised netlist by
``dprove`` in ``yosys-abc`` (sequential, from reset state zero). The runs are in
``build/baseline/runs/c1`` to ``c5``, made on 2026-12-20 at commit cd907e4.

.. list-table::
   :header-rows: 1

   * - change
     - revised cells
     - gates paired forward
     - changed points
     - patch gates (reused)
     - added
     - rewired
     - counted
     - proof
   * - c1, an extra term in one state transition
     - 441
     - 20
     - 2
     - 12 (0)
     - 7
     - 17
     - 24
     - equal
   * - c2, ``<`` becomes ``<=`` in the comparator
     - 486
     - 35
     - 18
     - 291 (7)
     - 251
     - 78
     - 329
     - equal
   * - c3, a new register with reset gates a transition
     - 389
     - 32
     - 2
     - 15 (2)
     - 8
     - 18
     - 26
     - equal
   * - c4, a new register without reset gates a transition
     - 365
     - 39
     - 2
     - 10 (0)
     - 7
     - 16
     - 23
     - equal
   * - c5, a narrower zero test and one inverted result bit
     - 431
     - 29
     - 4 (one named net)
     - 103 (3)
     - 68
     - 47
     - 115
     - equal

Forward pairing found partners for only 20 to 39 of about 310 start gates, while
the same netlist against itself pairs all of them. The equivalence step keeps
this from spreading, since only 2 to 18 compare points changed in each case. The
cost shows inside the changed cones. In c1 the next-state cone of the two changed
state bits also holds the zero test of ``b``, which synthesis rebuilt with
``nor4`` gates, so 12 gates and 5 fanout buffers went in for one changed term.
In c2 the comparator decides the next value of the 16 bits of ``a`` and of two
state bits, and each of those restructured cones was rebuilt, the subtractor
included (291 gates). A tool that pairs nets by function would patch the
comparator alone.

Fanout adds to the count wherever the cone reads a register output that repair
left at the limit: 5 of c1's 24 counted cells are buffers and 5 more are start
loads moved behind them.

pktbuf, reduced configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reduced pktbuf (3,199 cells from synthesis, 99 spares) was run through
``penknife baseline``, ``apply`` and ``count`` for every change of commit
312958d and the combined drop, and each applied database went through
signoff's ``equiv`` against its revised netlist. Start and revised netlists are
the block's own make targets, copied to ``build/baseline/pktbuf/reduced_frozen``.
The runs are in ``build/baseline/pktbuf/eco_reduced``, made on 2026-12-20 with
the script at commit cd907e4. As a check of the check, the unpatched start
against the revised netlist of change 02 fails ``equiv``.

.. list-table::
   :header-rows: 1

   * - change
     - named nets driven anew
     - pins changed
     - patch gates (reused)
     - added
     - rewired
     - counted
     - equiv
   * - 01
     - 1
     - 0
     - 2 (0)
     - 1
     - 1
     - 2
     - pass
   * - 02
     - 9
     - 23
     - 217 (41)
     - 130
     - 89
     - 219
     - pass
   * - 03
     - 1
     - 0
     - 15 (0)
     - 4
     - 12
     - 16
     - pass
   * - 04
     - 4
     - 0
     - 88 (7)
     - 48
     - 42
     - 90
     - pass
   * - 05
     - 0
     - 35
     - 153 (107)
     - 18
     - 70
     - 88
     - pass
   * - 06
     - 0
     - 60
     - 2 (0)
     - 8
     - 62
     - 70
     - pass
   * - 11
     - 10
     - 55
     - 343 (54)
     - 257
     - 129
     - 386
     - pass
   * - 12
     - 10
     - 31
     - 255 (49)
     - 154
     - 103
     - 257
     - pass
   * - combined
     - 12
     - 153
     - 466 (185)
     - 234
     - 245
     - 479
     - pass

The eight changes sum to 1,128 counted cells. Where a change stays behind a
named net (01, 03) the baseline is close to the smallest patch. Where it reaches
registers through restructured logic (02, 11, 12) it rebuilds whole cones. In 06
two gates drive 60 register pins, so 8 of the 70 counted cells are fanout
buffers.

pktbuf, full size
~~~~~~~~~~~~~~~~~

The full pktbuf was run on its frozen start (sources, settings and change set of
commit 88d0656, start recorded in "pktbuf start": 25,427 cells from synthesis,
1,056 spares found by the script, eight SRAMs). Each of the twelve changes and the
combined drop went through ``penknife baseline``, ``apply`` and ``count`` with the
script of commit cd907e4 (b853d27, made as the runs started, changes nothing for a
block with tie and buffer cells), and signoff's ``equiv`` proved every applied database
equal to its revised netlist. The runs are in ``build/runs1/base``, made on
2026-12-20 between 18:08 and 18:43 on a machine shared with other runs, so the
script's times are upper bounds. Changes 03, 04 and the combined drop add
registers, which went onto spare flip-flops.

.. list-table::
   :header-rows: 1

   * - change
     - named nets driven anew
     - pins changed
     - patch gates (reused)
     - added
     - rewired
     - counted
     - script (s)
     - equiv
   * - 01
     - 1
     - 0
     - 2 (0)
     - 1
     - 1
     - 2
     - 171
     - pass
   * - 02
     - 32
     - 1,135
     - 2,803 (2,398)
     - 245
     - 540
     - 785
     - 179
     - pass
   * - 03
     - 0
     - 4
     - 30 (6)
     - 6
     - 24
     - 30
     - 93
     - pass
   * - 04
     - 16
     - 0
     - 241 (8)
     - 143
     - 134
     - 277
     - 190
     - pass
   * - 05
     - 0
     - 91
     - 663 (428)
     - 118
     - 304
     - 422
     - 120
     - pass
   * - 06
     - 0
     - 1,380
     - 2 (0)
     - 197
     - 1,382
     - 1,579
     - 147
     - pass
   * - 07
     - 16
     - 1,120
     - 2,831 (2,263)
     - 391
     - 419
     - 810
     - 199
     - pass
   * - 08
     - 24
     - 1,198
     - 4,119 (498)
     - 3,607
     - 1,487
     - 5,094
     - 483
     - pass
   * - 09
     - 0
     - 1
     - 29 (0)
     - 12
     - 19
     - 31
     - 109
     - pass
   * - 10
     - 0
     - 3
     - 92 (0)
     - 60
     - 35
     - 95
     - 125
     - pass
   * - 11
     - 33
     - 1,120
     - 3,837 (141)
     - 3,684
     - 1,392
     - 5,076
     - 507
     - pass
   * - 12
     - 35
     - 1,137
     - 2,902 (2,333)
     - 437
     - 571
     - 1,008
     - 220
     - pass
   * - combined
     - 36
     - 2,680
     - 4,878 (768)
     - 4,282
     - 3,124
     - 7,406
     - 664
     - pass

The twelve changes sum to 15,209 counted cells, and the combined drop counts 7,406.
Four changes (02, 07, 11, 12) reach about 1,130 register pins each through logic
that synthesis restructured, and 08 reaches 1,198. Where most of such a cone
still pairs with start gates of the same function (02, 07, 12 reuse 2,263 to
2,398 gates in place) the change costs 785 to 1,008 cells. Where it doesn't (08,
11 reuse 498 and 141) it costs about 5,100. In 06 two gates drive 1,380 register
pins, and 197 of the 1,579 counted cells are fanout buffers. An earlier revision
of the block (commit a37f841) gave 22,499 for the twelve changes, mostly because
fewer gates paired forward there.

The combined drop was routed once, with ``penknife route`` of commit 90c3ed5 (before the route guard)
(``build/runs1/base/combined.route``, 80 minutes on a shared machine), and signed
off. Signoff's equiv, placement, antenna, routing and drc checks pass on the routed
block (drc with the kit's standard decks, as on the start), and route added 170
antenna diodes. The script judges no timing, and it
shows:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS, rerun / baseline (ns)
     - setup TNS, rerun / baseline (ns)
     - endpoints newly failing
   * - eg_a
     - slow
     - -0.399 / -18.825
     - -2.46 / -19,646
     - 2,717
   * - eg_a
     - fast
     - 0 / -2.225
     - 0 / -84.0
     - 256
   * - eg_b
     - slow
     - -0.399 / -18.825
     - -2.46 / -19,345
     - 2,649
   * - eg_b
     - fast
     - 0 / -2.225
     - 0 / -84.0
     - 256

Hold is met in both modes at both corners. The comparison is ``flow/bar3.tcl``
against the signed-off no-edit rerun of the same start.

Limits
------

- The script judges no timing. A gate goes to the nearest spare by distance
  from the pins it connects, so long detours are possible (up to 156 um on
  ``gcd``).
- Pairing never takes a net for the complement of another.
- Changed named nets are driven anew all together or not at all, whichever
  leaves fewer points, with no choice net by net.
- A changed clock path on a paired register is reported, not patched.
- Hierarchical netlists and parameterized instances are refused.
- No figure above is the bar's own: bar 2 counts the runs of the project's ECO
  flow, which count the same applied databases.
