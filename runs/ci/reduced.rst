Reduced pktbuf, first runs of the ECO flows
===========================================

These runs brought up the setup files, ``make ci``, the make targets of the full-size
runs and the bar judge on the reduced pktbuf, while the full-size start was still being
built. Every run used the reduced start that we built ourselves with
``make pktbuf-reduced-start PKTBUF_BUILD=build/ci/pktbuf`` on 2026-12-20 at commit
2987c14 (RTL of 312958d), 3 min 54 s on 4 cores. The engine was built from the working
tree of that afternoon (commit 90e55c6 with the physical-stage edits then in progress)
into ``build/ci/cmake-main``. Figures below come from the folders named with them, all
under ``build/``.

Start and sign-off extraction
-----------------------------

The stock flow's own ``build/pktbuf/reduced`` had been synthesised before the RTL
restructure of 3715924, so the engine saw 588 registers in the database against 668 in
any revised netlist. We stopped using it, and CI now builds its own start in a build
folder of its own, which also keeps ``make ci`` clear of the block's results.

The cheapest signoff group that writes the sign-off SPEF is ``--only parasitics``. It
writes ``parasitics/<corner>.spef`` in its ``--out`` folder, with the corner's RC scale
in ``*C_UNIT`` (1.12 at slow, 0.88 at fast).

.. list-table::
   :header-rows: 1

   * - run
     - cores
     - time
   * - ``signoff run signoff/pktbuf-eco.toml --only parasitics``, ``build/eco/pktbuf/reduced/start-signoff`` of the old start
     - 1
     - 28 s
   * - the same into ``build/ci/start-signoff``
     - 2
     - 15 s

Engine faults met
-----------------

Every plan on this start failed at first, change 02 included, with one clock point:

.. code-block:: text

   penknife-engine: patched netlist is not equal to the revised one:
     clock g_bank[0].u_bank.g_lane[0].u_ram/A_CLK different

``penknife-engine diff`` gives the same against ``current.v`` and none against the
start's synthesis netlist. The difference clock of a macro is taken from its first clock
pin in connection order. In ``current.v`` that is ``A_CLK``, and in the Yosys netlist it
is ``A_BIST_CLK``, which is tied low. A local copy of the engine that sorts the clock
pins by name (``build/ci/probe``, not committed) no longer has the point. The results
marked probe below come from that copy.

Two more faults stand in the engine's own reports:

- a used spare flip-flop's new hold endpoint has ``no capture reference for its
  launching clock`` and is refused as ``TIMING`` (changes 03 and 04, and the combined
  drop);
- ``predicted.tsv`` still writes ``output`` as a check, where the formats now give output
  ports ``setup`` and ``hold`` rows. The judge refuses those rows.

Results on the reduced start
----------------------------

Made with ``make pktbuf-rerun pktbuf-eco pktbuf-baseline ECO_CONFIG=reduced
PKTBUF_BUILD=build/ci/pktbuf ECO_CHANGES=01`` and the probe engine, in
``build/eco/pktbuf/reduced``. The combined drop was run by hand with ``-allow_partial``
into ``build/eco/pktbuf/reduced-partial``, since ``penknife run`` stops at code 3.

.. list-table::
   :header-rows: 1

   * - change
     - plan
     - counted (tool, baseline)
     - route
     - signoff
   * - rerun
     - empty change list
     - 0
     - 1.5 min
     - 12 of 12 checks pass; setup +0.3399, hold +0.0783 ns (start +0.0793)
   * - 01
     - probe: 2 spares, run 11.7 s; HEAD engine: clock point above
     - 5, 2
     - done
     - 13 of 13 pass, equiv included; area −0.013%
   * - 04
     - code 3, ``TIMING`` on the spare flop's hold
     - \-
     - \-
     - \-
   * - 11
     - probe: code 3, ``TIMING`` at ``g_queue[1].u_desc.mem[1][2]/D`` (0.0038 ns predicted, margin 0.143)
     - \-
     - \-
     - \-
   * - combined, partial
     - probe: 56 patch cells, 6 points unmapped
     - 56, 592
     - 1 min 28 s
     - equiv fails (partial patch), electrical ``port_buffers`` fails at ``reg_valid`` and ``reg_write``, the rest pass

