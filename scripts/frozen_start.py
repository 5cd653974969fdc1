#!/usr/bin/env python3
"""Start DEF for the frozen check, cut from a routed DEF: outline, rows, macros, pins and the top supply layers."""
import argparse
import hashlib
import os
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS")
SECTIONS = (
    "PROPERTYDEFINITIONS", "VIAS", "VIARULES", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
    "GROUPS", "BEGINEXT",
)
KEPT_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
SEGMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")


def statements(lines):
    """Yields the token lists of the statements in lines, each ended by ';'."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    if tokens:
        sys.exit(f"frozen_start: unterminated statement: {' '.join(tokens[:8])} ...")


def read_def(path):
    """Streams the DEF once: the kept top-level statements, the kept sections' lines, and its sha256."""
    digest = hashlib.sha256()
    header = []
    sections = {name: [] for name in KEPT_SECTIONS}
    section = None
    pending = []
    with open(path, "rb") as source:
        for raw in source:
            digest.update(raw)
            line = raw.decode("latin-1")

            # skip or keep a section's body
            if section:
                words = line.split()
                if words[:2] == ["END", section] or (section == "BEGINEXT" and words[:1] == ["ENDEXT"]):
                    section = None
                elif section in sections:
                    sections[section].append(line)
                continue

            # statement running on from an earlier line
            if pending:
                pending.append(line)
                if line.rstrip().endswith(";"):
                    if pending[0].split()[0] in HEADER:
                        header.append(" ".join("".join(pending).split()))
                    pending = []
                continue

            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword in SECTIONS:
                section = keyword
                continue
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                continue
            if line.rstrip().endswith(";"):
                if keyword in HEADER:
                    header.append(" ".join(words))
            else:
                pending = [line]
    if section or pending:
        sys.exit(f"frozen_start: {path} ends inside {section or pending[0].split()[0]}")
    return header, sections, digest.hexdigest()


def via_layers(via):
    """The layers that a VIAS statement puts its via on."""
    layers = set()
    for index, token in enumerate(via):
        if token == "LAYERS":
            layers.update(via[index + 1:index + 4])
        elif token in ("RECT", "POLYGON"):
            layers.add(via[index + 1])
    return layers


def split_wiring(net):
    """Splits a SPECIALNETS statement into the tokens before its wiring, its segments and the rest.

    Each segment is (wiring, tokens), wiring being ROUTED, FIXED, COVER or SHIELD with its net.
    """
    start = next((index for index, token in enumerate(net[:-1])
                  if token == "+" and net[index + 1] in WIRING), None)
    if start is None:
        return net[:-1], [], []
    head = net[:start]
    segments, rest = [], []
    wiring = None
    index = start
    while index < len(net) - 1:
        token = net[index]
        if token == "+" and net[index + 1] in WIRING:
            wiring = net[index + 1]
            index += 2
            if wiring == "SHIELD":
                wiring += " " + net[index]
                index += 1
            segments.append((wiring, []))
        elif token == "NEW":
            segments.append((wiring, []))
            index += 1
        elif token == "+" and net[index + 1] not in SEGMENT_OPTIONS:
            rest = net[index:-1]
            break
        else:
            segments[-1][1].append(token)
            index += 1
    return head, segments, rest


def segment_vias(tokens):
    """The via names in a segment's tokens: layer, width, then options, points and vias."""
    names = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 3
        elif token == "(":
            index = tokens.index(")", index) + 1
        elif token == "MASK":
            index += 2
        elif token == "DO":
            index += 7
        else:
            names.append(token)
            index += 1
    return names


def kept_segment(tokens, layers, vias):
    """The vias of a segment that lies on a kept layer or steps onto one through a via, else None."""
    used = segment_vias(tokens)
    unknown = [name for name in used if name not in vias]
    if unknown:
        sys.exit(f"frozen_start: via {unknown[0]} is not defined in the DEF's VIAS")
    if tokens[0] in layers:
        return used
    if not any(vias[name] & layers for name in used):
        return None
    # A segment that both runs a wire and ends in a via can't be cut without inventing a point.
    if len(used) != 1 or tokens.count("(") != 1:
        sys.exit(f"frozen_start: a {tokens[0]} segment both runs a wire and steps onto a kept layer: "
                 + " ".join(tokens))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed_def", help="routed DEF of the layout to freeze")
    parser.add_argument("start_def", help="start DEF to write")
    parser.add_argument("--layers", nargs="+", default=["M8", "M9"], help="supply layers to keep (default: M8 M9)")
    parser.add_argument("--origin", help="the layout's release and commit, for the generated-file line")
    args = parser.parse_args()

    header, sections, sha256 = read_def(args.routed_def)
    layers = set(args.layers)

    # via definitions
    vias = {}
    via_text = {}
    for via in statements(sections["VIAS"]):
        vias[via[1]] = via_layers(via)
        via_text[via[1]] = " ".join(via)

    # supply wiring on the kept layers
    special = []
    used_vias = set()
    for net in statements(sections["SPECIALNETS"]):
        head, segments, rest = split_wiring(net)
        lines = ["    " + " ".join(head)]
        wiring = None
        for segment_wiring, tokens in segments:
            used = kept_segment(tokens, layers, vias)
            if used is None:
                continue
            used_vias.update(used)
            lead = "      NEW " if segment_wiring == wiring else f"      + {segment_wiring} "
            wiring = segment_wiring
            lines.append(lead + " ".join(tokens))
        if rest:
            lines.append("      " + " ".join(rest))
        lines[-1] += " ;"
        special.extend(lines)

    # The frozen check refuses a start without a cell, so the fixed instances (the macros) are kept.
    fixed = ["    " + " ".join(cell) for cell in statements(sections["COMPONENTS"])
             if any(token == "+" and word == "FIXED" for token, word in zip(cell, cell[1:]))]

    pins = ["    " + " ".join(pin) for pin in statements(sections["PINS"])]
    if not pins:
        sys.exit(f"frozen_start: {args.routed_def} has no pins")
    for keyword in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
        if not any(line.split()[0] == keyword for line in header):
            sys.exit(f"frozen_start: {args.routed_def} has no {keyword}")

    source = os.path.basename(args.routed_def)
    origin = f" of {args.origin}" if args.origin else ""
    out = [
        f"# Generated by scripts/frozen_start.py from {source}{origin}, sha256 {sha256}",
        f"# Outline, rows, tracks, fixed instances, pins and the supply wiring on {' '.join(args.layers)}",
    ]
    out += header
    out.append(f"VIAS {len(used_vias)} ;")
    out += ["    " + via_text[name] for name in sorted(used_vias)]
    out.append("END VIAS")
    out.append(f"COMPONENTS {len(fixed)} ;")
    out += fixed
    out.append("END COMPONENTS")
    out.append(f"PINS {len(pins)} ;")
    out += pins
    out.append("END PINS")
    out.append(f"SPECIALNETS {sum(1 for line in special if line.startswith('    - '))} ;")
    out += special
    out.append("END SPECIALNETS")
    out.append("END DESIGN")
    with open(args.start_def, "w") as start:
        start.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
