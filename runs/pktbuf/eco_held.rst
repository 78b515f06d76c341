pktbuf, the change set on the held-configuration start
======================================================

The twelve changes and the combined drop were planned, routed and judged on the start
of the record "pktbuf start with the configuration held after a domain reset" (commit
83dd850), with the patches of that commit. The engine is that of commit ee52c60, as in
the record "pktbuf, the change set on the mended start", and no engine, flow or setup
file has changed since.

Run
---

On 2026-12-22, from a checkout of commit 0fde161, on 15 cores that the start's
sign-off, CI, a review bench and the baseline shared (load average 15 to 28 while the
plans ran):

.. code-block:: sh

   make -j3 build/pktbuf/full/revised/{01,...,12,combined}/done
   make pktbuf-eco-start
   make pktbuf-rerun
   make pktbuf-eco ECO_ROUTES=4 ECO_RUN_LOCK=build/eco/pktbuf/full/%/run.lock
   make pktbuf-baseline ECO_ROUTES=2
   # the five cases that stopped, with the advisory option, in a folder of their own
   make pktbuf-eco ECO_BUILD=build/eco/pktbuf/full-adv ECO_CASES="05 06 08 12 combined" \
     ECO_ROUTES=5 ECO_RUN_LOCK=build/eco/pktbuf/full-adv/%/run.lock \
     ECO_PLAN_OPTIONS=-timing_advisory ECO_ROUTE_OPTIONS=-no_guard

Each case had a lock of its own, so the times below were taken side by side with other
plans, routes and sign-off runs, and are longer than a run alone.

Plans
-----

Eight changes map without options: 01, 02, 03, 04, 07, 09, 10 and 11. The other five
stop, as they did in a first run of the same start and engine on an earlier machine,
whose build was lost before it was recorded:

- 05: 101 points ``TIMING``, predicted -0.307 ns at ``u_egress.deficit[0]`` D against a
  margin of 0.775 ns;
- 06: 1,345 points ``TIMING``, predicted +0.216 ns at ``g_queue[2].u_desc.mem[0][0]`` D
  against 0.274 ns;
- 08: 1,222 points ``TIMING``, predicted -0.775 ns at ``g_queue[0].u_desc.mem[0][0]`` D;
- 12: 1,170 points ``TIMING``, predicted -1.44 ns at the same endpoint;
- combined drop: 1,521 points ``ELECTRICAL``, a patch edge reaching 0.649 ns at
  ``g_bank[0].u_bank.g_lane[0].u_ram/B_ADDR[0]`` against the SRAM's 0.595 ns limit.

Under ``-timing_advisory`` 05, 06 and 08 map. The combined drop leaves the same 1,521
points ``ELECTRICAL``. 12's plan ends with code 2: after a physical stage that mapped
every point (100 spares, 498 new cells), the engine reports ``current.v:160983:
combinational loop through instance _20897_``, an ``sg13g2_o21ai_1`` of the start that
the patch must have closed into a loop. The fault was not traced. On the start of
commit 3cd3f24, 12 mapped without options.

The logic stage alone of 08, 12 and the combined drop took 1,280 to 1,570 s without
options and 1,980 to 2,300 s with them, beside up to twelve other runs.

Results
-------

Times are export, plan and apply from ``run/time.tsv``. Counted cells are those of
``penknife count``, the baseline's from its own applied result. The checks are
signoff's equiv, placement, antenna, routing and drc; cell area is against the
start's 537,873 um2; bar 3 is ``flow/bar3.tcl`` against the no-edit rerun.

.. list-table::
   :header-rows: 1

   * - change
     - plan
     - export, plan, apply
     - counted (baseline)
     - checks, cell area
     - bar 3
   * - 01
     - default
     - 581 s, 35 s, 9 s
     - 3 (320)
     - pass, +0.001%
     - met
   * - 02
     - default
     - 553 s, 49 s, 9 s
     - 1 (1,981)
     - pass, +0.000%
     - met
   * - 03
     - default
     - 586 s, 42 s, 15 s
     - 20 (29)
     - pass, +0.019%
     - met
   * - 04
     - default
     - 532 s, 38 s, 11 s
     - 8 (286)
     - pass, +0.003%
     - met
   * - 05
     - ``-timing_advisory``
     - 663 s, 1,141 s, 19 s
     - 808 (1,107)
     - pass, +0.628%
     - missed
   * - 06
     - ``-timing_advisory``
     - 666 s, 498 s, 15 s
     - 61 (2,590)
     - pass, +0.048%
     - missed
   * - 07
     - default
     - 441 s, 45 s, 7 s
     - 20 (2,447)
     - pass, -0.005%
     - met
   * - 08
     - ``-timing_advisory``
     - 665 s, 2,752 s, 11 s
     - 499 (2,430)
     - pass, +0.029%
     - missed
   * - 09
     - default
     - 294 s, 30 s, 8 s
     - 6 (29)
     - pass, +0.006%
     - met
   * - 10
     - default
     - 352 s, 53 s, 7 s
     - 56 (74)
     - pass, +0.087%
     - met
   * - 11
     - default
     - 324 s, 53 s, 8 s
     - 3 (3,805)
     - pass, +0.004%
     - met
   * - 12
     - unmapped (code 2 with the option)
     -
     - none (2,164)
     - not routed
     -
   * - combined drop
     - unmapped
     -
     - none (5,751)
     - not routed
     -

