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
     - applied database, export tables of the start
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
reasons beside ``error.txt``. Plan and run then write no change list. Route on code 3
keeps all its results beside ``error.txt``. A route that fails keeps ``route.log``
beside ``error.txt``, so that the guard's pairs and rounds
and the router's last messages can be read.

.. list-table::
   :header-rows: 1

   * - command
     - options
     - result in the output folder
   * - ``penknife export``
     - ``-setup FILE -out DIR [-jobs N]``
     - the export tables and ``current.v``
   * - ``penknife plan``
     - ``-export DIR -revised FILE -out DIR [-metal_only] [-spare_pattern GLOB] [-window UM] [-allow_partial] [-timing_advisory] [-seed N]``
     - ``patch.tsv``, ``changes.tcl``, ``report.txt``, ``unmapped.tsv``, ``predicted.tsv``, ``summary.tsv``
   * - ``penknife apply``
     - ``-setup FILE -changes FILE -out DIR``
     - ``applied.odb``, ``patched.v``, ``apply.log``
   * - ``penknife run``
     - ``-setup FILE -revised FILE -out DIR`` and the options of plan
     - ``export/``, ``plan/``, ``apply/`` as above, ``time.tsv``
   * - ``penknife route``
     - ``-setup FILE -db FILE -changes FILE -export DIR -out DIR [-no_guard]``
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
changes left unmapped (plan), netlists not equal (prove) or a routed result that the
guard does not cover (route, Reroute), 4 a proof undecided within its limit, 1 any other failure. An undecided proof is never taken as equal.

When plan leaves changes unmapped it still writes ``report.txt``, ``unmapped.tsv``,
``summary.tsv`` and ``predicted.tsv``, so the owner sees every reason, and exits
with code 3. It writes ``changes.tcl`` then only with ``-allow_partial``, whose
change list holds the mapped part and is proved against the revised netlist only
at the points it fixes.

A failing point is listed as unmapped when its own component is, and also when its
value depends on the records of an unmapped component. That is the case where the
pin of such a record lies in the point's fan-in, through combinational cells of the
current netlist, and where a mapped component reads a net below such a pin, or the
register that an unmapped component adds, and its own record pins lie in the
point's fan-in. A register that the patch removes but the list keeps, because it
still drives a load, depends on the unmapped component whose record pins lie in the
fan-out of that load, through combinational cells and cells that the patch removes.
The point then takes the reason of the unmapped component, with the detail ``reads
the fixes of POINT, which is left unmapped``. A partial list is thus
proved at every failing point that ``unmapped.tsv`` does not name, and a point that
it names may come out equal or not.

Components whose records fix one point, or that share a point through a sink, form a
joint set, accepted or dropped as one, because the logic stage proved their records
only together. The component that is left unmapped first gives the reason of the
set. Its points carry that reason with the detail that stopped it (the fanout limit
of a net, say), and every other point of the set takes the same reason with the
detail ``accepted jointly with POINT, which is left unmapped``. POINT is the first
point listed for that component, so no point names itself there. A point without
records of its own, which the logic stage accepted together with the next point that
has records, is listed in the same way.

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
   * - ``fill_rules``
     - where the start has metal fill
     - density fill rules that route gives ``density_fill -rules`` (Reroute, Metal fill)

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
- Nets by random bit-parallel simulation (4,096 patterns) into classes up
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
pins, in the fan-in of the failing points. A set of candidates is accepted jointly,
in one SAT call, when driving them with revised functions makes every pseudo-output
in their fanout equal, including those that were already equal. Moving an existing
input pin onto an existing current net is a fix of its own that adds no cell. Where
no set is accepted, the failing points themselves are the rectification points.

The reach of a net is the number of failing points in its fan-out, and its depth
is the longest path in cells from it to a failing point. A net has changed function
when no revised net carries its function or its complement in simulation, and it is
a root when it has changed function and every input of its driver has not. Each
search takes at most 600 nets, in this order:

- the roots, by reach (most first), deepest first among equals;
- then two lists taken in turn, one net from each: the other nets of changed
  function by reach, shallowest first among equals, and the nets of unchanged
  function by reach, deepest first among equals.

The shallowest changed nets of full reach are where a wide change converges (a
comparator whose output enables every row of a memory), so one function there can
replace a fix at each of the register pins below it.

A candidate drives the sinks of its net that lie in the fan-in of the failing
points. A shared sink is one whose cell also reaches a pseudo-output that is
already equal, and that changes such an output on some simulation pattern when it
alone is driven at 0 or at 1. Examples are the hold mux of the register that
drives the net, or a buffer that also feeds a memory's write data. A sink that
reaches equal outputs only through logic that masks it is not shared. Shared
sinks are found again in each round. A net with both shared and other sinks gives
a second candidate that drives only the others.

The function of a candidate is read off the simulation patterns on which driving
its sinks at 0 and at 1 decides its failing points. Among functions that fit these
patterns, the one with the smallest estimated patch size is taken. A constant costs
its rewired pins less a quarter, and a move onto an existing net costs its rewired
pins (one more when inverted), so a constant goes ahead of a move with the same
rewiring. On a few deciding patterns some unrelated net often fits as well as the
constant does. Where no fit costs less than the rewiring plus 1.5 cells and at
least 48 patterns decide, a function may also be the net's old function joined
with one other signal by AND, OR or XOR. That signal is a current net or a revised
node. A current net whose source, followed back through buffers and inverters, is
a register, latch, macro or port serves only when that source lies in the net's own
fan-in, since any other one fits a few deciding patterns by chance and brings a
path from an unrelated register, often under another timing exception. The same
holds for a revised node that is the output of a register, latch, macro or port,
which both netlists share when the element is paired.

Copies of a signal, the current nets that simulate equal to one another or to
the complement, share a constant. When the candidate of the copy read off the most
deciding patterns fits a constant, the candidate of every other copy that was read
off fewer than half as many deciding patterns takes that constant, complemented for an inverted copy, at the cost of a
constant. When a length field loses its top two bits, the tie of one of them
leaves a few deciding patterns of its inverted copy that want the other value only
because the tie of the other bit is still missing, and on those the copy would
otherwise fit some unrelated net.

When the greedy commits a fix, every other current net that simulates equal to the
fix's net or to its complement (its copies behind buffers and inverters) is tried
with the same function, complemented for an inverted copy, at its sinks that are
not shared. Each copy whose fix leaves fewer wrong simulation bits is committed at
once, in the order of the copies, so that one tie-off reaches every copy of a
signal. The greedy ranks a candidate by the wrong bits that it removes per
estimated size plus one. A candidate with a constant function is ranked with its
copies taken the same way, by the bits that the group removes per size of the group
plus one, when that is higher, since the tie of one copy alone often removes fewer
bits than a cheaper fix of an inner net.

Each round proposes several sets, tries them in order of estimated patch size, and
keeps the first that the SAT call proves. An undecided call is a rejection. Besides
the greedy set and the gate correspondence, two sets are proposed. The first is the
single candidate that leaves the fewest wrong simulation bits (among equals a
root first, then more reach, then more depth), with the points it leaves wrong fixed at their own pins. The second is the
covering set. A candidate settles a failing point when, driven alone with its
function, the point equals its revised partner on every simulation pattern. It
takes part only if it settles every failing point whose value it changes and
changes no pseudo-output that was equal. The covering set takes such candidates
by settled points per estimated size plus one, most first, never two that settle
the same point. A candidate whose function an earlier one already builds is
counted as size 1. Points that the set leaves wrong are fixed at their own pins.

A move onto a net in the fan-out of another fix of the same set would read that
net's new value, while the move needs its old one. Before the SAT call such a fix
becomes a copy of the net's old function, built from nets outside the fan-out, and
its estimated size grows by one cell, since the estimate still counts the changed
net as a copy.

