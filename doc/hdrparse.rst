hdrparse, a header parser
=========================

hdrparse is the second test block of Penknife. It reads a stream of 64-bit words, one
packet after another, and writes one descriptor for each packet. The descriptor holds
the Ethernet, VLAN, IPv4 or IPv6 and TCP or UDP fields of the packet's headers, error
flags, a flow hash, and the result of a small table of match rules. The rules, a few
control registers and the statistics counters sit behind a 32-bit register bus on a
clock of its own. The block has no SRAM.

We wrote it as compact, parameterized SystemVerilog in ``tests/cases/hdrparse/rtl``.
Its size comes from the rule count, the counter width, the descriptor queue depth and
the largest IPv4 header it parses, never from idle logic.

Operation
---------

Words enter on ``in_data`` with a valid and ready handshake. Byte 0 of a packet is
``in_data[7:0]`` of its first word. ``in_last`` marks the last word of a packet, and
``in_empty`` gives the number of unused bytes at the top of that word. A packet has at
least one byte. The first word after a last word, or after a reset, starts a packet.

The capture stage keeps the first twelve words of each packet, which covers two VLAN
tags, an IPv4 header with 40 bytes of options and the first 14 bytes of TCP. It counts
the length, saturating at 65,535 bytes, and sums the IPv4 header's 16-bit words while
the words arrive. Three further stages parse the captured bytes, a fourth compares the
result with every rule, and the descriptor enters the descriptor queue on the fifth
clock edge after the one that accepted the last word. The pipeline never stalls.
Instead, ``in_ready`` is low while as many packets have ended as the queue has entries
and their descriptors have not yet left through ``out_valid`` and ``out_ready``. With
the default depth of two, packets of six words (48 bytes) or more pass at the full rate
of one word per cycle while ``out_ready`` is high, and shorter ones are held back.

Parsing
~~~~~~~

The parser applies these rules in order. Bytes are numbered from the start of the
packet, and n is its length.

* Ethernet: the type at bytes 12 and 13 is a tag if it equals 0x8100 or the TPID
  register. A second tag follows a first one on the same test. A packet shorter than
  14 bytes, or than 14 bytes plus four for each tag that it announces, is truncated,
  and its header fields read zero.
* VLAN: ``out_vlan`` is the VID of the outer tag, and ``out_tags`` the number of tags.
  ``out_ethertype`` is the type after the tags.
* IPv4 (type 0x0800): the header starts after the tags. It is truncated if n is below
  its start plus 20, a header error if the version is not 4 or IHL is below 5, and
  truncated if n is below its start plus four times IHL. The checksum is bad if the
  ones' complement sum of its 16-bit words is not 0xFFFF, and only while CTRL bit 1 is
  set. The fragment flag is set for a set MF bit or a non-zero offset. A non-zero
  offset leaves TCP and UDP unparsed.
* IPv6 (type 0x86DD): truncated below the start plus 40, a header error for a version
  other than 6. ``out_dscp`` is the upper six bits of the traffic class and ``out_ttl``
  the hop limit. The addresses reported are their last 32 bits. No extension header is
  followed.
* TCP (protocol 6) and UDP (17) follow a parsed IP header. TCP is truncated below its
  start plus 20 and a header error for a data offset below 5. UDP is truncated below
  its start plus 8. A bad IPv4 checksum does not stop TCP and UDP from being parsed.
* ``out_hdr_len`` is the length of the headers that were parsed: zero for a truncated
  Ethernet header, the IP header's start for a packet with no parsed IP header, and the
  end of the last parsed header otherwise.
* A layer that is not parsed leaves its fields at zero, and so do the layers above it.

``out_hash`` is the CRC-32C (polynomial 0x1EDC6F41) of the 13-byte string of source
address, destination address, protocol, source port and destination port, most
significant bit first, from a start of all ones and without a final inversion. For
IPv6 each address is first folded to 32 bits by XOR of its four words. Fields that
are not parsed enter as zero, so ``out_hash`` of a packet truncated in its Ethernet or
IP header is the CRC of 13 zero bytes.

Rules
~~~~~

Each rule compares the fields below as the descriptor reports them (the VID of
``out_vlan``, the last 32 bits of IPv6 addresses). A rule hits when it is enabled and
every comparison holds. The lowest-numbered rule that hits wins. Its number goes to
``out_rule`` and its action to ``out_action``, and its hit counter counts up by one.
Where no rule hits, or CTRL bit 0 is clear, ``out_hit`` is low and ``out_action`` takes
the default action from CTRL. ``out_rule`` is zero when ``out_hit`` is low.

