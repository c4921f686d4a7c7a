#!/usr/bin/env python3
# SRAM hold views for the layout ECO

import argparse
import pathlib
import re

# The kit's views launch read data only at the falling clock edge, so no hold check reaches the
# register that captures it. The macro drives new data after the next rising edge, and the kit
# gives no retention time, so this view adds a rising-edge arc of zero delay for hold repair.
HOLD_NOTE = ("        /* Hold only: read data may change from the rising edge on, since the kit\n"
             "           gives no retention time. Not a sign-off view. */\n")


def group_end(text, start):
    # Index just past the brace that closes the group opened at or after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def hold_arc(arc):
    # Copy the read arc to the rising edge, with zero delay and its own transitions
    arc = arc.replace("timing_type : falling_edge;",
                      "timing_type : rising_edge;\n            min_delay_flag : true;")
    for table in ("cell_rise", "cell_fall"):
        start = arc.index(table)
        end = group_end(arc, start)
        arc = arc[:start] + re.sub(r"\d+\.\d+", "0.000", arc[start:end]) + arc[end:]
    return arc


def hold_view(source, target):
    text = source.read_text()
    text = re.sub(r"^library\s*\((\w+?)(_lib)?\)", r"library (\1_hold\2)", text, count=1)
    arcs = 0
    position = 0
    while True:
        match = re.compile(r"pin\(dout[01]\[\d+:\d+\]\)\s*\{").search(text, position)
        if not match:
            break
        start = text.index("timing()", match.end())
        end = group_end(text, start)
        arc = text[start:end]
        if "timing_type : falling_edge;" not in arc:
            raise ValueError(f"{source}: no falling-edge read arc after {match.group(0)}")
        addition = "\n" + HOLD_NOTE + "        " + hold_arc(arc)
        text = text[:end] + addition + text[end:]
        position = end + len(addition)
        arcs += 1
    if arcs != 2:
        raise ValueError(f"{source}: {arcs} read-data buses found, 2 expected")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for library in map(pathlib.Path, args.libraries):
        print(f"writing {out / library.name}")
        hold_view(library, out / library.name)


if __name__ == "__main__":
    main()
