import re

TOKEN = re.compile(r'''
    (?P<space>[ \t\r]+|\\\n|/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\[\\]|\[[^\]\n]*\])+)
''', re.VERBOSE | re.DOTALL)

TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}
CAP_UNITS = {"ff": 0.001, "pf": 1.0}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and index < len(stream) and stream[index][0] == "newline":
            index += 1
        return stream[index] if index < len(stream) else ("end", "", stream[-1][2])

    def take(skip_newlines=True):
        nonlocal index
        token = peek(skip_newlines)
        index += 1
        return token

    def fail(token, message):
        raise LibertyError(f"{path}:{token[2]}: {message} at {token[1]!r}")

    def arguments():
        values = []
        while True:
            token = take()
            if token[1] == ")" and token[0] == "punct":
                return values
            if token[0] in ("word", "string"):
                values.append(unquote(token[1]))
            elif token[1] != ",":
                fail(token, "unexpected token in arguments")

    def body(group):
        while True:
            token = take()
            if token[0] == "punct" and token[1] == "}":
                return
            if token[0] == "end":
                fail(token, f"{group.kind} group is not closed")
            if token[0] != "word":
                fail(token, "expected a name")
            name = token[1]
            following = take()
            if following[1] == ":" and following[0] == "punct":
                value = take()
                if value[0] not in ("word", "string"):
                    fail(value, f"no value for {name}")
                group.attributes[name] = unquote(value[1])
                ending = peek(False)
                if ending[1] == ";" and ending[0] == "punct":
                    take(False)
                elif ending[0] not in ("newline", "end") and ending[1] != "}":
                    fail(ending, f"value of {name} does not end")
            elif following[1] == "(" and following[0] == "punct":
                values = arguments()
                ending = peek()
                if ending[1] == "{" and ending[0] == "punct":
                    take()
                    child = Group(name, values, token[2])
                    group.groups.append(child)
                    body(child)
                else:
                    if ending[1] == ";" and ending[0] == "punct":
                        take()
                    group.complex[name] = values
            else:
                fail(following, f"expected ':' or '(' after {name}")

    first = take()
    if first[1] != "library" or take()[1] != "(":
        fail(first, "not a Liberty library")
    library = Group("library", arguments(), first[2])
    if take()[1] != "{":
        fail(first, "library has no body")
    body(library)
    if peek()[0] != "end":
        fail(peek(), "text after the library")
    return library


def number(value, path, what):
    try:
        return float(value)
    except ValueError:
        raise LibertyError(f"{path}: {what} is not a number: {value!r}") from None


def bus_bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def pin_names(pattern, bus_name, widths):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", pattern)
    if match:
        return bus_bits(match.group(1), int(match.group(2)), int(match.group(3)))
    if pattern == bus_name:
        return list(widths)
    return [pattern]


def limits(path):
    library = parse(path)
    time_unit = TIME_UNITS.get(library.attributes.get("time_unit", "1ns"))
    if time_unit is None:
        raise LibertyError(f"{path}: time unit {library.attributes['time_unit']} is not known")
    load_unit = library.complex.get("capacitive_load_unit", ["1", "pf"])
    if len(load_unit) != 2 or load_unit[1].lower() not in CAP_UNITS:
        raise LibertyError(f"{path}: capacitive load unit {load_unit} is not known")
    cap_unit = number(load_unit[0], path, "capacitive_load_unit") * CAP_UNITS[load_unit[1].lower()]
    scale = {"max_transition": time_unit, "max_capacitance": cap_unit}

    defaults = {}
    for attribute in ("max_transition", "max_capacitance"):
        value = library.attributes.get("default_" + attribute)
        if value is not None:
            defaults[attribute] = number(value, path, "default_" + attribute) * scale[attribute]

    types = {}
    for group in library.children("type"):
        attributes = group.attributes
        if "bit_from" in attributes and "bit_to" in attributes:
            types[group.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))

    def own(group):
        found = {}
        if "direction" in group.attributes:
            found["direction"] = group.attributes["direction"]
        for attribute in ("max_transition", "max_capacitance"):
            if attribute in group.attributes:
                found[attribute] = number(group.attributes[attribute], path,
                                          f"{attribute} of line {group.line}") * scale[attribute]
        return found

    table = {}
    for cell in library.children("cell"):
        cell_name = cell.args[0]
        cell_types = dict(types)
        for group in cell.children("type"):
            attributes = group.attributes
            cell_types[group.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        for group in cell.groups:
            if group.kind == "pin":
                for name in group.args:
                    table[cell_name, name] = own(group)
            elif group.kind in ("bus", "bundle"):
                bus_name = group.args[0]
                if group.kind == "bus":
                    bus_type = group.attributes.get("bus_type")
                    if bus_type not in cell_types:
                        raise LibertyError(f"{path}:{group.line}: bus {bus_name} has no known bus_type")
                    bits = bus_bits(bus_name, *cell_types[bus_type])
                else:
                    bits = group.complex.get("members", [])
                entries = {bit: own(group) for bit in bits}
                # ranges first, so that a pin group of one bit overrides them
                members = sorted(group.children("pin"), key=lambda pin: ":" not in "".join(pin.args))
                for pin in members:
                    for pattern in pin.args:
                        for bit in pin_names(pattern, bus_name, bits):
                            if bit not in entries:
                                raise LibertyError(f"{path}:{pin.line}: pin {bit} is not a bit of {bus_name}")
                            entries[bit].update(own(pin))
                for bit, entry in entries.items():
                    table[cell_name, bit] = entry
    return table, defaults
