import re
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


# groups as (name, arguments, attributes, children)
def parse(path):
    words = tokens(Path(path).read_text())
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(words):
            word = words[position]
            if word == '}':
                position += 1
                return attributes, children
            name = word
            position += 1
            if position >= len(words):
                break
            if words[position] == ':':
                # a value is one token, and some libraries leave out the semicolon after it
                attributes[name] = words[position + 1].strip('"')
                position += 2
                if position < len(words) and words[position] == ';':
                    position += 1
            elif words[position] == '(':
                position += 1
                arguments = []
                joined = False
                while words[position] != ')':
                    word = words[position]
                    if word == ':' and arguments:
                        arguments[-1] += ':'
                        joined = True
                    elif joined:
                        arguments[-1] += word
                        joined = False
                    elif word != ',':
                        arguments.append(word.strip('"'))
                    position += 1
                position += 1
                if position < len(words) and words[position] == '{':
                    position += 1
                    inner, grandchildren = group_body()
                    children.append((name, arguments, inner, grandchildren))
                else:
                    if position < len(words) and words[position] == ';':
                        position += 1
                    attributes.setdefault(name, arguments)
            elif words[position] == ';':
                position += 1
            else:
                raise LibertyError('%s: unexpected %r after %r' % (path, words[position], name))
        raise LibertyError('%s: unclosed group' % path)

    if not words or words[0] != 'library':
        raise LibertyError('%s is not a Liberty library' % path)
    position = 0
    name = words[0]
    position = 1
    while words[position] != '{':
        position += 1
    position += 1
    attributes, children = group_body()
    return attributes, children


def mean_values(group):
    values = []
    for argument in group[2].get('values', []):
        values += [float(value) for value in argument.split(',') if value.strip()]
    return sum(values) / len(values) if values else 0.0


# per cell: area, leakage and per pin (capacitance, [(when, related pin, rise energy, fall energy)]), in the
# library's energy unit (pJ for the kit's libraries) and taking a table's mean
def cells(path):
    attributes, children = parse(path)
    result = {}
    for name, arguments, cell_attributes, cell_children in children:
        if name != 'cell':
            continue
        pins = {}

        def add_pins(groups, bus=None):
            for child_name, child_arguments, child_attributes, child_children in groups:
                if child_name in ('bus', 'bundle'):
                    add_pins(child_children, child_arguments[0])
                    continue
                if child_name != 'pin':
                    continue
                energies = []
                for power_name, power_arguments, power_attributes, power_children in child_children:
                    if power_name != 'internal_power':
                        continue
                    rise = fall = 0.0
                    for table in power_children:
                        if table[0] == 'rise_power':
                            rise = mean_values(table)
                        elif table[0] == 'fall_power':
                            fall = mean_values(table)
                    energies.append((power_attributes.get('when', ''), power_attributes.get('related_pin', ''), rise, fall))
                capacitance = float(child_attributes.get('capacitance', 0.0) or 0.0)
                for pin in child_arguments:
                    pins[pin] = {'capacitance': capacitance, 'energy': energies, 'bus': bus,
                                 'direction': child_attributes.get('direction', '')}

        add_pins(cell_children)
        result[arguments[0]] = {'area': float(cell_attributes.get('area', 0.0)),
                                'leakage': float(cell_attributes.get('cell_leakage_power', 0.0)), 'pins': pins}
    return result