On change 01 the baseline counts 2 cells against the tool's 5 (two spares and three
start cells rewired), so the tool is not smaller on the one change that completes. The
baseline's combined drop (592 cells, equiv passed on the applied database) stopped in
``penknife route`` with DPL-0033: after one antenna round, ``filler_placement`` put 17,814
fill cells over the 17,165 that the refill had restored (``FILLER_0_0_1 overlaps
FILLER_0_0``). The run by hand is in ``baseline/combined/route-manual/log``.

The judge on ``build/eco/pktbuf/reduced`` (``judge.txt`` there) finds bar 3 and bar 4
met for change 01 and exits 2 for the missing combined drop. All 577 predicted rows of
change 01 that it reads are new timing groups whose prediction lies well above the
endpoint's worst slack in the start, so none could be judged. On the partial combined
drop 420 rows lie within their margin, 178 outside it and 943 belong to another group.
Those figures come from a partial patch and a locally changed engine, and they settle
nothing about the error bounds.

Flow faults found and fixed
---------------------------

- ``flock`` took the environment assignments in front of ``bin/penknife`` for a program
  name, so the first ``pktbuf-eco`` stopped with ``flock: failed to execute
  PKTBUF_BUILD=build/ci/pktbuf``. ECO_PENKNIFE now starts with ``env``.
- The judge looked for the timing reports only in the slack check's note, which signoff
  writes only when the check fails. It now falls back to ``timing/`` beside
  ``report.json``, as signoff documents.

The judge seen failing
----------------------

With the last line (``end``) cut from one ``sta.tsv`` of a copy of the partial combined
drop (``build/eco/judge-bad``) the judge exits 2 with::

   ERROR: build/eco/judge-bad/combined/signoff/timing/eg_b/fast_1p32V_m40C/sta.tsv: cut short or without slack rows

and bar 3 of that case reads ``not decided``. A missing ``report.json`` or ``count.txt``
fails it the same way.

Not run
-------

- Nothing of the full-size targets, since the full-size start was not ready.
- ``pktbuf-eco`` for the changes other than 01, and the tool's combined drop, which
  the engine faults above stop.
- The baseline's combined route and sign-off, stopped by DPL-0033.

Timed CI run
------------

``git clone /work/main /tmp/ci-clone`` at 6105477, then ``make ci JOBS=8`` there with an
empty ``build/`` on 2026-12-20 from 16:04:50, while other jobs kept the machine's load
near 20. It took 7 min 46 s and failed, as it should on this engine.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - engine
     - pass
     - 96
   * - unit tests, beside the stock flow
     - 76 of 87 pass
     - 20
   * - start (``pktbuf-reduced-start``)
     - pass
     - 318
   * - extraction
     - pass
     - 20
   * - revised netlists of 01 and 04
     - pass
     - 15
   * - run-01, run-04
     - code 3
     - 15, 17
   * - route, count, signoff of each
     - not run
     - \-

Both plans left the SRAM clock point unmapped (``A_CLK clock TIMING ... A_WEN: predicted
-0.2101``), and 04 also the spare flop's hold. The failing unit tests were
``Diff.R4MovedComparator``, ``Diff.S3GatedClock``, ``Diff.T9AndGateEnable``,
``Plan.R8HoldInMargin``, ``Plan.S3GatedClock``, ``Plan.T4GatePairing``,
``Plan.T5PortFrontier``, ``Plan.T6DeadChain``, ``Plan.T6MovedComparator``,
``Plan.T7UnmappedStillReports`` and ``Plan.T8DontTouchFrontier``. The closing line was
``end to end in 7 min: 4 passed, 8 failed``.

The steps that did not run took 1.5 min (route), under 10 s (count) and about 30 s
(equiv, placement and antenna) on the reduced block in ``build/eco/pktbuf/reduced``,
and the two chains run side by side, so we expect a passing run near 10 minutes. That
figure is an estimate until CI passes once.
