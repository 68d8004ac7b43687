#!/usr/bin/env python3
import re
import sys

ASYNC_PINS = ("RESET_B", "SET_B")
TIE_HIGH_CELLS = {"sg13g2_tiehi": "L_HI"}


def instances(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        yield match.group(1), match.group(2), pins


def main(path):
    text = open(path).read()
    cells = list(instances(text))
    if not cells:
        print(f"reset_pins: FAIL no kit cell instance read from {path}")
        return 1

    high_nets = {"1'b1", "1'h1"}
    for cell, _, pins in cells:
        if cell in TIE_HIGH_CELLS and TIE_HIGH_CELLS[cell] in pins:
            high_nets.add(pins[TIE_HIGH_CELLS[cell]])

    flops = 0
    bad = []
    for cell, name, pins in cells:
        for pin in ASYNC_PINS:
            if pin in pins:
                flops += 1
                if pins[pin] not in high_nets:
                    bad.append(f"{name} ({cell}) {pin} <- {pins[pin]}")

    if flops == 0:
        print(f"reset_pins: FAIL no flop with an asynchronous pin found in {path}")
        return 1
    for line in bad[:20]:
        print(f"reset_pins: {line}")
    verdict = "FAIL" if bad else "PASS"
    print(f"reset_pins: {verdict} {flops} asynchronous pins, {len(bad)} driven by logic")
    return 1 if bad else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: reset_pins.py NETLIST.v")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
