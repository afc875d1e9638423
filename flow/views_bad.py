#!/usr/bin/env python3
# Bad inputs for the views comparison
# Usage: views_bad.py move-pin LEF OUT PIN
#        views_bad.py drop-exception SDC OUT
import sys

# One routing track of M4 and M5
TRACK_UM = 0.048


def move_pin(lef, out, pin):
    """Copy the abstract with the pin's first rectangle one track up."""
    lines = open(lef).read().split("\n")
    inside = False
    for at, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            lines[at] = f"        RECT  {x1:.3f} {y1 + TRACK_UM:.3f} {x2:.3f} {y2 + TRACK_UM:.3f} ;"
            open(out, "w").write("\n".join(lines))
            print(f"views_bad: {out} has pin {pin} moved up by {TRACK_UM} um")
            return 0
    print(f"views_bad: pin {pin} has no rectangle in {lef}")
    return 2


def drop_exception(sdc, out):
    """Copy the constraints without their first path exception."""
    kept = []
    dropped = []
    for line in open(sdc).read().split("\n"):
        if not dropped and line.split()[:1] in (["set_false_path"], ["set_max_delay"], ["set_multicycle_path"]):
            dropped.append(line)
        elif dropped and dropped[-1].endswith("\\"):
            dropped.append(line)
        else:
            kept.append(line)
    if not dropped:
        print(f"views_bad: {sdc} holds no path exception")
        return 2
    open(out, "w").write("\n".join(kept))
    first = " ".join(" ".join(dropped[:2]).replace("\\", " ").split())
    print(f"views_bad: {out} lacks the exception '{first} ...'")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "move-pin":
        sys.exit(move_pin(*sys.argv[2:]))
    if len(sys.argv) == 4 and sys.argv[1] == "drop-exception":
        sys.exit(drop_exception(*sys.argv[2:]))
    print("usage: views_bad.py move-pin LEF OUT PIN | drop-exception SDC OUT")
    sys.exit(2)
