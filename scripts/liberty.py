"""Liberty reading for the view checks: groups, attributes and lookup tables."""

import bisect
import re

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:])|([^\s{}();:"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            return
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield ("word", quoted)
        elif punctuation:
            yield (punctuation, punctuation)
        elif word and word != ",":
            yield ("word", word)


def parse(path):
    stream = list(tokens(open(path).read()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, name = stream[index]
        index += 1
        if kind == "}":
            stack.pop()
            continue
        kind, value = stream[index]
        if kind == ":":
            values = []
            index += 1
            while stream[index][0] != ";":
                values.append(stream[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(values)
            index += 1
        elif kind == "(":
            args = []
            index += 1
            while stream[index][0] != ")":
                args.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
        else:
            raise ValueError(f"{path}: '{value}' after '{name}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A lookup table, interpolated and extrapolated linearly between its index points as a timer does."""

    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, point):
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return _line(self.axes[0], self.values, point[self.variables[0]])
        rows = [_line(self.axes[1], row, point[self.variables[1]]) for row in self.values]
        return _line(self.axes[0], rows, point[self.variables[0]])

    def curvature_error(self, point, axes=None):
        """Bound on the linear interpolation's error at the point: |f''| (x - a)(b - x) / 2 on each axis,
        with f'' from the second differences over the bracketing points and each neighbour."""
        total = 0.0
        for axis, variable in enumerate(self.variables):
            if axes is not None and axis not in axes:
                continue
            index = self.axes[axis]
            if len(index) < 3:
                continue
            if len(self.axes) == 1:
                slices = [self.values]
            elif axis == 0:
                slices = [[row[column] for row in self.values] for column in _brackets(self.axes[1], point[self.variables[1]])]
            else:
                slices = [self.values[row] for row in _brackets(self.axes[0], point[self.variables[0]])]
            total += max(_curvature_error(index, values, point[variable]) for values in slices)
        return total


def _brackets(index, x):
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    return (upper - 1, upper)


def _line(index, values, x):
    if len(index) == 1:
        return values[0]
    low, high = _brackets(index, x)
    share = (x - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def _second_derivative(index, values, first):
    x0, x1, x2 = index[first:first + 3]
    y0, y1, y2 = values[first:first + 3]
    return 2 * ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0)


def _curvature_error(index, values, x):
    low, high = _brackets(index, x)
    starts = {max(min(low - 1, len(index) - 3), 0), max(min(low, len(index) - 3), 0)}
    bend = max(abs(_second_derivative(index, values, start)) for start in starts)
    inside = min(max(x, index[low]), index[high])
    beyond = max(index[0] - x, x - index[-1], 0.0)
    return bend * ((inside - index[low]) * (index[high] - inside) + beyond ** 2) / 2


class Library:
    def __init__(self, path):
        self.path = path
        root = parse(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: {len(libraries)} libraries")
        self.group = libraries[0]
        self.templates = {}
        for template in self.group.find("lu_table_template"):
            variables = [template.attributes[key] for key in sorted(template.attributes) if key.startswith("variable_")]
            axes = [numbers(template.attributes[key][0][0]) for key in sorted(template.attributes) if key.startswith("index_")]
            self.templates[template.args[0]] = (variables, axes)

    def cells(self):
        return {cell.args[0]: cell for cell in self.group.find("cell")}

    def pins(self, cell):
        """{pin name: group}, bus members included."""
        found = {pin.args[0]: pin for pin in cell.find("pin")}
        for bus in cell.find("bus"):
            for pin in bus.find("pin"):
                found[pin.args[0]] = pin
        return found

    def table(self, group):
        template = group.args[0] if group.args else "scalar"
        variables, axes = self.templates.get(template, ([], []))
        axes = [numbers(group.attributes[f"index_{n + 1}"][0][0]) if f"index_{n + 1}" in group.attributes else axis
                for n, axis in enumerate(axes)]
        rows = [numbers(row) for row in group.attributes["values"][0]]
        values = rows[0] if len(axes) <= 1 else rows
        return Table(variables, axes, values)

    def arcs(self, cell):
        """(pin, related pin, timing type, early) -> {table kind: Table}; early groups carry an sdf_cond."""
        found = {}
        for name, pin in self.pins(cell).items():
            for timing in pin.find("timing"):
                key = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                       "sdf_cond" in timing.attributes)
                found[key] = {table.kind: self.table(table) for table in timing.groups if "values" in table.attributes}
        return found
