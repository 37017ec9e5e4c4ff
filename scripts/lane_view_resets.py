#!/usr/bin/env python3
import re
import sys

# write_timing_model gives an asynchronous reset pin a setup and a hold check. OpenSTA's check_setup counts a
# setup check that only an unclocked input reaches as unconstrained, and a recovery check as constrained, so the
# top lists every lane reset pin until the view gives their checks the true type.
RETYPE = {"setup_rising": "recovery_rising", "setup_falling": "recovery_falling",
          "hold_rising": "removal_rising", "hold_falling": "removal_falling"}


def pin_block(text, pin):
    start = text.find('pin("%s")' % pin)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: lane_view_resets.py VIEW.lib PIN...")
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()

    for pin in sys.argv[2:]:
        span = pin_block(text, pin)
        if span is None:
            sys.exit("%s: no pin %s" % (path, pin))
        block = text[span[0]:span[1]]
        if "recovery_rising" in block:
            print("%s: %s already has a recovery check" % (path, pin))
            continue
        if "setup_rising" not in block:
            sys.exit("%s: pin %s has no setup check to retype" % (path, pin))
        block = re.sub(r"timing_type : (\w+);",
                       lambda match: "timing_type : %s;" % RETYPE.get(match.group(1), match.group(1)), block)
        text = text[:span[0]] + block + text[span[1]:]
        print("%s: %s checks retyped as recovery and removal" % (path, pin))

    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
