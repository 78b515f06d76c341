Penknife specification
======================

Penknife makes a routed and extracted SG13G2 block equal to a revised gate-level
netlist with the fewest changed cells, using the spare cells that the block already
carries and free sites where no spare fits. It judges the timing of every candidate
edit against the sign-off timer's own figures, at every mode and corner, before the
single reroute. A Tcl front end runs inside OpenROAD. A C++ engine
(``penknife-engine``) does the logic difference, the mapping and the timing
judgment. The formats that pass between them are fixed in the Penknife interface
formats document.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - process
     - reads
     - writes
   * - export
     - openroad, one session per mode and corner, side by side
     - routed database, LEF, Liberty, SDC of each mode, sign-off SPEF of each corner
     - export tables, netlist written from the database
   * - plan
     - penknife-engine
     - export tables, revised Verilog, Liberty, SPEF
     - logic patch, change list, report, predicted timing
   * - apply
     - openroad
     - fresh copy of the start database, change list
     - placed and legalized database, patched Verilog
   * - route
     - openroad, then KLayout for the GDS
     - applied database
     - routed database, DEF, GDS

``penknife run`` chains export, plan and apply. It must finish in under 30 minutes
on a block of 32,000 cells, the reroute not counted. ``penknife route`` is a step of
its own because it is the slow one.

Commands
--------

Every command takes its block description from a setup file (below). Paths are
relative to the current folder. A command that fails writes nothing into its output
folder except ``error.txt``, and leaves every input untouched. Plan, run at its plan
step, and baseline are the exception on code 3: they keep the export, report and
reasons beside ``error.txt``. Plan and run then write no change list.

.. list-table::
   :header-rows: 1

   * - command
     - options
     - result in the output folder
   * - ``penknife export``
     - ``-setup FILE -out DIR [-jobs N]``
     - the export tables and ``current.v``
   * - ``penknife plan``
     - ``-export DIR -revised FILE -out DIR [-metal_only] [-spare_pattern GLOB] [-window UM] [-allow_partial] [-seed N]``
     - ``patch.tsv``, ``changes.tcl``, ``report.txt``, ``unmapped.tsv``, ``predicted.tsv``, ``summary.tsv``
   * - ``penknife apply``
     - ``-setup FILE -changes FILE -out DIR``
     - ``applied.odb``, ``patched.v``, ``apply.log``
   * - ``penknife run``
     - ``-setup FILE -revised FILE -out DIR`` and the options of plan
     - ``export/``, ``plan/``, ``apply/`` as above, ``time.tsv``
   * - ``penknife route``
     - ``-setup FILE -db FILE -changes FILE -out DIR``
     - ``routed.odb``, ``routed.def``, ``routed.gds``, ``routed.v``, ``route.log``
   * - ``penknife count``
     - ``-start FILE -patched FILE [-lef FILE ...] [-out FILE]``
     - the patch size (below) on standard output, or in the file
   * - ``penknife baseline``
     - ``-setup FILE -start_synth FILE -revised FILE -out DIR``
     - ``changes.tcl``, ``report.txt``

The engine can also be called alone:

.. list-table::
   :header-rows: 1

   * - command
     - options
     - result
   * - ``penknife-engine plan``
     - ``-export DIR -revised FILE -out DIR`` and the options of ``penknife plan``
     - as ``penknife plan``
   * - ``penknife-engine diff``
     - ``-liberty FILE ... -current FILE -revised FILE -out DIR [-top NAME]``
     - ``pairs.tsv``, ``failing.tsv``, ``patch.tsv``; logic only, no physical input
   * - ``penknife-engine prove``
     - ``-liberty FILE ... -golden FILE -revised FILE [-top NAME]``
     - equal or not at every output and register, on standard output
   * - ``penknife-engine time``
     - ``-export DIR -changes FILE -out DIR``
     - ``predicted.tsv`` for a given change list

Exit codes are the same for every command: 0 done, 2 bad or unsupported input, 3
changes left unmapped (plan) or netlists not equal (prove), 4 a proof undecided
within its limit, 1 any other failure. An undecided proof is never taken as equal.

When plan leaves changes unmapped it still writes ``report.txt``, ``unmapped.tsv``,
``summary.tsv`` and ``predicted.tsv``, so the owner sees every reason, and exits
with code 3. It writes ``changes.tcl`` then only with ``-allow_partial``, whose
change list holds the mapped part and is proved against the revised netlist only
at the points it fixes.

