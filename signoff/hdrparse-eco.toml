include = "signoff/hdrparse.limits.toml"
name = "hdrparse-eco-$config-$change"
design = "tests/cases/hdrparse/design.json"
patience = 3

# The no-edit rerun is judged through this file too, with synth pointing at the
# start's own synthesis netlist.
[vars]
config = "full"
change = "all"
block = "build/hdrparse/$config"
work = "build/eco/hdrparse/$config"
synth = "$block/revised/$change/results/1_2_yosys.v"
layout = "$work/$change/route/routed"

[files]
synth = "$synth"
odb = "$layout.odb"
gds = "$layout.gds"

# The rerun is judged without the kit's extra rules, so every ECO result is too.
[decks]
extra_rules = false
