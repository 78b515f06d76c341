pktbuf start rebuilt, and the change set planned again
======================================================

The machine that held every full-size database was replaced, so the frozen pktbuf
start was built again from the committed files of commit 50665b9 with the make
targets of the README, on 2026-12-21 on 15 cores that other jobs shared:

.. code-block:: sh

   make pktbuf-start PKTBUF_CORES=10   # ORFS, 2,408 s
   make pktbuf-eco-start                # signoff --only timing,placement,routing,antenna,drc
   make -j3 pktbuf-revised              # the twelve changes and the combined drop, both sizes

The start came out the same as the one recorded in "pktbuf start", to every digit
that both give:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded start
     - rebuilt start
   * - cells placed, fill aside
     - 31,912
     - 31,912
   * - standard-cell area
     - 521,263 um2
     - 521,262.6 um2
   * - utilization
     - 65.3%
     - 65.29%
   * - signal wire length, vias
     - 1.318 m, 189,339
     - 1.3175 m, 189,339
   * - slow setup WNS (both modes)
     - -0.399 ns
     - -0.398868 ns
   * - hold, slow and fast
     - +0.200, +0.054 ns
     - +0.200268, +0.053838 ns
   * - router violations, DRC markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0 (signoff drc and antenna pass)

Sign-off fails on the same three items as before (parasitics on ``spare_c39_lo_1``,
the 12 slow setup endpoints and one SRAM output over 64 fF), as the known issue
"Start sign-off not clean" says.

Export and plans
----------------

``penknife export`` with ``tests/cases/pktbuf/setup_full.tcl`` took 337 s at commit
5e9770d and 383 s at commit 92e647b, which adds the port table (``ports_MODE.tsv``).
Every table that both write is byte for byte the same. The engine was then run alone
(``penknife-engine plan``, ``PENKNIFE_THREADS=3``, no options, one plan at a time) on
the eleven changes that map without options, first with the engine of commit be29ee0
on the first export and then with the engine of commit 7160fdb, which adds the
judgement of removed cells and the fixes of review rows AB1 to AB5, on the second.

.. list-table::
   :header-rows: 1

   * - change
     - counted cells, routed list
     - counted, be29ee0
     - counted, 7160fdb
     - plan time, 7160fdb
   * - 01
     - 2
     - 2
     - 2
     - 32 s
   * - 02
     - 1
     - 1
     - 1
     - 46 s
   * - 03
     - 20
     - 20
     - 20
     - 32 s
   * - 04
     - 6
     - 6
     - 6
     - 31 s
   * - 05
     - 15
     - 15
     - 15
     - 120 s
   * - 06
     - 46
     - 46
     - 46
     - 17 s
   * - 07
     - 20
     - 20
     - 20
     - 117 s
   * - 09
     - 6
     - 6
     - 6
     - 24 s
   * - 10
     - 68
     - 66
     - 66
     - 39 s
   * - 11
     - 5
     - 5
     - 5
     - 39 s
   * - 12
     - 14
     - 14
     - 14
     - 54 s

Every plan maps every point and proves. The change lists of the two engines are
byte for byte the same, so neither the removal judgement nor the port model changed
a choice on these changes, and no dead cell was kept (no ``warning: kept`` line).
The routed lists were not at hand to compare byte for byte, as they were lost with the
machine. The counts agree with them except 10, whose 66 the engine of commit d8ce2a5
already gave ("pktbuf, third full-size ECO runs").

Change 08 and the combined drop were planned with ``-timing_advisory`` by the engine
of commit 7160fdb on the second export, side by side with each other and with the
eleven plans above, on a machine that builds and unit tests of other branches shared.

.. list-table::
   :header-rows: 1

   * - change
     - counted (spares, new), run c1
     - counted (spares, new), 7160fdb
     - advisory checks
     - slow setup WNS predicted, less margin (ns)
     - plan time
   * - 08
     - 340 (89, 240)
     - 340 (89, 240)
     - 2,358
     - -2.3934, -3.7422
     - 1,477 s
   * - combined
     - 444 (100, 295)
     - 446 (94, 302), 3 pin moves
     - 2,505
     - -2.6471, -3.7970
     - 1,587 s

Both map every point and prove. The routed c1 patches, which differ from these,
signed off at slow setup WNS -2.9187 ns (08) and -2.7675 ns (combined) ("pktbuf,
routes of the advisory patches of 08 and the combined drop"), so the new plans are
no nearer bar 3. With the export's 383 s, the whole run of the combined drop would
take about 1,975 s on this shared machine, over the 1,800 s allowed, and 08 about
1,865 s. The engine of commit be29ee0 planned 08 in 1,560 s to the same counts, with
a different list.

Not run: no route or sign-off of these plans, and no no-edit rerun on the rebuilt
start, so bar 3 was not judged again.