Setup file
~~~~~~~~~~

A Tcl file that sets entries of the array ``block``. An unknown key, a missing
required key or a file that can't be read is an error.

.. list-table::
   :header-rows: 1

   * - key
     - required
     - value
   * - ``top``
     - yes
     - top module name
   * - ``odb``
     - yes
     - routed and extracted start database
   * - ``current``
     - yes
     - current gate-level Verilog; must equal the netlist written from ``odb``
   * - ``lef``
     - yes
     - technology LEF first, then cell and macro LEFs
   * - ``corners``
     - yes
     - corner names, for example ``slow fast``
   * - ``lib,CORNER``
     - yes, each corner
     - Liberty files of the corner, macros included
   * - ``spef,CORNER``
     - yes, each corner
     - SPEF that the start's sign-off run extracted at that corner
   * - ``modes``
     - yes
     - mode names
   * - ``sdc,MODE``
     - yes, each mode
     - SDC of the mode
   * - ``spare_pattern``
     - no
     - glob that narrows the structural spare search
   * - ``jobs``
     - no
     - parallel export sessions, default the number of scenarios

Netlist check
~~~~~~~~~~~~~

Export writes the netlist of the database and compares it with ``current`` by
instances, masters and connections, with fill, decap, tap and antenna cells set
aside. Any difference is an error (code 2) that names the first ten differences.
The revised netlist must link against the same Liberty, hold no latch that the
current one lacks, and have the same top ports, or the run stops with code 2.

Logic difference
----------------

Both netlists are cut at registers, latches, macros and ports. Spares are left out.
Each side becomes an and-inverter graph from the Liberty functions. Every input pin
of a register, latch, macro or clock-network cell is a pseudo-output, except the
clock pin. Asynchronous set and reset pins and clock-mux selects are pseudo-outputs
of kind ``async``, and D and macro inputs are of kind ``data``.

Pairing:

- Ports by name, macros by instance name and master.
- Registers by name first (instance name, else the Q net name with synthesis
  suffixes removed), then by structure (the partners of their fan-in and fan-out
  registers and ports, their clock function and their reset).
- A named pair whose next-state functions differ stays paired. Its D becomes a
  failing point.
- A revised register with no partner by name or structure is added state. A current
  register with no partner is removed state.
- Nets by random bit-parallel simulation (at least 2,048 patterns) into classes up
  to complement, each candidate pair proved by CaDiCaL with a conflict limit
  (default 20,000). An undecided pair is different.

The clock function of a register is its source clock and edge in each mode plus the
conjunction of every gating condition on the path from the source (clock-gate
enables, side inputs of gates, mux selects), as a function of pseudo-inputs. Two
paired registers with different clock functions form a failing point of kind
``clock``.

Rectification
~~~~~~~~~~~~~

For ``data`` failing points, candidates are current nets, or subsets of their sink
pins, in the fan-in of the failing points, tried deepest first. A set of candidates
is accepted jointly, in one SAT call, when driving them with revised functions
makes every pseudo-output in their fanout equal, including those that were already
equal. Moving an existing input pin onto an existing current net is a fix of its
own that adds no cell. Where no set is accepted, the failing points themselves are
the rectification points.

For ``async`` failing points, rectification is at the pin's own net. The patch
copies the revised gates gate for gate (buffers and inverter pairs aside), and a
frontier net is accepted there only if it matches the revised net structurally
through buffers and inverter pairs, never by proof alone. A Boolean-equal net can
still glitch a reset.

For ``clock`` failing points, the register's clock pin moves to a current clock net
with an equal clock function, or the register's state is mapped onto a spare
flip-flop behind an equal gate. Otherwise the change is reported as ``GATED_CLOCK``.

Frontier and patch
~~~~~~~~~~~~~~~~~~

The patch is the revised logic of the accepted points, cut at the frontier of nets
proved equal or complementary to current nets. No current net in the transitive
fanout of any accepted rectification pin, over the whole joint set, may serve as a
frontier net, and the accepted set is checked for combinational cycles before it is
taken. A set that would make a cycle is dropped and the next candidate is tried.
Among equal frontier copies, the engine takes the one nearest the patch with free
fanout and slack to spare. Logic that the patch leaves with no load outside itself is
removed, a closed loop through a removed register included, except with
``-metal_only``. Before anything is written, the engine proves the
whole patched netlist equal to the revised one at every output, register and macro
input. A failure or an undecided proof there stops the run (code 3 or 4).

