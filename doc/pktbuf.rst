pktbuf, a packet buffer with its scheduler
==========================================

pktbuf takes packets from one ingress stream, keeps each in the ring of its queue in
dual-port SRAM, and sends them out on one egress stream in the order that a deficit
round-robin scheduler with strict-priority queues picks. The SRAMs are written from the
ingress clock and read from the egress clock, so the packet data never crosses a clock
domain in logic. Descriptors and ring pointers cross in Gray-coded asynchronous FIFOs. A
register bus on its own clock holds the configuration and reads the statistics.

pktbuf is the first test block of Penknife. Its RTL is written to be changed late:
enables, a small scheduler state machine, header fields parsed from the first word and
reset conditions that a fix may touch. The RTL is in ``tests/cases/pktbuf/rtl``, the
bench in ``tests/cases/pktbuf/tb``, the constraints and flow settings beside them.

Packets
-------

A packet is one to 64 words of ``DATA_WIDTH`` bits. With change 12 a header states 1 to
63 words, so the combined drop takes packets of one to 63 words. The first word is the
header, whose low 16 bits hold the fields below. The rest of the header word and every
later word are payload and pass unchanged. ``in_last`` marks the last word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 15:13
     - queue
     - destination queue, a bad header at ``QUEUES`` or more
   * - 12
     - discard eligible
     - the packet is dropped when its queue holds its threshold or more
   * - 11:8
     - type
     - any value but zero, which is a bad header
   * - 7:0
     - length
     - words in the packet with the header, a bad header at zero or over 64

Admission
---------

The ingress registers each word, decodes the header and admits or drops the whole
packet on its header. A packet is admitted when the ingress is enabled, its queue is
enabled, the header is good, its queue's ring has room for the stated length, its
descriptor FIFO has room, and it is not discard eligible over the threshold. An
admitted packet is written word by word into its ring and commits on its last word if
the word count equals the stated length. Only then are its descriptor pushed and its
ring write pointer moved, so a packet that is dropped or ends at the wrong length leaves
no trace but a count. Words past the stated length are not written.

Every last word is followed by one cycle with ``in_ready`` low. We use that cycle to
register each queue's room and congestion, so that the next header is judged against
figures that already count the packet before it. A stream of one-word packets therefore
runs at half a word per cycle and long packets at close to one.

Scheduler
---------

The egress scheduler picks among queues that are enabled and hold a whole packet.
Strict-priority queues go first, the lowest index first. The others share the rest by
deficit round robin: a queue whose deficit covers the length of its head packet sends
it and pays its length, otherwise it earns its quantum and the turn passes to the next
queue. A queue that runs empty loses its deficit. A quantum of zero stops a queue as
surely as its enable. A strict-priority queue neither earns nor pays, so a queue keeps its
deficit while it is strict and starts from it again when it returns to deficit round
robin. Each packet is paid for, or not, by the same reading of the strict bit that sent
it, even if the bit changes while the packet is read. The state machine is below.

.. list-table::
   :header-rows: 1

   * - state
     - action
     - next
   * - ``IDLE``
     - clears the deficit of every empty queue
     - ``ARBITRATE`` when a queue is eligible
   * - ``ARBITRATE``
     - picks a queue
     - ``LOAD``, or ``IDLE`` if none is left
   * - ``LOAD``
     - registers the head length, deficit, quantum and ring pointer of that queue
     - ``CHECK``
   * - ``CHECK``
     - sends the head packet, or adds the quantum and moves the turn on
     - ``SEND`` or ``IDLE``
   * - ``SEND``
     - reads one word a cycle while the output FIFO has room, and on the last read pops
       the descriptor and moves the ring read pointer
     - ``IDLE``

Every SRAM output goes straight into a register of its own, and the bank is chosen a
cycle later, so a word enters the four-word output FIFO two cycles after its read. The
FIFO counts reads in flight against its room, so ``out_ready`` may fall at any time.
Each packet costs four cycles of scheduling on top of its words.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - full size
     - reduced
     - meaning
   * - ``QUEUES``
     - 8
     - 2
     - queues, each with its own ring and descriptor FIFO
   * - ``BANKS``
     - 4
     - 1
     - SRAM banks, over which the queues are shared out evenly
   * - ``DATA_WIDTH``
     - 32
     - 16
     - word width, a multiple of 16
   * - ``DESC_DEPTH``
     - 16
     - 2
     - descriptors per queue
   * - ``COUNT_WIDTH``
     - 32
     - 4
     - bits of every statistics counter
   * - ``MAX_WORDS``
     - 64
     - 64
     - longest packet

