#!/usr/bin/env python3
# SPEF with the net of the most connections taken out

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
nets = list(re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S))
if not nets:
    sys.exit(f"drop_net: no nets in {source}")
chosen = max(nets, key=lambda net: net.group(0).count("\n*I ") + net.group(0).count("\n*P "))
connections = chosen.group(0).count("\n*I ") + chosen.group(0).count("\n*P ")
open(target, "w").write(text[:chosen.start()] + text[chosen.end():])
name = names.get(chosen.group(1), chosen.group(1))
print(f"drop_net: {target} lacks net {name} with {connections} connections, {len(nets) - 1} nets kept")