Spares
------

A spare is a cell whose outputs have no load and whose inputs are all tied to
constants, Liberty clock pins aside, optionally narrowed by ``spare_pattern``. Tie
cells, fill, decap, tap and antenna cells are never spares. The clock pin of each
spare flip-flop is traced to its source clock and edge, per mode, with the gating
conditions on its path.

Added state is mapped onto a spare flip-flop whose clock function equals the
revised register's in every mode. Its reset and set pins are driven from the
frontier net that equals the revised register's own reset or set, matched
structurally as for ``async`` points, or stay tied where the revision ties them. A
clock net gets no new sink in any other way. With no such spare within the window
the change is reported as ``NO_SPARE_FLOP``.

Mapping and placement
---------------------

The patch AIG is mapped by cut enumeration (up to four inputs) and Boolean matching
with input permutation onto the functions of the spare types free within the
window around the patch (default 100 um, widened once to 200 um). New library cells
at free sites are the fallback where no spare mix fits or where timing needs a cell
the mix lacks. Free sites are row sites covered by no cell other than fill or decap,
outside every placement blockage and macro halo. With ``-metal_only`` no cell is
added and none removed, and what can't be mapped is reported.

Candidates for each patch cell are spares and free sites within the window around
the weighted centroid of its pins. Among feasible candidates the engine minimises
the patch size, then the loss of slack, then wire length, by min-cost matching
followed by local swaps, each swap judged again on every scenario.

Edit rules
----------

.. list-table::
   :header-rows: 1

   * - object
     - rule
   * - dont_touch net or cell (database flag or SDC)
     - never rewired, moved or removed, and a dont_touch net never gains a load, as a frontier net or otherwise; the rectification moves downstream or the change is reported as ``DONT_TOUCH``
   * - used spare
     - its dont_touch flag is cleared by ``pk::use_spare`` in the change list, and by nothing else; its inputs may then leave the tie nets that held them, dont_touch or not
   * - clock net
     - no data sink is added or removed; a spare flip-flop already on the tree takes new state; a register clock pin moves only between clock nets of equal clock function
   * - SRAM or other macro
     - never moved; a net on its input pins may be driven by a patch cell, and the macro pin is judged like any endpoint
   * - placement blockage, macro halo
     - no spare or free site inside is used
   * - fixed or locked cell
     - never moved
   * - fill and decap cells
     - removed by apply and put back by route, except with ``-metal_only``

Electrical limits
-----------------

Every changed net must meet, at every corner, the tighter of the Liberty and SDC
limits:

.. list-table::
   :header-rows: 1

   * - limit
     - source
   * - fanout 8
     - Liberty ``default_max_fanout`` of SG13G2, or SDC ``set_max_fanout``; clock nets included
   * - transition
     - Liberty pin or default ``max_transition``, SDC ``set_max_transition``
   * - capacitance
     - Liberty pin ``max_capacitance``, SDC ``set_max_capacitance``

The modeled slew and capacitance carry the same error bound as delay (below) and
must meet the limit with it. Where the nearest copy of a frontier net is full,
another copy is taken, or a spare buffer is added and counted. A change that meets
no limit is reported as ``ELECTRICAL``.

Timing
------

WNS is the worst slack where it is negative, and zero otherwise. TNS is the sum of
the negative slacks, one per endpoint (its worst over groups and transitions).
Both are taken per mode, corner and check (setup, hold).

The reference is the export of the routed block with the sign-off SPEF of each
corner, the SDC derates (late 1.05, early 0.95) and propagated clocks. Arrival,
slew and required time are kept per timing group: launching clock, launch edge and
exception state, as the timer's path tags separate them. Max and min are taken
only within one group, and each group is judged against its own required time.

Model
~~~~~

- A changed net gets a new load and wire estimate. Its driver's delay and slew
  change by an NLDM lookup at the new point minus a lookup at the old one, and that
  difference is added to the timer's figure.
- Wire length comes from a Steiner estimate over the pins, and the resistance and
  capacitance per micron are fitted per corner to the block's own sign-off SPEF.
  The fit is printed in the report.
