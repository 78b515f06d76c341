pktbuf, runs that set the start
===============================

These runs came before the start and each changed the RTL, the constraints or the flow
settings. Their work folders were overwritten by the next run, so the figures below are
copied from the logs and reports as they stood. The start itself is recorded in
"pktbuf start".

Reduced shake-out
-----------------

The first reduced run (first RTL, periods 5.0, 7.0, 10.0 and 8.0 ns) stopped in the spare
hook with ODB-0369, because a dont_touch instance refuses new connections. We now set
dont_touch only after every spare is connected. The rerun reached the final database in
9.5 minutes, and a partial signoff run of it found four faults of the flow settings:

.. list-table::
   :header-rows: 1

   * - signoff item
     - seen
     - cause and fix
   * - grid
     - 252 supply pins of spares on no net
     - global_connect skips dont_touch cells; it now runs before dont_touch is set
   * - electrical fanout
     - ``clkbuf_1_0_0_clk_reg/X`` drives 16
     - the tree builder's top branches; ``CTS_BUF_DISTANCE`` 50 in place of 100 kept every
       clock buffer at 8 loads or fewer in a tree built alone on the same placement
   * - drc NW.b1
     - 19 markers at x = 36.6 um
     - cells abutted the SRAM's left edge; a 4 um placement blockage now rings every SRAM
   * - floorplan
     - MPL-0006, later MPL-0065
     - the platform's 40 um macro halo; the SRAMs are placed by script, so the halo is 2 um
       and the blockages keep the channels

Its repair after the tree also strung up to 18 ``rebuffer`` cells in a row on one path,
about 2 ns of its -1.23 ns. ``SETUP_MOVE_SEQUENCE`` now leaves out the buffer move.

First full-size probe
---------------------

The full size went to the clock tree with the first RTL. The ingress missed by far: the
header check ran from the Gray-decoded read pointers through the free-space subtraction,
the queue multiplexer and the commit to more than a thousand counter and descriptor
enables.

.. code-block:: text

   placed, ideal clocks   clk_in   -2.406 ns  g_queue[5].u_ring_ptr.u_sync.q[7] to u_ingress.u_stats.count[1010]
   after the tree         clk_in   -2.818 ns  g_queue[1].u_ring_ptr.u_sync.q[7] to g_queue[5].u_desc.mem[8][0]
                          clk_eg_a -0.718 ns  g_bank[1].u_bank.g_lane[1].u_ram to u_egress.fifo_data[2][28]
                          clk_reg  +1.230 ns  reg_addr[10] to u_regs.reg_rdata[30]

We changed the RTL rather than the period: the counters take their events a cycle late,
the decoded pointers are registered, each queue's free space and congestion are
registered, with one idle input cycle after every last word so that they are never
stale, and the scheduler loads the head of the chosen queue in a state of its own.
Crossings of held data got a period of the capturing clock in place of the shortest
period.

Second full-size probe
----------------------

With that RTL the same flow gave, after the tree and its repair:

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - worst setup slack, slow corner
     - path
   * - ``clk_in``
     - 5.0 ns
     - -0.128 ns
     - ``u_ingress.u_stats.inc_q[11]`` to ``u_ingress.u_stats.count[988]``
   * - ``clk_eg_a``
     - 7.5 ns
     - +0.005 ns
     - SRAM read to ``u_egress.fifo_data[1][9]``
   * - ``clk_eg_b``
     - 10.0 ns
     - +2.505 ns
     - the same
   * - ``clk_reg``
     - 7.0 ns
     - +0.318 ns
     - ``reg_addr[7]`` to ``u_regs.reg_rdata[1]``

These are the periods of the start. The probe had 32,468 cells and filled 68% of a
1760 by 820 um core, so the start's core is 1800 by 840 um.

Reduced rerun
-------------

A second signoff run of the reduced block showed two more faults. Synthesis had merged
each domain's out-of-reset flop with the constant bits of the counter step registers,
which share its clock, reset and input, so the crossings list named registers that no
longer existed. The steps now have no reset, and their constant bits fold away. The fast
corner also missed hold by 39 ps at an SRAM data input, after the flow's own repair had
left its 50 ps margin, so the margin is now 100 ps.

First full start
----------------

