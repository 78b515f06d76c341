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

[[mode]]
name = "eg_a"
sdc = ["tests/cases/pktbuf/constraints/pktbuf_eg_a.sdc"]

[[mode]]
name = "eg_b"
sdc = ["tests/cases/pktbuf/constraints/pktbuf_eg_b.sdc"]
