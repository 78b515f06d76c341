pktbuf, correlation of the full-size ECO results
================================================

Every endpoint that a plan touches carries a predicted slack and a margin in the
plan's ``predicted.tsv``, and the Penknife specification (Timing, Error bounds)
requires the signed-off slack after the reroute to be at least the prediction less
that margin. We checked this on the four changes that were routed at full size
(01, 03, 06 and 09). The plans and routes are those of 2026-12-20 recorded in
"pktbuf, first full-size ECO runs": engine of commit 25a7d7c, front end of commit
7f71639, frozen start of commit 88d0656. The signed-off timing is that run's
``signoff run ... --only timing`` of each routed result (``build/runs1/full/NN.timing``)
and of the no-edit rerun (``build/runs1/full/rerun.signoff``). Every figure below
comes from ``flow/correlate.tcl`` of commit 5ec9170, run on those folders as

.. code-block:: sh

   tclsh flow/correlate.tcl -rerun build/runs1/full/rerun.signoff \
       build/runs1/full/NN/plan build/runs1/full/NN.timing NN.tsv

or from its ``NN.tsv`` (the layout is in the Penknife interface formats,
correlation.tsv). ``make pktbuf-correlate`` runs the same check on a build of
``mk/eco.mk``.

Method
------

Signoff reports one worst slack per endpoint and check, while the plan predicts
one slack per timing group. We compare the endpoint's signed-off worst slack with
its predicted worst over all its groups, and a group the plan did not change counts
at its export slack. This is the only figure that both sides have, and it is the
one that bar 3 judges. The bound is the lowest prediction less margin over the
groups, so an endpoint with one group keeps its own margin. A plan with several
groups at one endpoint is rare here (four endpoints of 09, none of the others), and
on none of them did an unchanged group set the worst. The check exits with code 3
on all four changes.

Results
-------

The two modes give the same figures except in the setup rows of 03. The tables
below the first show mode ``eg_a``. Outside counts endpoint checks
whose error (signed-off less predicted) is below minus their margin, and bare
counts those among them whose margin is zero.

.. list-table:: Per change, both modes
   :header-rows: 1

   * - change
     - endpoint checks
     - outside
     - bare
     - worst excess with a margin
     - worst excess, bare
   * - 01
     - 962
     - 6
     - 0
     - 31.8 ps, ``reg_rvalid`` slow hold
     - none
   * - 03
     - 1,738
     - 344
     - 108
     - 14.9 ps, ``u_egress.head_length[5]`` slow setup (``eg_a``)
     - 27.3 ps, SRAM pin ``B_MEN`` slow setup
   * - 06
     - 21,104
     - 162
     - 58
     - 23.8 ps, ``u_ingress.wr_commit[15]`` slow setup
     - 23.8 ps, ``u_ingress.wr_commit[14]`` slow setup
   * - 09
     - 1,018
     - 46
     - 24
     - 91.1 ps, ``reg_rdata[3]`` slow hold
     - 11.8 ps, ``u_regs.in_snap_index[4]`` fast hold

Every outside row is of kind ``changed`` except the new endpoint
``spare_c44_dff_0/RESET_B`` of 03 (slow recovery, error -19.2 ps against a margin
of 13.4 ps). The other 30 rows of the two used spare flip-flops were inside, and
no plan had a group that was new at an old endpoint.

.. list-table:: Mode eg_a by corner and check (excess and mean absolute error in ps)
   :header-rows: 1

   * - change
     - corner
     - check
     - endpoints
     - outside
     - bare
     - worst excess
     - mean abs. error
   * - 01
     - fast
     - setup / hold
     - 197 / 53
     - 0 / 2
     - 0 / 0
     - 0 / 8.7
     - 65.2 / 1.5
   * - 01
     - slow
     - setup / hold
     - 197 / 34
     - 0 / 1
     - 0 / 0
     - 0 / 31.8
     - 200.1 / 2.0
   * - 03
     - fast
     - setup / hold
     - 286 / 27
     - 72 / 0
     - 21 / 0
     - 10.7 / 0
     - 20.1 / 10.8
   * - 03
     - fast
     - recovery / removal
     - 61 / 61
     - 10 / 0
     - 0 / 0
     - 0.6 / 0
     - 5.8 / 5.2
   * - 03
     - slow
     - setup / hold
     - 286 / 26
     - 71 / 0
     - 40 / 0
     - 27.3 / 0
     - 56.4 / 27.5
   * - 03
     - slow
     - recovery / removal
     - 61 / 61
     - 21 / 0
     - 0 / 0
     - 8.5 / 0
     - 20.0 / 18.2
   * - 06
     - fast
     - setup
     - 1,218
     - 12
     - 2
     - 8.1
     - 16.6
   * - 06
     - fast
     - recovery / removal
     - 2,029 / 2,029
     - 0 / 5
     - 0 / 0
     - 0 / 3.3
     - 27.6 / 12.0
   * - 06
     - slow
     - setup
     - 1,218
     - 44
     - 27
     - 23.8
     - 10.4
   * - 06
     - slow
     - recovery / removal
     - 2,029 / 2,029
     - 0 / 20
     - 0 / 0
     - 0 / 17.7
     - 90.4 / 18.0
   * - 09
     - fast
     - setup / hold
     - 201 / 54
     - 2 / 7
     - 1 / 5
     - 0.9 / 26.8
     - 49.2 / 2.8
   * - 09
     - slow
     - setup / hold
     - 201 / 53
     - 4 / 10
     - 2 / 4
     - 9.0 / 91.1
     - 173.8 / 8.0