A proposed set that simulates right and still fails its proof is refitted. Every
function was read off a few deciding patterns, and the proof's counterexamples are
now among them. The function of each net of the set is first found again, in the
order of the set, and the greedy resumes on top of them. From then on the set is
kept, and the failing points that each further proof leaves wrong in simulation are
fixed at their own pins. A refit makes at most 24 proofs and stops when its
estimated size reaches that of a set already accepted. A refitted set that holds
does not end the rounds, since it may have grown past a later round's proposal.

After the last round, the last greedy set is tried once more when it is cheaper
than the set that held, or when none held, and each set that follows from it is
proved only while its estimated size stays below that of the set kept. Each fix of it whose fan-out reaches an
output that the last proof showed wrong gives way to fixes at the own pins of the
failing points it reaches, for at most eight proofs. The first such set that
holds replaces the one kept.

Before the first round, 1,024 patterns on which a failing point differs are sampled
by SAT, and each gets a neighbour. Random patterns seldom activate the logic that
makes a difference observable (a valid, a packet state, a queue select), and the
differing patterns always show the difference, so on both a tie that merely hides
it looks free of side effects. A neighbour is the sampled pattern with one input of
its failing point's cone flipped, such that the point is equal again and the logic
stays active. Of 64 random flips, evaluated at once over the cone, the neighbour
takes one that makes the point equal and that some second flip of another input
makes differ again, at most eight being tested. Where none qualifies it takes the
first flip that makes the point equal, and otherwise the first flip drawn. Half of
the flips are drawn from the support of the roots where any lies in the cone, so
that most neighbours sit on the edge of the change itself.

The sampled patterns and their neighbours take the first pattern slots and are kept
for the whole logic stage. The patterns written before the sampling (counterexamples
of the difference itself, about one for each failing point whose difference random
patterns miss) are kept behind them, in the order they were written, only as far as
3,072 kept slots allow, so the samples and neighbours always fit however many
patterns came before. Those that find no room there are written again as
counterexamples. A rejected set adds its counterexample, and up to
512 more from the outputs that it changes and that still simulate equal, proved one
at a time. Counterexamples take the other pattern slots in turn, at least 1,024 of
them. When
the cheapest proposal of a round is rejected and not refitted, another round
starts, which keeps any costlier set that held until a cheaper one is proved. The
logic stage runs at most six rounds, and each greedy set at most 48 steps. The
work is bounded by a count of candidate evaluations, one per candidate net and sink
set simulated at both constant values, and one per net whose function a refit finds
again. No round, greedy step or refit starts after 120,000 evaluations, so the
patch does not depend on the machine's load.

A fix rewires every pin that it drives, so the edit rules (below) keep it off the
dont_touch nets and cells, which the plan passes to the logic stage from the export.
A dont_touch net gives no candidate, and a pin of a dont_touch cell is left out of the
candidate of its net and of the copies driven with a fix. The gate correspondence
walks from a failing point towards its inputs, and where it would fix an input pin
on a dont_touch net or of a dont_touch cell, it stops and fixes the pin below that
gate instead. The fix thus lands on the first pin on the way to the failing point
that may be rewired, at the latest the point's own pin (a register's data pin, say).
Where that pin too is on a dont_touch net or cell, the plan reports the point as
``DONT_TOUCH``. ``penknife-engine diff`` reads no export, so it treats no net as
dont_touch.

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
The named frontier net is taken unless it is at its fanout limit, in which case the
nearest copy with free fanout is taken. The copies of a frontier net are the nets of
its buffer tree and the nets that the logic stage lists. While a component still has
a violation after its placement swaps, each other copy of each of its frontier nets
is tried in its place and judged like a swap (Mapping and placement), since a copy
higher up a buffer tree can arrive much earlier than the net that the logic stage
named. A net below a buffer whose input pin
the patch drives or moves, or below a buffer that takes a patch signal at its input
so that its loads keep their net, no longer carries the value and is never taken,
because a patch cell reading it would close a loop through that buffer. Logic that
the patch leaves with no load outside itself is removed, a closed loop through a
removed register included, except with ``-metal_only``, for a dont_touch cell and
the logic that it reads (Edit rules), and where the removal breaks a timing check
that no hold fix mends (Removed cells). Before anything is written,
the engine proves the whole patched netlist equal to the revised one at every output,
register and macro input. A failure or an undecided proof there stops the run
(code 3 or 4).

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
the change is reported as ``NO_SPARE_FLOP``. Where the patch reads the inverted
output of added state and no spare flip-flop of that clock function has one, the
mapper takes it from an inverter on the plain output, at the cost of an inverter in
the cover.

Mapping and placement
---------------------

The patch AIG is mapped by cut enumeration (up to four inputs) and Boolean matching
with input permutation onto the functions of the spare types free within the
window around the patch (default 100 um, widened once to 200 um). New library cells
at free sites are the fallback where no spare mix fits or where timing needs a cell
the mix lacks. Free sites are row sites covered by no cell other than fill or decap,
outside every placement blockage and macro halo. With ``-metal_only`` no cell is
added and none removed, and what can't be mapped is reported.

A pin that the patch ties to a constant keeps a tie to that value that it already
has, as a spare's input may. Otherwise it takes the nearest tie net of the value
that is not dont_touch and has free fanout. Where no tie net of the value can take
it, a new tie cell of that value (``sg13g2_tiehi`` or ``sg13g2_tielo``) is placed at a
free site within the window around the pins, as other new cells are. A new tie cell
serves only the pins of the components that are accepted or dropped with its own
(its group, Electrical limits), so that dropping one group never takes the constant
of another, and it drives no more pins than its fanout limit. It counts towards the
patch size like any added cell. With ``-metal_only`` none is placed, and the change
is reported as ``UNSUPPORTED`` with a detail that names the constant and the pin. A
tie cell with no free site within the window reports the change as ``NO_SITE``.

A frontier net can arrive late because the net that the logic stage proved equal
sits behind hold buffers or a chain of repeaters, while the gate that drives its
buffer tree reads much earlier nets. Where timing leaves a change unmapped, the
plan is therefore made a second time with such nets opened up. A frontier net is
replaced by the function of the gate that drives the earliest net of its buffer
tree, over the earliest copies of that gate's inputs, when the latest of those
copies arrives at least 0.5 ns before that net (0.2 ns for the gate and 0.3 ns of
gain). The gate must be combinational with one output and at most four inputs,
and none of its input copies may be dont_touch or a clock, reset or tie net. Up to
three gates are opened in series. The gates of ``async`` points and the cones of
reset and set literals are never opened. An arrival here is the export's late
arrival on the row of least slack over all modes and corners. The second plan is
kept only if it leaves fewer points unmapped, and it is proved like any other.
With ``-timing_advisory`` (Timing advisory, below) the second plan is also made
when the first maps a component that breaks the feasibility rule. It is then kept
if it leaves fewer points unmapped, or as many and fewer advisory checks.

Candidates for each patch cell are spares and free sites within the window around
the weighted centroid of its pins. Among feasible candidates the engine minimises
the patch size, then the loss of slack, then wire length, by min-cost matching
followed by local swaps, each swap judged again on every scenario.

The swaps take one component at a time, in order, and share a budget of 240 s and
2,000 judgements, so a large component early in the order can leave none for those
after it. The matching also shares the spares out among all components, and a
component that is later dropped may hold the spares that suit another best. A
component that is infeasible alone when the components are judged one by one
(Feasibility) is therefore given its swaps again before it is dropped, where its
own swaps were cut short by the budget or an earlier component has been dropped
and has freed its spares. Each such retry gets 30 s and 60 judgements, and all of
them together 120 s. Dropping a component frees the spares of every component
that is accepted with it.

