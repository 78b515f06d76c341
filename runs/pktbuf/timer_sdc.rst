pktbuf, the timer's constraints at full size
============================================

The engine now reads each mode's uncertainty, limits, exceptions and derates from
the file that the timer writes in the export (``sdc_MODE.sdc``), instead of the
setup's SDC. Before, its reader stopped at the word ``source`` inside signoff's
``sdc.tcl`` and took pktbuf's clock uncertainty as unknown. These runs check the
export and the plans of the frozen pktbuf start with the new reader. They were made
on 2026-12-21 on a machine shared with other jobs, so times are upper bounds.

Export
------

``penknife export`` of commit e9b28b7 with ``tests/cases/pktbuf/setup_full.tcl``
(``PKTBUF_BUILD=build/lead/pkt``, ``PKTBUF_START_SIGNOFF=build/lead/full-start-signoff``)
took 5 min 47 s. Every table and ``current.v`` is byte for byte that of the frozen
export (``build/s3/full/04/export``). ``design.tsv`` differs only in the SDC and SPEF
paths and the new ``timer_sdc`` keys.

Each mode's file has 7,347 lines, 6,834 of them continued with a backslash. The
longest command, the maximum delay from the held descriptor and configuration
registers, runs over 2,270 lines. The commands per mode are the same in eg_a and
eg_b, except for the value of the case analysis:

.. list-table::
   :header-rows: 1

   * - command
     - count
     - read as
   * - ``set_clock_uncertainty``
     - 8
     - 0.15 ns setup and 0.05 ns hold on each of the four clocks
   * - ``set_max_delay``, ``set_false_path``
     - 10, 4
     - all with ``-from``, so no exception at the endpoint
   * - ``set_timing_derate``
     - 2
     - late 1.05, early 0.95, equal to the export's derate
   * - ``current_design``
     - 1
     - pktbuf
   * - ``create_clock``, ``set_propagated_clock``, ``set_input_delay``, ``set_output_delay``, ``set_load``, ``set_driving_cell``, ``set_case_analysis``
     - 4, 4, 162, 144, 72, 89, 1
     - skipped

The pktbuf SDC sets no design limit, so fanout, transition and capacitance stay
at Liberty's. The plan log gives the same line for both modes:

::

  mode eg_a: uncertainty setup 0.15 ns, hold 0.05 ns, limits fanout -, transition -, capacitance -, no exception at the endpoint

Plans
-----

The engine of commit c1327bf (``penknife-engine plan``, ``PENKNIFE_THREADS=3``, two
at a time) planned 01 to 07 and 09 to 12 without options against this export. All
eleven map and prove in 13 to 81 s. Their ``changes.tcl``, ``patch.tsv``,
``predicted.tsv`` and ``report.txt``, and ``summary.tsv`` but for its seconds, are
byte for byte those of the plans of commit d8ce2a5 on the frozen export. No timing
group of these changes reached a pin without an anchor row, so the known
uncertainty was never used.

Change 08 was planned with ``-timing_advisory``. Its reference is the plan of run
c1 of the third full-size runs, made by the engine of commit 781b458, which lacks
the hold-fix change of commit 6c3f3f6 (a taken spare is passed over, review row Z1).
To tell the two causes apart, the engine of d8ce2a5 was run on the frozen export as
well, and this engine once more on a copy of the new export with a false path to
one pin added to each mode's file, which makes the mode's exceptions matched at the
endpoint and so withholds derived required times as the unknown uncertainty did.

.. list-table::
   :header-rows: 1

   * - plan of 08
     - engine, export
     - counted cells, removed
     - slow setup WNS, TNS (ns)
     - worst hold slow, fast (ns)
     - changed checks
   * - c1
     - 781b458, its own run's
     - 340, 267
     - -3.7383, -1719.6358
     - 0.1954, 0.0510
     - 23,242
   * - d8ce2a5
     - d8ce2a5, frozen
     - 340, 258
     - -3.6457, -1353.0092
     - 0.1954, 0.0510
     - 21,186
   * - timer's SDC
     - c1327bf, new
     - 340, 258
     - -3.6457, -1350.8171
     - 0.2003, 0.0538
     - 19,266
   * - endpoint exception added
     - c1327bf, new with a false path
     - not finished
     - not finished
     - not finished
     - not finished

The first three map every point and prove. The fourth plan was still running when
the machine it ran on was replaced, and its folder was lost, so it gives no figure. The patch (``patch.tsv``) of the last three is
the same. From c1 to d8ce2a5 the Z1 change moves the hold fixes, with 9 fewer cells
removed and 366.6 ns less predicted TNS. From d8ce2a5 to the timer's SDC, three
frontier pins read another copy of their net: ``eco_cell_205`` B takes ``net9769``
for ``net9767``, ``eco_cell_209`` B ``net9917`` for ``net9915``, and
``spare_c62_and2_0`` B the unbuffered ``_12386_`` for ``net9772``. Whether the
known uncertainty or the withheld required times cause that choice was to be told by
the fourth plan, and is not known.

Not run
-------

The run folders of this record were lost with the machine. The combined drop, routes and sign-off of these plans were not run, and the reduced
pktbuf was not exported, because its start database and extraction in the shared
build did not match.
