#!/usr/bin/env python3
# Abstract cut off at its first supply pin, and a closed copy without supply pins

import re
import sys

source, truncated, stripped = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
match = re.search(r"^  PIN (\S+)\n    DIRECTION INOUT ;\n    USE (POWER|GROUND) ;", text, re.M)
macro = re.search(r"^MACRO (\S+)$", text, re.M)
if not match or not macro:
    sys.exit(f"truncate_lef: no macro or no supply pin in {source}")

# Cut in the middle of the macro
open(truncated, "w").write(text[:match.start()])

# Close the macro after its signal pins, so that the file reads
open(stripped, "w").write(text[:match.start()] + f"END {macro.group(1)}\nEND LIBRARY\n")
kept = text[:match.start()].count("\n  PIN ")
print(f"truncate_lef: {truncated} ends before supply pin {match.group(1)}; "
      f"{stripped} keeps the {kept} signal pins alone")
