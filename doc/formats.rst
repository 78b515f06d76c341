Penknife interface formats
==========================

The export tables, the logic patch, the change list and the plan's outputs are
plain text. Tables are tab-separated with one header line naming the columns in
the order given here. A missing value is ``-``. Lengths are in um, times in ns,
capacitance in pF, resistance in kOhm. Instance pins are written ``INSTANCE/PIN``
and top-level ports by their bit name (``data_in[3]``). Names are written as the
database spells them, with escapes removed. A reader rejects a file whose header
differs, a row with the wrong number of fields and a number it can't parse, naming
the file and line.

Export tables
-------------

design.tsv
~~~~~~~~~~

Two columns, ``key`` and ``value``. A value that is a list is space-separated.

.. list-table::
   :header-rows: 1

   * - key
     - value
   * - ``top``
     - top module
   * - ``dbu``
     - database units per um
   * - ``die``, ``core``
     - x0 y0 x1 y1
   * - ``site``
     - site name, width, height
   * - ``modes``, ``corners``
     - names
   * - ``lib.CORNER``
     - Liberty files of the corner
   * - ``spef.CORNER``
     - SPEF of the corner
   * - ``sdc.MODE``
     - SDC files of the mode as the setup names them
   * - ``timer_sdc.MODE``
     - the file name of ``sdc_MODE.sdc`` in the export folder
   * - ``lef``
     - LEF files
   * - ``derate``
     - late and early derates that the timer applied in the first mode: two figures for cells and nets alike (``1.05 0.95``), or four, cell late and early then net late and early
   * - ``source.NAME``
     - sha256 of each input file, NAME being the setup key

cells.tsv
~~~~~~~~~

``instance master class x y width height orient status dont_touch``

``class`` is the LEF class of the master (``CORE``, ``CORE SPACER``,
``CORE ANTENNACELL``, ``CORE TIEHIGH``, ``CORE TIELOW``, ``CORE WELLTAP``,
``ENDCAP``, ``BLOCK``), with the space replaced by ``_``. ``x`` and ``y`` are the
lower-left corner. ``status`` is ``none``, ``placed``, ``firm``, ``locked``,
``fixed`` or ``cover``. ``dont_touch`` is 0 or 1 (database flag or SDC). Cells whose
masters Liberty describes as fill or decap keep their LEF class here, and the
engine classes them by master.

pins.tsv
~~~~~~~~

``pin instance net direction x y``

One row per instance pin and per top-level port bit, supply pins excluded. For a
port, ``instance`` is ``-``. ``direction`` is ``input``, ``output`` or ``inout``.
``x`` and ``y`` are the centre of the pin's first shape (for a port, its first
placed shape).

nets.tsv
~~~~~~~~

``net kind dont_touch macro routed_length``

``kind`` is ``signal``, ``clock`` (in the clock network of any mode, the tree's
buffers included), ``reset`` (drives an asynchronous set or reset pin), ``tie``
(driven by a tie cell) or ``supply``. ``macro`` is 1 if the net touches a pin of a
``BLOCK`` cell. ``routed_length`` is the length of the routed wire.

rows.tsv
~~~~~~~~

``row site x y orient sites step``

blockages.tsv
~~~~~~~~~~~~~

``kind x0 y0 x1 y1 owner``

``kind`` is ``placement``, ``soft``, ``partial`` or ``halo``. ``owner`` is the macro
of a halo.

clocks_MODE.tsv
~~~~~~~~~~~~~~~

``clock period waveform sources master``

``waveform`` is the rise and fall times, space-separated. ``sources`` are the
defining pins or ports. ``master`` is the master of a generated clock, else ``-``.

clockpins_MODE.tsv
~~~~~~~~~~~~~~~~~~

``pin clock edge``

One row for each clock arriving at each register, latch or macro clock pin in the
mode, with its case analysis. ``edge`` is ``r`` where the pin sees the clock
unchanged and ``f`` where it sees it inverted.

sdc_MODE.sdc
~~~~~~~~~~~~