Edit rules
----------

.. list-table::
   :header-rows: 1

   * - object
     - rule
   * - dont_touch net or cell (database flag or SDC)
     - never rewired, moved or removed, and a dont_touch net never gains a load, as a frontier net or otherwise; the rectification moves downstream or the change is reported as ``DONT_TOUCH``. A dont_touch cell that the patch leaves with no load stays in place together with the logic that it reads, and the report lists it unless it is a tie cell
   * - used spare
     - its dont_touch flag is cleared by ``pk::use_spare`` in the change list, and by nothing else; its inputs may then leave the tie nets that held them, dont_touch or not
   * - clock net
     - no data sink is added or removed; a spare flip-flop already on the tree takes new state; a register clock pin moves only between clock nets of equal clock function, and leaves its clock net otherwise only with its register removed (Model)
   * - SRAM or other macro
     - never moved; a net on its input pins may be driven by a patch cell, and the macro pin is judged like any endpoint
   * - placement blockage, macro halo
     - no spare or free site inside is used
   * - fixed or locked cell
     - never moved
   * - fill and decap cells
     - removed by apply and put back by route, except with ``-metal_only``
   * - metal fill
     - kept by apply, removed by route before it routes and put back after (Reroute, Metal fill), with ``-metal_only`` as well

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

The modeled slew carries the same error bound as delay (below), and the modeled
capacitance carries the load bound of the Error bounds table. Each must meet the
limit with its bound. Where the nearest copy of a frontier net is full, another
copy is taken, or a spare buffer is added and counted. A change that meets no limit
is reported as ``ELECTRICAL``.

A net driven by an input port is held to the SDC limits of the mode and, where the
mode's ``ports_MODE.tsv`` gives the port a driving cell, to that cell's own Liberty
limits as well, as the timer holds the port. These are the fanout, capacitance and
transition limits of the cell's ``-pin``, or its library's defaults where the pin
gives none (``default_max_fanout`` is 8 in SG13G2). The tighter of the two applies
in the fanout count and in the judgement, as at a cell output, and it is taken over
the driving cells of the ``max`` analysis, since the timer checks these limits in
that analysis alone. A port with a drive resistance, an input transition or nothing
has only the SDC limits, so its fanout is free where the mode sets none. The sinks of
a port's net are held to their own Liberty transition limits either way. pktbuf
drives every input with ``sg13g2_buf_4`` and sets no design limit, so each of its
input port nets keeps to a fanout of 8.

Before placement the new loads on each frontier net are counted: patch cell
inputs, pins that patch records drive from it, and pins that ``move`` records put
onto it. Frontier nets whose usable copies overlap are counted together, whatever
component their loads belong to, because their loads are spread over the same
copies. A usable copy is one that a load may take in place of the named net (Frontier
and patch). The free fanout of a copy is its limit less its loads.

A pin that a patch record drives or moves away leaves its net only if the record's
component is accepted. It therefore frees fanout only for the new loads of the
components that are accepted or dropped together with that component, which we
call its group here. Each group's new loads on the copies, less the fanout that its
own freed pins add there, are summed over the groups, and a group that frees more
than it adds counts as none. Where the sum exceeds the free fanout of the usable
copies together, a buffer is added. Any set of groups then keeps within the limits
whichever of them are dropped, and a group judged alone never counts on a pin that
another one frees.

The groups whose loads fit beside the buffer's own input keep them on the net,
counted in the same way and the group with the fewest loads first, so that a small
component is not dropped along with a large one. The buffer takes the new loads of
every other group, moved pins included, and the components that share it are
accepted or dropped as one. It hangs off the named net of the first load that it
takes, in net-name order, or where that net can't take a load (dont_touch, say) off
the usable copy of that net with the most free fanout. The old loads of that copy
with the most slack move behind the buffer as well, at least one of them and as many
as the copy needs to take the buffer's input within its limit, where only the pins
that the groups sharing the buffer free count as freed. Where no buffer can be added, the components that would share it
are reported as ``ELECTRICAL``, or as ``DONT_TOUCH`` when every copy of the net is
dont_touch.

The output of a patch cell, such a buffer included, is counted in the same way:
inputs of patch cells and registers that read it and pins that patch records drive
from it. Where the output takes over the current net of the pins that it drives,
that net carries these loads. An output with more loads than its limit drives new
buffers at free sites, each taking a cluster of nearby loads found by halving the
loads along their wider spread until each part fits. Where the buffers of one level
are still more than the limit, they are clustered the same way under another level,
so every net of the tree keeps within the limit (80 loads at a limit of 8 take 16
buffers under 2). These buffers are added only where a new cell may be placed, so
with ``-metal_only`` such an output is reported as ``METAL_ONLY``.

The engine reads the limits, clock uncertainties and exceptions of each mode from
the constraints that the timer applied in the export session, never from the
setup's SDC files. Export writes them with the timer's ``write_sdc`` (``sdc_MODE.sdc``
in the interface formats). That file has no ``source``, procedure or loop, so a
command is one line once its backslash continuations are joined, and every value
is a plain number. The same session reads the port constraints back from that file
into ``ports_MODE.tsv``. An export without both files of every mode was written by an
older Penknife and is refused (code 2) with a request to export again.

Each command of the file is read as follows:

.. list-table::
   :header-rows: 1

   * - command
     - read as
   * - ``set_clock_uncertainty`` on a clock, a pin or a pair of clocks
     - the setup or hold uncertainty of the mode, the largest value given, and the value of each clock, pin and pair of clocks
   * - ``set_max_fanout``, ``set_max_transition``, ``set_max_capacitance`` on ``[current_design]``
     - the SDC limit of the table above
   * - ``set_max_transition`` on a clock (clock path or data path)
     - the SDC transition limit, the smallest value given
   * - ``set_false_path``, ``set_multicycle_path``, ``set_max_delay``, ``set_min_delay`` without ``-from``, ``-rise_from`` or ``-fall_from``
     - an exception matched at the endpoint
   * - the same with a ``-from``
     - nothing more, since the exception state of the exported groups shows it
   * - ``set_timing_derate -early`` or ``-late``, for cells, nets or both, on no object
     - the derates, which must equal the ``derate`` of the export, or the plan stops with code 2
   * - ``set_driving_cell``, ``set_drive``, ``set_input_transition``, and ``set_load`` on a port
     - nothing more, since the export's ``ports_MODE.tsv`` carries them (Model)
   * - ``set_load`` on a net
     - bad input (code 2), because the timer then takes that figure for the net's wire capacitance in place of the SPEF's, which the model does not follow
   * - ``current_design``
     - the top, which must equal the export's

A required time derived from the capture clock's arrival takes the largest
uncertainty of any clock, pin or clock pair, which is pessimistic where a mode sets
several. One anchored on a reference row takes the values of the clock pairs
(Groups new at a pin).

A limit on a port or pin (``set_max_fanout``, ``set_max_transition`` or
``set_max_capacitance``) and the lower limits ``set_min_fanout`` and
``set_min_capacitance`` are left to sign-off's own check. These commands carry
nothing that the engine uses, because their effect is already in the exported
tables or they constrain nothing that the engine predicts, and are skipped:
``create_clock``, ``create_generated_clock``, ``set_propagated_clock``,
``set_clock_latency``, ``set_clock_transition``, ``set_sense``,
``set_clock_groups``, ``set_input_delay``, ``set_output_delay``,
``set_disable_timing``, ``set_data_check``, ``group_path``, ``set_case_analysis``,
``set_logic_zero``, ``set_logic_one``, ``set_logic_dc``,
``set_port_fanout_number``, ``set_resistance``, ``set_operating_conditions``,
``set_wire_load_mode``, ``set_voltage``, ``set_min_pulse_width``,
``set_max_time_borrow``, ``set_max_area``, and ``set`` of the timer variables
``timing_all_clocks_propagated``, ``sta_propagate_all_clocks``,
``timing_enable_preset_clear_arcs`` and ``sta_preset_clear_arcs_enabled``. A new
group between clocks of different clock groups still gets a derived required time,
although sign-off does not time it, so its prediction is pessimistic.

