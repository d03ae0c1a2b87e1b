#!/usr/bin/env python3
import argparse
import csv
import math
import sys

ENDPOINT_FIELDS = ["endpoint", "class", "hold_slack", "setup_slack", "skew", "launch", "launch_leaf",
                   "launch_gate", "capture_leaf", "capture_gate"]
HOP_FIELDS = ["capture", "launch", "launch_kind", "buffers", "buffers_on_path", "buffer_delay", "hold_slack",
              "launch_clock", "capture_clock", "skew", "launch_leaf", "launch_gate", "capture_leaf",
              "capture_gate"]
CLASSES = ["register D", "scan SI", "SRAM input", "clock gate enable", "output port", "other"]
LENGTH_BINS = [(0, 5), (5, 10), (10, 20), (20, 50), (50, 100), (100, math.inf)]


def fail(message):
    sys.exit(f"ERROR: {message}")


def number(text, where, blank_ok=False):
    if text == "" and blank_ok:
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_table(path, fields):
    try:
        source = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != fields:
        fail(f"{path}: header is not {','.join(fields)}")
    table = []
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(fields):
            fail(f"{path} line {line}: {len(row)} fields, expected {len(fields)}")
        table.append(dict(zip(fields, row)))
    if not table:
        fail(f"{path}: no rows")
    return table


def read_endpoints(path):
    endpoints = {}
    for row in read_table(path, ENDPOINT_FIELDS):
        where = f"{path} {row['endpoint']}"
        if row["class"] not in CLASSES:
            fail(f"{where}: unknown class '{row['class']}'")
        row["hold_slack"] = number(row["hold_slack"], where)
        row["setup_slack"] = number(row["setup_slack"], where, blank_ok=True)
        endpoints[row["endpoint"]] = row
    return endpoints


# The OpenROAD build returns dbWire lengths as bare pointers, so routed lengths come from the
# DEF of the final database instead. Its ECO rerouted two nets of 5_route.odb.
def routed_lengths(path):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lengths = {}
    dbu = None
    with source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                break
        if dbu is None:
            fail(f"{path}: no UNITS or NETS before the nets")
        statement = []
        for line in source:
            if line.startswith("END NETS"):
                break
            statement += line.split()
            if statement and statement[-1] == ";":
                pins, length = net_length(statement, path)
                for pin in pins:
                    lengths[pin] = length / dbu
                statement = []
    if not lengths:
        fail(f"{path}: no routed nets")
    return lengths


