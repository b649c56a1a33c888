#!/usr/bin/env python3
"""Usage: scan_sync_on_chain.py NETLIST > EDITED

Puts the first synchronizer first stage on clk_core into a scan chain: the flop becomes a scan flop, takes the
chain from the first scan flop on clk_core and passes it on to that flop's scan input."""
import re
import sys

text = open(sys.argv[1]).read()

stage = re.search(r"^ DFFHQNx(\d)_ASAP7_75t_(\w+) (\\\S*u_sync_\S*\.meta\S*)\s+\(\.CLK\(clk_core\),\s*"
                  r"\.D\(([^)]*)\),\s*\.QN\(([^)]*)\)\);", text, re.M)
flop = re.search(r"^ SDFHx\d_ASAP7_75t_\w+ \S+\s+\(\.CLK\(clk_core\),[^;]*?\.SE\(([^)]*)\),\s*\.SI\(([^)]*)\)\);",
                 text, re.M)
if not stage or not flop:
    sys.exit("scan_sync_on_chain: no first stage or no scan flop on clk_core")
drive, vt, name, data, output = stage.groups()
enable, chain = flop.groups()

spliced = flop.group(0)[:flop.start(2) - flop.start(0)] + output + flop.group(0)[flop.end(2) - flop.start(0):]
scan_stage = f" SDFHx{drive}_ASAP7_75t_{vt} {name} (.CLK(clk_core),\n    .D({data}),\n    .QN({output}),\n" \
             f"    .SE({enable}),\n    .SI({chain}));"
text = text[:flop.start()] + spliced + text[flop.end():]
text = text.replace(stage.group(0), scan_stage, 1)
sys.stdout.write(text)
print(f"scan_sync_on_chain: {name} put ahead of the flop on {chain}", file=sys.stderr)