Comment lines and blank lines are skipped. Any other line is bad input (code 2) that
names the file and line: a command not listed here, a derate with ``-cell_check``,
``-clock``, ``-data``, ``-rise`` or ``-fall`` or on an object (the model applies one
late and one early derate to every cell and wire), an uncertainty or limit without
a number, and a line that is cut off or has unbalanced brackets or braces.

With an exception matched at the endpoint in the mode, a timing group that reaches a
pin without a reference row of its own kind gets no derived required time, so its
change is reported as ``TIMING``.

Timing
------

WNS is the worst slack where it is negative, and zero otherwise. TNS is the sum of
the negative slacks, one per endpoint (its worst over groups and transitions).
Both are taken per mode, corner and check (setup, hold). After an edit, a group and
transition that the edit changes counts at its new slack and every other one at
its reference slack, so a gain counts as well as a loss. A group that the edit takes
off a pin no longer counts there, and an endpoint that no group reaches any more
counts as none, as the checks of a removed cell do. A new endpoint counts at its own
slack.

The reference is the export of the routed block with the sign-off SPEF of each
corner, the derates that the timer applied (late 1.05, early 0.95) and propagated
clocks. Arrival, slew and required time are kept per timing group: launching clock,
launch edge and exception state, as the timer's path tags separate them. Max and
min are taken only within one group, and each group is judged against its own
required time.

Groups new at a pin
~~~~~~~~~~~~~~~~~~~

A patch can bring a timing group to a checked pin that had no row of that group in
the reference. Its required time is then derived at each capture clock of the pin.
Where the edit leaves the clock pin's arrival unchanged, a reference row at the pin
with the same capture clock, transition and analysis anchors it, provided that the
row's exception state does nothing at this check. A row of the group's own launching
clock is taken first. The row's required time is moved by the difference of the
capture edges and of the setup or hold value, and, where the row has another
launching clock, by the difference of the uncertainties of the two clock pairs.

The uncertainty of a pair of launching and capture clocks is the pair's own value
where the mode sets one (``-from`` and ``-to``), as in the timer. Otherwise it is the
uncertainty of the capture clock at the pin, which is the same for both rows, so
the move is zero where neither pair has a value of its own. Where only one of them
has, the other is the capture clock's own value, or 0 where the mode sets none for
it. Where the mode also sets a pin uncertainty, that value may stand in its place,
so the smallest and the largest of these and every pin value bound it. The new
group takes the largest value of its pair over these bounds and over the edges of
the pair, and the anchor row the smallest.

The row's required time carries the clock reconvergence pessimism credit of its
own worst path, which a path of the new group need not get. A new path from a port
or from another clock gets none. The credit is therefore taken out, by moving the
required time earlier for setup, or later for hold, by the largest credit that any
path to the pin can get. That is the capture clock's late-minus-early spread at the
register's clock pin (Error bounds), or none where no register, latch or macro
clock pin of the row's launching clock reaches the pin, so that every start point
is a port. Where the new group's launching clock is the capture clock and its
start points have a shared clock pin (Error bounds), every path of the group gets at
least the spread at that pin, so it is given back. The derived required time is
thus never later for setup, or earlier for hold, than the timer's.

Without such a row, a register pin takes the capture edge and the clock's arrival at
its clock pin, less the setup value or plus the hold value, and the uncertainty that
the timer applied in the mode (Electrical limits, SDC). A port, an unclocked launch,
or launch and capture clocks without a common edge give no required time.

The exception state of a group lists, in the timer's own text, each exception whose
``-from`` the path has met. A path group (``Group``, from ``group_path``) moves no
required time, so its entry is passed over at every check, whatever its ``-from`` or
``-to``, and a state of path groups alone is timed as no exception. At a check, an
exception takes effect when it applies to the check's analysis (``-min`` to hold and
removal, ``-max`` to setup and recovery, neither to both) and has no ``-to``, or its
``-to`` names the capture clock, the checked pin or its instance. A multicycle with
``-max`` applies to hold and removal as well, because a setup multicycle also moves
the hold check. An exception stays out when its ``-to`` (or ``-rise_to`` or
``-fall_to``) is a whole list that names none of them. This test comes first, so an
exception that stays out leaves no required time unknown, whatever its type,
``-through``, transition or other words. The timer cuts a list after 21 names, so a
list that long, or one that ends in ``...``, keeps nothing out.

- A false path that takes effect at every capture clock leaves the check
  unconstrained. The sign-off timer does not time such a check, so it needs no
  required time and never fails. A false path wins over every other exception, as
  in the timer.
- Where every exception of the state stays out, the group is timed as one without
  an exception.
- A maximum delay (``set_max_delay``) that takes effect at a setup or recovery check
  gives a lower bound on the required time. With ``-ignore_clock_latency`` the timer
  takes the launch edge plus the launch clock's latency plus the delay, less the
  setup or recovery value. Without it the timer takes the launch edge plus the delay
  plus the capture clock's latency, less the uncertainty and that value. The state
  does not show which, so the bound is the launch edge plus the delay, less the
  value, and less the amount by which the uncertainty exceeds the capture latency,
  which is zero where the uncertainty is the smaller.
  That amount is read off the required time that the group would have without the
  exception, derived as above. Where the edit moves the capture clock, the anchor row
  is still taken, shifted by the clock's modeled change, with its margin. Of several
  such delays the smallest is taken.
- A minimum delay or multicycle that takes effect, a ``-through`` on an exception
  that takes effect (the text does not show how far the path has come), a
  transition on a ``-to`` that names the check, and text of such an exception that
  the engine can't read leave the required time unknown, and the check gets no prediction. A multicycle
  whose ``-to`` names only another capture clock, pin or instance stays out, and the
  group is timed as above.

The crossings of pktbuf carry ``set_false_path -hold`` from each clock to each other
clock, which the timer merges into one state per launching clock, for example
``False -min -from {clk_reg} -to {clk_eg_a, clk_in}``. A new path from a
``clk_reg`` register into a ``clk_in`` register is therefore not timed for hold, as
in sign-off, while the same state at a ``clk_reg`` register is timed as usual. Its
setup check falls under ``set_max_delay 6.0 -ignore_clock_latency``, and the bound
above takes the whole launch latency (about 1.3 ns at slow for ``clk_reg``) as data
delay.

Model
~~~~~

- A changed net is rerouted whole (Reroute, below), so its load is modeled afresh
  and its own SPEF capacitance in the reference is not used. Its wire capacitance
  is c·L + k·(p − 1), where c and k are the fitted capacitance per micron and per
  connection, p is its pin count after the edit, and L is its wire length. Its
  driver's delay and slew change by an NLDM lookup at the new load minus a lookup
  at the reference load, and that difference is added to the timer's figure.
- An input port drives its net as the mode's constraints say, read from the
  export's ``ports_MODE.tsv``. Each arrival takes the row of its own analysis and
  transition, so ``-min``, ``-max``, ``-rise`` and ``-fall`` are followed. With a
  driving cell, the port's arrival and slew change by a lookup in the cell's NLDM
  tables at the new load minus a lookup at the reference load, as for a cell
  output. The arc runs from the ``-from_pin`` to the ``-pin`` of
  ``set_driving_cell``, or, where no ``-from_pin`` is given, from the first input
  pin in Liberty order that has an arc to the ``-pin``, as in the timer. Its input
  slew is the driving cell's input transition of the arc's input edge. The delay
  change takes the net derate, because the timer puts the driving cell's delay on
  the port's wires. With a drive resistance R (``set_drive``) and no driving cell,
  delay and slew both change by R times the change of load. A port with only an
  input transition, or with none of these, keeps its arrival and slew at every load,
  as in the timer.
