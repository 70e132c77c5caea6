#!/usr/bin/env python3
# ==============================================================================
# cell_models.py : run-time cell models for every Vt flavour
# ==============================================================================

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^\s*module\s+(\w+)")


def blocks(text):
    """Splits a model file into (module name or None, text) pieces."""
    pieces = []
    current = []
    name = None
    for line in text.splitlines(keepends=True):
        match = MODULE.match(line)
        if match:
            if current:
                pieces.append((None, "".join(current)))
            current = [line]
            name = match.group(1)
            continue
        current.append(line)
        if name and line.strip().startswith("endmodule"):
            pieces.append((name, "".join(current)))
            current = []
            name = None
    if name:
        sys.exit(f"cell_models: module {name} has no endmodule")
    if current:
        pieces.append((None, "".join(current)))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the RVT models")
    parser.add_argument("--skip", action="append", default=[],
                        help="module modelled by the project itself")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no RVT models in {args.kit}")

    written = 0
    with open(args.out, "w") as out:
        for source in sources:
            pieces = blocks(source.read_text())

            # Primitives and defines once, from the RVT file
            for name, text in pieces:
                if name is None:
                    out.write(text)

            for flavour in FLAVOURS:
                for name, text in pieces:
                    if name is None or name in args.skip:
                        continue
                    if not name.endswith("_ASAP7_75t_R"):
                        sys.exit(f"cell_models: unexpected module {name} in {source}")
                    renamed = name[: -len("R")] + flavour
                    out.write(f"`celldefine\n")
                    out.write(text.replace(name, renamed, 1))
                    out.write(f"`endcelldefine\n")
                    written += 1

    print(f"cell_models: {written} modules from {len(sources)} files")


if __name__ == "__main__":
    main()