The constraints of the mode as the timer applied them, written by OpenSTA's
``write_sdc -no_timestamp -digits 6`` in the export session of the mode's first
corner, after the setup's SDC files have been read. It is SDC, not a table. A
command may run over several lines that end in a backslash, and object lists are
written as ``[list [get_cells {NAME}] ...]``. How the engine reads it is given in the
Penknife specification (Electrical limits).

ports_MODE.tsv
~~~~~~~~~~~~~~

``port minmax rf driving_cell from_pin to_pin transition_rise transition_fall input_transition drive pin_load wire_load``

How the mode's constraints drive and load the top-level ports, as ``sdc_MODE.sdc``
gives them. One row for each port bit, analysis (``max``, ``min``) and transition
at the port (``r``, ``f``) where the mode sets any of these, sorted by port, and no
row for a port that it leaves alone. The file is written for every mode, with its
header only where no port is constrained.

.. list-table::
   :header-rows: 1

   * - column
     - value
   * - ``driving_cell``
     - library cell of ``set_driving_cell``
   * - ``from_pin``, ``to_pin``
     - its ``-from_pin`` (``-`` where none is given) and its ``-pin``
   * - ``transition_rise``, ``transition_fall``
     - its ``-input_transition_rise`` and ``-input_transition_fall``, 0 where none is given
   * - ``input_transition``
     - ``set_input_transition``
   * - ``drive``
     - ``set_drive``, the drive resistance
   * - ``pin_load``, ``wire_load``
     - ``set_load -pin_load`` (the default) and ``set_load -wire_load`` on the port

Each is ``-`` where the mode does not set it.

groups_MODE_CORNER.tsv
~~~~~~~~~~~~~~~~~~~~~~

``group clock edge exception``

A timing group is one launching clock, launch edge and exception state, as the
timer's path tags separate them. ``group`` is an integer. ``clock`` is ``-`` for
an unclocked start point. ``exception`` is a text label of the exception state
(``-`` where no exception applies), the same label for the same state.

timing_MODE_CORNER.tsv
~~~~~~~~~~~~~~~~~~~~~~

``pin group rf minmax arrival slew required slack``

One row for each pin, group, transition (``r``, ``f``) and analysis (``max``,
``min``) that the timer has an arrival for. ``required`` and ``slack`` are ``-``
where no required time reaches the pin.

endpoints_MODE_CORNER.tsv
~~~~~~~~~~~~~~~~~~~~~~~~~

``pin group rf check clock required slack``

One row for each timing check at an endpoint. ``check`` is ``setup``, ``hold``,
``recovery`` or ``removal``. An output port with an output delay has a ``setup``
row from its maximum delay and a ``hold`` row from its minimum. ``clock`` is the
capturing clock. The
worst row of each endpoint equals the sign-off timer's slack within 1 ps.

current.v
~~~~~~~~~

The netlist written from the database by ``write_verilog``, without supply pins.

Logic patch
-----------

``patch.tsv`` is what the logic difference hands to mapping. It is
whitespace-separated, one record a line, with ``#`` comments. Literals are node
numbers, with ``!`` in front for the complement; ``0`` and ``1`` are constants.

.. list-table::
   :header-rows: 1

   * - record
     - meaning
   * - ``input N NET POLARITY``
     - node N is current net NET (``+``) or its complement (``-``), a frontier net
   * - ``and N A B``
     - node N is the AND of literals A and B
   * - ``gate N CELL PIN=LIT ...``
     - node N is the output of library cell CELL with the given inputs; used where the structure must be kept (``async`` points)
   * - ``drive PIN LIT``
     - current instance pin PIN (or output port) is to be driven by literal LIT
   * - ``move PIN NET``
     - current instance pin PIN moves onto existing current net NET, adding no cell
   * - ``state NAME CLOCKPIN D RESET SET``
     - added register NAME, clocked like current clock pin CLOCKPIN, with next state D and active-low reset and set literals (``1`` where tied inactive)
   * - ``output NAME LIT``
     - the added register NAME's output is literal LIT's node for later records
   * - ``remove INSTANCE``
     - current instance INSTANCE is removed state or dead logic
   * - ``point KIND NAME``
     - a failing point that these records fix (``data``, ``async``, ``clock``, ``state``), for the report

