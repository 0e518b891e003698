#!/usr/bin/env python3
"""Holds the wires of a routed DEF while a few nets are routed, and splices those nets back.

hold: every routed net that is not named moves its wires into SPECIALNETS, as special wires of the
same shapes, so that the router takes them as fixed and routes only the named nets. splice: the
named nets' wires of the routed scratch DEF go into the patched DEF, with those of any net left
regular there that the router moved; every other net keeps its own.
"""

import argparse
import gzip
import re
import sys


def tech_widths(paths):
    """Default width of each routing layer, in microns."""
    widths = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r"\nLAYER\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            body = match.group(2)
            if re.search(r"TYPE\s+ROUTING\s*;", body):
                width = re.search(r"\n\s*WIDTH\s+([\d.]+)\s*;", body)
                if width:
                    widths[match.group(1)] = float(width.group(1))
    return widths


def sections(text, name):
    start = text.index("\n" + name + " ")
    end = text.index("\nEND " + name, start)
    return start, end


def net_entries(section):
    """(name, text) of each net in a NETS or SPECIALNETS section body."""
    entries = []
    for match in re.finditer(r"\n\s*- (\S+)(.*?;)", section, re.S):
        entries.append((match.group(1), match.group(0)))
    return entries


def rules(text):
    """Width and spacing (or None) by layer of each non-default rule, in DEF units."""
    found = {}
    if "\nNONDEFAULTRULES" not in text:
        return found
    start, end = sections(text, "NONDEFAULTRULES")
    for match in re.finditer(r"\n\s*- (\S+)(.*?)\n\s*;", text[start:end], re.S):
        found[match.group(1)] = {layer: (int(width), int(spacing) if spacing else None)
                                 for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", match.group(2))}
    return found


def special_wiring(routing, widths, rule):
    """Special wiring statements for a net's regular routing."""
    statements = []
    for chunk in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + routing):
        chunk = chunk.strip()
        if not chunk:
            continue
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        taper = False
        while tokens and tokens[0] in ("TAPER", "TAPERRULE"):
            if tokens.pop(0) == "TAPERRULE":
                tokens.pop(0)
            taper = True
        width = widths[layer] if taper or layer not in rule else rule[layer][0]
        points = []
        via = None
        rect = None
        x = y = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                if rect is not None:
                    rect = [int(value) for value in values]
                    continue
                if len(values) != 2:
                    sys.exit(f"def_hold: a point with an extension, which this script does not convert: {chunk[:80]}")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token == "RECT":
                rect = []
            elif token in ("MASK", "VIRTUAL", "STYLE"):
                sys.exit(f"def_hold: {token} in a route, which this script does not convert: {chunk[:80]}")
            else:
                via = token
        if rect:
            # A patch becomes a flush path of its own height, or of its width
            x0, y0 = points[-1]
            left, bottom, right, top = x0 + rect[0], y0 + rect[1], x0 + rect[2], y0 + rect[3]
            if (bottom + top) % 2 == 0:
                statements.append(f"{layer} {top - bottom} ( {left} {(bottom + top) // 2} 0 ) ( {right} {(bottom + top) // 2} 0 )")
            elif (left + right) % 2 == 0:
                statements.append(f"{layer} {right - left} ( {(left + right) // 2} {bottom} 0 ) ( {(left + right) // 2} {top} 0 )")
            else:
                # Odd both ways: two paths one unit shorter, one flush with each edge
                for low, high in ((bottom, top - 1), (bottom + 1, top)):
                    statements.append(f"{layer} {high - low} ( {left} {(low + high) // 2} 0 ) ( {right} {(low + high) // 2} 0 )")
            continue
        half = width // 2
        path = " ".join(f"( {px} {py} {half} )" for px, py in points) if len(points) > 1 else f"( {points[0][0]} {points[0][1]} )"
        statements.append(f"{layer} {width} {path}" + (f" {via}" if via else ""))
    return statements


