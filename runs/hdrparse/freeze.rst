hdrparse freeze
===============

The header parser's RTL, testbench, constraints, flow settings, signoff
configuration and the twelve changes were frozen at commit 9c2022bde985e9e7b0c345958001c80cbc28c53d, so that
Penknife cannot be tuned on them. Every figure below comes from that commit's files,
synthesised on 2026-12-20 by the stock ORFS synthesis for ihp-sg13g2 (Yosys 0.69,
``ABC_AREA = 1``, ABC clock 8800 ps) with these commands from the repository root:

.. code-block:: sh

   make -f tests/cases/hdrparse/block.mk hdrparse-synth
   make -f tests/cases/hdrparse/block.mk hdrparse-synth HDRPARSE_CONFIG=reduced
   make -j4 -f tests/cases/hdrparse/block.mk hdrparse-revised
   make -f tests/cases/hdrparse/block.mk hdrparse-bench
   make -f tests/cases/hdrparse/block.mk hdrparse-revised-bench

The counts are read from each run's ``reports/synth_stat.txt`` by
``tests/cases/hdrparse/flow/count_cells.py``. The start is in
``build/hdrparse/full``, the reduced start in ``build/hdrparse/reduced`` and the
revised netlists in ``build/hdrparse/full/revised/NN``, with ``all`` for the
combined drop.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - buffers
     - ties
     - cells without buffers and ties
     - flip-flops
     - bench runs passed
   * - start, full
     - 25,258
     - 2,829
     - 2
     - 22,427
     - 4,407
     - 8 of 8
   * - start, reduced
     - 7,786
     - 612
     - 2
     - 7,172
     - 1,956
     - not run
   * - 01_miss_gate
     - 25,413
     - 2,890
     - 2
     - 22,521
     - 4,407
     - 7 of 8
   * - 02_rules_off
     - 25,276
     - 2,871
     - 2
     - 22,403
     - 4,407
     - 1 of 8
   * - 03_pause
     - 25,415
     - 2,905
     - 2
     - 22,508
     - 4,408
     - 7 of 8
   * - 04_tag_early
     - 25,375
     - 2,844
     - 2
     - 22,529
     - 4,408
     - 8 of 8
   * - 05_no_alive
     - 25,340
     - 2,802
     - 2
     - 22,536
     - 4,406
     - 8 of 8
   * - 06_count_reset
     - 25,348
     - 2,808
     - 2
     - 22,538
     - 4,407
     - 7 of 8
   * - 07_inner_vlan
     - 25,504
     - 2,845
     - 2
     - 22,657
     - 4,409
     - 0 of 8
   * - 08_udplite
     - 25,284
     - 2,872
     - 2
     - 22,410
     - 4,407
     - 7 of 8
   * - 09_port_range_open
     - 25,232
     - 2,857
     - 2
     - 22,373
     - 4,407
     - 2 of 8
   * - 10_symmetric_hash
     - 24,834
     - 2,814
     - 2
     - 22,018
     - 4,407
     - 0 of 8
   * - 11_rdata_error_zero
     - 25,365
     - 2,778
     - 2
     - 22,585
     - 4,407
     - 8 of 8
   * - 12_bad_drop
     - 25,412
     - 2,860
     - 2
     - 22,550
     - 4,407
     - 0 of 8
   * - all twelve
     - 24,760
     - 2,846
     - 2
     - 21,912
     - 4,410
     - 0 of 8

The full start has 22,427 cells without buffers and ties against the planned 24,000,
and passed signoff's size check (``signoff run signoff/hdrparse.toml --only
crossings,structure,size``, out folder ``build/hdrparse/signoff/crossings``, figure
``synth_cells=25258``). The reduced
configuration is larger than the few thousand cells we aimed for: the header window,
the descriptor and the pipeline registers do not shrink with the parameters.

The start's bench passed all eight runs, both through ``hdrparse-bench`` and through
``signoff run signoff/hdrparse.toml --only design,bench`` (out folder
``build/hdrparse/signoff/bench``: design 14 of 14, bench 12 of 12, figure
``bench_cycles=51026``). The eight runs simulate in 1.2 s together, and the check
took 36 s with the Verilator build.

What the revised netlists show
------------------------------

* Each revised netlist differs from the start's, source references left out (the
  check in ``hdrparse-revised``). ABC maps the whole block again for any change, so
  even the one-gate change 01 moves a few hundred cells between types and every
  generated name is renumbered. A second synthesis of the unchanged start, in
  ``build/hdrparse/repro``, gave exactly the start's netlist, so the differences come
  from the changes and not from the tool.
* The flip-flop names show the intended state changes: ``pause`` is added by 03,
  ``u_capture.last_tag`` (its RESET_B on a tie cell) by 04, and
  ``u_capture.alive`` is gone in 05. 07 keeps two more capture bits
  (``u_capture.hdr_data[152]`` and ``[153]``), the low bits of byte 19, which the
  start never read. In 06 the reset pins of all 192 hit-counter flip-flops move to
  the new net ``u_match.count_rst_n``.
* The bench on the changed RTL passes where the change keeps behaviour (04, 05 and
  11) and fails where it changes it, each with the symptom in its own run logs under
  ``build/hdrparse/full/revised/NN/bench``. 01 fails the errors run, whose second
  part turns the rules off (MISSES read 0x4b0, model 0x5dc). 02 misses rules that
  should hit. 03 and 06 fail the regs run (CTRL reads back bit 2, and the hit
  counters read zero once the rules are off). 07 reports the inner VID. 08 fails only
  in reg_reset, the one run whose random protocols included 136. 09 misses packets
  at the top of a destination range, and 10 and 12 change every hash and the action
  of every bad packet.

The bench fails on a broken copy
--------------------------------

We checked that the bench fails on deliberately broken copies of the RTL, which were
not committed (``tests/cases/hdrparse/tb/run_bench.sh`` on a copy in ``/tmp``, logs in
``build/hdrparse/broken`` and ``build/hdrparse/broken2``):

* With the IPv6 version test comparing against 4, all eight runs failed, for example
  ``mismatch: descriptor 3`` with ``flags 40`` against ``flags 0a``.
* With ``reg_ready`` no longer waiting for the line domain, all eight runs failed with
  ``register response missing``, and ``line_reset`` also with ``register port ready
  while a domain is in reset``.

The cell counter fails on a missing report and on a cut one (``cell types add up to
3575, not 35128``).

What was not run
----------------

* The full-size flow (``make -f tests/cases/hdrparse/block.mk hdrparse-start``) has
  not run, so the periods of 8.8 ns and 10.0 ns stay provisional. The line period
  rests on one placement of the full configuration at a trial period of 6.4 ns
  (``build/hdrparse/estimate``, without spares), whose worst slow-corner path was
  8.0 ns with placement parasitics.
* Of signoff we ran only design and bench, the early constraint checks on that
  placement (sdc, constrained and exceptions passed, after a fix to the output budgets
  that named the input ``out_ready``) and crossings, structure and size on it.
  Gate-level simulation, coverage, mutants, equivalence and everything after routing
  are open.
* The revised netlists of the reduced configuration were not synthesised.
* The bench runs the full configuration only, and never a netlist.
* The spare hook has not run inside this block's flow.
