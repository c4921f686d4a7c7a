#!/usr/bin/env python3
# B1 design description

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the B1 stepping.")
    parser.add_argument("source", type=pathlib.Path, help="design.json of A0")
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()

    design = json.loads(arguments.source.read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        # add the B1 pairing case to the directed run
        words = [word + ",sharing" if word.startswith("+case=") and "+test=directed" in words else word
                 for word in words]
        # sign-off takes twelve runs at most, so the overflow test follows the irq test in its run
        words = [word + ",overflow" if word.startswith("+test=irq") else word for word in words]
        runs.append(" ".join(words + ["+b1"]))
    design["bench"]["plusargs"] = runs

    arguments.target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {arguments.target} with {len(runs)} bench runs")


if __name__ == "__main__":
    main()
