include = "signoff/pktbuf.limits.toml"
design = "tests/cases/pktbuf/design.json"
patience = 3

[vars]
config = "full"

[files]
synth = "build/pktbuf/$config/results/ihp-sg13g2/pktbuf/base/1_2_yosys.v"
odb = "build/pktbuf/$config/results/ihp-sg13g2/pktbuf/base/6_final.odb"
gds = "build/pktbuf/$config/results/ihp-sg13g2/pktbuf/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[decks]
extra_rules = false

[[mode]]
name = "eg_a"
sdc = ["tests/cases/pktbuf/constraints/pktbuf_eg_a.sdc"]

[[mode]]
name = "eg_b"
sdc = ["tests/cases/pktbuf/constraints/pktbuf_eg_b.sdc"]

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "the register map uses bits 1:0 and 23:8 of a write; the others are reserved"

[[crossing]]
scheme = "synchroniser"
from = ["g_queue[*].u_desc.u_rd_to_wr.src_gray", "g_queue[*].u_desc.u_wr_to_rd.src_gray", "g_queue[*].u_ring_ptr.src_gray",
        "u_cfg_eg.load_ack", "u_cfg_in.load_ack", "u_egress.u_stats.snap_ack", "u_ingress.u_stats.snap_ack",
        "u_regs.cfg_req", "u_regs.eg_snap_req", "u_regs.in_snap_req", "u_egress.alive", "u_ingress.alive"]
reason = "Gray-coded queue pointers that move by at most one step a source cycle out of reset and jump to zero only under a flush that clears both sides, four-phase handshake flags that a reset withdraws only while the register side is in reset and sees the answering domains in reset, after which nothing starts for fourteen clk_reg cycles, and each domain's out-of-reset flag, each bit into its own two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["g_queue[*].u_desc.mem"]
reason = "descriptor words, read by the egress only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data"]
reason = "configuration word without reset, loaded as the request rises and held until both acknowledges have fallen, and after a request clear for fourteen clk_reg cycles more, taken on the synchronised rise"

[[crossing]]
scheme = "qualified"
from = ["u_regs.in_snap_index", "u_regs.eg_snap_index"]
reason = "counter index without reset, loaded as the snapshot request rises and held until its acknowledge has fallen, and after a request clear for fourteen clk_reg cycles more, used on the synchronised rise"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_stats.snap_data", "u_egress.u_stats.snap_data"]
reason = "counter snapshot without reset, loaded as the acknowledge rises and held until the next request, read on the synchronised rise"