In ``eg_b``, 03 has 70 fast and 69 slow setup endpoints outside (17 and 30 bare),
and its worst slow setup excess with a margin is 7.9 ps. The large mean errors of
01 and 09 at slow setup are pessimism: signoff came out up to 635 ps above the
prediction there, and the bound is one-sided.

The worst endpoints, slacks in ns (``eg_a``, slow corner):

.. list-table::
   :header-rows: 1

   * - change
     - endpoint, check
     - start
     - rerun
     - predicted
     - signed off
     - error
     - margin
   * - 09
     - ``reg_rdata[3]``, hold
     - 0.7178
     - 0.7178
     - 0.7871
     - 0.6846
     - -0.1025
     - 0.0114
   * - 09
     - ``u_regs.in_snap_index[4]$_DFFE_PN0P_/D``, hold
     - 0.8152
     - 0.8152
     - 0.8185
     - 0.7765
     - -0.0420
     - 0.0033
   * - 01
     - ``reg_rvalid``, hold
     - 0.5781
     - 0.5781
     - 0.6252
     - 0.5853
     - -0.0399
     - 0.0081
   * - 06
     - ``u_ingress.wr_commit[15]$_DFFE_PN0P_/D``, setup
     - 0.5262
     - 0.5263
     - 0.5358
     - 0.5024
     - -0.0334
     - 0.0096
   * - 03
     - ``u_egress.head_length[5]$_DFFE_PN0P_/D``, setup
     - 1.0124
     - 1.0127
     - 1.0254
     - 0.9976
     - -0.0278
     - 0.0129
   * - 03
     - ``g_bank[3].u_bank.g_lane[1].u_ram/B_MEN``, setup
     - 4.0435
     - 4.0410
     - 4.0435
     - 4.0162
     - -0.0273
     - 0

The start column is the plan's reference, the start's sign-off slack as exported.
On every endpoint with a single group the no-edit rerun stayed within 6.5 ps of it
(03 moved by -6.5 to +1.9 ps, 06 by -3.1 to +1.4 ps, 01 and 09 by at most 0.1 ps),
so the errors above belong to the ECO's own reroute and model, not to the rerun.

Bounds that look exceeded
-------------------------

- Hold on the register-bus outputs and the registers beside them. The plans of 01
  and 09 predicted hold gains of 47 and 69 ps at ``reg_rvalid`` and
  ``reg_rdata[3]``, while signoff gave +7 and -33 ps. The errors are 4.9 and 9.0
  times the margins. These rows carry only the changed-wire and existing-cell
  bounds, which scale with the delta, so a delta of the wrong sign is not covered.
  At the slow corner the hold errors with a margin reach 91.1 ps beyond it (09) and
  31.8 ps (01).
- Setup at the slow corner on 03 and 06, with a margin, by up to 14.9 and 23.8 ps,
  with errors up to 2.4 and 3.5 times the margin. The fast corner is exceeded by up to 9.8 ps
  (03) and 5.9 ps (06).
- Recovery and removal on 03 and 06 by up to 8.5 and 17.7 ps at slow.
- The new endpoint ``spare_c44_dff_0/RESET_B`` (03, slow recovery) by 5.8 ps, the
  only row of a new endpoint outside.

To bring every row with a margin inside, the worst endpoint's margin must grow by
92 ps at slow hold, 24 ps at slow setup, 18 ps at slow removal and 9 ps at slow
recovery, and the hold bound must also cover a delta of the wrong sign. The single
margin per endpoint does not show which bound row is short, and ``predicted.tsv``
would need the margin split by row to tell. The specification's bounds were not
changed here.

Bare endpoints come from rows of ``predicted.tsv`` with a margin of 0 (74 rows of
01, 112 of 03, 60 of 06, 144 of 09), nearly all with a delta of 0 as well. Their
errors, up to 27.3 ps, are the reroute's own disturbance, which no bound row
covers.

