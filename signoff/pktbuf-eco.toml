include = "signoff/pktbuf.limits.toml"
name = "pktbuf-eco-$config-$change"
design = "tests/cases/pktbuf/design.json"
patience = 3

# The start is judged through this file too, with synth and layout pointing at
# the stock flow's own results.
[vars]
config = "full"
change = "combined"
block = "build/pktbuf/$config"
work = "build/eco/pktbuf/$config"
synth = "$block/revised/$change/pktbuf.v"
layout = "$work/$change/route/routed"

[files]
synth = "$synth"
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The start was judged without the kit's extra rules, so every ECO result is too.
[decks]
extra_rules = false

[[mode]]
name = "eg_a"
sdc = ["tests/cases/pktbuf/constraints/pktbuf_eg_a.sdc"]

[[mode]]
name = "eg_b"
sdc = ["tests/cases/pktbuf/constraints/pktbuf_eg_b.sdc"]
