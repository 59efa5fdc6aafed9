#!/usr/bin/env python3
# Liberty views of the block against the database's ports and the port budgets.
#
# A budget B counts from the mean clock arrival L at the block's registers, and every Liberty arc
# counts from the clock pin, so with the period T, setup uncertainty U and hold uncertainty H:
#   input setup       L + B + setup <= T - U     closure T - U - B - setup - L
#   input hold        L + 0 >= hold + H          closure L - hold - H
#   output, latest    out_max <= T + L - B - U   closure T + L - B - U - out_max
#   output, earliest  out_min >= L + 0 + H       closure out_min - L - H
# The views carry L of each corner beside the Liberty, measured in the session that wrote it with an
# ideal clock edge at the pin, so the closures are taken at a clock slew of 0. The Liberty alone bounds
# L by the clock pin's min_clock_tree_path and max_clock_tree_path arcs. Those bounds, each taken where
# it is worse and at every clock slew up to the port slew limit, give a sufficient closure that is
# reported beside it.

import argparse
import fnmatch
import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text, path):
    stream = list(tokens(text))
    position = 0

    def fail(message):
        raise SystemExit(f"MISS {path}: {message} near token {position}: {' '.join(stream[position:position + 6])}")

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            position += 1
            value = []
            while stream[position] != ";":
                value.append(stream[position])
                position += 1
                if position >= len(stream):
                    fail("attribute without ;")
            position += 1
            parent.attributes[name] = unquote(" ".join(value))
            return
        if stream[position] != "(":
            fail(f"unexpected {stream[position]}")
        position += 1
        args = []
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(unquote(stream[position]))
            position += 1
            if position >= len(stream):
                fail("argument list without )")
        position += 1
        if stream[position] == ";":
            position += 1
            parent.complex.setdefault(name, []).append(args)
            return
        if stream[position] != "{":
            fail(f"group {name} without {{")
        position += 1
        group = Group(name, args)
        while stream[position] != "}":
            statement(group)
            if position >= len(stream):
                fail(f"group {name} without }}")
        position += 1
        parent.groups.append(group)

    root = Group("root", [])
    try:
        while position < len(stream):
            statement(root)
    except IndexError:
        fail("file ends inside a statement")
    return root


def numbers(text, what):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise SystemExit(f"MISS unparsed values in {what}: {text[:80]}")


class Table:
    def __init__(self, group, templates, what):
        template = group.args[0] if group.args else "scalar"
        values = group.complex.get("values")
        if not values:
            raise SystemExit(f"MISS no values in {what}")
        rows = [numbers(row, what) for row in values[0]]
        if template == "scalar":
            self.variables, self.indexes = [], []
        else:
            if template not in templates:
                raise SystemExit(f"MISS unknown template {template} in {what}")
            variables, indexes = templates[template]
            for number in (1, 2):
                local = group.complex.get(f"index_{number}")
                if local:
                    indexes = list(indexes)
                    indexes[number - 1] = numbers(local[0][0], what)
            self.variables, self.indexes = variables, indexes
        if len(self.variables) == 1 and len(rows) == 1:
            rows = [[value] for value in rows[0]]
        shape = [len(index) for index in self.indexes]
        if len(shape) == 0:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise SystemExit(f"MISS scalar table of {len(rows)} rows in {what}")
        elif len(rows) != shape[0] or any(len(row) != (shape[1] if len(shape) > 1 else 1) for row in rows):
            raise SystemExit(f"MISS table shape differs from its index in {what}")
        self.rows = rows
        self.what = what

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        try:
            keys = [point[variable] for variable in self.variables]
        except KeyError as error:
            raise SystemExit(f"MISS no value for {error} in {self.what}")

        def bracket(index, key):
            if len(index) == 1:
                return 0, 0, 0.0
            low = 0
            while low < len(index) - 2 and key > index[low + 1]:
                low += 1
            return low, low + 1, (key - index[low]) / (index[low + 1] - index[low])

        i0, i1, fx = bracket(self.indexes[0], keys[0])
        if len(keys) == 1:
            return self.rows[i0][0] + fx * (self.rows[i1][0] - self.rows[i0][0])
        j0, j1, fy = bracket(self.indexes[1], keys[1])
        low = self.rows[i0][j0] + fy * (self.rows[i0][j1] - self.rows[i0][j0])
        high = self.rows[i1][j0] + fy * (self.rows[i1][j1] - self.rows[i1][j0])
        return low + fx * (high - low)


