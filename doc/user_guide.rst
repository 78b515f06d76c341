Penknife user guide
===================

Penknife takes a block that has been routed and extracted, and a revised gate-level
netlist of it, and makes the block equal to the revision with as few changed cells as
it can. We use it for late RTL fixes, after the revised RTL has been synthesized with
the block's own settings.

Before a run
------------

The block needs its sign-off SPEF at every corner, from the same database. The
flow's own final extraction is not good enough, because sign-off uses the maximum RC
at slow and the minimum at fast. A setup file describes the block:

.. code-block:: tcl

   set block(top)        pktbuf
   set block(odb)        build/pktbuf/full/results/ihp-sg13g2/pktbuf/base/6_final.odb
   set block(current)    build/pktbuf/full/results/ihp-sg13g2/pktbuf/base/6_final.v
   set block(lef)        [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_lef]
   set block(corners)    {slow fast}
   set block(lib,slow)   [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_slow]
   set block(lib,fast)   [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_fast]
   set block(spef,slow)  build/signoff/pktbuf-start/parasitics/slow_1p08V_125C.spef
   set block(spef,fast)  build/signoff/pktbuf-start/parasitics/fast_1p32V_m40C.spef
   set block(modes)      {eg_a eg_b}
   set block(sdc,eg_a)   tests/cases/pktbuf/constraints/pktbuf_eg_a.sdc
   set block(sdc,eg_b)   tests/cases/pktbuf/constraints/pktbuf_eg_b.sdc

A block finished with density fill also needs ``block(fill_rules)``, the rules file
that its fill stage used (``$platform/fill.json`` in the stock flow), because route
takes the metal fill out before it routes and lays it again afterwards. The setup
files of the test blocks are in ``tests/cases/pktbuf``. The current netlist
must be the one written from the database. Penknife refuses any other, because the
patch is computed against it.

Running
-------

.. code-block:: sh

   bin/penknife run   -setup setup.tcl -revised revised.v -out work/eco
   bin/penknife route -setup setup.tcl -db work/eco/apply/applied.odb \
                      -changes work/eco/plan/changes.tcl -export work/eco/export -out work/route
   bin/penknife count -start start.odb -patched work/route/routed.odb

``run`` exports the block once per mode and corner, plans the patch and applies it to
a fresh copy of the database, in well under 30 minutes on 32,000 cells. ``route``
reroutes the touched nets, repairs antennas, refills and writes the routed database,
DEF, GDS and netlist. The engine is found at ``build/cmake/src/engine/penknife-engine``
after ``make engine``, or wherever ``PENKNIFE_ENGINE`` points.

Route reads the export of the run to find the guarded nets, those with no slack to
lose (Penknife specification, Reroute). A rerouted net must not run on the next
track beside one of them for longer than it did in the start, because the added
coupling would cost an already failing path slack that the plan never judged. Where
one does, route holds that stretch and routes the net again, up to three times, and
each time costs another detailed route. ``route.log`` lists every pair it found with
its runs and the round that cleared it. When three rounds do not clear a pair, or the
result keeps coupling that no round can hold (a gain that names no net, a net
released for a violation, or a guarded net routed again after DRT-1231), route still
writes its results but ends with code 3, and ``error.txt`` names what is left. Such a
result is legal but must be judged with sign-off timing before it is used. A plan
that puts the load on another spare, or a manual route of that net, can then be
tried.

A patch mapped with ``-timing_advisory`` already fails timing on its own endpoints,
and guard rounds around a patch of several hundred cells can take hours. We route
such a patch with ``-no_guard``, which routes it in one session with no net guarded
and never ends with code 3. Its result is judged with sign-off timing like any other.

Reading the results
-------------------

``plan/report.txt`` gives the failing points, the patch, where each patch cell went,
the wire model's fit, the predicted worst slack of every mode and corner, and the
final proof. ``plan/predicted.tsv`` lists every endpoint whose timing the patch
changes, with its margin. ``plan/changes.tcl`` is the change list, which can be read
and replayed on any fresh copy of the start.

When a change can't be mapped, plan exits with code 3 and writes no change list.
``plan/unmapped.tsv`` then names each point with its reason, for example
``NO_SPARE_FLOP`` where a new register has no spare flip-flop of its clock within
reach, or ``TIMING`` where every candidate breaks the feasibility rule. The usual
remedies are a revised RTL that keeps the change on fewer points, or a run with
``-allow_partial`` whose change list fixes the rest, followed by a manual edit.
Where only timing holds changes back, ``-timing_advisory`` maps them anyway. The
report's ``ADVISORY`` section then lists each endpoint check that is left to close,
with its predicted slack and margin.

To see why a component fails on timing, run the engine with ``PENKNIFE_PLAN_TRACE=1``
in the environment. For each component that is infeasible on its own, it prints to
standard error every patch cell with its master, spare or site, location and distance
from its estimated place. It then prints every net of the edit in each failing mode
and corner, with its modeled length, load and driver, and the latest arrival, slew
and margin at each of its pins. The stage delays of the patch follow from the
arrivals at a cell's inputs and its output. A late patch input shows at once
against the arrival of the register or net that it replaces.

Metal-only changes
------------------

With ``-metal_only`` no cell is added or removed, fill and decap stay where they are,
and antennas are repaired by routing only. Judge the result with signoff's frozen
check, keeping ``base_layers`` against the start.
