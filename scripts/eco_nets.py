"""Nets of a placed netlist by the function they compute.

A metal change reuses logic that the base layers already hold. This reads a
flat gate netlist and the cells' Liberty functions, drives every register
output, macro output and input port with the same random words, and finds the
nets whose words equal those of a target, or their complement. A target is a
Python expression over register outputs (reg("name")) and ports (port("name")),
with differ(A, B) and less(A, B) over lists of bits, least significant first.
A match is a candidate: the equivalence check of the changed netlist is the
proof.

    eco_nets.py LIBERTY NETLIST TARGET=EXPRESSION ... [--check TARGET=NET ...]
    eco_nets.py LIBERTY NETLIST --resolve SIGNALS OUT.tcl

With --check, each named net must match its target (or its complement, given as
!NET); the script then exits 1 on any that does not. With --resolve, SIGNALS
holds one "name = expression" a line, and OUT.tcl gets the nets equal to each
as ::eco_candidates(name); a signal that no net computes is an error.
"""

import random
import re
import sys

# 65,536 words, so that a decode of ten address bits is hit about 64 times: at
# 2,048 words a term of a read mux that held such a decode matched it
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def liberty_functions(path):
    functions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            cell_depth = depth
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
        if cell and re.match(r'\s*(ff|latch|ff_bank|latch_bank)\s*\(', line):
            sequential.add(cell)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
        depth += line.count('{') - line.count('}')
        if cell is not None and depth <= cell_depth:
            cell = None
            pin = None
    return functions, sequential


def python_expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b0\b', '0', text)
    text = re.sub(r'\b1\b', 'MASK', text)
    return compile(text, function, 'eval')


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    instances = []
    assigns = []
    body = text[text.index(';') + 1:]
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('input', 'output', 'wire', 'inout', 'endmodule', 'module')):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'eco_nets: statement not parsed: {statement[:80]}')
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            if net:
                connections[pin] = net_name(net)
        instances.append((cell, name.lstrip('\\').strip(), connections))
    return instances, assigns


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].strip()
    return text.replace(' ', '')


def main(arguments):
    checks = []
    resolve = None
    if '--resolve' in arguments:
        index = arguments.index('--resolve')
        resolve = arguments[index + 1:index + 3]
        arguments = arguments[:index]
        for line in open(resolve[0]):
            line = line.split('#', 1)[0].strip()
            if line:
                name, expression = line.split('=', 1)
                arguments.append(f'{name.strip()}={expression.strip()}')
    if '--check' in arguments:
        index = arguments.index('--check')
        checks = arguments[index + 1:]
        arguments = arguments[:index]
    liberty, netlist = arguments[:2]
    targets = [argument.split('=', 1) for argument in arguments[2:]]
    functions, sequential = liberty_functions(liberty)
    instances, assigns = parse_netlist(netlist)

    random.seed(1)
    words = {}
    drivers = {}
    register_outputs = {}
    unknown = []
    states = {}
    for cell, name, connections in instances:
        cell_functions = functions.get(cell)
        if cell_functions is None:
            unknown.append(connections)
            continue
        for pin, net in connections.items():
            if pin not in cell_functions:
                continue
            if cell in sequential:
                state = states.setdefault(name, random.getrandbits(WIDTH))
                words[net] = state ^ MASK if 'IQN' in cell_functions[pin] else state
                register_outputs[(name, pin)] = net
            else:
                drivers[net] = (python_expression(cell_functions[pin]), connections)
    # macros: every net that no cell drives is one of their outputs
    for connections in unknown:
        for net in connections.values():
            if net not in drivers and net not in words:
                words[net] = random.getrandbits(WIDTH)
    for left, right in assigns:
        drivers[left] = (compile('A', 'assign', 'eval'), {'A': right})

    def value(net, stack=()):
        if net in words:
            return words[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in drivers:
            words[net] = random.getrandbits(WIDTH)
            return words[net]
        if net in stack:
            raise SystemExit(f'eco_nets: loop at {net}')
        code, connections = drivers[net]
        scope = {'MASK': MASK}
        for pin, source in connections.items():
            if pin in code.co_names:
                scope[pin] = value(source, stack + (net,))
        words[net] = eval(code, scope) & MASK
        return words[net]

    for net in list(drivers):
        value(net)

    # A register that resets to 1 holds its complement, read at Q_N, since the
    # library's flip-flops only reset to 0.
    def reg(name):
        for instance, state in states.items():
            if instance == name or instance.startswith(name + '$'):
                inverted = re.search(r'\$_S?DFFE?_[PN][PN]1', instance) is not None
                return state ^ MASK if inverted else state
        raise SystemExit(f'eco_nets: no register {name}')

    def port(name):
        if name not in words:
            raise SystemExit(f'eco_nets: no port {name}')
        return words[name]

    def differ(left, right):
        result = 0
        for a, b in zip(left, right):
            result |= a ^ b
        return result

    def less(left, right):
        result = 0
        for a, b in zip(left, right):
            result = (~a & b | ~(a ^ b) & result) & MASK
        return result

    scope = {'reg': reg, 'port': port, 'differ': differ, 'less': less, 'MASK': MASK}
    by_word = {}
    for net, word in words.items():
        by_word.setdefault(word, []).append(net)

    found = {}
    for target, expression in targets:
        word = eval(expression, scope) & MASK
        found[target] = word
        equal = sorted(by_word.get(word, []))
        complement = sorted(by_word.get(word ^ MASK, []))
        print(f'{target}: equal {" ".join(equal) or "-"}; complement {" ".join(complement) or "-"}')

    failures = 0
    if resolve:
        with open(resolve[1], 'w') as output:
            output.write(f'# written by eco_nets.py from {resolve[0]} on {netlist}\n')
            for target, word in found.items():
                equal = sorted(by_word.get(word, []))
                if not equal:
                    print(f'FAIL {target}: no net computes it')
                    failures += 1
                output.write(f'set ::eco_candidates({target}) {{{" ".join(equal)}}}\n')
        print(f'eco_nets: {"FAIL" if failures else "PASS"}')
    for check in checks:
        target, net = check.split('=', 1)
        inverted = net.startswith('!')
        net = net.lstrip('!')
        if target not in found:
            print(f'FAIL {target}: no such target')
            failures += 1
        elif net not in words:
            print(f'FAIL {target}: no net {net}')
            failures += 1
        elif words[net] != (found[target] ^ MASK if inverted else found[target]):
            print(f'FAIL {target}: {"!" if inverted else ""}{net} does not compute it')
            failures += 1
        else:
            print(f'{target}: {"!" if inverted else ""}{net} computes it')
    if checks:
        print(f'eco_nets: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
