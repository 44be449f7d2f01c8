#!/usr/bin/env python3
# deliberate test bug: the functional and scan data nets of one scan flop are exchanged
import re
import sys
from pathlib import Path

netlist, name = Path(sys.argv[1]), sys.argv[2]
text = netlist.read_text()
start = text.rindex("\n", 0, text.index(name))
end = text.index(";", start)
cell = text[start:end]
data = re.search(r"\.D\(([^)]*)\)", cell)[1]
scan = re.search(r"\.SI\(([^)]*)\)", cell)[1]
cell = cell.replace(f".D({data})", ".D(@)").replace(f".SI({scan})", f".SI({data})").replace(".D(@)", f".D({scan})")
netlist.write_text(text[:start] + cell + text[end:])
