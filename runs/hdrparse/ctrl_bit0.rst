hdrparse, changes 01, 02 and 06 with change 02's sense of CTRL bit 0
=====================================================================

Change 02 inverted CTRL bit 0 only where ``hdrparse_match`` registers the hits. Change
01's gate of ``MISSES`` and change 06's reset of the hit counters still took bit 0 set
as "rules on", so in the combined drop ``MISSES`` counted every packet while the rules
were off, and the hit counters were held at zero exactly while a rule could hit. Change
02 now inverts the bit where the match block takes it from ``CTRL``, and 01 counts a
miss from a new ``match_miss`` output of the match block, so every use of the bit takes
02's sense in the combined drop. The start RTL is unchanged. 06's patch text is
unchanged too, but its revised netlist and ECO were made again with the others.

Bench
-----

The run ``rules_enable`` checks both rules on the combined drop, and on 01, 02 and 06
alone with each change's own sense of bit 0. ``make hdrparse-bench-revised`` on the
patches before the mend::

  FAIL all +test=rules_enable,+rules_on=0,+miss_gate=1,+seed=21
  [7255000] mismatch: MISSES while the rules apply rose by 0, want 10
  [8865000] mismatch: MISSES while the rules are off rose by 10, want 0
  [10805000] mismatch: hit counter 0 while the rules apply rose by 0, want 10
  3 passed, 1 failed

and after it, at commit 5f0d13b::

  pass all +test=rules_enable,+rules_on=0,+miss_gate=1,+seed=21
  pass 01 +test=rules_enable,+rules_on=1,+miss_gate=1,+seed=21
  pass 02 +test=rules_enable,+rules_on=0,+seed=21
  pass 06 +test=rules_enable,+rules_on=1,+seed=21
  4 passed, 0 failed

Start
-----

The machine had been replaced, so the start was built again from the frozen sources on
2026-12-22 with ``make hdrparse-start HDRPARSE_CORES=6`` and judged with
``make hdrparse-eco-start`` (timing, placement, routing, antenna and drc). It has the
figures of the run record "hdrparse start": 30,562 cells, 486,043.29 um2 of cells,
191,933 vias, slow setup slack +0.198 ns and fast hold slack +0.036 ns, no DRC
marker. The ECO runs below read its sign-off parasitics. All of them were made with
the make targets of ``mk/hdrparse_eco.mk`` as commit 585765e has them, on the
hdrparse sources and engine of commit 88080b0:

.. code-block:: sh

   make -j4 build/hdrparse/full/revised/{01,02,06,all}/cells.txt
   make hdrparse-rerun
   make hdrparse-eco HDR_ECO_CHANGES="01 02 06" HDR_ECO_ROUTES=4
   make -j2 build/eco/hdrparse/full/baseline/{01,02,06}/{count.txt,equiv/report.json}

Results
-------

The revised netlists have 25,361 cells (01), 25,378 (02), 25,348 (06) and 24,849 (the
combined drop). Times are those of ``run/time.tsv``. Each route took about 4.5 minutes.

.. list-table::
   :header-rows: 1

   * - change
     - export, plan, apply
     - counted (baseline)
     - equiv, placement, antenna, routing, drc
     - cell area
     - bar 3
   * - 01
     - 47, 20, 2 s
     - 2 (670)
     - pass
     - +0.000%
     - met
   * - 02
     - 44, 22, 3 s
     - 2 (3,100)
     - pass
     - +0.000%
     - met
   * - 06
     - 41, 10, 2 s
     - 56 (850)
     - pass
     - +0.015%
     - met
   * - combined
     - plan 940 s, exit code 3
     - not mapped
     - not routed
     -
     -

Every result and the no-edit rerun have no failing endpoint in either corner, so
``flow/bar3.tcl`` reads zero WNS and TNS and no new failure for each::

  func     slow_1p08V_125C    setup     0.0000     0.0000     0.0000     0.0000        0
  bar 3 met

The baseline's results of 01, 02 and 06 pass equiv. 01 now counts 2 cells, where the
patch of the old 01 counted 3.

The combined drop stays unmapped: its plan leaves 790 points ``TIMING``, 1,079
failing points in all, most of them accepted jointly with ``u_capture.word_index[3]``
D or ``in_ready``, where the old combined drop left 84. It was not planned with
``-timing_advisory``, and its baseline was stopped unfinished after 134 minutes, in
the proof of its patch.

Not run: the correlation of predicted and signed-off slack, the bench on the revised
netlists, and the changes that this mend does not touch, whose results stand in the
run record "hdrparse start".