def net_length(tokens, path):
    if tokens[0] != "-":
        fail(f"{path}: net statement starts with '{tokens[0]}'")
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        inst, pin = tokens[index + 1], tokens[index + 2]
        pins.append((pin if inst == "PIN" else f"{inst}/{pin}").replace("\\", ""))
        index += 4
    length = 0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            last = None
            index += 2
        elif token == "RECT":
            index += 6
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            if last is not None:
                point = (float(last[0] if x == "*" else x), float(last[1] if y == "*" else y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            else:
                last = (float(x), float(y))
            index = close + 1
        else:
            index += 1
    return pins, length


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(1, math.ceil(fraction * len(ordered)))
    return ordered[rank - 1]


def loss_line(label, losses, width=26):
    if not losses:
        return f"{label:<{width}} {0:>7}"
    mean = sum(losses) / len(losses)
    over = [sum(1 for loss in losses if loss > limit) for limit in (2, 5, 9)]
    return (f"{label:<{width}} {len(losses):>7} {mean:>7.2f} {percentile(losses, 0.95):>7.2f} "
            f"{percentile(losses, 0.99):>7.2f} {max(losses):>7.2f} {over[0]:>6} {over[1]:>6} {over[2]:>6}")


def loss_header(label, width=26):
    return (f"{label:<{width}} {'count':>7} {'mean':>7} {'p95':>7} {'p99':>7} {'max':>7} "
            f"{'>2ps':>6} {'>5ps':>6} {'>9ps':>6}")


def branch_kind(row):
    if row["launch_leaf"] == "port" or row["capture_leaf"] == "port":
        return "port at either end"
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same leaf net"
    gated = [row[side] != "ungated" for side in ("launch_gate", "capture_gate")]
    if all(gated):
        return "same gate, other leaf" if row["launch_gate"] == row["capture_gate"] else "different gates"
    if any(gated):
        return "gated and ungated"
    return "ungated, other leaf"


def length_bin(length):
    if length is None:
        return "no routed wire"
    for low, high in LENGTH_BINS:
        if low <= length < high:
            return f"{low}-{high} um" if high != math.inf else f"{low} um and over"
    fail(f"wire length {length} fits no bin")


def compare(global_path, routed_path, def_path, out):
    early = read_endpoints(global_path)
    late = read_endpoints(routed_path)
    lengths = routed_lengths(def_path)
    for name, row in late.items():
        row["wire_um"] = lengths.get(name)
    common = sorted(set(early) & set(late))
    only_early = len(set(early) - set(late))
    only_late = len(set(late) - set(early))
    if not common:
        fail("the two endpoint tables share no endpoint")
    out.append(f"Endpoints: {len(common)} in both, {only_early} on global routes only, "
               f"{only_late} on extraction only.")
    for name in common:
        if early[name]["class"] != late[name]["class"]:
            fail(f"{name}: class {early[name]['class']} against {late[name]['class']}")

    out.append("")
    out.append("Hold loss at FF, slack on global routes minus slack on extraction (ps)")
    out.append(loss_header("class"))
    for check, title in (("hold_slack", None), ("setup_slack", "Setup loss at SS (ps)")):
        if title:
            out.append("")
            out.append(title)
            out.append(loss_header("class"))
        everything = []
        for endpoint_class in CLASSES:
            losses = [early[n][check] - late[n][check] for n in common
                      if late[n]["class"] == endpoint_class
                      and early[n][check] is not None and late[n][check] is not None]
            everything += losses
            if losses:
                out.append(loss_line(endpoint_class, losses))
        out.append(loss_line("all", everything))

    out.append("")
    out.append("Hold slack on extraction, below 15 ps and below 5 ps, by class")
    out.append(f"{'class':<26} {'<15ps':>7} {'<5ps':>7} {'<0ps':>7} {'min':>8}")
    for endpoint_class in CLASSES:
        slacks = [late[n]["hold_slack"] for n in common if late[n]["class"] == endpoint_class]
        if slacks:
            out.append(f"{endpoint_class:<26} {sum(s < 15 for s in slacks):>7} {sum(s < 5 for s in slacks):>7} "
                       f"{sum(s < 0 for s in slacks):>7} {min(slacks):>8.2f}")

    for title, key in (("clock branch of the worst hold path", branch_kind),
                       ("routed length of the endpoint net", lambda row: length_bin(row["wire_um"]))):
        out.append("")
        out.append(f"Hold loss by {title} (ps)")
        out.append(loss_header("bin"))
        bins = {}
        for name in common:
            bins.setdefault(key(late[name]), []).append(early[name]["hold_slack"] - late[name]["hold_slack"])
        order = [b for b in (f"{low}-{high} um" for low, high in LENGTH_BINS[:-1]) if b in bins]
        for label in order + sorted(b for b in bins if b not in order):
            out.append(loss_line(label, bins[label]))

    out.append("")
    out.append("Hold loss by class and clock branch (ps)")
    out.append(loss_header("class / branch", 44))
    groups = {}
    for name in common:
        groups.setdefault((late[name]["class"], branch_kind(late[name])), []).append(
            early[name]["hold_slack"] - late[name]["hold_slack"])
    for endpoint_class, kind in sorted(groups, key=lambda key: (CLASSES.index(key[0]), key[1])):
        out.append(loss_line(f"{endpoint_class} / {kind}", groups[(endpoint_class, kind)], 44))


def hop_kind(row):
    if row["launch_kind"] == "port":
        return "scan input port"
    if row["launch_kind"] == "latch":
        return "lockup latch"
    if row["launch_kind"] != "flop":
        fail(f"{row['capture']}: launched by {row['launch_kind']}")
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same leaf net"
    gated = [row[side] != "ungated" for side in ("launch_gate", "capture_gate")]
    if all(gated):
        return "same gate, other leaf" if row["launch_gate"] == row["capture_gate"] else "different gates"
    if any(gated):
        return "gated and ungated"
    return "ungated, other leaf"


def hops(path, out):
    kinds = {}
    mismatched = 0
    untimed = 0
    for row in read_table(path, HOP_FIELDS):
        where = f"{path} {row['capture']}"
        row["buffers"] = int(number(row["buffers"], where))
        row["skew"] = number(row["skew"], where, blank_ok=row["launch_kind"] == "port")
        row["hold_slack"] = number(row["hold_slack"], where, blank_ok=True)
        if row["hold_slack"] is None:
            untimed += 1
        else:
            row["buffer_delay"] = number(row["buffer_delay"], where)
            if int(number(row["buffers_on_path"], where)) != row["buffers"]:
                mismatched += 1
        kinds.setdefault(hop_kind(row), []).append(row)

    out.append("")
    out.append("Scan hops on the final database, FF. Skew is capture minus launch clock arrival. The slack")
    out.append("without buffers is the hold slack less the cell delay of the buffers on the worst hold path.")
    out.append(f"{'kind':<22} {'hops':>6} {'buffered':>8} {'buffers':>7} {'skew mean':>9} {'skew max':>9} "
               f"{'slack min':>9} {'bare min':>9} {'bare mean':>9} {'bare<0':>6}")
    total = [0, 0, 0]
    for kind in ("same leaf net", "same gate, other leaf", "different gates", "gated and ungated",
                 "ungated, other leaf", "lockup latch", "scan input port"):
        rows = kinds.get(kind, [])
        if not rows:
            continue
        skews = [row["skew"] for row in rows if row["skew"] is not None]
        # The port buffers on a chain head's path are no repair, so no bare slack is given there.
        timed = [row for row in rows if row["hold_slack"] is not None and kind != "scan input port"]
        bare = [row["hold_slack"] - row["buffer_delay"] for row in timed]
        buffered = sum(row["buffers"] > 0 for row in rows)
        buffers = sum(row["buffers"] for row in rows)
        total = [total[0] + len(rows), total[1] + buffered, total[2] + buffers]
        skew_text = f"{sum(skews) / len(skews):>9.1f} {max(skews):>9.1f}" if skews else f"{'-':>9} {'-':>9}"
        slack_text = (f"{min(r['hold_slack'] for r in timed):>9.1f} {min(bare):>9.1f} "
                      f"{sum(bare) / len(bare):>9.1f} {sum(b < 0 for b in bare):>6}") if timed else ""
        out.append(f"{kind:<22} {len(rows):>6} {buffered:>8} {buffers:>7} {skew_text} {slack_text}")
    out.append(f"{'all':<22} {total[0]:>6} {total[1]:>8} {total[2]:>7}")
    out.append(f"Hops without a hold path: {untimed}. Hops whose worst path passes a different number of "
               f"buffers than the walk found: {mismatched}.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("global_routes", help="endpoint table of 5_grt.odb on global routes")
    parser.add_argument("extracted", help="endpoint table of 5_route.odb on its extraction")
    parser.add_argument("routes", help="DEF of the final database, for routed net lengths")
    parser.add_argument("--hops", help="scan hop table of the final database")
    args = parser.parse_args()
    out = []
    compare(args.global_routes, args.extracted, args.routes, out)
    if args.hops:
        hops(args.hops, out)
    print("\n".join(out))


if __name__ == "__main__":
    main()