- A port's load (``set_load``, pin and wire load together) is pin capacitance on its
  net, for an input port as for an output port, in the reference load as well as
  after the edit. The model keeps one capacitance per pin, so a port whose load
  differs between ``-min`` and ``-max``, between ``-rise`` and ``-fall`` or between
  modes is refused (code 2).
- The port models leave out an inout port, which is timed as a load only. The
  driving cell's own pin limits apply to the port's net (Electrical limits). The
  timer itself ignores ``-multiply_by``, ``-dont_scale`` and ``-no_design_rule`` of
  ``set_driving_cell``.
- A pin that leaves a net because the change list removes its cell is a load delta
  on that net, as a pin moved off it is. The net is a changed net, and every
  endpoint in its fan-out is a changed endpoint. A removed register takes its data,
  reset and set pins off their nets in this way and its clock pin off its clock net.
  Every other register on that clock net then has a changed clock arrival, so its
  own checks and the endpoints in the fan-out of its outputs are changed endpoints
  as well. The output nets of removed cells have no load left and are not timed.
- Wire length is S' + max(0, R − S) · min(1, S'/S), where S and S' are the Steiner
  estimates over the net's pins before and after the edit and R is the net's routed
  length in the start. A new net, or a net without a routed length, has L = S'.
  The detour that the start route made around blockages is thus kept, and shrinks
  with the net where pins leave it.
- The resistance and capacitance per micron are fitted per corner to the block's
  own sign-off SPEF. The fit is printed in the report.
- A rerouted net's old wire takes its coupling capacitance with it. Every net that
  the edit leaves unchanged loses, at each corner, the coupling that the
  reference SPEF gives between it and all rerouted nets, summed. Where that sum is
  1 fF or more at some corner, the net keeps between none and all of it. Late
  arrivals through its driver take the whole start load, and early ones the load
  less that sum, each by lookup as above.
- A sink that stays on a rerouted net keeps the timer's wire delay and slew
  offset plus the change of a driver-to-sink Elmore estimate.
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
   * - wire to a sink that stays on a rerouted net
     - the larger of 25% of its modeled delay (timer's wire delay plus the delta) + 2 ps, and 25% of the delta + 1 ps
   * - new cell, modeled absolutely
     - 10% of its modeled delay + 3 ps
   * - existing cell with a changed load or input slew, or an input port's driving cell or drive resistance with a changed load
     - 15% of the delta + 1 ps
   * - driver of a new or rerouted net, an input port's driving cell or drive resistance included, in addition to its cell row
     - its delay change when the modeled load moves by u = 25% of the modeled wire capacitance + 1 fF, the larger of up and down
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
clock mux is traced through the one input that carries the output's clock in the
mode (its select held by case analysis), since the timer's path then passes there
alone. A row whose launching clock is not the capture clock, a start point at an
input port, and a clock path through a cell where two inputs carry the output's clock
give no shared pin, and the row then takes the whole spread at the capture register's
clock pin. The spread at a pin is its late arrival less its early arrival, the larger
over rise and fall at the capture pin and the smaller at the shared pin.

The load rows follow from the first full-size correlation of pktbuf (changes 01, 03,
06 and 09 against their signed-off SPEF). Over the 78 rerouted nets there, the
model above missed the signed-off wire capacitance by −16.6 to +21.3 fF (RMS
4.8 fF), and every net lay within 25% of its modeled wire + 1 fF. The earlier
estimate, the start's SPEF value plus the Steiner change, missed by up to +71.5 fF
(RMS 9.7 fF), because the new wire does not inherit the old one's coupling. Of the
127.3 fF of coupling between the rerouted nets of 01 and 09 and unchanged nets, only
20.7 fF was still there after the reroute. The model therefore takes each end of the
range where it hurts, and the range needs no row of its own. An endpoint that is
already failing then sees no gain it can't count on. The router can also put new
coupling on an unchanged net. No row covers that, and the guard in Reroute limits it.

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
its arrival unchanged or gains at least e. An endpoint whose arrival is unchanged
carries no margin here, and the route step keeps new coupling off its nets instead
(Reroute, below). A hold fix (a delay cell, a buffer or a
farther spare) is part of the candidate and is judged with it at every corner,
because a delay cell costs about twice as much at slow as it gains at fast. The
fix is placed in front of the failing pin, and the pin moves onto its output. A
change with no feasible candidate is reported as ``TIMING``.

The patch can also break hold at a data pin that it does not touch, where it takes
load off a net of a short path into that pin. Such a pin gets a hold fix in the same
way, after the fixes at the patch's own pins, and only where its hold check still
fails. Its cell, net and pin must be free to edit (Edit rules), so a pin that is
dont_touch, a clock pin, an output port or on a clock net gets none. The check may
fail only with several components together, so every trial is judged with the whole
patch, setup of the same pin included, and kept only if it leaves fewer violations.
The fix belongs to every group of components that alone breaks the pin's hold check.
It is kept while any of them is accepted and dropped with the last of them, so each
of these groups is judged alone with the fix in place. A pin whose check fails only
with several groups together has one owner, the group that alone gives it the lowest
hold slack less margin. The groups share one fix rather than get one each, because
the pin can sit behind only one delay cell, and fixes of their own would stand in
series once two of the groups are accepted. The fix's cell and the cell of the moved
pin count towards the patch size like any other.

Removed cells
~~~~~~~~~~~~~

Which cells the change list removes follows from which components it accepts, so
the removals are judged last. Components are placed, fixed and dropped as above
with every cell that the patch removes still in place. Once they are settled, the
whole patch is judged again with the cells that the change list removes taken out
(Model), in every mode at every corner, for setup and hold (recovery and removal
with them). A check is broken by the removals when it breaks the feasibility rule
with them and meets it without them. With ``-timing_advisory`` a check that already
breaks the rule without them is not counted, so the removals can make an advisory
check worse but add none. A WNS or TNS that breaks the rule counts as one check per
mode, corner and kind, and a broken electrical limit as one per net or pin.

Where the removals break checks, the plan takes these steps in order:

1. Each data pin whose hold check the removals break gets a hold fix as a data pin
   outside the patch does (Feasibility), judged with the whole patch and the
   removals, and kept only if it leaves fewer checks broken. A pin that a patch
   record drives or moves, a pin of a used spare flip-flop, a pin that already has
   a hold fix and a pin that is not free to edit (Edit rules) get none.
2. Each removed cell that has a pin on a net whose driver stays is then tried in
   place, the cell that the list removes last first. It stays if that leaves fewer
   checks broken, and the logic whose only loads it carries stays with it. The
   trials end once no check is broken.
3. Each hold fix of step 1 is tried without, and taken out where that leaves no
   more checks broken.
4. If a check is still broken, every removed cell stays in place and the hold
   fixes of step 1 are taken out, which leaves the patch as it was judged without
   the removals.

Keeping a dead cell in place is always legal, and its pins then load their nets as
they did in the start. It drives no load that the patch keeps, so the proof and the
patch size are the same either way. No component is dropped after this step, so a
hold fix of step 1 belongs to the removals rather than to a component. It counts
towards the patch size like any other.

The judgement that writes ``predicted.tsv`` and the ``TIMING`` section includes the
removals that the change list makes. Every endpoint in the fan-out of a net that a
removed cell leaves therefore has its rows there at every mode, corner and check,
and only the checks of the removed cells themselves have none. The report's
``MAPPING`` section names each cell kept for timing with the first check that
keeping it mended, and the plan's exit code is the same as without it (Penknife
interface formats, report.txt).