- A new net or cell has no reference, so its delay is the model's absolute value,
  with the SDC derates applied. Patch inputs start at the reference arrival of
  their frontier nets.
- Deltas of arrival and slew propagate forward through the fanout, rise and fall
  apart, per group, up to registers, macros and outputs.

Error bounds
~~~~~~~~~~~~

Each endpoint whose arrival or required time a candidate changes carries a margin
e per corner, the sum of these bounds over the new and changed wires and cells on
its worst path:

.. list-table::
   :header-rows: 1

   * - item
     - bound
   * - new wire, modeled absolutely
     - 25% of its modeled delay + 2 ps
   * - changed wire, modeled as a delta
     - 25% of the delta + 1 ps
   * - new cell, modeled absolutely
     - 10% of its modeled delay + 3 ps
   * - existing cell with a changed load or input slew
     - 15% of the delta + 1 ps
   * - endpoint whose worst path may start elsewhere
     - the capture clock's late-minus-early spread gained between the shared clock pin and the capture register's clock pin

The last row exists because arrivals are kept per group, not per start point. When
the patch moves an endpoint's worst path to another start point, the timer's clock
reconvergence pessimism credit changes with it, and the model can't see by how much.
The credit of a path is the spread at the last clock pin that its launch and capture
clock paths share, and the spread only grows along a clock path, so no credit after
the edit is below the spread at the shared clock pin. That is the deepest pin of the
capture clock path through which the clock path of every start point passes that
reaches the endpoint after the edit in the row's group. Start points are register,
latch and macro clock pins, traced back through the cells of the clock network. A
row whose launching clock is not the capture clock, a start point at an input port,
and a clock path through a cell with two clock inputs give no shared pin, and the
row then takes the whole spread at the capture register's clock pin. The spread at a
pin is its late arrival less its early arrival, the larger over rise and fall at the
capture pin and the smaller at the shared pin.

An endpoint whose arrival and required time are unchanged carries no margin. The
correlation run after each full-size reroute measures the real error against these
bounds, and a bound that is exceeded is raised here, never relaxed.

Feasibility
~~~~~~~~~~~

A candidate is feasible only if, in every mode at every corner, for setup and hold:

.. list-table::
   :header-rows: 1

   * - endpoint
     - condition
   * - changed, reference slack s at least 0
     - s + Δ − e ≥ 0
   * - changed, reference slack s below 0
     - Δ − e ≥ 0
   * - new (a used spare's D, a new macro or port input)
     - predicted slack − e ≥ 0
   * - the block
     - WNS and TNS, with each changed endpoint at s + Δ − e, no worse than the reference

An endpoint within its margin can thus only be touched by a candidate that leaves
its arrival unchanged or gains at least e. A hold fix (a delay cell, a buffer or a
farther spare) is part of the candidate and is judged with it at every corner,
because a delay cell costs about twice as much at slow as it gains at fast. A
change with no feasible candidate is reported as ``TIMING``.

Metal-only option
-----------------

With ``-metal_only`` the base layers must stay those of the start. The engine adds
and removes no cell. Logic left with no load keeps its inputs as they are. Apply
keeps every fill and decap cell. Route repairs antennas only by routing or by spare
diodes already placed, and puts back no fill. The result is judged by signoff's
frozen check with ``base_layers`` kept.

Patch size
----------

The counter compares the start and a patched database. A cell counts once if it was
added, or if any of its pins changed net (used spares included). Removed cells,
fill, decap and tap cells are not counted. Antenna diodes added by the route step
are listed apart. Pins are compared by instance, pin and net name. The output is:

.. code-block:: text

   added     N
   rewired   N
   counted   N
   removed   N
   diodes    N

followed by one line ``cell NAME added|rewired`` for each counted cell. Bar 2 uses
``counted``, from this counter alone, for the tool and the baseline alike. The
counter fails (code 2) if either database can't be read or their top modules
differ.

Bad input
---------

Any file that can't be read, an unknown setup key, a current netlist that differs
from the database, a revised netlist that doesn't link, an unsupported construct
(multiple drivers, a latch loop, an unknown cell) or a change list that fails its
checks stops the command with code 2 and a message that names the file, line and
object. The database and every input file are left as they were. Apply and route
work on a copy.
