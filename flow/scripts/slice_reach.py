"""Distance from each slice pin to the top register at its other end, in a placed top.

openroad -python -exit flow/scripts/slice_reach.py TOP.odb
Prints, for each slice and port group, the farthest register in Manhattan distance (um) through
buffers and inverters, and the same for all four slices together.
"""
import re
import sys

import odb

GROUPS = [("receive", r"^rx_"), ("slot", r"^(slot_|sf_number|dwell_)"), ("release out", r"^rel_(valid|tag|data)"),
          ("release ready", r"^rel_ready"), ("events", r"^ev_"), ("reset", r"^rst_n"), ("test", r"^(scan_|test_mode)")]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|antenna)")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def far_ends(iterm):
    """Registers, ports and blocks at the other end of a slice pin, through buffers."""
    found = []
    pending = [iterm.getNet()]
    seen = set()
    output = iterm.isOutputSignal()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            found.append(("port", bterm.getName(), centre(bterm.getBBox())))
        for other in net.getITerms():
            if other.getInst().getId() == iterm.getInst().getId():
                continue
            master = other.getInst().getMaster()
            toward = other.isInputSignal() if output else other.isOutputSignal()
            if not toward:
                continue
            if PASS_THROUGH.match(master.getName()):
                for step in other.getInst().getITerms():
                    if (step.isOutputSignal() if output else step.isInputSignal()) and step.getNet():
                        pending.append(step.getNet())
            else:
                found.append((master.getName(), other.getInst().getName(), centre(other.getInst().getBBox())))
    return found


def main():
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    slices = sorted([i for i in block.getInsts() if i.getMaster().getName() == "rld_slice"], key=lambda i: i.getName())
    overall = {}
    for inst in slices:
        for name, pattern in GROUPS:
            worst = (0.0, "")
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if not re.match(pattern, pin) or iterm.getNet() is None:
                    continue
                found, x, y = iterm.getAvgXY()
                for kind, other, (ox, oy) in far_ends(iterm):
                    reach = (abs(ox - x) + abs(oy - y)) / dbu
                    if reach > worst[0]:
                        worst = (reach, f"{pin} to {other}")
            print(f"{inst.getName():9s} {name:14s} {worst[0]:8.1f} um  {worst[1]}")
            overall[name] = max(overall.get(name, 0.0), worst[0])
    for name, _ in GROUPS:
        print(f"{'all':9s} {name:14s} {overall.get(name, 0.0):8.1f} um")


main()