Each bank is ``DATA_WIDTH / 16`` SRAMs of 256 words side by side, and each queue owns
``256 * BANKS / QUEUES`` words of its bank, 128 in both configurations. The reduced
configuration exists for CI, which takes it through the whole stock flow in minutes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``clk_in``, ``rst_in_n``
     - in
     -
     - ingress clock and its asynchronous reset
   * - ``in_valid``, ``in_data``, ``in_last``
     - in
     - ``clk_in``
     - packet words
   * - ``in_ready``
     - out
     - ``clk_in``
     - a word is taken when ``in_valid`` and ``in_ready`` are both high. A word that has
       not been taken may be withdrawn or changed.
   * - ``clk_eg_a``, ``clk_eg_b``
     - in
     -
     - the two egress clock sources
   * - ``eg_clk_sel``
     - in
     -
     - selects ``clk_eg_b`` when high, held for the mode and changed only in egress reset.
       The source that it does not select may be stopped.
   * - ``rst_eg_n``
     - in
     -
     - egress asynchronous reset
   * - ``out_valid``, ``out_data``, ``out_last``, ``out_queue``
     - out
     - egress
     - packet words and the queue they came from
   * - ``out_ready``
     - in
     - egress
     - a word is taken when ``out_valid`` and ``out_ready`` are both high. ``out_data``,
       ``out_last`` and ``out_queue`` hold while ``out_valid`` is high and ``out_ready``
       low.
   * - ``clk_reg``, ``rst_reg_n``
     - in
     -
     - register bus clock and its asynchronous reset
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``clk_reg``
     - request, taken when ``reg_valid`` and ``reg_ready`` are both high
   * - ``reg_ready``
     - out
     - ``clk_reg``
     - low in reset, while a read is in flight and, after the answer to a counter read
       or the end of a register reset that meets one, for up to twelve cycles of the
       slower of ``clk_reg`` and the counter's clock. After a register reset that meets
       a reset of either other domain, as the Resets section defines, low for up to
       nineteen ``clk_reg`` cycles after ``rst_reg_n`` rises. Both counts take no
       crossing delay, and each of the four crossings of a counter read can add up to
       the shorter period of its two clocks
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - ``clk_reg``
     - read data, one cycle per read

Registers
---------

Addresses are word addresses. Configuration registers reach the ingress and egress
domains through a four-phase handshake a few cycles after the write. ``STATUS`` bit 2
stays high until every domain that bits 0 and 1 show out of reset, and whose reset is
not asserted, holds the latest values. A domain in reset acknowledges a transfer without
taking it, and gets the configuration again when it leaves reset, pending from the cycle
in which ``STATUS`` shows it out of reset. Until it has arrived, the ingress keeps
``in_ready`` low and the egress starts no packet. ``STATUS`` shows a domain in reset from the
third ``clk_reg`` edge after its reset is asserted. Counter reads wait for a snapshot
from the counter's domain, which takes about ten cycles of the slower clock.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x000``
     - ``ID``
     - read
     - ``0x50``, ``QUEUES``, ``DATA_WIDTH``, ``DESC_DEPTH``, a byte each from the top
   * - ``0x001``
     - ``CTRL``
     - read, write
     - bit 0 runs the scheduler, bit 1 lets the ingress admit packets, reset 3. A packet
       being sent when bit 0 or its queue's enable falls is sent whole.
   * - ``0x002``
     - ``STATUS``
     - read
     - bit 0 ingress out of reset, bit 1 egress out of reset, bit 2 configuration pending
   * - ``0x003``
     - ``BAD_HEADERS``
     - read
     - headers with a bad queue, length or type
   * - ``0x100 + 16q``
     - ``QCFG``
     - read, write
     - bit 0 enable, bit 1 strict priority, bits 15:8 quantum, bits 23:16 threshold in
       ring words held by the queue, each packet's guard word included (change 08),
       reset ``0x60_40_01``
   * - ``0x104 + 16q``
     - ``RX_PACKETS``
     - read
     - packets committed to queue q
   * - ``0x105 + 16q``
     - ``RX_WORDS``
     - read
     - their words
   * - ``0x106 + 16q``
     - ``DROP_CONGESTED``
     - read
     - discard-eligible packets dropped over the threshold. A discard-eligible packet
       over its threshold counts as congested even when it also lacks room.
   * - ``0x107 + 16q``
     - ``DROP_OVERFLOW``
     - read
     - packets dropped for want of ring or descriptor room
   * - ``0x108 + 16q``
     - ``DROP_OTHER``
     - read
     - packets dropped as disabled, bad or of the wrong length
   * - ``0x10c + 16q``
     - ``TX_PACKETS``
     - read
     - packets sent from queue q, each counted as its ``out_last`` word leaves through
       ``out_valid`` and ``out_ready``
   * - ``0x10d + 16q``
     - ``TX_WORDS``
     - read
     - their words, each counted as it leaves

