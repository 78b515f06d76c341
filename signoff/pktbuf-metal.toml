include = ["signoff/pktbuf-eco.toml"]

# A metal-only change keeps the start's cells, fill and decap exactly where they were.
[frozen]
start = "$block/results/ihp-sg13g2/pktbuf/base/6_final.odb"
keep = ["base_layers"]