Disturbance of untouched endpoints
----------------------------------

Bar 3 compares against the rerun, so an endpoint that the plan does not touch is
judged on how far the reroute alone moved it. The table gives, for mode ``eg_a``,
the endpoints that moved by more than 1 ps, the largest loss with its endpoint,
and the change of the summed negative slack of the untouched endpoints (TNS) at
slow setup. ``eg_b`` gives the same figures. No untouched endpoint was missing from
either run.

.. list-table::
   :header-rows: 1

   * - change
     - moved, slow setup / hold
     - largest loss, slow setup
     - largest loss, slow hold
     - largest loss, fast hold
     - slow setup TNS
   * - 01
     - 72 / 23
     - 17.1 ps, ``reg_rdata[18]``
     - 41.4 ps, SRAM pin ``A_ADDR[6]``
     - 13.3 ps
     - 0
   * - 03
     - 1,625 / 352
     - 51.0 ps, ``u_ingress.free_words[34]``
     - 138.1 ps, SRAM pin ``A_DIN[11]`` (1.2712 to 1.1331 ns)
     - 41.7 ps
     - -1.9 ps
   * - 06
     - 961 / 299
     - 40.3 ps, ``u_ingress.u_stats.snap_data[10]``
     - 17.5 ps
     - 5.0 ps
     - +2.3 ps
   * - 09
     - 332 / 84
     - 120.6 ps, ``u_ingress.word[2]`` (2.1749 to 2.0543 ns)
     - 51.8 ps, ``reg_rdata[30]``
     - 16.7 ps
     - -46.7 ps

The mean movement is at most 2 ps on every change, corner and check, but single
endpoints lose up to 121 ps of setup and 138 ps of hold. The TNS losses of 03 and
09 are those of the start's failing counters that miss bar 3 in "pktbuf, first
full-size ECO runs". These losses are as large as the errors of the touched endpoints
above, so a margin on the touched endpoints alone can't keep bar 3.

Causes and model fix
--------------------

We timed the worst rows again in OpenSTA (openroad with each run's routed database,
the slow Liberty, the eg_a SDC and the sign-off SPEF) for the rerun and for each
result, and set the stages beside those of the engine's ``time`` command on the
same change lists. The slacks matched signoff's to 0.1 ps. Three causes were found.

The output buffer of a rerouted port net was modeled too slow. Change 09 puts
``eco_cell_4/A0`` on ``reg_rdata[3]``, whose start route detours to 482.8 um against
a Steiner estimate of 208.5 um. The model kept the start SPEF capacitance and added
the Steiner growth, 20 fF in all, so ``output2655`` (sg13g2_buf_1) came out 35.6 ps
later at slow min. The new route carried 97.9 fF against 100.6 fF before, because
the old route's coupling went with it. The register's own output got faster, since
its load fell from 9.5 to 3.2 fF, and the model had that stage right:

.. code-block:: text

   stage (slow, min, fall)     rerun     09        engine before
   Q of reg_rdata[3] register  1.4763    1.4542    1.4553
   output2655/X                1.9501    1.9152    1.9857  (load 110.6 / 110.4 / 120.3 fF)
   reg_rdata[3]                1.9720    1.9394    2.0076

``reg_rvalid`` on 01 is the same case (wire 73.2 to 72.1 fF, modeled 83.8 fF).

An untouched net got faster when a rerouted neighbour left. On 09,
``u_regs.in_snap_index[4]`` lost 38.7 ps of hold at ``_39847_/Y`` (inv_1, 76.4 to
68.6 fF). Its net ``_11995_`` is not in the change list, but it had 9.6 fF of
coupling to ``_12341_``, which was rerouted. Across the rerouted nets of 01 and 09,
only 20.7 of the 127.3 fF of coupling to untouched nets was still there after the
reroute. The same loss of 15 fF on ``reg_rdata[30]`` explains its 51.8 ps hold loss
in the disturbance table above.

The setup rows of 06 (``wr_commit[15]``) and 03 (``head_length[5]``) lost slack on
untouched nets that gained coupling (``_20171_`` +1.4 fF, ``_20173_`` +0.7 fF,
``place9425`` +1.8 fF). This is the reroute's disturbance described in "pktbuf,
slack lost in the reroute of changes 03 and 09". No model of the change list can
predict it, and no bound row was raised for it.

The engine now models a rerouted net's wire afresh from the fit, over the Steiner
length plus the start route's detour, and takes the lost coupling off every
untouched neighbour with 1 fF or more of it. Drivers of new and rerouted nets, and
of neighbours, carry a bound for their load, and every sink of a rerouted net is
bounded as a new wire (Penknife specification, Model and Error bounds). On the 78
rerouted nets of the four changes, the wire capacitance error fell from an RMS of
9.7 fF (worst +71.5 fF) to 4.8 fF (worst +21.3 fF).