Timing advisory
~~~~~~~~~~~~~~~

An owner may prefer to take the functional patch at once and close timing
afterwards. With ``-timing_advisory`` a component that only this rule leaves
infeasible is mapped anyway, at the placement that the stage chose for it. Its
judgement must be electrically clean, and every other rule stays hard: the
electrical limits, dont_touch, clock nets and the other edit rules. A check that
gets no prediction at all is no advisory case either. These are a group whose launch
and capture clocks have no common edge, a group whose exception state leaves its
required time unknown (Groups new at a pin), and a used spare flip-flop with no
capture reference for its launching clock. Their change is still reported as ``TIMING``,
with the first such check as its detail.
Components that are feasible alone but fail together are taken in order under the
same test, so only an electrical violation or a check without a prediction drops
one of them. A component that the option maps on advice still gets the retry of its
swaps (Mapping and placement) before it is taken as it is. This holds when the whole
set is acceptable on advice as well: every component whose swaps were cut short by
the budget and that is infeasible alone is then retried first, within the same
limits, and the set is judged again before it is taken.

The report then has a section ``ADVISORY``. It lists every changed endpoint check
that is predicted to fail (predicted slack below zero) or that breaks the rule above,
one line per endpoint, mode, corner and check. The group with the least predicted
slack less margin stands for it, with its reference slack, predicted slack and margin
as ``predicted.tsv`` gives them (the least over both transitions). ``summary.tsv`` counts these
lines under ``advisory_checks``. The plan exits with code 0 when nothing else is
unmapped, and ``predicted.tsv`` is written as without the option. Without
``-timing_advisory`` neither the section nor the key is written.

Reroute
-------

Route rebuilds the wiring of the touched nets only. These are the nets that the
change list creates or connects, the nets that its disconnected pins and removed
cells leave, and every net of a new or moved cell. Each touched net loses its whole
wire and is routed afresh from new global-route guides. Every other wire stays as it
is in the start unless the detailed router rips it up to clear a violation.

A rerouted wire adds coupling capacitance to any wire it runs beside, and sign-off
timing counts that capacitance in full. The engine does not judge endpoints whose
arrival the patch leaves unchanged, so such a wire can cost an already failing
endpoint slack that no margin covers. Route therefore guards the nets that have no
slack to lose, and takes them from the export given with ``-export``.

Guarded nets
~~~~~~~~~~~~

A net is guarded when one of its pins has a slack below 20 ps (0.020 ns) in any row
of ``timing_MODE_CORNER.tsv`` for the setup's modes and corners, ``max`` and
``min`` rows alike. Pins are mapped to nets through ``pins.tsv``. Touched nets and
supply nets are not guarded. Clock nets are included, so a leaf that clocks a
failing register is guarded as well. The export of the frozen full-size pktbuf start
(run record "pktbuf, first full-size ECO runs") gives 136 guarded nets, 25 of them
in the ``clk_in`` tree.

The guard slack of 20 ps lies above the largest loss seen on an unchanged endpoint
at full size, which was 15.4 ps (the run record "pktbuf, slack lost in the reroute
of changes 03 and 09"). Two tracks are guarded because a guard of the next track
alone left 09's rerouted net two tracks away, where 0.2 fF more on the guarded net
still cost its counters 5.1 ps each (same record).

Runs and crossings
~~~~~~~~~~~~~~~~~~

Only straight wire segments in their layer's preferred direction are measured. Two
segments run beside each other when they lie on the same routing layer with centre
lines one or two track steps apart, the step being that of the block's track grid
across the preferred direction (0.48 um on Metal2 and Metal4, 0.42 um on Metal3 and
Metal5 in the SG13G2 blocks). Their run is the length over which the centre lines
overlap. Where several segments of a net overlap on one track beside the same
guarded track, that stretch is counted once. The run of a pair is the sum over every
layer and track, in database units.

A segment crosses a guarded segment when it lies on the routing layer directly above
or below the guarded segment's layer and its centre line meets the guarded
segment's centre line, end points included. Each point where a net meets a guarded
net counts as one crossing, however many of the net's segments pass through it.
Crossings are counted for each crossing layer apart, so a Metal3 guarded wire has a
count for Metal2 and one for Metal4.

A pair is a guarded net and any other net with a wire, touched or not. Pairs of two
guarded nets are not checked. The start figures of each pair (its run, its run on
the next track and its crossings on each layer) are measured on the applied
database before any wire is destroyed. Apply keeps every wire of the start, so
these are the start's figures.

A pair exceeds its start when its run is longer than its start run, or its run on
the next track alone is longer than its start run on the next track. A net that ran
beside a guarded net in the start may keep that run, but not lengthen it or move it
closer.

Crossings alone do not make a pair exceed, because a rerouted net has to cross a
long guarded net somewhere. What a crossing adds depends on its layer and on the
wires around it, so no bound is assumed for it, and the extraction decides whether
a crossing acts. Crossings serve to name the nets behind a gain in capacitance
(below). On change 09 a rerouted net crossed a guarded Metal3 wire on Metal2 where
it had crossed on Metal4, which cost four failing counters 0.14 ps each (run record
"pktbuf, slack lost in the reroute of changes 03 and 09").

Capacitance
~~~~~~~~~~~

The runs and crossings say where a rerouted net came near a guarded one. The
extracted capacitance says whether the timer will see it, including what no count
shows, so the guard extracts the block as sign-off does. It runs OpenRCX with the
kit's pattern rules (``rcx_patterns.rules`` of the flow's ihp-sg13g2 platform),
extraction model 0 and the default coupling threshold of 0.1 fF. The capacitance
of a net is its ground and coupling capacitance summed, in fF, rounded to
0.0001 fF. The start's capacitance of every guarded net is extracted on the applied
database before any wire is destroyed, and each check extracts the routed block
again. A guarded net gains when its routed capacitance is larger than its start
capacitance. Each extraction reads a saved copy of the block in an OpenROAD session
of its own, because OpenRCX reorders the wires of the block it extracts and the
detailed router then stops on them (DRT-1010). If the rules file can't be read or
the extraction fails, route stops with code 1.

The extractor grounds any coupling under 0.1 fF, so it can't name the net that
caused a gain. The nets named for a guarded net that gains are the other nets of
its pairs that still run beside it or cross it and whose run, run on the next track
or crossings on some layer differ from the start, in either direction.

A gain that names no net has no pair that a round could hold. It comes from
coupling that no run or crossing shows, for example a touched net's Metal5 wire
along a guarded Metal3 wire, or from a change to the guarded net's own wire. It can
cost a failing endpoint slack like any other gain, so it acts unheld (below).

Nets that are held
~~~~~~~~~~~~~~~~~~

A pair acts when its guarded net gains and names its other net, or when its other
net is touched and the pair exceeds its start. A crossing on a new layer thus acts
only where the extraction shows a gain. A gain on a clock net (signal type
``CLOCK`` in the database) names only touched nets for acting, because the router's
own moves reach the ``clk_in`` trunk in the no-edit rerun as well.

