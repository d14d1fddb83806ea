#!/usr/bin/env python3
"""Join the top's SPEF and its partitions' into one SPEF of the flat design.

A net that crosses a partition's edge is split in the two extractions: the
top's part ends on the instance pin and the partition's part starts on its
port. Read apart (read_spef -path), the partition's part is dropped, because
its driver or loads sit on the other level, so every crossing loses its
wire inside the partition. Here each such net becomes one net of the top,
with both parts joined at a node where the pin and the port met.
"""

import argparse
import re
import sys

REFERENCE = re.compile(r"^\*(\d+)(?::(.*))?$")
OFFSET_INSIDE = 1_000_000
OFFSET_JOIN = 2_000_000
OFFSET_LOOSE = 3_000_000


def read_spef(path):
    """Header lines, name map, ports section and D_NET blocks of one file."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    block = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if section == "header":
                if text.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if text.startswith("*PORTS"):
                    section = "ports"
                    continue
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    header.append(text)
                    continue
            if section == "names":
                if text.startswith("*PORTS"):
                    section = "ports"
                    continue
                if text.startswith("*D_NET"):
                    section = "nets"
                elif text.strip():
                    index, name = text.split(None, 1)
                    names[int(index[1:])] = name
                    continue
                else:
                    continue
            if section == "ports":
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    if text.strip():
                        ports.append(text)
                    continue
            if text.startswith("*D_NET"):
                block = [text]
            elif block is not None:
                block.append(text)
                if text.startswith("*END"):
                    nets.append(block)
                    block = None
    if block is not None:
        sys.exit(f"FAIL: {path} ends inside a D_NET")
    if not nets:
        sys.exit(f"FAIL: {path} holds no D_NET")
    return header, names, ports, nets


def sections(block):
    """The net's reference, total capacitance and its CONN, CAP and RES lines."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:]:
        if line in parts:
            current = line
        elif line.startswith("*END"):
            break
        elif line.strip() and current:
            parts[current].append(line)
    _, reference, total = block[0].split()[:3]
    return reference, float(total), parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, top_names, top_ports, top_nets = read_spef(arguments.top)
    by_name = {name: index for index, name in top_names.items()}

    # Top nets that reach a partition pin, by instance and pin
    instances = [entry.split("=", 1)[0] for entry in arguments.partition]
    instance_ids = {}
    for instance in instances:
        if instance not in by_name:
            sys.exit(f"FAIL: the top's SPEF names no instance {instance}")
        instance_ids[by_name[instance]] = instance
    join_of = {}
    joins = 0
    for block in top_nets:
        reference, _, parts = sections(block)
        for line in parts["*CONN"]:
            fields = line.split()
            match = REFERENCE.match(fields[1])
            if fields[0] == "*I" and match and int(match.group(1)) in instance_ids and match.group(2):
                node = f"{reference}:{OFFSET_JOIN + joins}"
                joins += 1
                join_of[(instance_ids[int(match.group(1))], match.group(2))] = (reference, node)

    # Every partition copy gets its own block of names after the top's
    next_index = max(top_names) + 1
    merged_names = dict(top_names)
    extra = {}
    inside_nets = []
    for entry in arguments.partition:
        instance, path = entry.split("=", 1)
        _, names, _, nets = read_spef(path)
        base = next_index
        for index, name in names.items():
            merged_names[base + index] = f"{instance}/{name}"
        next_index = base + max(names) + 1

        # The partition's own nets that start or end on a port
        boundary = {}
        for block in nets:
            reference, _, parts = sections(block)
            ports = [line.split()[1] for line in parts["*CONN"] if line.startswith("*P ")]
            joined = [port for port in ports if (instance, port) in join_of]
            if not joined:
                continue
            if len({join_of[(instance, port)][0] for port in joined}) > 1:
                sys.exit(f"FAIL: {instance} joins ports {' '.join(joined)} of one net to different top nets")
            boundary[reference] = (join_of[(instance, joined[0])], set(joined))

        # Every port node of the partition by the node it becomes, so that a
        # coupling capacitor in another net that names it lands on it too.
        # A port that the top leaves open keeps its node inside its net.
        port_node = {}
        for block in nets:
            reference, _, parts = sections(block)
            own_ports = boundary[reference][1] if reference in boundary else set()
            owner = boundary[reference][0][0] if reference in boundary else f"*{base + int(reference[1:])}"
            loose = 0
            for line in parts["*CONN"]:
                if not line.startswith("*P "):
                    continue
                port = line.split()[1]
                if port in own_ports:
                    port_node[port] = join_of[(instance, port)][1]
                else:
                    port_node[port] = f"{owner}:{OFFSET_LOOSE + loose}"
                    loose += 1

        def rename(token):
            match = REFERENCE.match(token)
            if match:
                reference = f"*{match.group(1)}"
                if reference in boundary:
                    (net, _), _ = boundary[reference]
                    if match.group(2) is None:
                        return net
                    return f"{net}:{OFFSET_INSIDE + int(match.group(2))}"
                index = base + int(match.group(1))
                return f"*{index}" if match.group(2) is None else f"*{index}:{match.group(2)}"
            if token in port_node:
                return port_node[token]
            if ":" not in token:
                sys.exit(f"FAIL: {path} names {token}, which is neither a port nor a node")
            return token

        for block in nets:
            reference, total, parts = sections(block)
            conn = []
            for line in parts["*CONN"]:
                if line.startswith("*P "):
                    continue
                fields = line.split()
                fields[1] = rename(fields[1])
                conn.append(" ".join(fields))
            lines = {}
            for key in ("*CAP", "*RES"):
                lines[key] = []
                for line in parts[key]:
                    fields = line.split()
                    count = 3 if len(fields) == 4 else 2
                    for position in range(1, count):
                        fields[position] = rename(fields[position])
                    lines[key].append(fields)
            if reference in boundary:
                (net, _), _ = boundary[reference]
                item = extra.setdefault(net, {"total": 0.0, "*CONN": [], "*CAP": [], "*RES": []})
                item["total"] += total
                for key in ("*CONN", "*CAP", "*RES"):
                    item[key].extend(conn if key == "*CONN" else lines[key])
            else:
                inside_nets.append((f"*{base + int(reference[1:])}", total, conn, lines))

    # top pins of partitions become join nodes, in every net that names them
    def top_rename(token):
        match = REFERENCE.match(token)
        if match and match.group(2) is not None and int(match.group(1)) in instance_ids:
            key = (instance_ids[int(match.group(1))], match.group(2))
            if key in join_of:
                return join_of[key][1]
        return token

    with open(arguments.out, "w") as out:
        for line in header:
            out.write(line + "\n")
        out.write("*NAME_MAP\n")
        for index in sorted(merged_names):
            out.write(f"*{index} {merged_names[index]}\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")
        for block in top_nets:
            reference, total, parts = sections(block)
            item = extra.get(reference, {"total": 0.0, "*CONN": [], "*CAP": [], "*RES": []})
            conn = []
            for line in parts["*CONN"]:
                fields = line.split()
                match = REFERENCE.match(fields[1])
                if fields[0] == "*I" and match and int(match.group(1)) in instance_ids:
                    continue
                conn.append(line)
            conn.extend(item["*CONN"])
            cap = []
            for line in parts["*CAP"]:
                fields = line.split()
                count = 3 if len(fields) == 4 else 2
                for position in range(1, count):
                    fields[position] = top_rename(fields[position])
                cap.append(fields)
            cap.extend(item["*CAP"])
            res = []
            for line in parts["*RES"]:
                fields = line.split()
                for position in (1, 2):
                    fields[position] = top_rename(fields[position])
                res.append(fields)
            res.extend(item["*RES"])
            write_net(out, reference, total + item["total"], conn, cap, res)
        for reference, total, conn, lines in inside_nets:
            write_net(out, reference, total, conn, lines["*CAP"], lines["*RES"])
    print(f"stitched {len(join_of)} crossings of {len(instances)} partitions into {arguments.out}")


def write_net(out, reference, total, conn, cap, res):
    out.write(f"*D_NET {reference} {total:.6g}\n*CONN\n")
    for line in conn:
        out.write(line + "\n")
    out.write("*CAP\n")
    for number, fields in enumerate(cap, 1):
        out.write(" ".join([str(number)] + fields[1:]) + "\n")
    if res:
        out.write("*RES\n")
        for number, fields in enumerate(res, 1):
            out.write(" ".join([str(number)] + fields[1:]) + "\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    main()