.. list-table:: Rule words, at 0x100 + 8 x rule + word
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 0, 15:8, 20:16, 28:24
     - enable, action, type value, type mask
   * - 1
     - 15:0, 27:16, 28, 29
     - ethertype, VID, ethertype compared, VID compared
   * - 2
     - 7:0, 8, 23:16, 31:24
     - protocol, protocol compared, TCP flags value, TCP flags mask
   * - 3
     - 31:0
     - source address
   * - 4
     - 31:0
     - destination address
   * - 5
     - 5:0, 13:8
     - source prefix length, destination prefix length (above 32 counts as 32)
   * - 6
     - 15:0, 31:16
     - lowest and highest source port
   * - 7
     - 15:0, 31:16
     - lowest and highest destination port

The type compared under the type mask is {error, l3 type, l4 type}, in which error is
the OR of the truncated, checksum and header error flags. The source range includes
both ends. The destination range excludes its upper end (change 09), so no rule matches
destination port 65535. Unused bits read zero.

Registers
~~~~~~~~~

Addresses are of 32-bit words. An access to an address not listed here is answered
with ``reg_resp_error`` set, and a write to it changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - reset
     - contents
   * - 0x000
     - ID
     - 0x4850nn01
     - read only, nn the rule count. A write to ID is answered without error and changes
       nothing.
   * - 0x001
     - CTRL
     - 0x00000003
     - bit 0 rules enabled, bit 1 checksum checked, bits 15:8 default action
   * - 0x002
     - TPID
     - 0x000088A8
     - second tag type, bits 15:0
   * - 0x004 to 0x008
     - PACKETS, MISSES, CSUM_ERRORS, TRUNCATED, HDR_ERRORS
     - 0
     - statistics, writable
   * - 0x100 to 0x12F
     - rule words
     - 0
     - see the rule table
   * - 0x200 to 0x205
     - hit counters
     - 0
     - one for each rule, writable

A write to a counter replaces its value, and it wins over a count in the same cycle.
Each field of a packet in the pipeline may see the old or the new value of a register
written meanwhile, and a TPID write may give such a packet a wrong checksum result.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - use
   * - ``clk_line``, ``rst_line_n``
     - 1
     - in
     - line
     - line clock, asynchronous reset
   * - ``in_valid``, ``in_ready``
     - 1
     - in, out
     - line
     - word handshake. A word that has not been taken may be withdrawn or changed.
   * - ``in_data``
     - 64
     - in
     - line
     - word, byte 0 in bits 7:0
   * - ``in_last``, ``in_empty``
     - 1, 3
     - in
     - line
     - last word, unused top bytes of the last word
   * - ``out_valid``, ``out_ready``
     - 1
     - out, in
     - line
     - descriptor handshake
   * - ``out_length``
     - 16
     - out
     - line
     - packet length in bytes
   * - ``out_flags``
     - 8
     - out
     - line
     - fragment, header error, bad checksum, truncated, l4 type (1 TCP, 2 UDP), l3 type
       (1 IPv4, 2 IPv6), from bit 7 down. The l3 type is set only for an IP header, and
       the l4 type only for a TCP or UDP header, that is neither truncated nor in error.
   * - ``out_tags``, ``out_vlan``, ``out_ethertype``
     - 2, 12, 16
     - out
     - line
     - Ethernet fields
   * - ``out_dscp``, ``out_ttl``, ``out_proto``
     - 6, 8, 8
     - out
     - line
     - IP fields
   * - ``out_src_ip``, ``out_dst_ip``
     - 32, 32
     - out
     - line
     - addresses
   * - ``out_src_port``, ``out_dst_port``, ``out_tcp_flags``
     - 16, 16, 8
     - out
     - line
     - TCP or UDP fields
   * - ``out_hdr_len``, ``out_hash``
     - 8, 32
     - out
     - line
     - parsed header length, flow hash
   * - ``out_hit``, ``out_rule``, ``out_action``
     - 1, 3, 8
     - out
     - line
     - match result
   * - ``clk_reg``, ``rst_reg_n``
     - 1
     - in
     - register
     - register clock, asynchronous reset
   * - ``reg_valid``, ``reg_ready``
     - 1
     - in, out
     - register
     - access handshake
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 10, 32
     - in
     - register
     - access
   * - ``reg_resp_valid``, ``reg_resp_error``, ``reg_rdata``
     - 1, 1, 32
     - out
     - register
     - response, one cycle for each access

The descriptor holds while ``out_valid`` is high and ``out_ready`` low. The register
bus takes one access at a time. ``reg_ready`` is low from the accepting edge until the
response and for a few cycles after it, while the acknowledge returns to idle.