Every routed result, like the start and the no-edit rerun, fails signoff's parasitics
check on the three spare tie nets that OpenRCX leaves out and its electrical check on
the capacitance of the SRAM output ``g_bank[2].u_bank.g_lane[1].u_ram/B_DOUT[8]`` at
slow. 09 fails electrical once more, in ``port_buffers``::

   port_buffers fail 3 ports meet logic with no buffer or pad between: reg_addr[0], reg_addr[1], reg_addr[8]

Its change list connects the patch's new gates to the port nets themselves
(``pk::connect eco_cell_2 A {reg_addr[0]}``), ahead of the input buffers that the
flow placed, so 09 misses bar 4. No other routed change meets a port net.

The rerun has no failing endpoint. The three advisory patches miss bar 3 at slow:

- 05: mode ``eg_a`` setup WNS -1.863 ns and TNS -80.06 ns, 91 endpoints newly failing,
  all in the egress scheduler (72 of them ``u_egress.deficit``, the rest ``remaining``,
  ``rd_ptr``, ``rr_next``, ``state`` and ``head_deficit``); mode ``eg_b`` has none;
- 06: setup WNS -0.240 ns and TNS -2.25 ns in both modes, 25 descriptor writes
  (``g_queue*.u_desc.mem``) newly failing;
- 08: setup WNS -4.528 ns and TNS -870.4 ns in both modes, 1,157 endpoints newly
  failing, 1,024 of them descriptor writes and the rest ``u_ingress.wr_commit``, the
  descriptor write pointers and the counter events.

In the first run of this start on the earlier machine, 05 missed by 0.885 ns over 85
endpoints and 08 by 4.59 ns over 1,137. Under load the advisory plan of 05 came out
differently, and we did not look further into why.

The baseline's applied results of all thirteen cases pass equiv. Its routed combined
drop passes equiv, placement, antenna, routing, parasitics and drc, and fails slack
(setup WNS -58.09 ns) and electrical (slew, fanout and ``port_buffers``).

Bars
----

``make pktbuf-judge ECO_CHANGES="01 ... 12"`` (``eco_held_judge.txt``, without the lines of each endpoint) reads only ``build/eco/pktbuf/full``,
where 05, 06, 08, 12 and the combined drop have no result, and stops with 15 input
problems, so it meets no bar. Its rows for the routed cases agree with the table above.
With the advisory results of ``build/eco/pktbuf/full-adv`` added by hand:

- bar 1: equiv passes on the eleven routed changes; 12 and the combined drop are
  unmapped, so the bar is not met;
- bar 2: 1,485 counted cells against the baseline's 15,098 on the eleven, 90.2% fewer;
  05 alone is 27.0% lower and 10 alone 24.3% lower, and the bar, which counts the sum
  and the combined drop, is not decided while 12 and the combined drop have no count;
- bar 3: met on the eight default plans, missed on 05, 06 and 08;
- bar 4: placement, DRC, antenna and routing pass on all eleven, cell area -0.005% to
  +0.628%; 09 breaks ``port_buffers``;
- run time: 331 to 643 s for the default plans, 1,179 s for 06, and over the limit of
  30 minutes on 05 (1,823 s) and 08 (3,427 s); the logic stage of 12 and of the
  combined drop alone took over 30 minutes under the option.

``make pktbuf-correlate`` on the eight default cases and ``flow/correlate.tcl`` on 05,
06 and 08, which count the checks whose signed-off slack is below the prediction less
its margin, pass 11 alone. The others have 18 (02) to 520 (03) such checks, 1,777 on
05 and 5,029 on 08. The worst excess is 0.628 ns on 05, 0.182 ns on 08 and at most
52 ps on the rest.

Not run
-------

The kit's extra DRC and density rules, and gate simulation of the routed results. hdrparse was not run again.
