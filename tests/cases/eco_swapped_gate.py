"""Copies a netlist with the first two-input NAND turned into a NOR, which the ECO's register finder must report."""
import re
import sys

text = open(sys.argv[1]).read()
edited, count = re.subn(r"^(\s*)sg13g2_nand2_1(\s)", r"\1sg13g2_nor2_1\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no NAND to swap")
open(sys.argv[2], "w").write(edited)
