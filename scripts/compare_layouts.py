"""Name-by-name comparison of two routed layouts of one level.

Reads the DEF of a start layout and of a final one, and optionally the gate
netlist written with each, and prints what differs between them: instances
(name, master, placement status, location and orientation), names written
with different escapes, signal and special nets, the pins that each instance
has on a signal net, and the instances of each netlist against its own DEF.

    compare_layouts.py START.def FINAL.def [START.v FINAL.v]

Exits 1 on a missing file, a section that ends early, or a section whose
header count differs from the statements read.
"""

import re
import sys

LISTED = 40
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r'\\(.)', r'\1', name)


def statements(handle, path, section):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith('END ' + section):
            if text:
                raise Unreadable(f'{path}: {section} ends inside a statement')
            return
        if not text and not stripped.startswith('-'):
            continue
        text.append(stripped)
        if stripped.endswith(';'):
            yield ' '.join(text)
            text = []
    raise Unreadable(f'{path}: the file ends inside {section}')


def connections(statement):
    head = statement.split(' + ', 1)[0].rstrip(' ;')
    return CONNECTION.findall(head)


def read_def(path):
    layout = {'components': {}, 'raw': {}, 'nets': {}, 'special': {}, 'wires': {}}
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'(COMPONENTS|NETS|SPECIALNETS)\s+(\d+)\s*;', line)
            if not match:
                continue
            section, expected = match.group(1), int(match.group(2))
            read = 0
            for statement in statements(handle, path, section):
                read += 1
                tokens = statement.split()
                name = plain(tokens[1])
                if section == 'COMPONENTS':
                    status = re.search(r'\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?', statement)
                    if not status:
                        raise Unreadable(f'{path}: component {name} has no placement status')
                    source = re.search(r'\+ SOURCE (\S+)', statement)
                    place = '({} {}) {}'.format(*status.group(2, 3, 4)) if status.group(2) else '-'
                    layout['components'][name] = (tokens[2], status.group(1), source.group(1) if source else '-', place)
                    layout['raw'][name] = tokens[1]
                elif section == 'NETS':
                    layout['nets'][name] = {(plain(instance), pin) for instance, pin in connections(statement)}
                    layout['wires'][name] = hash(statement.partition(' + ')[2])
                else:
                    layout['special'][name] = {(plain(instance), pin) for instance, pin in connections(statement)}
            if read != expected:
                raise Unreadable(f'{path}: {section} {expected} in its header, {read} read')
            counts[section] = read
    for section in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
        if section not in counts:
            raise Unreadable(f'{path}: no {section} section')
    return layout


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    if text.count('module ') != 1 or 'endmodule' not in text:
        raise Unreadable(f'{path}: not a single flat module')
    instances = {}
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise Unreadable(f'{path}: statement not read: {statement[:80]}')
        cell, name, pins = match.groups()
        connected = {pin for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins) if net}
        instances[name.lstrip('\\')] = (cell, connected)
    return instances


def show(title, names, describe=None):
    names = sorted(names)
    print(f'  {title}: {len(names)}')
    for name in names[:LISTED]:
        print(f'    {name}' + (f'  {describe(name)}' if describe else ''))
    if len(names) > LISTED:
        print(f'    and {len(names) - LISTED} more')


def pins_on_nets(nets):
    pins = {}
    for name, members in nets.items():
        for instance, pin in members:
            if instance != 'PIN':
                pins.setdefault(instance, set()).add(pin)
    return pins


