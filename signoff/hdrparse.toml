include = "signoff/hdrparse.limits.toml"
name = "hdrparse-$config"
design = "tests/cases/hdrparse/design.json"

[vars]
config = "full"
layout = "build/hdrparse/full/results/6_final"

[files]
synth = "build/hdrparse/$config/results/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.req", "u_link.ack"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_link.hold_write", "u_link.hold_addr", "u_link.hold_wdata"]
reason = "command held while the request is high, loaded when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_link.rsp_error", "u_link.rsp_rdata"]
reason = "response held while the acknowledge is high, loaded when the synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_line_n", "rst_reg_n", "u_line_reset.rst_sync_n"]
reason = "asynchronous reset inputs, and the line reset that clears line_up in the register domain"

[[allow]]
what = "constant_output"
names = ["out_hdr_len[0]"]
reason = "every parsed header ends on an even byte, so the length in bytes is even"