A net that is not touched has a new wire only where the detailed router ripped it
up and routed it again on its own. The router does some of this in the no-edit
rerun too, against which bar 3 is judged. On the pktbuf start it routes
``net10887`` again in every route, the rerun included, and the rerun raises the
capacitance of three ``clk_in`` tree nets by 0.012 to 0.021 fF without any edit.
Other rip-ups follow from the patch's wires and cost slack: on change 05 the router
moved ``delaynet_6_clk_in`` across ``_15456_``, which gained 0.0068 fF and cost
three failing counters 0.09 ps each (run record "pktbuf, slack lost in the reroute
of changes 03 and 09"). A pair whose other net is not touched therefore acts only
through a gain on a net that is not a clock net, and a longer run alone is logged
and left to the router.

Held shapes of nets that are not touched are the first to go when a round's route
leaves violations. On changes 05 and 10 the round that left the one Metal2
violation and gave the guard up held only stretches of two such nets,
``net10887`` and ``net925``, beside ``clk_in`` root nets (run record "pktbuf,
second full-size ECO runs").

A net whose held shapes are removed for a violation (Check and rounds) is released
and is not held again. A released net that is not touched is left to the router
from then on, so its pairs no longer act. A released touched net keeps its pairs
and gains in every later check, so only pairs of nets that are not touched are ever
left to the router.

A pair or gain acts unheld when it acts but no round can hold it. These are a pair
whose other net is a released touched net, a gain whose named nets include such a
net but no net that can be held, and a gain that names no net. Each is logged, no
round is made for it, and if the result still has it, route ends with code 3.

Check and rounds
~~~~~~~~~~~~~~~~

After the detailed route, and again after each antenna round, every pair is
measured, the block is extracted, and every pair that exceeds its start or is named
by a gain is reported. Where pairs act, route makes a round:

- Every stretch of the other net that runs beside the guarded net is held by a
  routing obstruction on its layer. The obstruction is as wide as the layer's
  default wire width (0.20 um on Metal2 to Metal5) and as long as the stretch plus
  half that width at each end, which is the part of the wire that stood there.
- Every crossing of the other net with the guarded net is held on the crossing
  layer across the guarded segment it crosses. One piece is placed on each track of
  the crossing layer that lies over the guarded segment within 15 tracks of the
  crossing, leaving out the tracks within one track step of the segment's ends. A
  piece is as wide as the crossing layer's default wire width, centred on its
  track, and covers the guarded wire's width plus half the crossing layer's width
  on either side. A piece is left out if a wire, via or special wire of a net that
  is not routed again in this round comes within the crossing layer's minimum
  spacing of it. The piece where the net crossed is always placed, clipped to the
  crossing segment and the half width beyond its ends. A piece at the crossing
  alone did not work: on change 09 the router crossed one track aside, or crossed
  the next net of the same failing path, in each of three rounds.
- Every net of an acting pair loses its wire.
- The database is saved with the held shapes and the guard's state, and a new
  OpenROAD session routes it in detail on the existing guides. The check is then
  repeated.

A new session is needed because the detailed router keeps the view of the block
that it read at its first run in a session, and does not see shapes added later.
The driver starts the next session when route ends one with code 10, and adds its
log to ``route.log``. An antenna round continues with the next antenna round once
its guard rounds pass.

Held run stretches and the piece where a net crossed lie inside wires that stood
there legally, and the other crossing pieces keep the layer's spacing to every
shape that stays, so no held shape makes a spacing conflict with a fixed wire. A
held shape can still cover a pin's access. The held shapes stay in place through
later rounds and antenna rounds, and are removed after the last check, before fill
and the results are written.

If a detailed route leaves violations while shapes of nets that are not touched are
held, those shapes are removed and the block is routed again in a new session.
Their nets are released, and the round is not counted again.

If violations are left while only shapes of touched nets are held, route reads the
violations' boxes from the detailed router's report. Every net with a held shape
within 2 um of a violation loses all its held shapes and is released, and the block
is routed again in a new session. On change 06 one violation with 267 shapes held
gave the whole guard up (run record "pktbuf, slack lost in the reroute of changes
03 and 09").

Each of the two releases is made at most once between two checks. A check allows at
most three rounds. The guard is given up if a pair still acts after the third round,
or if a detailed route leaves violations while only shapes of touched nets are held
and the release near the violations was already made since the last check, finds no
held shape within 2 um of a violation, or finds no position in the report. The held
shapes are removed, a route that left violations is run once more without them in a
new session, and no further round is made. Each later check measures the pairs and
capacitances again on the route it follows, so the pairs and gains named at the end
are those of the result.

A detailed route that stops with DRT-1231 (a pin without an access point) has the
wire of that pin's net destroyed and is run again, at most three times. Where that
net is guarded, its new wire changes the net's own load, which neither the plan nor
the guard judges, so the net is reported as having lost its wire.

The route of the last check is the result. Route finishes as usual, writes its
results and ends with code 3 when:

- the guard was given up;
- a pair or gain acts unheld on the result;
- a guarded net lost its wire.

``error.txt`` and ``route.log`` then name every pair and gain that acts on the
result and every guarded net that lost its wire. Such a result is complete and legal
but not guarded, so bar 3 is judged on it like any other, and code 3 tells the owner
to read it first. Pairs and gains left to the router never give code 3.

Limits
~~~~~~

Antennas are repaired in at most five rounds, and each round must leave fewer
violations than it found. Violations left after the fifth round, or a round that
does not reduce them, stop route with code 1, since the result would fail bar 4.
A round is judged on the route of its last check, after its guard rounds and
releases. When its route needs another session, the count that the round found is
saved with the guard's state, and the session that makes the last check compares
the count left with it.

Each guard round and each release ends its session, and the driver starts the next
one. The number of sessions follows from the limits above. The first session routes
the touched nets and makes the first check of the detailed route. After it, a
session is added for:

- the route of each guard round, at most three for each check;
- each release, at most two between two checks;
- the route without held shapes after the guard was given up on violations, once.

The detailed route holds no shape before its first check, so its check adds at most
3 × (1 + 2) = 9 sessions. An antenna round can meet shapes held for earlier checks
in its first route, so it adds at most 2 + 9 = 11. A route within these limits thus
needs at most 1 + 9 + 5 × 11 + 1 = 66 sessions and is never cut. If the 66th
session still asks for another, the driver starts one more, in which the guard is
given up before anything is routed (``route asked for more than 66 sessions``).
That session finishes the route and ends with code 3. Should it ask for yet another
session, the driver stops route with code 1 and keeps ``route.log`` beside
``error.txt``.

Routing without the guard
~~~~~~~~~~~~~~~~~~~~~~~~~

``-no_guard`` routes the touched nets and repairs antennas as above with no net
guarded. No pair is measured, the block is not extracted, no round or release is
made, and no shape is held, so the whole route runs in one session. The export is
still read and checked (Export errors), and ``route.log`` has the line ``Guard: off
(-no_guard)`` in place of the guard's first four lines and no other guard line. A
pin without an access point is handled as above, but no net is reported for losing
its wire. The route thus never ends with code 3. It ends with code 0, or with code 1
under the antenna limits or when the router fails.

The option serves a patch that the plan already predicts to fail, for example one
mapped with ``-timing_advisory``. The guard holds the slack of endpoints that the
patch does not reach to within 20 ps, while such a patch costs its own endpoints far
more, and guard rounds around a patch of several hundred cells took hours. On the
advisory patch of change 08 of pktbuf (340 counted cells), the first guard round
held 77 stretches, and its detailed route stood at 11 violations after 11 iterations
when the run was stopped 31 minutes in. An earlier patch of 558 cells had not finished three
hours in, after a first guard round of 114 stretches and a release (run record
"pktbuf, third full-size ECO runs"). Bar 3 is judged on an unguarded result
like any other.

Metal fill
~~~~~~~~~~

A start may carry metal fill, the shapes that density fill adds on the routing
layers to meet the layer density rules (OpenROAD's ``density_fill``, run by the
stock flow where ``USE_FILL`` is set). The fill belongs to no net, and the detailed
router does not take it as an obstruction, so a wire routed with the fill in place
can short to a fill shape or come closer to it than the fill's spacing rule allows.
On the full-size hdrparse start, which is finished with density fill, the no-edit
rerun routed with the fill in place left 3 shorts between clock nets and fill on
Metal3 and Metal4, and change 01 left 10 such shorts and failed the kit's ``M3Fil.c`` and
``M4Fil.c`` rules (fill space to metal of 0.42 um), in signoff's routing and DRC
checks of those routes.

Route therefore takes every metal fill shape of the applied database out before it
routes and puts metal fill back once the routing is done:

- The first session counts the fill shapes of the applied database. If there are
  any and the setup gives no ``fill_rules``, route stops with code 2 before anything
  is routed, because a result without the fill would change the layer density
  without notice.
- Every fill shape is then destroyed, before the guard's start figures are taken
  and before the global route. Every figure of the guard is thus taken on the block
  without metal fill, the start's included.
- The sessions that follow read the saved database, which holds no fill, and carry
  the start's count of fill shapes with the guard's state. With ``-no_guard`` the
  whole route runs in one session as before.
- After the last check and antenna round, once the held shapes are removed and the
  fill and decap cells are back, the session that writes the results runs
  ``density_fill -rules`` with the file of ``fill_rules`` on the whole block, so the new fill keeps the rule file's spacing to every wire that now
  stands. Only then are the database, DEF, netlist and GDS written.

Fill is put back only where the applied database had fill. A ``fill_rules`` given
for a start without fill is not used. Route stops with code 1 if ``density_fill``
fails or adds no fill shape where the start had some. The fill that route puts back
is laid out afresh around the new wires, as the stock flow's fill stage lays it, so
its shapes and count differ from the start's and are not judged.

Log
~~~

``route.log`` carries these lines. ``STAGE`` is ``detailed route`` or ``antenna
round N``, and ``ROUND`` is empty in the first check of a stage and reads ``round N``,
after a space, in the check that follows guard round N:

.. list-table::
   :header-rows: 1

   * - when
     - line
   * - once, before the guard's first line, where the applied database has metal fill
     - ``Metal fill: N shape(s) removed``
   * - once, before any wire is destroyed
     - ``Guard: G guarded nets, T touched net(s) with a pin under the limit left out``
   * -
     - ``Guard: P pair(s) of a guarded net and another net run side by side in the start``
   * -
     - ``Guard: C crossing(s) of a guarded net by another net in the start``
   * -
     - ``Guard: start capacitance of G guarded net(s) extracted``
   * - a pair acts for the first time in a check
     - ``Guard: PAIR, found after STAGEROUND``
   * - a pair acts again after a round
     - ``Guard: PAIR, still beyond after round N``
   * - a pair that acted no longer does
     - ``Guard: PAIR, cleared in round N``
   * - a pair exceeds its start but does not act
     - ``Guard: PAIR, left to the router after STAGEROUND``
   * - a pair acts unheld
     - ``Guard: PAIR, released and acting after STAGEROUND``
   * - a guarded net gains
     - ``Guard: NET S fF in the start, R fF routed after STAGEROUND, named: NAMES``
   * - a guarded net loses its wire on DRT-1231
     - ``Guard: NET lost its wire to DRT-1231 on PIN, routed again``
   * - a round is made
     - ``Guard round N after STAGE: H stretch(es) held, NETS routed again``
   * - a detailed route leaves violations with shapes of nets not touched held
     - ``Guard: H held stretch(es) of nets not touched removed (NETS), routing again``
   * - violations are left beside shapes of touched nets
     - ``Guard: detailed_route left V DRC violation(s) beside held stretches of NETS, H held stretch(es) removed, routing again``
   * - the report gives no box
     - ``Guard: the violation report of the detailed route names no position``
   * - no pair that a round can hold acts
     - ``Guard after STAGE: no pair beyond its start run``, followed by ``after N round(s)``, after a space, when rounds were made
   * - pairs or gains act unheld, and no pair acts
     - ``Guard after STAGE: U pair(s) and N gain(s) act unheld``
   * - pairs or gains are left to the router
     - ``Guard after STAGE: K pair(s) and L gain(s) left to the router``, where a gain is left when it names nets and every one of them is left to the router
   * - an antenna round is judged (Limits), after the guard lines of its last check
     - ``Antenna round N: V violation(s) before, L after``
   * - once, before the results are written, where the applied database had metal fill
     - ``Metal fill: M shape(s) put back with RULES, N in the start``

``PAIR`` is ``GUARDED beside OTHER: A um in the start, B um routed``, with the runs
in um to two decimals, followed by ``, crossed on LAYER N time(s) against M`` for
each crossing layer, in the technology's layer order, on which the routed count N
differs from the start count M. Capacitances are in fF to four decimals. ``NAMES``
lists the named nets separated by a comma and a space, each followed, after a
space, by ``(router)`` when it is not touched or by ``(released)`` when it is a
released touched net, or reads ``none``. ``H`` counts held run stretches and held
crossings together. ``RULES`` is the file that ``fill_rules`` names. Net names are
unescaped.

A guard given up logs ``Guard given up: REASON`` with one line for each pair that
acts, held or unheld (``PAIR``), and each gain that makes a pair act or acts
unheld (``NET S fF in the start, R fF routed, named: NAMES``), indented by two
spaces. Every later check logs ``Guard after STAGE: given up, K pair(s) beyond their
start run, no round made`` followed by the pairs and gains of that route in the same
form.

A route that ends with code 3 closes ``route.log`` with the lines below, and the first
of them names the cause:

.. list-table::
   :header-rows: 1

   * - cause of code 3
     - first line
   * - the guard was given up
     - ``routed, but the guard was given up``
   * - pairs or gains act unheld on the result, and the guard was not given up
     - ``routed, but U pair(s) and N gain(s) act unheld``
   * - guarded nets lost their wire
     - ``routed, but G guarded net(s) lost their wire to DRT-1231``

When guarded nets lost their wire as well, the first line adds
``, and G guarded net(s) lost their wire to DRT-1231`` to the form of the other
cause (``routed, but the guard was given up, and 1 guarded net(s) lost their wire to
DRT-1231``). The lines of each cause follow in the order of the table. A guard given
up repeats its reason, followed by a colon, and then the pairs and gains of the
result in the form of its later checks, or the reason alone when none is left. Pairs
and gains that act unheld follow ``U pair(s) and N gain(s) act unheld after
STAGEROUND:`` in the same form. Every guarded net that lost its wire follows
``G guarded net(s) lost their wire to DRT-1231:`` as ``NET (pin PIN)``, indented by
two spaces. ``error.txt`` holds the same lines, with ``penknife route:`` and a space
ahead of the first line and ``exit code 3`` on a line after the last.

Export errors
~~~~~~~~~~~~~

``-export`` is required. The driver stops with code 2 before any session starts if
the folder can't be read or lacks ``design.tsv``, ``pins.tsv`` or a
``timing_MODE_CORNER.tsv`` of the setup. The route session stops with code 2 if the
export's top differs from the setup's, a table has a wrong header, field count or
slack, a pin of the timing tables has no row in ``pins.tsv``, or a net with a pin
below the guard slack, other than a touched net, is not in the applied database.
This last check is made with ``-no_guard`` as well, because it is what shows an
export of another start.

Metal-only option
-----------------

With ``-metal_only`` the base layers must stay those of the start. The engine adds
and removes no cell. Logic left with no load keeps its inputs as they are. Apply
keeps every fill and decap cell. Route repairs antennas only by routing or by spare
diodes already placed, and puts back no fill or decap cell. Metal fill is on routing
layers only, so route takes it out and puts it back as without the option (Reroute,
Metal fill). The result is judged by signoff's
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