Bits and addresses that the table does not list read zero, and writes to them or to
read-only registers change nothing. A read of a counter whose domain is in reset returns
zero at once.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - what sets it
   * - ``clk_in``
     - 6.0 ns
     - the 32-bit statistics counters, whose carry and enable fanout take about 5 ns at
       the slow corner, and the header check from the registered room figures to the
       descriptor and pointer enables
   * - ``clk_eg_a``
     - 7.5 ns
     - the SRAM read, 5.2 to 5.4 ns from clock to data at the slow corner and 5.6 ns with
       the late derate, into the read register beside each SRAM
   * - ``clk_eg_b``
     - 10.0 ns
     - a slower egress source
   * - ``clk_reg``
     - 7.0 ns
     - the read multiplexer from the address port to ``reg_rdata``

The egress clock is ``clk_eg_a`` or ``clk_eg_b`` through the kit cell ``u_eg_clk_mux``
(``sg13g2_mux2_1``), and the two settings of ``eg_clk_sel`` are the block's two modes,
``eg_a`` and ``eg_b``. Each mode has its own SDC, which holds the select by case
analysis. The flow reads the common file alone and times both sources at once as
physically exclusive clocks, so that repair serves both modes. No generated clock is
needed, since the mux output carries the source clock unchanged.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with its hold
check dropped. Gray pointers and handshake flags get the shorter of the two periods, so
that no pointer bit arrives a cycle late. Every Gray pointer moves by at most one step
per source cycle. A ring pointer therefore crosses as a copy in the egress that follows
the reads of its queue one word a cycle and then catches up with the ring pointer. The
handshake flags take no reset, and a request stays high until it is acknowledged. The
one exception gives the handshake a known state at power-up: while the register domain
is in reset and sees the domains that a request goes to in reset, the register side
clears it. It sees a domain's reset through that domain's synchronised alive flag, which
rises about five domain cycles and two ``clk_reg`` edges after the reset ends.
A domain may still answer a request that it saw, and that answer ends within four of
its own cycles, three of ``clk_reg`` and two crossing delays. Nothing starts for
fourteen ``clk_reg`` cycles after a clear, which covers the answer while no domain
clock period exceeds twice that of ``clk_reg``.
Descriptor words, configuration words and counter snapshots take no reset either, stay
still until a synchronised flag qualifies them and get one period of the capturing
clock. Port budgets are 30% of the period for inputs and outputs and count from the
mean clock arrival at the registers.

Resets
------

Each domain has its own asynchronous reset, caught by a two-stage synchroniser in every
domain that it clears. The ports close as soon as a reset is asserted. Logic whose
outputs decide registers that the reset leaves alone takes the reset on its clock as
well, two edges later, and leaves it two edges after the synchroniser. This covers the
ingress input stage and packet state, the ingress side of every queue in a flush with
its pointer synchronisers, the pointers of the egress output FIFO, the
configuration copies, the counters and the register bus, so that none of those registers
sees a reset change between clock edges. Every clock must therefore run while a reset of its domain is
asserted, and the domain clocks also while ``rst_reg_n`` is asserted. From power-up the
three resets must be asserted together for at least four cycles of the slowest clock,
so that the register side clears the handshake before any domain leaves reset. A reset
of the ingress or the egress must be asserted for at least two ``clk_reg`` cycles, so that the register side sees it and sends the configuration again. A shorter
one can go unseen, and the domain then keeps its copy clear until the next register
write. A register reset meets a domain reset where the two overlap as the register side
sees them. It sees each reset from the second ``clk_reg`` edge after it is asserted, the
register reset until the fourth edge after ``rst_reg_n`` rises and a domain reset until
that domain's alive flag arrives. No port takes a transfer while the logic behind it is in reset: ``in_ready``,
``out_valid``, ``reg_ready`` and ``reg_rvalid`` are low.

