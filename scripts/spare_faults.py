#!/usr/bin/env python3
"""Writes a placed DEF with one spare island removed or moved into a macro's
halo, as a bad input for the floorplan check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["remove", "move"])
    parser.add_argument("--island", default="03")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    prefix = f"spare_{args.island}_"
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    lines = text[start + 1:end].split("\n")
    header, body = lines[0], lines[1:]
    island = [line for line in body if component.match(line) and component.match(line).group(1).startswith(prefix)]
    if not island:
        sys.exit(f"spare_faults: no cells of island {args.island} in {args.def_file}")

    if args.fault == "remove":
        body = [line for line in body if line not in island]
        header = re.sub(r"\d+", str(len(body)), header, count=1)
        components = "\n".join([header] + body)
        text = text[:start + 1] + components + text[end:]
        text = drop_from_nets(text, prefix)
    else:
        macro = None
        for line in body:
            match = component.match(line)
            if match and match.group(2).startswith(("fake", "ktex_")):
                macro = match
                break
        if macro is None:
            sys.exit("spare_faults: the layout has no macro to move the island beside")
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x = int(macro.group(4)) - units  # 1 um west of the macro, inside its halo
        y = int(macro.group(5))
        moved = []
        for line in body:
            match = component.match(line)
            if line in island:
                line = f"    - {match.group(1)} {match.group(2)} + FIXED ( {x} {y} ) {match.group(6)} ;"
                y += int(0.27 * units)
            moved.append(line)
        text = text[:start + 1] + "\n".join([header] + moved) + text[end:]

    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"spare_faults: island {args.island} {'removed' if args.fault == 'remove' else 'moved beside a macro'}, "
          f"{len(island)} cells, in {args.out}")


def drop_from_nets(text, prefix):
    """Takes the removed cells' pins out of the nets, and nets left empty."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    section = text[start + 1:end]
    header, _, rest = section.partition("\n")
    nets = re.findall(r"\s*- .*?;\s*?(?=\n|$)", rest, re.S)
    kept = []
    for net in nets:
        net = re.sub(r"\( " + re.escape(prefix) + r"\S+ \S+ \)", "", net)
        if re.search(r"\( \S+ \S+ \)", net):
            kept.append(net)
    header = re.sub(r"\d+", str(len(kept)), header, count=1)
    return text[:start + 1] + header + "\n" + "\n".join(net.strip("\n") for net in kept) + text[end:]


if __name__ == "__main__":
    main()
