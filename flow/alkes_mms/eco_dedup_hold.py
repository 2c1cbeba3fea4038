#!/usr/bin/env python3
# Hold a routed DEF's nets as special nets

import argparse
import re
import sys

PREFIX = "eco dedup hold"


def report(message):
    print(f"{PREFIX}: {message}", flush=True)


def layer_widths(tech_lef):
    """Default wire width of each routing layer, in microns, from the technology LEF."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer is not None:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer is not None and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def section(lines, name):
    """First and last line index of a DEF section, its header and END lines included."""
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def entries(lines):
    """Entries of a DEF net section, each a list of lines from '- name' to its ';'."""
    found = []
    current = None
    for line in lines:
        if line.lstrip().startswith("- ") and current is None:
            current = [line]
        elif current is not None:
            current.append(line)
        else:
            raise ValueError(f"line outside any entry: {line.strip()[:80]}")
        if current is not None and line.rstrip().endswith(";"):
            found.append(current)
            current = None
    if current is not None:
        raise ValueError("last entry has no ';'")
    return found


def special_routing(name, text, widths, units):
    """Special wiring that covers a net's regular wiring exactly: each segment and patch
    as a rectangle, each via at its point."""
    tokens = text.replace(";", " ").split()
    shapes = []
    vias = []
    position = 0
    while position < len(tokens):
        if tokens[position] in ("+", "NEW"):
            if tokens[position] == "+":
                position += 1
                if tokens[position] != "ROUTED":
                    raise ValueError(f"net {name}: wiring status {tokens[position]}")
            position += 1
            layer = tokens[position]
            position += 1
            half = round(widths[layer] * units / 2)
            last = None
            seen_via = False
            while position < len(tokens) and tokens[position] not in ("+", "NEW"):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    position = close + 1
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else half
                    if seen_via:
                        raise ValueError(f"net {name}: a point follows a via")
                    if last is not None:
                        if last[0] != x and last[1] != y:
                            raise ValueError(f"net {name}: diagonal segment")
                        first_extension = last[2]
                        low_x, high_x = sorted((last[0], x))
                        low_y, high_y = sorted((last[1], y))
                        if low_y == high_y:
                            low_x -= first_extension if last[0] <= x else extension
                            high_x += extension if last[0] <= x else first_extension
                            low_y -= half
                            high_y += half
                        else:
                            low_y -= first_extension if last[1] <= y else extension
                            high_y += extension if last[1] <= y else first_extension
                            low_x -= half
                            high_x += half
                        shapes.append((layer, low_x, low_y, high_x, high_y))
                    last = (x, y, extension)
                elif token == "RECT":
                    if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                        raise ValueError(f"net {name}: unreadable patch")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
                    shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    position += 7
                elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token) and last is not None:
                    vias.append((layer, last[0], last[1], token))
                    seen_via = True
                    position += 1
                else:
                    raise ValueError(f"net {name}: unexpected '{token}' in its wiring")
        else:
            raise ValueError(f"net {name}: unexpected '{tokens[position]}' in its wiring")
    lines = []
    if vias:
        statements = [f"{layer} 0 ( {x} {y} ) {via}" for layer, x, y, via in vias]
        lines.append("      + ROUTED " + statements[0])
        lines.extend("      NEW " + statement for statement in statements[1:])
    for layer, low_x, low_y, high_x, high_y in shapes:
        lines.append(f"      + RECT {layer} ( {low_x} {low_y} ) ( {high_x} {high_y} )")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold every routed net of a DEF, but the named ones, as a special net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file of the nets to leave for routing, one a line")
    parser.add_argument("--released", help="file of held nets released to routing, whose wiring is dropped")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        routed_names = {line.strip() for line in handle if line.strip()}
    released_names = set()
    if args.released:
        with open(args.released) as handle:
            released_names = {line.strip() for line in handle if line.strip()} - routed_names
    widths = layer_widths(args.tech_lef)
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    report(f"{args.def_file}: {len(routed_names)} nets to route and {len(released_names)} released, "
           f"widths of {len(widths)} routing layers")

    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    if special_start > nets_start:
        raise ValueError("SPECIALNETS follows NETS")
    kept = []
    held = []
    found = set()
    for entry in entries(lines[nets_start + 1:nets_end]):
        name = entry[0].split()[1]
        routing_at = next((index for index, line in enumerate(entry) if line.lstrip().startswith("+ ROUTED")), None)
        if name in routed_names:
            found.add(name)
            if routing_at is not None:
                raise ValueError(f"net {name} is to be routed but has wiring")
            kept.append(entry)
            continue
        if name in released_names:
            found.add(name)
            if routing_at is None:
                raise ValueError(f"released net {name} has no wiring")
            header = entry[:routing_at]
            header[-1] = header[-1].rstrip().rstrip(";")
            kept.append(header + ["      ;"])
            continue
        if routing_at is None:
            kept.append(entry)
            continue
        header = entry[:routing_at]
        header[-1] = header[-1].rstrip().rstrip(";")
        held.append(header + special_routing(name, " ".join(entry[routing_at:]), widths, units) + ["      ;"])
    missing = (routed_names | released_names) - found
    if missing:
        raise ValueError(f"{len(missing)} nets to route are not in the DEF, first {sorted(missing)[0]}")

    special_count = int(lines[special_start].split()[1])
    output = lines[:special_start]
    output.append(f"SPECIALNETS {special_count + len(held)} ;")
    output.extend(lines[special_start + 1:special_end])
    for entry in held:
        output.extend(entry)
    output.extend(lines[special_end:nets_start])
    output.append(f"NETS {len(kept)} ;")
    for entry in kept:
        output.extend(entry)
    output.extend(lines[nets_end:])
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    report(f"{len(held)} routed nets held as special nets, {len(kept)} nets left regular, written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration, KeyError) as error:
        report(f"FAIL, {error}")
        sys.exit(1)