Only these port flags close at once, and no register captures on them, so a word offered
as a reset is asserted is taken whole or not at all. The ingress has two input
registers. The first takes each word on terms of ``clk_in`` alone, also in the cycles in
which ``in_ready`` has already fallen, and the clocked reset drops such a word in the
second before it can be written or counted. The egress holds ``out_data``, ``out_last``
and ``out_queue`` while ``out_valid`` falls.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_in_n``
     - The packet being received is lost, and the source must start a new packet after
       the reset. The ingress counters return to zero and the ingress copy of the
       configuration is cleared. ``in_ready`` stays low until the register domain has
       sent the configuration again, about ten cycles after the reset ends, so the
       packets offered meanwhile wait at the port. Packets already committed stay
       queued and leave as usual.
   * - ``rst_eg_n``
     - Every queue is flushed. The egress clears its scheduler, pointers, output FIFO,
       counters and configuration copy, and starts no packet until the register domain
       has sent the configuration again. The ingress side of every queue is cleared by
       the same reset, synchronised to ``clk_in``, and drops the packet it is
       receiving. A packet on the egress port is cut short without ``out_last``.
       ``in_ready`` stays low until the flush ends. The source then finishes the packet it
       was sending, which the ingress drops to its last word.
   * - ``rst_reg_n``
     - Every configuration register returns to its default, and the defaults are sent
       to both domains once the reset ends and a transfer under way has finished, or
       fourteen cycles later where the reset met a reset of another domain. A
       domain that leaves its own reset while ``rst_reg_n`` is asserted waits for them.
       Traffic goes on, under the old settings until the new ones arrive. A read in
       flight is lost. An access offered in the two ``clk_reg`` cycles in which the bus
       takes the reset may still take effect, although ``reg_ready`` is low.

SRAM plan
---------

The buffer uses ``RM_IHPSG13_2P_256x16_c2_bm_bist``, a two-port SRAM of 256 words of
16 bits, 420 by 137 um. Port A writes on ``clk_in`` and port B reads on the egress
clock, so the two never meet in one port. Both ports have registers of their own, the
write port a cycle behind the ingress word register and the read data in a register
beside each SRAM. The SRAM needs up to 0.8 ns of hold on its inputs at the slow corner,
and the delay that repair adds for it then stays off the logic paths. The macro has no conflict logic: a queue's
ring is never written where it is being read, because the ingress sees the read pointer
only after the egress has moved past. ``A_DLY`` and ``B_DLY`` are tied high as the
datasheet demands, the BIST inputs and byte masks are tied off, and ``A_DOUT`` is left
open.

The full size uses eight SRAMs, two lanes in each of four banks, and the reduced one a
single SRAM. Its LEF, its slow, typical and fast Liberty and its Verilog model are the
kit's. The SRAMs are placed by hand in two rows, four along the top edge in R0 and four
along the bottom in MX, so that every pin row faces the core. A 12 um placement
blockage keeps standard cells off each pin edge and a 4 um one off the other edges,
where a cell's n-well would otherwise come closer than rule NW.b1 allows. Metal5
stripes of a macro grid cross the SRAMs' Metal4 supply pins and climb to TopMetal1,
since the stock grid never reaches them.

Floorplan and utilization
-------------------------

The full size has a core of 1800 by 840 um inside a die of 1835 by 875 um. We sized it
from the standard-cell area after repair, 538,000 um2 in the start, and the SRAMs'
460,000 um2, to a utilization of 66% as signoff counts it (cells and macros over the
core). The rows between the two SRAM rows are then filled to about half, which the router
needs. The reduced core is 500 by 400 um for about 70,000 um2 of cells and one SRAM.

The figures of the start are in the record "pktbuf start".

Spare cells
-----------