def compare(start, final):
    first, last = start['components'], final['components']
    print(f'components: start {len(first)}, final {len(last)}')
    common = first.keys() & last.keys()
    show('only in start', first.keys() - last.keys(), lambda name: first[name][0])
    show('only in final', last.keys() - first.keys(), lambda name: last[name][0])
    show('master changed', [name for name in common if first[name][0] != last[name][0]],
         lambda name: f'{first[name][0]} to {last[name][0]}')
    show('placement status or source changed', [name for name in common if first[name][1:3] != last[name][1:3]],
         lambda name: f'{first[name][1:3]} to {last[name][1:3]}')
    show('moved or turned', [name for name in common if first[name][3] != last[name][3]],
         lambda name: f'{first[name][3]} to {last[name][3]}')
    show('written with other escapes', [name for name in common if start['raw'][name] != final['raw'][name]],
         lambda name: f'{start["raw"][name]} to {final["raw"][name]}')

    for kind, title in (('nets', 'signal nets'), ('special', 'special nets')):
        before, after = start[kind], final[kind]
        print(f'{title}: start {len(before)}, final {len(after)}')
        show('only in start', before.keys() - after.keys())
        show('only in final', after.keys() - before.keys(), lambda name: ' '.join(sorted(f'{instance}/{pin}' for instance, pin in after[name])))
        changed = [name for name in before.keys() & after.keys() if before[name] != after[name]]
        show('connections changed', changed,
             lambda name: f'-{len(before[name] - after[name])} +{len(after[name] - before[name])}')
        if kind == 'nets':
            show('wiring or properties changed', [name for name in before.keys() & after.keys()
                                                  if start['wires'][name] != final['wires'][name]])

    before, after = pins_on_nets(start['nets']), pins_on_nets(final['nets'])
    print(f'instances on a signal net: start {len(before)}, final {len(after)}')
    show('on no signal net in start, on one in final', after.keys() - before.keys(),
         lambda name: f'{last[name][0]} {" ".join(sorted(after[name]))} at {last[name][3]}')
    show('on a signal net in start, on none in final', before.keys() - after.keys(),
         lambda name: f'{first[name][0]} {" ".join(sorted(before[name]))}')
    show('pins on signal nets changed', [name for name in before.keys() & after.keys() if before[name] != after[name]],
         lambda name: f'{first[name][0]} {" ".join(sorted(before[name]))} to {" ".join(sorted(after[name]))}')
    unconnected = {}
    for name in first.keys() - before.keys():
        unconnected[first[name][0]] = unconnected.get(first[name][0], 0) + 1
    print('  on no signal net in start, by master: '
          + ', '.join(f'{master} {count}' for master, count in sorted(unconnected.items())))


def compare_netlists(start, final, netlists):
    for label, layout, netlist in (('start', start, netlists[0]), ('final', final, netlists[1])):
        components = layout['components']
        print(f'{label} netlist: {len(netlist)} instances, {len(components)} in its DEF')
        show('in the netlist, not in the DEF', netlist.keys() - components.keys())
        show('in the DEF, not in the netlist', components.keys() - netlist.keys(), lambda name: components[name][0])
        show('master differs from the DEF', [name for name in netlist.keys() & components.keys()
                                             if netlist[name][0] != components[name][0]])
    first, last = netlists
    print('netlists, start against final')
    show('only in start', first.keys() - last.keys())
    show('only in final', last.keys() - first.keys())
    show('no connection in start, connected in final',
         [name for name in first.keys() & last.keys() if not first[name][1] and last[name][1]],
         lambda name: f'{last[name][0]} {" ".join(sorted(last[name][1]))}')
    show('connected in start, no connection in final',
         [name for name in first.keys() & last.keys() if first[name][1] and not last[name][1]])
    print(f'  instances with a connection: start {sum(1 for value in first.values() if value[1])}, '
          f'final {sum(1 for value in last.values() if value[1])}')


def main(arguments):
    if len(arguments) not in (2, 4):
        print(__doc__)
        return 1
    try:
        start, final = read_def(arguments[0]), read_def(arguments[1])
        netlists = [read_netlist(path) for path in arguments[2:]]
    except (OSError, Unreadable) as error:
        print(f'compare_layouts: {error}')
        return 1
    print(f'start {arguments[0]}')
    print(f'final {arguments[1]}')
    compare(start, final)
    if netlists:
        compare_netlists(start, final, netlists)
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
