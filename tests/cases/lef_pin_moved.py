# A copy of the abstract has pix_valid one Metal2 track east of its place on the north edge.
import re
import sys
from decimal import Decimal

PIN = "pix_valid"
METAL2_PITCH = Decimal("0.48")

text = open(sys.argv[1]).read()
pin = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(PIN), re.escape(PIN)), text, flags=re.M | re.S)
if not pin or "LAYER Metal2 ;" not in pin.group(0):
    sys.exit("no Metal2 pin %s in %s" % (PIN, sys.argv[1]))


def shifted(rect):
    left, bottom, right, top = (Decimal(value) for value in rect.group(2).split())
    return "%s%s %s %s %s ;" % (rect.group(1), left + METAL2_PITCH, bottom, right + METAL2_PITCH, top)


moved = re.sub(r"(RECT\s+)([-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+) ;", shifted, pin.group(0))
open(sys.argv[2], "w").write(text[:pin.start()] + moved + text[pin.end():])
