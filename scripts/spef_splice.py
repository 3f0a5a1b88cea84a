#!/usr/bin/env python3
"""usage: spef_splice.py BASE ESTIMATE OUTPUT NET...

Each NET's D_NET in BASE is replaced by its D_NET in ESTIMATE, converted to the units and name map of BASE. A NET
that BASE does not have, such as a net made after the extraction, is added at the end.
"""

import re
import sys

UNIT_SCALE = {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15,
              "F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15,
              "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    sys.exit(f"spef_splice: {message}")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_units(path):
    units = {}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                units[match.group(1)] = float(match.group(2)) * UNIT_SCALE[match.group(3).upper()]
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET") or line.startswith("*PORTS"):
                break
    if set(units) != {"C", "R"}:
        fail(f"{path} gives no C_UNIT or R_UNIT")
    return units


def read_estimates(path, nets):
    blocks = {}
    current = None
    with open(path) as spef:
        for line in spef:
            match = re.match(r"\*D_NET\s+(\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in nets else None
                if current is not None:
                    blocks[current] = []
            if current is not None:
                blocks[current].append(line.rstrip("\n"))
                if line.startswith("*END"):
                    current = None
    missing = [net for net in nets if net not in blocks]
    if missing:
        fail(f"{path} has no D_NET for {' '.join(missing)}")
    return blocks


def convert(block, names, cap_factor, res_factor):
    def name(token):
        # net:node, instance:pin or a port
        if ":" in token:
            head, tail = token.rsplit(":", 1)
        else:
            head, tail = token, None
        mapped = names.get(escape(head), escape(head))
        return mapped if tail is None else f"{mapped}:{tail}"

    lines = []
    section = None
    for line in block:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            lines.append(f"*D_NET {name(fields[1])} {float(fields[2]) * cap_factor:.6g}")
        elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            lines.append(fields[0])
        elif fields[0] in ("*I", "*P"):
            lines.append(" ".join([fields[0], name(fields[1])] + fields[2:]))
        elif section == "*CAP" and len(fields) in (3, 4):
            nodes = [name(token) for token in fields[1:-1]]
            lines.append(" ".join([fields[0]] + nodes + [f"{float(fields[-1]) * cap_factor:.6g}"]))
        elif section == "*RES" and len(fields) == 4:
            lines.append(f"{fields[0]} {name(fields[1])} {name(fields[2])} {float(fields[3]) * res_factor:.6g}")
        else:
            fail(f"unparsed line in the estimate: {line}")
    return lines


def main():
    if len(sys.argv) < 5:
        fail("usage: spef_splice.py BASE ESTIMATE OUTPUT NET...")
    base_path, estimate_path, output_path = sys.argv[1:4]
    nets = sys.argv[4:]
    base_units = read_units(base_path)
    estimate_units = read_units(estimate_path)
    cap_factor = estimate_units["C"] / base_units["C"]
    res_factor = estimate_units["R"] / base_units["R"]
    estimates = read_estimates(estimate_path, set(nets))

    names = {}
    wanted = {}
    replaced = set()
    skipping = False
    in_map = False
    with open(base_path) as base, open(output_path, "w") as output:
        for line in base:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+\s", line) and line.strip():
                in_map = False
                wanted = {names[escape(net)]: net for net in nets if escape(net) in names}
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(2)] = match.group(1)
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            match = re.match(r"\*D_NET\s+(\S+)", line)
            if match:
                net = wanted.get(match.group(1), match.group(1) if match.group(1) in nets else None)
                if net is not None:
                    output.write("\n".join(convert(estimates[net], names, cap_factor, res_factor)) + "\n")
                    replaced.add(net)
                    skipping = True
                    continue
            output.write(line)
        added = [net for net in nets if net not in replaced]
        for net in added:
            output.write("\n" + "\n".join(convert(estimates[net], names, cap_factor, res_factor)) + "\n")
    print(f"spef_splice: {len(replaced)} nets replaced and {len(added)} added in {output_path}")


if __name__ == "__main__":
    main()