Before and after, by ``penknife-engine time`` of commit 30fb703 and of this
change on the routed change lists, checked by ``flow/correlate.tcl`` against the
same signed-off timing (slow corner, ``eg_a``, slacks in ns):

.. list-table::
   :header-rows: 1

   * - change
     - endpoint, check
     - signed off
     - predicted before
     - margin before
     - predicted after
     - margin after
     - inside after
   * - 09
     - ``reg_rdata[3]``, hold
     - 0.6846
     - 0.7533
     - 0.0137
     - 0.6691
     - 0.1102
     - yes
   * - 09
     - ``reg_rdata[3]``, fast hold
     - 0.2267
     - 0.2462
     - 0.0063
     - 0.2195
     - 0.0424
     - yes
   * - 01
     - ``reg_rvalid``, hold
     - 0.5853
     - 0.6252
     - 0.0081
     - 0.6088
     - 0.0845
     - yes
   * - 09
     - ``u_regs.in_snap_index[4]``, hold
     - 0.7765
     - 0.8185
     - 0.0033
     - 0.7641
     - 0.0501
     - yes
   * - 06
     - ``u_ingress.wr_commit[15]``, setup
     - 0.5024
     - 0.5358
     - 0.0096
     - 0.6046
     - 0.1056
     - yes
   * - 03
     - ``spare_c44_dff_0/RESET_B``, recovery
     - 4.4200
     - 4.4392
     - 0.0134
     - 4.4308
     - 0.0343
     - yes
   * - 03
     - ``u_egress.head_length[5]``, setup
     - 0.9976
     - 1.0124
     - 0
     - 1.0714
     - 0.0589
     - no, by 14.8 ps

For ``head_length[5]`` the prediction now follows a branch through a neighbour that
starts above the endpoint's slack, so prediction less margin is the reference slack
as before. The 14.8 ps are the coupling gained by ``place9425``.

With the neighbours, the plans touch more endpoints (09 goes from 1,018 to 16,294).
Among the endpoints that the old model touched, those outside fell from 6, 385, 162
and 46 to 0, 294, 70 and 18 on 01, 03, 06 and 09, and the worst excess of 09 fell
from 55.0 to 11.5 ps (``u_regs.eg_snap_index[2]``, slow hold). The newly touched
endpoints add 12, 73, 1,203 and 368 rows outside, up to 40.3 ps
(``u_ingress.u_stats.snap_data[10]``, slow setup on 06). They are the disturbance
table's endpoints, and most of their errors are coupling gained, or the rerun's own
movement (``u_egress.fifo_data[*][27]`` on 01 moved by 5.5 ps in the rerun alone).

Re-planning 01 with the new engine gives the same change list and the same
``reg_rvalid`` rows as ``time`` above (hold 0.6088, margin 0.0845). Its other rows
differ from ``time`` in places, as the plan's own rows do at commit 30fb703. Checked
against the signed-off 01, only 8 rows are outside, all at
``u_egress.fifo_data[0..3][27]`` fast setup and by at most 5.5 ps. Re-planning 09 gives a
different list. It uses ``spare_c88_and2_0`` and rewires ``_40252_/A2`` instead of
putting a mux on ``reg_rdata[3]``, with the same count of six cells, so its new
result was not routed or signed off. The rejected changes stay rejected for
``TIMING`` at eg_a slow setup, by prediction less margin:

.. list-table::
   :header-rows: 1

   * - change
     - limiting endpoint after
     - before (ps)
     - after (ps)
   * - 02
     - ``g_queue[0].u_desc.mem[0][0]``
     - −16.5
     - −16.4
   * - 04
     - ``u_ingress.wr_commit[55]``
     - −7.6
     - −27.6
   * - 11
     - ``g_queue[0].u_desc.mem[0][0]``
     - −13.0
     - −16.0
   * - 05
     - ``u_egress.deficit[0]``, reference below 0
     - predicted −0.8988, margin 0.2621
     - predicted −0.8742, margin 0.3619

Not checked
-----------

Changes 02, 04, 05, 07, 08, 10, 11, 12 and the combined drop were not routed, so
they have no correlation. The new 09 change list was not routed. The wire
capacitance comparison was made at the slow corner only, and the output ports'
SDC load (10 fF, ``set_load``) is still missing from the engine's reference load,
which shifts the lookup point of every port driver. The slew change that a load
bound implies at the next stage carries no bound of its own. The typical corner in the signoff runs has no prediction
and was not compared. Which bound row of an endpoint's margin falls short was not
found, because ``predicted.tsv`` gives only the sum.