Clocks and crossing
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source of the figure
   * - ``clk_line``
     - 8.8 ns, provisional
     - placement-level estimate, below
   * - ``clk_reg``
     - 10.0 ns, provisional
     - chosen for a slow bus, whose own paths need under half of it

Both periods were provisional until the full-size flow had run. The target is a worst
setup slack at the slow corner of between zero and 15% of the period, and the routed
start met it with +0.198 ns (run record "hdrparse start"), so both periods stand. We chose the line
period from the full configuration placed by the stock flow (``make place`` with the
settings of ``tests/cases/hdrparse/flow/config.mk`` at a trial period of 6.4 ns, build
folder ``build/hdrparse/estimate``, spares not inserted), timed with placement
parasitics at the slow corner:

* The worst path, 8.0 ns, runs from the TPID register through the tag test and the
  IPv4 lane masks into the header sum (``u_capture.csum_acc``). 8.8 ns leaves it about
  0.45 ns before timing repair.
* The next paths, 6.4 to 6.5 ns, are the 32-bit counters and the rule register write
  enables.
* The register domain's worst path was 2.4 ns of logic behind a 3.0 ns input budget.

The register bus crosses to the line domain by a four-phase handshake in
``hdrparse_link``. The register side holds the command and raises a request. The line
side synchronises the request in two flip-flops, copies the command, performs the
access, holds the response and raises an acknowledge. The register side synchronises
the acknowledge and copies the response. The request, the acknowledge and the release of the line reset into the
register domain are the only signals that cross, and the constraints bound each
crossing to the line period.

Resets
------

Each domain has its own asynchronous reset, synchronised inside the block, so a domain
leaves reset on the second edge of its clock after its reset input rises.

Line reset (``rst_line_n``)
  Every line register is cleared: the rules (all disabled), the counters, CTRL and
  TPID to their reset values, the pipeline and the descriptor queue. ``in_ready`` and
  ``out_valid`` are low. A packet in progress or in the pipeline is lost, and the
  source must start a new packet after the reset. ``reg_ready`` falls as soon as
  ``rst_line_n`` falls and rises two ``clk_reg`` edges after the line domain has left
  reset. An access that the register side had accepted is carried out once the line
  domain is back, and answered then. A write that the line side had already done
  before the reset may also be done again after it.

Register reset (``rst_reg_n``)
  The register side of the handshake is cleared and ``reg_ready`` is low. The line
  domain keeps parsing with its rules and counters unchanged. An access in flight may
  or may not have been carried out, and its response is not given. ``rst_reg_n`` must
  stay low for at least eight ``clk_line`` cycles, so that the line side has seen the
  request fall and dropped its acknowledge before the register side starts again.

No port accepts a transfer while the logic behind it is in reset. Because the line
reset reaches ``reg_ready`` asynchronously, a line reset that falls within the setup
window of a ``clk_reg`` edge can leave the master and the block disagreeing over
whether that edge accepted an access.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - parameter
     - full
     - reduced
     - meaning
   * - ``NUM_RULES``
     - 6
     - 1
     - rules in the table
   * - ``COUNT_W``
     - 32
     - 16
     - width of every counter
   * - ``DESC_DEPTH``
     - 2
     - 1
     - descriptor queue entries, and packets outstanding
   * - ``MAX_IHL``
     - 15
     - 5
     - largest IPv4 IHL parsed, a larger one being a header error
   * - ``IPV6``
     - 1
     - 0
     - IPv6 parsed (without it, type 0x86DD is left unparsed)
   * - ``HASH``
     - 1
     - 0
     - flow hash computed (without it, ``out_hash`` is zero)

``HDRPARSE_CONFIG=reduced`` selects the reduced set for synthesis and the flow. The
testbench runs the full configuration only.

Layout
------

The flow is the stock ORFS flow for ihp-sg13g2 with both corners, slow and fast, and
its own repair steps. ``CORE_UTILIZATION`` is 55%, so that the timing repair, the
clock tree and the spares bring the core to about 65%. The placement estimate above was
at 60% after the repair of slew and capacitance.

After global placement the flow inserts the spare population with the shared hook
``tests/cases/common/spares.tcl``, in the scheme of the packet buffer: clusters of ten
combinational spares (two nand2, two nor2, inv, and2, a21oi, o21ai, mux2, xor2), one
spare ``sg13g2_dfrbpq_1`` on a domain's clock tree and the tie cells that hold their
inputs, on a jittered grid. For about 3% of the planned 24,000 cells the full
configuration has 72 clusters (720 combinational spares and 72 flip-flops), shared out
between the clocks by their register counts, and the reduced one 22.

Change set
----------