def hold(args):
    text = open(args.def_file).read()
    named = set(open(args.nets).read().split())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = {layer: int(round(width * units)) for layer, width in tech_widths(args.lef).items()}
    ndr = rules(text)
    start, end = sections(text, "NETS")
    kept = []
    special = []
    held = 0
    for name, entry in net_entries(text[start:end]):
        position = entry.find("+ ROUTED")
        if name in named or position < 0:
            kept.append(entry)
            continue
        head = entry[:position].rstrip()
        routing = entry[position:].rstrip().rstrip(";")
        extra = ""
        for keyword in ("+ USE", "+ NONDEFAULTRULE", "+ SOURCE", "+ WEIGHT"):
            if keyword in routing:
                sys.exit(f"def_hold: {keyword} after the routing of {name}, which this script does not expect")
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = ndr.get(rule_match.group(1), {}) if rule_match else {}
        use = re.search(r"\+ USE (\S+)", head)
        statements = special_wiring(routing, widths, rule)
        body = f"\n    - {name}"
        body += "\n      + ROUTED " + "\n      NEW ".join(statements)
        body += f"\n      + USE {use.group(1) if use else 'SIGNAL'} ;"
        special.append(body)
        kept.append(head + " ;")
        held += 1
    nets = text[start:end]
    header = nets.split("\n", 2)
    new_nets = "\nNETS %d ;" % len(kept) + "".join("\n" + entry.strip("\n") for entry in kept)
    text = text[:start] + new_nets + text[end:]
    special_start, special_end = sections(text, "SPECIALNETS")
    old = text[special_start:special_end]
    count = int(re.match(r"\nSPECIALNETS (\d+) ;", old).group(1))
    old_body = old.split(";", 1)[1]
    text = text[:special_start] + "\nSPECIALNETS %d ;" % (count + len(special)) + old_body + "".join(special) + text[special_end:]
    open(args.out, "w").write(text)
    print(f"def_hold: {held} nets held as special wires, {len(kept) - held} left to the router")


def splice(args):
    text = open(args.def_file).read()
    routed = open(args.routed).read()
    named = set(open(args.nets).read().split())
    replaced = set(open(args.replace).read().split()) if args.replace else set()
    named |= replaced
    start, end = sections(routed, "NETS")
    routes = {}
    for name, entry in net_entries(routed[start:end]):
        position = entry.find("+ ROUTED")
        routes[name] = entry[position:].rstrip().rstrip(";").rstrip() if position >= 0 else ""
    start, end = sections(text, "NETS")
    out = []
    spliced = 0
    moved = set()
    for name, entry in net_entries(text[start:end]):
        position = entry.find("+ ROUTED")
        if name not in named and position >= 0 and routes.get(name) and \
                routes[name].split() != entry[position:].rstrip().rstrip(";").split():
            # a net left regular in the scratch database that the router moved
            moved.add(name)
            entry = entry[:position].rstrip() + "\n      " + routes[name] + " ;"
            spliced += 1
        elif name in named:
            if "+ ROUTED" in entry:
                if name not in replaced:
                    sys.exit(f"def_hold: {name} still has wires in the patched DEF")
                entry = entry[:entry.find("+ ROUTED")].rstrip() + " ;"
            if not routes.get(name):
                if re.search(r"\( \S+ \S+ \).*\( \S+ \S+ \)", entry, re.S):
                    sys.exit(f"def_hold: the router left {name} without wires")
                out.append(entry)
                continue
            entry = entry.rstrip().rstrip(";").rstrip() + "\n      " + routes[name] + " ;"
            spliced += 1
        out.append(entry)
    count = re.match(r"\nNETS (\d+) ;", text[start:end]).group(1)
    text = text[:start] + "\nNETS %s ;" % count + "".join("\n" + entry.strip("\n") for entry in out) + text[end:]

    # The DEF lists the supply pins first, and a database read from it keeps that order, which the
    # hand-off abstract follows. They go last again, where the routed database had them, so that the
    # abstract stays release 1.1's.
    start, end = sections(text, "PINS")
    pins = re.findall(r"\n    - .*?;", text[start:end], re.S)
    supply = [pin for pin in pins if "+ SPECIAL" in pin.split("\n")[1]]
    signal = [pin for pin in pins if pin not in supply]
    header = text[start:end].split("\n")[1]
    text = text[:start] + "\n" + header + "".join(signal + supply) + text[end:]
    open(args.out, "w").write(text)
    if args.changed:
        open(args.changed, "w").write("".join(name + "\n" for name in sorted(named | moved)))
    print(f"def_hold: the wires of {spliced} nets spliced in, {len(replaced)} of them held nets that gave way, "
          f"{len(moved)} free nets that the router moved")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF, with the named nets unrouted")
    parser.add_argument("--nets", required=True, help="file of the net names to route")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF, for the layers' widths (hold)")
    parser.add_argument("--routed", help="scratch DEF after routing (splice)")
    parser.add_argument("--replace", help="file of held nets whose wires the router replaced (splice)")
    parser.add_argument("--changed", help="file to list every net whose wires were spliced in (splice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.mode == "hold" else splice(args)


if __name__ == "__main__":
    main()
