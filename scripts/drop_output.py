"""Copy a flat netlist with one output port turned into an internal wire."""

import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{source}: no module header")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{source}: no port {port}")
kept = ",\n    ".join(name for name in ports if name != port)
text = text[: header.start(1)] + kept + text[header.end(1) :]

declaration = re.compile(r"\boutput\s+(\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;")
text, count = declaration.subn(lambda match: "wire " + (match.group(1) or "") + port + ";", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