The twelve changes in ``tests/cases/hdrparse/changes`` each apply alone, and all
twelve apply together as the combined drop, with ``patch -p1`` from the repository
root. The sections above describe the start. The combined drop behaves as they say,
with every change of this table applied. The revised netlist of a change is the stock
synthesis of the changed RTL with the start's settings (``make hdrparse-revised``). The
frozen figures are in the hdrparse freeze record.

.. list-table::
   :header-rows: 1

   * - change
     - what
     - kind
     - domain
   * - 01_miss_gate
     - MISSES counts only while the rules are enabled
     - one gate on a counter enable
     - line
   * - 02_rules_off
     - CTRL bit 0 inverted: rules apply while it is clear, so they are off after reset
     - inverted condition on an enable
     - line
   * - 03_pause
     - CTRL bit 2 pauses the input: ``in_ready`` low while it is set
     - new state bit with the domain reset, on the ``in_ready`` path
     - line
   * - 04_tag_early
     - the first tag test moves to the cycle in which word 1 arrives
     - new state bit without reset on the header-sum path, behaviour kept
     - line
   * - 05_no_alive
     - the capture stage's alive register goes, and ``in_ready`` uses the synchronised reset
     - removed register, with ``in_ready`` rising one cycle earlier after reset
     - line
   * - 06_count_reset
     - hit counters are held in reset while the rules are off
     - changed reset condition (logic into reset pins)
     - line
   * - 07_inner_vlan
     - ``out_vlan`` takes the inner tag's VID on double-tagged packets
     - changed header field
     - line
   * - 08_udplite
     - UDP-Lite (protocol 136) is parsed as UDP
     - added comparator
     - line
   * - 09_port_range_open
     - the destination port range excludes its upper end
     - changed comparator on the rule path
     - line
   * - 10_symmetric_hash
     - the hashed string is source XOR destination, 32 zero bits, protocol, source port
       XOR destination port and 16 zero bits, so both directions of a flow hash alike
     - changed XOR trees on the hash path
     - line
   * - 11_rdata_error_zero
     - read data is forced to zero in an error response
     - logic change with no effect at the ports, since unmapped reads are zero anyway
     - register
   * - 12_bad_drop
     - packets with any error flag take action 0xFF
     - changed action select before the descriptor queue
     - line

Verification
------------

``make hdrparse-bench`` builds ``tests/cases/hdrparse/tb/hdrparse_tb.sv`` with
Verilator and runs the plusargs listed in ``tests/cases/hdrparse/design.json``. The
bench drives random packets of every kind named above, with short packets, bad
checksums, truncated headers, header errors and fragments, and random rule tables
through the register bus. A reference model in the bench parses each packet, matches
the rules and counts, and every descriptor and every counter read is compared with it.
Its runs are:

* ``workload``: 3,000 packets without stalls, which prints the cycle figure
* ``short``: mostly packets cut short inside their headers
* ``stalls``: gaps on the input and back-pressure on the output
* ``errors``: a high share of bad checksums, truncations and header errors, with the
  rules and the checksum check turned off in a second part
* ``line_reset`` and ``reg_reset``: resets of one domain alone in mid-traffic, with
  register traffic running, each followed by an access on the port of the reset
  domain in the first cycle after the reset ends
* ``regs``: the register map, unmapped addresses and writable counters
* ``drift``: the register clock moved between 0.3 and 2 times its period during
  traffic

The bench also checks that ``in_ready``, ``out_valid`` and ``reg_ready`` are low
while their domain is in reset. A watchdog ends a run that makes no progress for 50,000
line cycles. The bench has not been run on a netlist.

``make hdrparse-bench-revised`` builds the same bench on changed RTL, one tree for each key
of ``bench.revised`` in ``tests/cases/hdrparse/design.json`` (``all`` for the combined
drop, ``NN`` for change NN alone), and runs the plusargs listed under that key. Its run is:

* ``rules_enable``: MISSES and the hit counters on good IPv4 TCP and UDP packets. Rule 0
  is enabled with source ports 1 to 0, which no packet meets. Ten packets must raise
  MISSES by 10 while the rules apply, and the same ten with the rules off must raise it
  by 0 under ``+miss_gate=1`` and by 10 without it. Each rule in turn is then the only one
  enabled, with action 0x22 and both port ranges 0 to 0xFFFF, and ten packets while the
  rules apply must raise its hit counter by 10. ``+rules_on`` is the value of CTRL bit 0
  under which the rules apply (1 by default). Only the match result of each descriptor is
  compared, because change 10 alters the hash of these packets in the drop.

It runs on the combined drop with ``+rules_on=0 +miss_gate=1``, on change 01 alone with
``+rules_on=1 +miss_gate=1``, and on changes 02 and 06 alone with the sense of bit 0 that
each gives and no miss gate.