A hook after global placement (``tests/cases/common/spares.tcl``, called from
``tests/cases/pktbuf/flow/spares.tcl``) inserts the spare population. It places
clusters on a grid over the core, each moved from its grid point by up to 35% of the
grid pitch in x and y, and away from macros, their halos and blockages. Detailed
placement then legalises them with the other cells.

.. list-table::
   :header-rows: 1

   * - per cluster
     - cells
     - inputs and outputs
   * - combinational spares
     - 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 1 ``sg13g2_inv_1``, 1 ``sg13g2_and2_1``,
       1 ``sg13g2_a21oi_1``, 1 ``sg13g2_o21ai_1``, 1 ``sg13g2_mux2_1``, 1 ``sg13g2_xor2_1``
     - inputs tied low, outputs open, dont_touch
   * - spare flip-flop
     - 1 ``sg13g2_dfrbpq_1``
     - clock on its domain's clock net, ``D`` low, ``RESET_B`` high, not dont_touch
   * - tie cells
     - 3 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``
     - at most 8 loads each, the kit's fanout limit, dont_touch

The full size has 96 clusters: 960 combinational spares, 3% of the 32,000 planned
cells, 96 spare flops and 384 tie cells. The flops are shared over the domains in
proportion to their registers, in the start 61 on ``clk_in``, 28 on the egress clock
behind the mux and 7 on ``clk_reg``. The reduced configuration has 9 clusters. Every spare's name
starts with ``spare_c<cluster>_`` (``spare_c17_nand2_0``, ``spare_c17_tielo_0``). The
flops are not dont_touch, because a dont_touch flop stops the tree builder (ODB-0370).

Verification
------------

``make pktbuf-bench`` builds the testbench in Verilator and runs every run that
``tests/cases/pktbuf/design.json`` lists. The bench drives all three domains, keeps a
reference model of each queue, and checks every packet that leaves, its order within
its queue, the drop and byte counters and the port rules in reset. It ends with
``BENCH PASS`` or ``BENCH FAIL`` and stops on a watchdog.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``traffic``
     - random short and long packets on every queue
   * - ``stalls``
     - the same with gaps on the input and random ``out_ready``
   * - ``mode_b``
     - stalls, with egress on ``clk_eg_b``
   * - ``errors``
     - bad headers, wrong lengths, a disabled queue and a stopped ingress, with every
       counter read back
   * - ``scheduler``
     - deficit round robin with unequal quanta against a model of the rules above,
       strict priority, the congestion threshold and ring and descriptor overflow
   * - ``reset_in``, ``reset_eg``, ``reset_reg``
     - each domain's reset alone in mid-traffic, with an access in the first cycle after
       the reset ends. The ingress and egress resets are asserted while a read of one of
       their counters is on its way back. A third ingress reset is asserted a tenth of a
       period ahead of the ``clk_in`` edge that would take an offered word.
   * - ``config_after_reg_reset``
     - 280 rounds of a register reset of 2 to 31 cycles, a ``QCFG`` write up to 7 cycles
       after it and ``CTRL`` = 2 next. Once ``STATUS`` reads 0x3, a 3-word packet must
       stay queued for 60 egress cycles. Before them, 8 reads taken in the first cycle
       after a register reset, where ``STATUS`` must show both domains out of reset and
       ``RX_PACKETS`` its count.
   * - ``reg_reset_in_transfer``
     - one-word packets to a queue that every setting written admits, through 36
       register resets of 6 cycles that meet a transfer. They follow up to three writes
       by 1 to 10 cycles, an earlier register reset by 2 to 7 cycles, or the end of an
       ingress or egress reset by 6 to 8 cycles. No packet may be lost and
       ``DROP_OTHER`` must not move.
   * - ``status_after_in_reset``
     - 30 rounds with the scheduler stopped, a threshold of 8 and 13 to 22 words queued.
       ``rst_in_n`` is low for 20 to 70 ns, ``STATUS`` is polled from the third
       ``clk_reg`` edge after it falls until it reads 0x3, and a discard-eligible packet
       of 1 to 3 words sent at once must be dropped as congested.
   * - ``settings_after_in_reset``
     - 8 rounds, each with ``CTRL`` = 1 and then with one queue disabled. ``rst_in_n``
       is low for 3 to 10 cycles of the slowest clock, and 30 one-word packets to that
       queue are offered from the first ``clk_in`` cycle after it. 200 cycles later
       ``RX_PACKETS`` must read 0, ``DROP_OTHER`` 30, and no word may have left.
   * - ``settings_after_eg_reset``
     - 12 rounds on alternate egress clocks, each with ``CTRL`` = 2 and then with one
       queue disabled, and two rounds in three with the setting written again in the
       last cycles of the reset. Packets wait at the port through an egress reset of 3
       to 10 cycles of the slowest clock, and none may leave in the 200 egress cycles
       after it.
   * - ``ingress_read_in_flush``
     - up to three reads of ingress counters, ``BAD_HEADERS`` among them, in each of six
       egress resets of 1 to 4 us. Each must be answered within 20 cycles of the slower of
       ``clk_in`` and ``clk_reg``, with the count or zero.
   * - ``one_word_wrong_length``
     - 16 headers of length 3 to 63, half of them with bit 12 set, each sent as a packet
       that ends short of its length and then as a one-word packet. Both must move the
       same counter.
   * - ``deficit_mode_change``
     - 40 rounds of a strict queue with quantum 4 and 2-word packets made DRR while it
       sends, beside a DRR queue with quantum 255, both backlogged. Once ``STATUS`` bit 2
       clears, the first queue may send at most 12 words before the other queue's first
       packet. These are the 6 words that the output FIFO and the packet in ``SEND`` can
       hold, a quantum and one packet.