The first ``make pktbuf-start`` (commit 312958d, ``clk_in`` at 5.0 ns) ran to GDS in
39 minutes, with 31,028 cells and a utilization of 65.0%. Its sign-off
(``--only logic,timing,layout,decks``) passed equivalence, the RTL comparison, structure,
crossings, placement, routing, antenna, LVS, power and drop, and the main DRC deck found
nothing. It failed three checks:

.. list-table::
   :header-rows: 1

   * - check
     - seen at sign-off
     - cause
   * - slack, setup
     - -0.502 ns at the slow corner, 135 of 5,002 endpoints in mode ``eg_a`` (TNS -9.65 ns)
     - the 32-bit counters' carry, ``u_ingress.u_stats.inc_q[6]`` to ``count[1151]``
   * - slack, hold
     - -0.185 ns slow, -0.054 ns typical, -0.077 ns fast, 5 to 7 endpoints
     - SRAM ``A_DIN`` pins, whose hold time grows as the input edge sharpens; the flow saw
       slower edges there than sign-off's extraction
   * - electrical
     - SRAM ``B_DOUT`` loads up to 99.4 fF (limit 64), 10 slews up to 3.12 ns (limit 2.51)
     - repair at global route removed the 13 buffers that ``repair_design`` had just put
       on those nets, as its first setup move

Two of the kit's extra DRC decks were still running after 40 minutes. Sign-off now leaves
the extra rules out, as a release does above 10,000 cells.

We moved ``clk_in`` to 5.5 ns, took the buffer removal out of the setup moves, and gave
``repair_design`` 20% margins on capacitance and slew. A hold margin of 0.25 ns, tried
first for the SRAM inputs, put hold delay on the paths of 4,630 endpoints, among them the
counters' own feedback, and the tree stage read -0.546 ns. The run was stopped there. In
its place the flow alone adds 0.35 ns of hold uncertainty at the SRAM clock pins, with
the margin back at 0.1 ns. That run read -0.538 ns at the tree stage, 24 endpoints on
the counters. Suspecting the synthesis target, which had moved to 5.5 ns with the clock,
we restarted at 5.0 ns and got the same tree stage to the last digit. A synthesis at
each target then gave byte-identical netlists (md5 ``a83496cf``), since the area script
does not use the target, so the target is back at 5.5 ns. The 0.16 ns lost against the
first start came with the other changes of settings, which we did not separate.

Second full start
-----------------

The run at commit 024306a (``clk_in`` 5.5 ns) went to GDS in 23 minutes, with 30,938 cells
and 64.6% utilization. Its sign-off cleared hold and most of the electrical faults, and
found new ones:

.. list-table::
   :header-rows: 1

   * - check
     - seen at sign-off
     - cause
   * - slack, setup
     - -0.648 ns slow, 458 of 5,003 endpoints in mode ``eg_a`` (TNS -41.4 ns)
     - the same counters, now behind longer fanout chains that the repair margins built
   * - electrical
     - 5 SRAM inputs with slews up to 1.37 ns (limit 0.60), ``B_DOUT[0]`` at 65.1 fF (limit 64)
     - hold repair after global routing drove SRAM address and data pins from delay cells,
       and nothing repairs slew after it
   * - parasitics
     - one spare tie net, ``spare_c38_lo_0``
     - routed and without opens, yet the extracted net leaves its tie cell unconnected

Its DRC, LVS and RTL checks were stopped when the next start began. The last start keeps
the hold repair to buffers, with ``sg13g2_dlygate4sd*`` put out of use, raises the
capacitance margin to 30%, takes 0.3 ns for the flow-only SRAM hold uncertainty and puts
``clk_in`` at 6.0 ns.

Third full start
----------------

With ``clk_in`` at 6.0 ns the tree stage read -0.741 ns on the SRAM read path and global
routing -1.319 ns on the counters. The worst ingress path now began with two hold buffers
on ``u_ingress.mem_wr_data``, the word register, which fed both the SRAM data pins and
the header logic, so repair for the SRAMs' hold slowed the header check. We stopped the run
at detailed routing and gave both SRAM ports registers of their own: the write port a
cycle behind the word register, and a read register at every SRAM output. With the write
a cycle late, the bench's ``reset_in`` run with seed 32 (an extra seed, outside
design.json) lost the last word of a committed packet to an ingress reset in that cycle:

.. code-block:: text

   ERROR 5015000: packet 39 word 5 is e37f1069

The write enables are now cleared by the flush alone. The eight runs of the bench then
passed with 14 seeds each. The capacitance margin went back to 20%.
