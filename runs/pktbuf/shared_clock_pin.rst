pktbuf, start-point margin from the shared clock pin
====================================================

The first full-size runs lost changes 02, 04 and 11 as ``TIMING`` by 8 to 17 ps, and
most of each margin was the capture clock's whole late-minus-early spread. The
engine of commit 775e2db takes instead the spread gained below the shared clock pin,
as the Penknife specification now gives it in "Error bounds". We ran its plan step
alone on the frozen full-size start (the export of the "pktbuf start" record and the
revised netlists of ``make pktbuf-revised``):

.. code-block:: sh

   penknife-engine plan -export EXPORT -revised REVISED/NN/pktbuf.v -out NN

The engine of commit ef85476, which still adds the whole spread, ran on 04 and 12 to
check that it gives what the first runs gave. The machine was shared with other runs,
so the times are upper bounds, and they are of the plan step alone, without the
export that ``penknife run`` makes first.

Results
-------

.. list-table::
   :header-rows: 1

   * - change
     - whole spread (first runs)
     - spread below the shared pin
     - plan (s)
   * - 01
     - proved, 2 cells counted
     - same plan and timing
     - 10
   * - 02
     - ``TIMING`` at ``u_ingress.wr_commit[42]$_DFFE_PN0P_/D``, predicted 0.230, margin 0.2465
     - proved, 1 new cell; that endpoint predicted 0.2376, margin 0.2011
     - 20
   * - 03
     - proved, 20 cells counted
     - same plan and timing
     - 11
   * - 04
     - ``TIMING`` at ``u_ingress.wr_commit[55]$_DFFE_PN0P_/D``, predicted 0.201, margin 0.2086
     - proved, 4 spares and 2 new cells (6 counted); that endpoint predicted 0.188, margin 0.1557
     - 15
   * - 05
     - ``TIMING`` at ``u_egress.deficit[0]$_DFFE_PN0P_/D``, predicted -0.8988, margin 0.2621
     - unchanged
     - 13
   * - 11
     - ``TIMING`` at ``g_queue[0].u_desc.mem[13][0]$_DFFE_PP_/D``, predicted 0.2715, margin 0.2845
     - proved, 5 new cells; that endpoint predicted 0.2655, margin 0.2281
     - 21
   * - 07
     - ``ELECTRICAL``, 1,134 points
     - ``ELECTRICAL``, 1,135 points
     - 345
   * - 12
     - ``ELECTRICAL``, 1,127 points
     - ``ELECTRICAL``, 5 points listed, as with the engine of ef85476
     - 406

All figures are slow setup in mode ``eg_a`` (``eg_b`` gives the same) and in ns. The
plan reports of the three changes that now map say:

.. code-block:: text

   02:  9470 changed endpoint checks, every one feasible
        9464 of them with a shared clock pin, saving 37.3 ps of margin on average
   04:  9494 changed endpoint checks, every one feasible
        9480 of them with a shared clock pin, saving 8.2 ps of margin on average
   11:  4784 changed endpoint checks, every one feasible
        4764 of them with a shared clock pin, saving 37.2 ps of margin on average

The 217 start points that reach ``u_ingress.wr_commit[55]$_DFFE_PN0P_/D`` share only
the root buffer of the ``clk_in`` tree (``clkbuf_0_clk_in_regs/X``, 0.053 ns of spread
at slow), so 0.135 ns of the capture pin's 0.188 ns stays in its margin. Building the
clock trees and the shared pins of the four scenarios added 0.8 to 1.4 s to the
timing model, and the physical stage of 07 and 12 took as long as before (245 and
247 s).

What is left
------------

- Every register behind the egress clock mux (``u_eg_clk_mux``) gets no shared pin and
  keeps the whole spread, so 01, 03 and 05, whose endpoints are egress or register-bus
  ones, gain nothing. Register-bus endpoints get none either, because the ``reg_addr``
  ports start paths of ``clk_reg``.
- Change 05 is not a margin case. Its endpoint is predicted at -0.90 ns against a
  reference slack of 1.42 ns, and the cause was not looked for.
- On 12 both engines list 5 unmapped points of 1,172 failing ones while mapping no
  cell, so the report gives no reason for the other points.
- Shared pins are kept per launching clock, not per timing group, which can only
  raise the pin and so keeps the bound safe.

Not run
-------

Route, count, signoff's equiv and timing on 02, 04 and 11, so bar 3 is not judged on
them, and the correlation of their predictions against signed-off slack.
