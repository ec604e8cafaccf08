#!/usr/bin/env python3
"""Pin capacitances and output transitions from a Liberty file, as Tcl.

Usage: liberty_tables.py INPUT_SLEW_NS LIBERTY... > tables.tcl

Writes, for every cell of the library,
    dict set ::pin_cap CELL PIN CAP_PF
for each input pin, and
    dict set ::out_slew CELL PIN {LOAD_PF ...} {TRANSITION_NS ...}
for each output pin: the worst of its rise and fall transition tables over
all its arcs, read at the given input slew. The chamber mask ECO's net plan
sizes its repeaters and estimates the slew of every touched pin from these.
Stops on a cell or table that it cannot read.
"""
import re
import sys


def groups(text, keyword):
    """(name, body) of each group 'keyword ("name") { ... }' at any depth."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit("liberty_tables: unbalanced braces after %s %s" % (keyword, match.group(1)))
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1], match.start(), index
        position = index


def names(name):
    """A pin's name, or each bit of a range such as din0[31:0]"""
    found = re.match(r'^(.*)\[(\d+):(\d+)\]$', name)
    if not found:
        return [name]
    high, low = int(found.group(2)), int(found.group(3))
    step = 1 if high >= low else -1
    return ["%s[%d]" % (found.group(1), bit) for bit in range(low, high + step, step)]


def own(body):
    """A group's body without its nested groups"""
    out = []
    depth = 0
    for char in body:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


def axis(body, name):
    found = re.search(name + r'\s*\(\s*"([^"]+)"', body)
    if not found:
        return None
    return [float(value) for value in found.group(1).split(',')]


def table(body, templates, template):
    """(input slews, loads, rows) of a transition table. Indices missing
    from the table come from its template, and a table on load alone
    (variable_1 the output load) has one row at every input slew."""
    slews = axis(body, 'index_1')
    loads = axis(body, 'index_2')
    variables = templates.get(template, {})
    if slews is None:
        slews = variables.get('index_1')
    if loads is None:
        loads = variables.get('index_2')
    values = re.search(r'values\s*\((.*?)\);', body, re.S)
    if slews is None or not values:
        return None
    rows = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]+)"', values.group(1))]
    if loads is None:
        if variables.get('variable_1') != 'total_output_net_capacitance' or len(rows) != 1:
            return None
        loads = slews
        slews = [0.0, 1.0]
        rows = [rows[0], rows[0]]
    elif variables and variables.get('variable_1') != 'input_net_transition':
        return None
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        sys.exit("liberty_tables: a table's size does not match its index")
    return slews, loads, rows


def at_slew(slews, rows, slew):
    """The row of the table at one input slew, interpolated."""
    for index in range(len(slews) - 1):
        if slew <= slews[index + 1] or index == len(slews) - 2:
            fraction = (slew - slews[index]) / (slews[index + 1] - slews[index])
            return [a + (b - a) * fraction for a, b in zip(rows[index], rows[index + 1])]
    return rows[0]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    slew = float(sys.argv[1])
    for path in sys.argv[2:]:
        read(open(path).read(), slew, path)


def read(text, slew, path):
    cells = 0
    templates = {}
    for name, body, _, _ in groups(text, r'\blu_table_template'):
        entry = {}
        for key in ('variable_1', 'variable_2'):
            found = re.search(key + r'\s*:\s*"?(\w+)', body)
            if found:
                entry[key] = found.group(1)
        for key in ('index_1', 'index_2'):
            values = axis(body, key)
            if values is not None:
                entry[key] = values
        templates[name] = entry
    for cell, cell_body, _, _ in groups(text, r'\bcell'):
        cells += 1
        buses = [(start, end, own(body)) for _, body, start, end in groups(cell_body, r'\bbus')]
        for pin, pin_body, start, _ in groups(cell_body, r'\bpin'):
            context = own(pin_body)
            for bus_start, bus_end, bus_body in buses:
                if bus_start < start < bus_end:
                    context += bus_body
            direction = re.search(r'direction\s*:\s*"?(\w+)', context)
            if not direction:
                continue
            if direction.group(1) == 'input':
                # A pin with neither value is left out, and a lookup of it
                # in the ECO then stops the run.
                values = [float(v) for v in re.findall(r'\b(?:rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)', context)]
                if values:
                    for name in names(pin):
                        print("dict set ::pin_cap %s %s %g" % (cell, name, max(values)))
            elif direction.group(1) == 'output':
                worst = None
                for kind in ('rise_transition', 'fall_transition'):
                    for template, body, _, _ in groups(pin_body, kind):
                        read = table(body, templates, template)
                        if read is None:
                            continue
                        slews, loads, rows = read
                        row = at_slew(slews, rows, slew)
                        if worst is None:
                            worst = (loads, row)
                        elif worst[0] == loads:
                            worst = (loads, [max(a, b) for a, b in zip(worst[1], row)])
                        else:
                            sys.exit("liberty_tables: %s/%s has transition tables on different loads" % (cell, pin))
                if worst is not None:
                    for name in names(pin):
                        print("dict set ::out_slew %s %s {%s} {%s}" % (cell, name, " ".join("%g" % v for v in worst[0]),
                                                                      " ".join("%.5f" % v for v in worst[1])))
    if not cells:
        sys.exit("liberty_tables: no cell in %s" % path)


if __name__ == '__main__':
    main()