A run may name several tests separated by commas, which then run one after the other
from empty queues. ``config_after_reg_reset``, ``reg_reset_in_transfer``,
``status_after_in_reset``, ``settings_after_in_reset`` and ``settings_after_eg_reset``
share one run in this way, because the sign-off bench check allows twelve runs.

``make pktbuf-bench-revised`` runs the bench on changed RTL. Each key of the bench's
``revised`` object in ``design.json`` names a tree, ``combined`` for the combined drop
and ``NN`` for change NN alone, which is patched and built in
``build/pktbuf/bench-revised/<key>``. Its runs have the same pass rule and time-out as
those of ``make pktbuf-bench``. The combined drop runs ``ingress_read_in_flush``,
``one_word_wrong_length`` and ``deficit_mode_change``, and each of them also runs on
its change alone, 06, 04 and 05 in that order. It also runs
``settings_after_in_reset`` and ``settings_after_eg_reset``. The packets of these runs avoid type 15
and length 64, and each ring is kept below its threshold with room for a guard word
after every packet, so that every change treats them alike.

``make pktbuf-bench-xstate`` checks that the block leaves reset in a known state, on
the start RTL and on the combined drop. A four-state testbench in Icarus
(``tests/cases/pktbuf/tb/pktbuf_xstate_tb.sv``) holds all three resets from time zero,
with every clock running and no initial value in the design, and then sends packets on
every queue among writes, ``STATUS`` reads and counter reads. ``reg_ready``,
``reg_rvalid``, ``in_ready``, ``out_valid`` and, while ``out_valid`` is high,
``out_last`` must be known from four cycles of the slowest clock after the resets end,
and the counters must agree with the packets. Each tree runs three times:

- at the clock table's periods, with resets of 100 ns;
- with ``clk_reg`` at 70 ns and the domain clocks at 3, 4 and 5 ns, with resets of four
  ``clk_reg`` cycles;
- with every domain clock at 14 ns, half the rate of ``clk_reg``, with resets of four
  of those cycles.

Each run is made on the RTL and on the RTL after Yosys's ``proc``,
whose multiplexers pass an unknown select on as gates do, where Icarus takes the else
branch of an unknown condition.