def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"MISS cannot read {path}: {error}")
    root = parse(text, path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"MISS {path}: {len(libraries)} library groups")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ns" or library.attributes.get("capacitive_load_unit") is None:
        if library.complex.get("capacitive_load_unit") != [["1", "pf"]] and library.complex.get("capacitive_load_unit") != [["1", "pF"]]:
            raise SystemExit(f"MISS {path}: units other than 1ns and 1pF")
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        indexes = [numbers(template.complex[key][0][0], f"template {template.args[0]}")
                   for key in ("index_1", "index_2") if key in template.complex]
        if len(variables) != len(indexes):
            raise SystemExit(f"MISS {path}: template {template.args[0]} has {len(variables)} variables and {len(indexes)} indexes")
        templates[template.args[0]] = (variables, indexes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"MISS {path}: {len(cells)} cells")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        name = pin.args[0]
        arcs = []
        for timing in pin.find("timing"):
            what = f"{path} pin {name} {timing.attributes.get('timing_type', 'combinational')}"
            tables = {group.kind: Table(group, templates, what) for group in timing.groups}
            arcs.append({
                "related": timing.attributes.get("related_pin", ""),
                "type": timing.attributes.get("timing_type", "combinational"),
                "sense": timing.attributes.get("timing_sense", ""),
                "tables": tables,
            })
        pins[name] = {"direction": pin.attributes.get("direction", ""), "arcs": arcs,
                      "capacitance": float(pin.attributes.get("capacitance", "nan"))}
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="name and direction of every signal port of the database")
    parser.add_argument("--view", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--arrival", action="append", required=True, help="CORNER=FILE of clock and mean arrival (ns)")
    parser.add_argument("--period", action="append", required=True, help="CLOCK=NS")
    parser.add_argument("--budget", action="append", required=True,
                        help="GROUP=PATTERN[,PATTERN]:CLOCK:rise|fall:NS, the edge being the one that outputs leave on")
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--load", type=float, required=True, help="pF on each output")
    parser.add_argument("--port-slew", type=float, required=True, help="ns, the slowest clock and data slew at the pins")
    args = parser.parse_args()

    misses = []

    def miss(text):
        misses.append(text)
        print(f"MISS {text}")

    try:
        ports = {}
        for line in open(args.ports):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"MISS unparsed line in {args.ports}: {line.strip()}")
            ports[fields[0]] = fields[1]
    except OSError as error:
        raise SystemExit(f"MISS cannot read {args.ports}: {error}")
    if not ports:
        raise SystemExit(f"MISS no ports in {args.ports}")
    periods = {clock: float(value) for clock, value in (item.split("=") for item in args.period)}
    budgets = []
    for item in args.budget:
        name, rest = item.split("=", 1)
        patterns, clock, edge, value = rest.split(":")
        if clock not in periods or edge not in ("rise", "fall"):
            raise SystemExit(f"MISS budget {item}: unknown clock or edge")
        budgets.append((name, patterns.split(","), clock, edge, float(value)))

    arrivals = {}
    for item in args.arrival:
        corner, path = item.split("=", 1)
        try:
            for line in open(path):
                fields = line.split()
                if len(fields) != 2:
                    raise SystemExit(f"MISS unparsed line in {path}: {line.strip()}")
                arrivals.setdefault(corner, {})[fields[0]] = float(fields[1])
        except (OSError, ValueError) as error:
            raise SystemExit(f"MISS cannot read the arrivals in {path}: {error}")

    closures = {}
    for item in args.view:
        corner, path = item.split("=", 1)
        pins = read_view(path)
        if corner not in arrivals:
            raise SystemExit(f"MISS no arrival file for {corner}")

        # every signal port, with its direction
        for port, direction in sorted(ports.items()):
            if port not in pins:
                miss(f"{corner}: port {port} is not in {path}")
            elif pins[port]["direction"] != direction:
                miss(f"{corner}: {port} is {pins[port]['direction']} in the view, {direction} in the database")
        for name in sorted(set(pins) - set(ports)):
            miss(f"{corner}: pin {name} of the view is not a port of the database")

        # clock arrival bounds at each clock slew
        def tree(clock, bound, edge, slew):
            table = "cell_rise" if edge == "rise" else "cell_fall"
            values = [arc["tables"][table].at({"input_net_transition": slew})
                      for arc in pins.get(clock, {"arcs": []})["arcs"]
                      if arc["type"] == f"{bound}_clock_tree_path" and arc["sense"] == "positive_unate" and table in arc["tables"]]
            if not values:
                raise SystemExit(f"MISS {corner}: no {bound}_clock_tree_path {table} on {clock}")
            return min(values) if bound == "min" else max(values)

        for clock in sorted({budget[2] for budget in budgets}):
            if clock not in arrivals[corner]:
                raise SystemExit(f"MISS {corner}: no arrival of {clock}")
            mean = arrivals[corner][clock]
            for edge in ("rise", "fall"):
                low, high = tree(clock, "min", edge, 0.0), tree(clock, "max", edge, 0.0)
                # reported only: the mean is measured where the budgets count from, the tree paths only bound it
                if not low <= mean <= high:
                    print(f"NOTE {corner}: mean arrival {mean:.4f} ns of {clock} lies outside its tree paths {low:.4f} to {high:.4f} ns ({edge})")
            print(f"{corner}: {clock} arrives at the registers at {mean:.4f} ns on average, "
                  f"{tree(clock, 'min', 'rise', 0.0):.4f} to {tree(clock, 'max', 'rise', 0.0):.4f} ns by the tree paths")

        for name, patterns, clock, edge, budget in budgets:
            period = periods[clock]
            mean = arrivals[corner][clock]
            members = sorted(port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))
            if not members:
                miss(f"{corner}: group {name} matches no port")
                continue
            for port in members:
                if port not in pins:
                    continue
                direction = ports[port]
                arcs = [arc for arc in pins[port]["arcs"] if arc["related"] == clock]
                other = [arc for arc in pins[port]["arcs"] if arc not in arcs or
                         (direction == "input" and arc["type"] not in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising")) or
                         (direction == "output" and arc["type"] != ("rising_edge" if edge == "rise" else "falling_edge"))]
                for arc in other:
                    print(f"NOTE {corner}: {port} also has {arc['type']} against {arc['related']}, not judged against the budget")
                for kind in (("setup", "hold") if direction == "input" else ("latest", "earliest")):
                    if direction == "input":
                        types = (f"{kind}_rising", "recovery_rising" if kind == "setup" else "removal_rising")
                        tables = ("rise_constraint", "fall_constraint")
                    else:
                        types = ("rising_edge",) if edge == "rise" else ("falling_edge",)
                        tables = ("cell_rise", "cell_fall")
                    chosen = [arc for arc in arcs if arc["type"] in types]
                    if not chosen:
                        miss(f"{corner}: {port} has no {kind} arc against {clock} ({' or '.join(types)})")
                        continue
                    slews = sorted({args.port_slew} | {value for arc in chosen for table in arc["tables"].values()
                                                        for index in table.indexes[:2] for value in index
                                                        if value <= args.port_slew})
                    def closure(clock_slew, data_slew, low, high):
                        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                                 "input_net_transition": clock_slew,
                                 "total_output_net_capacitance": pins[port]["capacitance"] + args.load}
                        values = [arc["tables"][table].at(point) for arc in chosen for table in tables if table in arc["tables"]]
                        if not values:
                            raise SystemExit(f"MISS {corner}: {port} {kind} arc without tables")
                        if kind == "setup":
                            return period - args.setup_uncertainty - budget - max(values) - high
                        if kind == "hold":
                            return low - min(values) - args.hold_uncertainty
                        if kind == "latest":
                            return period + low - budget - args.setup_uncertainty - max(values)
                        return min(values) - high - args.hold_uncertainty

                    exact = min(closure(0.0, data_slew, mean, mean) for data_slew in slews)
                    bound = min(closure(clock_slew, data_slew, tree(clock, "min", edge, clock_slew), tree(clock, "max", edge, clock_slew))
                                for clock_slew in slews for data_slew in slews)
                    key = (name, kind, corner)
                    if key not in closures:
                        closures[key] = (exact, bound, port)
                    else:
                        worst_exact, worst_bound, worst_port = closures[key]
                        if exact < worst_exact:
                            worst_exact, worst_port = exact, port
                        closures[key] = (worst_exact, min(bound, worst_bound), worst_port)
                    if exact < 0:
                        miss(f"{corner}: {port} {kind} misses the {budget:g} ns budget by {-exact:.3f} ns")

    print(f"{'group':<10} {'check':<9} {'corner':<6} {'at_mean_ns':>10} {'by_tree_ns':>10}  worst port at the mean")
    for (name, kind, corner), (exact, bound, port) in sorted(closures.items()):
        print(f"{name:<10} {kind:<9} {corner:<6} {exact:>10.3f} {bound:>10.3f}  {port}")
    if misses:
        print(f"VIEWS LIB FAIL: {len(misses)} misses")
        return 1
    print(f"VIEWS LIB PASS: {len(ports)} ports in {len(args.view)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
