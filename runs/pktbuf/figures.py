#!/usr/bin/env python3
"""Writes the start figures of pktbuf from a signoff report.json as a small CSV."""

import json
import re
import sys

FIGURES = ["synth_cells", "logic_cells", "registers", "placed_cells", "cell_area_um2", "macro_area_um2",
           "core_area_um2", "utilisation_pct", "wire_length_um", "vias", "router_violations", "drc_violations",
           "clock_latency_ns", "clock_skew_ns"]


def main(report_path, out_path):
    report = json.load(open(report_path))
    figures = report["figures"]
    rows = [(name, figures[name]) for name in FIGURES if name in figures]

    # WNS and TNS of each mode and corner, from the slack check's items
    for item in report["checks"].get("slack", {}).get("items", []):
        kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
        if kind not in ("setup", "hold"):
            continue
        worst = re.match(r"(-?[\d.]+) ns", item["text"])
        total = re.search(r"by ([\d.]+) ns in all", item["text"])
        rows.append((f"{kind}_wns_{mode}_{corner}_ns", min(0.0, float(worst[1])) if worst else "unread"))
        rows.append((f"{kind}_tns_{mode}_{corner}_ns", -float(total[1]) if total else 0.0))
        rows.append((f"{kind}_worst_slack_{mode}_{corner}_ns", float(worst[1]) if worst else "unread"))

    for name in ("equiv", "rtl", "structure", "crossings", "placement", "routing", "antenna", "drc", "lvs",
                 "electrical", "parasitics", "clocks", "power", "ir"):
        check = report["checks"].get(name)
        rows.append((f"{name}_status", check["status"] if check else "not run"))

    with open(out_path, "w") as out:
        out.write(f"# written by runs/pktbuf/figures.py from {report_path}\n")
        out.write("figure,value\n")
        for name, value in rows:
            out.write(f"{name},{value}\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: figures.py REPORT_JSON OUT_CSV")
    main(sys.argv[1], sys.argv[2])
