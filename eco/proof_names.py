#!/usr/bin/env python3
"""Gives the spare flops of a patched netlist the names of the registers that they hold."""

import json
import re
import sys

netlist, patch, out = sys.argv[1:4]
names = json.load(open(patch))["registers_on_spares"]
if not names:
    raise SystemExit("proof_names: the patch record names no register on a spare")
text = open(netlist).read()
for spare, register in names.items():
    pattern = re.compile(r"^(\s*\w+ )" + re.escape(spare) + r" \(", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + "  (", text)
    if count != 1:
        raise SystemExit(f"proof_names: {spare} stands {count} times in {netlist}")
open(out, "w").write(text)