Records are grouped by point. A ``point`` line comes first and the records that fix
it follow. A point that the logic stage could not fix carries its reason as a comment
on its line (``# GATED_CLOCK``, ``# UNSUPPORTED``, ``# UNDECIDED``, ``# LOOP``). A
``state`` record whose CLOCKPIN is ``-`` has no current clock of its function. A
``# copies`` comment after an ``input`` record lists the other proved copies of that
net. ``remove`` records come last, downstream first, and a removed register may still
drive removed cells, which are then disconnected first. Where ``drive`` records cover
every load of a net that no ``input`` record names, the net may keep its loads and
take a new driver instead.

Difference tables
-----------------

``penknife-engine diff`` writes two tables beside ``patch.tsv``. Names are
those of the current and revised netlists as read, with escapes removed.

pairs.tsv
~~~~~~~~~

``kind current revised method``

One row for each pair the difference found. ``kind`` is ``port``,
``register``, ``latch``, ``macro`` or ``output``. An ``output`` row pairs two
pseudo-outputs, written ``INSTANCE/PIN``. ``method`` tells how the pair was
made:

.. list-table::
   :header-rows: 1

   * - method
     - pair
   * - ``name``
     - same port or instance name, or the same instance name with synthesis suffixes removed
   * - ``qnet``
     - same output net name with synthesis suffixes removed
   * - ``structure``
     - same partners of the fan-in and fan-out registers and ports, and the same clock source
   * - ``hint``
     - named by the caller (the final proof pairs a used spare flip-flop with its revised register)
   * - ``element``
     - a pin of a paired register, latch or macro
   * - ``clock_tree``
     - a select or enable pin of a clock-network cell, paired by name or by the paired register it clocks

failing.tsv
~~~~~~~~~~~

``kind current revised result``

One row for each failing point. ``kind`` is that of the logic patch's
``point`` record. ``current`` and ``revised`` are the pseudo-output pins of a
``data`` or ``async`` point, the register instances of a ``clock`` or
``state`` point, and ``-`` on the side that has none. ``result`` is
``different`` (a counterexample or differing simulation), ``undecided`` (the
proof hit its conflict limit), ``added`` or ``removed`` (state), or ``added,
unsupported`` for an added latch or macro.

Change list
-----------

A change list is a Tcl script for the ``penknife`` package. Commands name objects
only. Sourcing the script records the commands. ``pk::end`` checks every command in
order against the database as the earlier commands would leave it, and makes no
edit at all unless every check passes.

.. code-block:: tcl

   package require penknife
   pk::begin pktbuf
   pk::use_spare spare_c17_nand2_0
   pk::disconnect spare_c17_nand2_0 A
   pk::connect spare_c17_nand2_0 A sched_valid
   pk::create_net eco_net_1
   pk::disconnect u_sched/_0412_ B
   pk::connect spare_c17_nand2_0 Y eco_net_1
   pk::connect u_sched/_0412_ B eco_net_1
   pk::create_instance eco_cell_1 sg13g2_buf_2 -at {120.48 88.20}
   pk::end

.. list-table::
   :header-rows: 1

   * - command
     - checks
   * - ``pk::begin TOP [-metal_only]``
     - TOP is the database's top; once, first
   * - ``pk::create_instance NAME MASTER -at {X Y}``
     - NAME is new, MASTER is a library cell and no macro, the point (the cell's lower-left corner, in um) lies in the core and outside blockages and halos; refused with ``-metal_only``
   * - ``pk::create_net NAME``
     - NAME is new
   * - ``pk::use_spare NAME``
     - NAME is a spare by structure; clears its dont_touch flag
   * - ``pk::connect INSTANCE PIN NET``
     - the instance, its pin and the net exist, the pin is unconnected at that point, neither the net nor the instance is dont_touch, no data pin joins a clock net and no clock pin joins a data net, the net keeps one driver
   * - ``pk::disconnect INSTANCE PIN``
     - the pin is connected, neither it nor its net is dont_touch (a used spare may leave a dont_touch tie net), no data sink leaves a clock net
   * - ``pk::remove_instance NAME``
     - NAME exists, is no macro, not dont_touch, not fixed, and its outputs drive nothing at that point; refused with ``-metal_only``
   * - ``pk::remove_net NAME``
     - the net has no pin at that point
   * - ``pk::end``
     - runs the checks, then the edits; the error lists every failed command with its line

Plan outputs
------------

summary.tsv
~~~~~~~~~~~

Two columns, ``key`` and ``value``: ``failing_points``, ``patch_cells``,
``spares_used``, ``new_cells``, ``pin_moves``, ``removed``, ``unmapped``,
``proved`` (``yes``, ``no`` or ``undecided``), ``seconds``. A plan with
``-timing_advisory`` adds ``advisory_checks``, the number of lines in the report's
``ADVISORY`` section.

report.txt
~~~~~~~~~~

Plain text with these sections, each headed by its name in capitals: ``INPUTS``
(files and their sha256), ``DIFFERENCE`` (pairing counts, failing points by kind),
``PATCH`` (each accepted point and its records), ``MAPPING`` (each patch cell,
its spare or site, and its distance, then the warnings below), ``WIRE FIT`` (resistance and capacitance
per um per corner, with the fit's residual), ``TIMING`` (as below), ``UNMAPPED``
(as below) and ``PROOF``.

``MAPPING`` ends with one warning line for each cell that the patch leaves dead and
the change list keeps in place:

.. list-table::
   :header-rows: 1

   * - line
     - cell kept because
   * - ``warning: kept NAME: it still drives a load after the patch``
     - a component whose records take its loads is left unmapped, or a cell kept for timing is among its loads
   * - ``warning: kept NAME: its removal breaks VIOLATION``
     - its removal breaks a timing check that no hold fix mends (Penknife specification, Removed cells)
   * - ``warning: kept NAME: dont_touch, left with no load by the patch``
     - it is dont_touch, so it stays with the logic that it reads (Penknife specification, Edit rules); tie cells are not listed

``VIOLATION`` is the first check that keeping the cell mended, as judged with the
cell removed and in the form of the violations that end the ``TIMING`` section
(``MODE CORNER CHECK ENDPOINT: predicted P margin M`` for an endpoint check).

``TIMING`` has one line for each mode, corner and check:

``MODE CORNER CHECK: worst slack R -> P, WNS R -> P, TNS R -> P, less margin W, N, T``

``R`` is the reference figure and ``P`` the predicted one, with WNS and TNS as the
Penknife specification (Timing) defines them. An endpoint counts at its worst over
groups and transitions. A group that has a row in ``predicted.tsv`` counts at that
row's ``predicted``, and every other group at its slack in the export's
``endpoints_MODE_CORNER.tsv``. Checks of cells that the change list removes are left
out of the predicted figures, as they are left out of ``predicted.tsv``. So is a
reference row whose group the edit takes off its endpoint, and an endpoint that no
group reaches any more does not count. ``W``, ``N`` and ``T`` are the worst slack,
WNS and TNS again, without the same rows and with each changed row at its
slack less its margin (s + Δ − e), the figures that the feasibility rule compares
with the reference. The section ends with the number of changed endpoint checks and
how many of them had a shared clock pin, with the mean margin that it saved against
the whole capture spread, followed by the violations of an infeasible result.

A plan with ``-timing_advisory`` has a section ``ADVISORY`` after ``TIMING``. It
holds one line for each changed endpoint check that is predicted to fail or that
breaks the feasibility rule, at its worst group, worst first (predicted less margin),
or ``none``:

``ENDPOINT  MODE CORNER CHECK  reference R  predicted P  margin M``

``R`` is ``-`` for an endpoint that the reference lacks. Times are in ns with four
decimals, as in ``predicted.tsv``.

unmapped.tsv
~~~~~~~~~~~~

``point kind reason detail``

One row for each failing point or patch cell that could not be mapped. ``detail``
says what stopped it. A point of a joint set that another component left unmapped
reads ``accepted jointly with POINT, which is left unmapped``, where POINT carries
the reason with its own detail (Penknife specification, Commands). ``reason`` is
one of:

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - ``NO_SPARE_FLOP``
     - added state and no spare flip-flop of an equal clock function within the window
   * - ``GATED_CLOCK``
     - a clock function differs and no clock net or spare flip-flop of the revised clock function is available
   * - ``NO_SITE``
     - no spare fits and no free site lies within the window
   * - ``METAL_ONLY``
     - the patch needs a new or removed cell and ``-metal_only`` is set
   * - ``DONT_TOUCH``
     - every rectification of the point needs a dont_touch net or cell
   * - ``CLOCK_NET``
     - the fix would add or remove a data sink on a clock net
   * - ``MACRO``
     - the fix would move a macro or change a macro output
   * - ``ELECTRICAL``
     - every candidate breaks a fanout, transition or capacitance limit
   * - ``TIMING``
     - no candidate meets the feasibility rule
   * - ``ASYNC_STRUCTURE``
     - an ``async`` point whose revised gates can't be copied structurally onto what is free
   * - ``LOOP``
     - every accepted set would make a combinational cycle
   * - ``UNDECIDED``
     - a proof needed for the point was undecided within its limit
   * - ``UNSUPPORTED``
     - the point involves a construct the engine does not handle (a latch, a multi-driven net), or it needs a constant that no tie net can give while ``-metal_only`` forbids a tie cell

predicted.tsv
~~~~~~~~~~~~~

``mode corner endpoint check group reference delta margin predicted new``

One row for each endpoint and group whose timing the chosen patch changes, at each
mode, corner and check. An endpoint in the fan-out of a net that a removed cell's pin
leaves is one of them. Checks of cells that the change list removes have no row,
and nor has a group that the edit takes off its endpoint.
``predicted`` is ``reference + delta``. Where a group is
new at an endpoint that the reference has, ``reference`` is that endpoint's
reference slack for the check (its worst over groups) and ``new`` is 0. For an
endpoint that the reference lacks (``new`` is 1), ``reference`` and ``delta`` are
``-`` and ``predicted`` is the model's absolute slack.

Flow outputs
------------

correlation.tsv
~~~~~~~~~~~~~~~

``mode corner endpoint check group kind reference predicted worst_predicted signed_off error margin within rerun``

Written by ``flow/correlate.tcl``, one row for each row of a plan's
``predicted.tsv``. ``kind`` is ``changed``, ``new_group`` (a group the reference
lacks at an old endpoint) or ``new_endpoint`` (``new`` is 1). Signoff reports one
worst slack per endpoint and check, not one per group, so the comparison is made
per endpoint and repeated on each of its rows. ``worst_predicted`` is the lowest
slack over the endpoint's groups, a group that the plan leaves unchanged counting
at its slack in the export's ``endpoints_MODE_CORNER.tsv``. ``signed_off`` is the
lowest slack that signoff reports for the endpoint and check (``output setup``
and ``output hold`` rows count as setup and hold). ``error`` is ``signed_off``
less ``worst_predicted``. The endpoint's bound is the lowest of ``predicted``
less ``margin`` over its groups (an unchanged group at its export slack), and
``margin`` is ``worst_predicted`` less that bound, so an endpoint with one group
keeps its own margin. ``within`` is ``yes`` when ``error`` is at least minus
``margin``, less 0.1 ps for the rounding of the plan's figures. ``rerun`` is the
endpoint's signed-off slack in the no-edit rerun, ``-`` without one.

The check exits with code 0 when every endpoint is within its margin, 3 when
any is outside, and 1 when it can't judge: a missing file or column, a line it
can't parse, a signoff run without its ``end`` line, or a predicted endpoint with
no signed-off slack for its check at that mode and corner.
