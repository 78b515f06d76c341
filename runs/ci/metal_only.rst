Metal-only change on the reduced pktbuf
=======================================

We ran change 01 of the reduced pktbuf (``reg_ready`` held low while a read
response waits) with ``-metal_only`` and judged the routed result with signoff's
frozen check, keeping ``base_layers`` against the start. The start was the CI build
of the reduced block at commit 2987c14 (``build/ci/pktbuf``) with its own sign-off
SPEF, and the engine was built from commit 02e3a90. The runs were made on
2026-12-20 in ``build/runs1``.

.. list-table::
   :header-rows: 1

   * - change 01
     - plan
     - patch cells
     - spares used
     - new or removed cells
     - frozen base_layers
     - equiv
     - placement, antenna
   * - ``-metal_only``
     - exit 0, proved
     - 3
     - 2
     - 0
     - pass
     - pass
   * - without the option (CI run of commit b620ca6)
     - exit 0, proved
     - 2 counted
     - 1
     - 1 removed
     - fail
     - pass

The second row is the check seen to fail: the ordinary patch of the same change
removes one dead cell and refills its site, so the base layers differ from the
start's. Changes 03 and 06 exit with code 3 under ``-metal_only``, with their
reasons in ``unmapped.tsv``. Change 03 needs more cells of one function than the
spares within reach hold (``METAL_ONLY``). Change 06 would drive a new reset net
with 32 loads, over the fanout limit of 8 (``ELECTRICAL``). No metal-only change has been run at full size, and route's antenna repair
by jumpers alone has not been exercised, since no antenna violation arose.

Commands, from the repository root:

.. code-block:: sh

   bin/penknife run -setup tests/cases/pktbuf/setup_reduced.tcl -metal_only \
       -revised build/ci/pktbuf/reduced/revised/01/pktbuf.v -out build/runs1/metal01
   bin/penknife route -setup tests/cases/pktbuf/setup_reduced.tcl -db build/runs1/metal01/apply/applied.odb \
       -changes build/runs1/metal01/plan/changes.tcl -out build/runs1/metal01route
   signoff run signoff/pktbuf-metal.toml -D config=reduced -D change=01 -D block=build/ci/pktbuf/reduced \
       -D layout=build/runs1/metal01route/routed --only frozen,equiv,placement,antenna --out build/runs1/signoff-metal01
