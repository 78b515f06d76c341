pktbuf, change 05 left unmapped on timing
=========================================

Change 05 removes the register ``sel_strict`` and reads ``cfg_strict[sel_queue]``
instead, an 8-to-1 selection of configuration bits. On the frozen start the plan
step left all 91 of its points unmapped:

.. code-block:: text

   u_egress.state[1]$_DFF_PN0_/D  data  TIMING  eg_a slow setup u_egress.deficit[0]$_DFFE_PN0P_/D: predicted -0.8742 margin 0.2329

The reference slack of that endpoint is 1.42 ns, so the patch was judged to cost
2.3 ns there. These runs used the engine alone (``penknife-engine plan``) on the
frozen start's export and the revised netlists, two runs at a time.

Cause
-----

``PENKNIFE_PLAN_TRACE=1`` printed the candidate's cells and the arrival at every pin
of every edit net. The patch cells were placed within 6 um of their estimates, apart
from two spares 64 and 75 um away, and each stage cost 0.2 to 0.4 ns. The patch
inputs were late instead. The logic stage took as the decoded selects the nets that
the start already had, and those arrive at the end of long paths:

.. code-block:: text

   eg_a slow net net9912 length 2e+02 um load 52 fF driver place9913/X
       place9913/X group 4 rise arrival 7.487 slew 0.3348 margin 0.05989
   eg_a slow net new net 7 length 6e+01 um load 16 fF driver sg13g2_a21o_1@6.1e+02,5.5e+02/X
       _28313_/A group 4 rise arrival 7.837 slew 0.1229 margin 0.1492

In the start, ``_28313_/A`` received ``sel_strict`` at 2.48 ns. ``sel_queue[0]`` runs
through fourteen hold buffers and two placement buffers to 5.11 ns before it is
decoded, and some decodes then pass chains of ``sg13g2_buf_1`` repeaters, ``net9912``
reaching 7.42 ns. The
patch output therefore arrived 5.4 ns later than the register output that it replaced.
The SDC played no part, since the ``u_cfg_eg`` registers are clocked by the egress
clock and the paths stay in group 4 (``clk_eg_a``).

Fixes
-----

Two rules were added (Penknife specification, "Frontier and patch" and "Mapping and
placement"):

- While a component still has a violation after its placement swaps, each other copy
  of each frontier net is tried and judged. This took the worst predicted slack from
  -0.874 to -0.268 ns. The roots of the buffer trees were at their fanout limit, so
  that was as far as copies alone could go.
- Where timing leaves a change unmapped, late frontier nets are replaced by the gate
  that drives their buffer tree, read from the earliest copies of its inputs, and the
  plan is made again. Change 05 then maps and proves with 15 counted cells (7 spares,
  6 new cells, 2 removed). Its tightest check is ``u_egress.deficit[21]`` at eg_a slow
  setup, predicted 0.416 ns with a margin of 0.371 ns.

Results
-------

Counted cells from ``summary.tsv``, before (commit e825be2) and after (commit a9d78f9):

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - 01
     - 2
     - 2
   * - 02
     - 1
     - 1
   * - 03
     - 20
     - 20
   * - 04
     - 6
     - 6
   * - 05
     - unmapped (91 points, ``TIMING``)
     - 15
   * - 06
     - 46
     - 46
   * - 09
     - 6
     - 6
   * - 10
     - 68
     - 68
   * - 11
     - 5
     - 5

Every change that mapped before wrote the same ``predicted.tsv`` after. Change 05
now takes 76 to 81 s in the plan step, against 13 s before, because it is planned
twice.

OpenSTA check
-------------

The change list of 05 was applied to the start database (``penknife apply``) and the
patched netlist timed in OpenSTA at slow with the start's sign-off SPEF, in mode eg_a.
New nets and changed nets then carry no wire parasitics, so the figures lean
optimistic. The start's netlist in the same script gave the export's own slacks.

.. list-table::
   :header-rows: 1

   * - endpoint, eg_a slow setup
     - start
     - plan's prediction
     - OpenSTA, patched
   * - ``u_egress.deficit[21]$_DFFE_PN0P_/D``
     - 1.880
     - 0.416
     - 0.604
   * - ``u_egress.deficit[0]$_DFFE_PN0P_/D``
     - 1.422
     - 0.416
     - 0.946
   * - ``u_egress.state[1]$_DFF_PN0_/D``
     - 4.016
     - 0.509
     - 2.740

The model is pessimistic at endpoints whose worst path did not pass the rewired pin.
It subtracts the loss at ``_28313_/A`` from the least pin slack on that branch, which
belongs to ``deficit[21]``, so ``state[1]`` is charged 3.5 ns where OpenSTA sees
1.3 ns. The first verdict stands on its own, though. OpenSTA's path from
``_28313_/A`` to ``deficit[0]`` takes 2.06 ns, so the first plan's 7.84 ns at that pin
would have left ``deficit[0]`` at about -0.70 ns, against -0.87 ns predicted. The worst OpenSTA path still runs through the hold chain into ``_40302_``, which was
not opened, because one inverter level gains less than 0.3 ns on its own. Neither the
route nor sign-off was run on change 05.
