#!/usr/bin/env python3
"""Damaged copies of the revision 2 DEF for the layout comparison: one spare cell moved by a
site, and one core_clk leaf net with a wire moved by one track."""

import re
import sys

source, moved_path, clock_path = sys.argv[1:]
text = open(source).read()

moved, count = re.subn(r"(- spare_axi_00_inv_0 \S+ \+ (?:PLACED|FIXED) \( )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 54}", text, count=1)
if count != 1:
    sys.exit("eco_compare_damaged: spare_axi_00_inv_0 not found")
open(moved_path, "w").write(moved)

match = re.search(r"- clknet_leaf_\d+_core_clock .*?\+ ROUTED (\S+) \( (\d+) (\d+) \)", text, re.S)
if not match:
    sys.exit("eco_compare_damaged: no routed core_clk leaf net")
start, end = match.span(3)
clock = text[:start] + str(int(match.group(3)) + 36) + text[end:]
open(clock_path, "w").write(clock)
