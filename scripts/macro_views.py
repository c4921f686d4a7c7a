#!/usr/bin/env python3
# SRAM views for the layout flow

import argparse
import pathlib
import re


def liberty_copy(source, target):
    # Drop the 0.04 ns slew limit of the address and mask pins, which no cell meets, so that
    # the library's default limit holds for them as for the other inputs.
    text = source.read_text()
    kept = [line for line in text.splitlines(keepends=True)
            if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    target.write_text("".join(kept))


def lef_copy(source, target):
    # The kit's LEF states no antenna gate area, so the router would not protect the inputs.
    out = []
    for line in source.read_text().splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
    target.write_text("".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    kit = pathlib.Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        print(f"writing {out / macro}.lib")
        liberty_copy(kit / "lib" / f"{macro}_TT_1p8V_25C.lib", out / f"{macro}.lib")
        print(f"writing {out / macro}.lef")
        lef_copy(kit / "lef" / f"{macro}.lef", out / f"{macro}.lef")


if __name__ == "__main__":
    main()