Some hazards cannot show in a zero-delay run. Four checks bound into the design watch
for their causes instead. They are in ``tests/cases/pktbuf/tb/pktbuf_checks.sv``,
which both make targets compile with the bench. Sign-off builds the bench without
them, since its bench must not reach inside the design and also runs on netlists.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - runs
   * - ``pktbuf_gray_check``, in every ``pktbuf_ptr_sync``
     - a Gray pointer that crosses domains changes by at most one bit per source
       cycle out of reset
     - ``traffic``, ``stalls``, ``mode_b`` and the reset runs
   * - ``pktbuf_reset_check``
     - asserting ``rst_in_n`` or ``rst_reg_n`` leaves unchanged, until the next
       ``clk_in`` edge, what the ring write commits, the descriptor FIFO write side and
       the SRAM write enable and address will capture, the address only with its enable.
       The egress reset is not checked, because its flush clears the commits, the
       descriptor FIFOs and the enables.
     - reset runs
   * - ``pktbuf_capture_check``
     - asserting ``rst_in_n`` leaves unchanged, until the next ``clk_in`` edge, the capture
       enable and inputs of ``word``, ``word_last`` and ``word_valid``, the registers behind
       the ingress port that the reset does not clear at once. A word offered as the reset
       falls is then taken whole or not at all. The rest of the cycle is not judged once
       ``in_valid``, ``in_data`` or ``in_last`` has moved.
     - ``reset_in``
   * - ``pktbuf_snapshot_check``, ingress and egress
     - a counter snapshot stays still from the rise of its acknowledge until the read
       is answered, resets included
     - reset runs

Change set
----------

Twelve RTL changes stand in ``tests/cases/pktbuf/changes`` as patches for ``patch -p1``
from the repository root. Each applies alone, and all twelve apply together in number
order as the combined drop. The sections above describe the start. The combined drop
behaves as they say, with every change of this table applied.

``make pktbuf-revised`` synthesises each change, and the combined drop, with the start's
own settings into ``build/pktbuf/<config>/revised/<NN>/pktbuf.v`` for the full and the
reduced configuration. The last column names the near-critical path that a change lies
on, a path whose worst setup slack at the slow corner in mode ``eg_a`` was within 15% of
its period in the start, with that slack (0.90 ns is 15% of ``clk_in``, 1.13 ns of
``clk_eg_a`` and 1.05 ns of ``clk_reg``). ``runs/pktbuf/paths.tcl`` reports these slacks
from the start's database and sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - change
     - what it changes
     - kind
     - domain
     - near-critical path
   * - 01 ``ready_after_response``
     - ``reg_ready`` is also low in the cycle in which ``reg_rvalid`` is high
     - one-gate fix
     - register bus
     -
   * - 02 ``mark_active_low``
     - the congestion drop takes the discard-eligible bit as active low
     - inverted condition on an enable
     - ingress
     - header check to descriptor write, 0.41 ns
   * - 03 ``clear_mark_on_read``
     - a new flop ``rd_first`` marks a header word in flight, whose bit 12 is cleared as it
       enters the output FIFO
     - new state bit with the domain reset
     - egress
     -
   * - 04 ``eligible_length_error``
     - a new flop ``cur_eligible`` keeps the header's discard-eligible bit, and a kept
       packet of the wrong length counts as congested when the header had bit 12 set,
       also with change 02. A one-word packet counts so too.
     - new state bit without a reset
     - ingress
     - counter events, 0.55 ns
   * - 05 ``strict_bit_unregistered``
     - the register ``sel_strict`` goes, and the scheduler reads the strict bit of the
       chosen queue from the configuration
     - removed register
     - egress
     -
   * - 06 ``stats_clear_on_flush``
     - the ingress counters are also cleared by the buffer flush, and a read of one
       while the flush holds them returns zero after the usual snapshot time
     - reset condition
     - ingress
     -
   * - 07 ``commit_long_packets``
     - a packet longer than its header states commits at the stated length instead of
       being dropped
     - commit condition
     - ingress
     - header check to descriptor write, 0.41 ns
   * - 08 ``ring_guard_word``
     - every packet leaves one unused word after it in its ring, in the room check and
       in both ring pointers
     - arithmetic in two modules
     - ingress and egress
     - commit to ring write pointer, 0.34 ns
   * - 09 ``status_running``
     - ``STATUS`` bit 3 is ``CTRL`` bit 0 as written, while bits 0 and 1 are high, and
       zero otherwise
     - read multiplexer
     - register bus
     - address to ``reg_rdata``, 0.53 ns
   * - 10 ``quantum_floor``
     - a quantum below 4 counts as 4, so a quantum of zero no longer stops a queue
     - compare in the scheduler
     - egress
     -
   * - 11 ``reserved_type``
     - type 15 is a bad header too
     - header check
     - ingress
     - header check to descriptor write, 0.41 ns
   * - 12 ``length_field``
     - the length field shrinks to bits 5:0, and bits 7:6 are reserved and ignored
     - changed header field
     - ingress
     - header check to descriptor write, 0.41 ns
