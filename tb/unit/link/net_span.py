#!/usr/bin/env python3
import json
import re
import sys

LINK = re.compile(r"g_link\[(\d+)\]")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: net_span.py domain_report.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        sys.exit("net_span.py: the report has no net timings (--detailed-timing-report)")

    rows = []
    for net in report["detailed_net_timings"]:
        if net["event"] != "posedge clk_link":
            continue
        links = {m.group(1) for e in net["endpoints"] for m in [LINK.search(e["cell"])] if m}
        if len(links) < 2:
            continue
        delay = max(max(e["delay"]) for e in net["endpoints"])
        rows.append((len(net["endpoints"]), delay, len(links), net["net"], net["driver"]))
    rows.sort(reverse=True)

    fmax = report["fmax"]["clk_link"]["achieved"]
    print(f"clk_link {fmax:.2f} MHz, {len(rows)} nets reach two or more receivers")
    for fanout, delay, links, name, driver in rows[:10]:
        print(f"{fanout:6d} endpoints {delay:6.3f} ns {links:3d} links  {name}  <- {driver}")


main()
