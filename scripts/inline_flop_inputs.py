#!/usr/bin/env python3
"""Zero-delay cell models whose flip-flops read their pins inside the clocked process.

Yosys writes a flip-flop's next state as a net of continuous assignments. Where every pin of that net was tied
but one that the testbench drives through a virtual interface, Verilator 5.046 computed the net at time zero
only, so the top's fabric input register beat_data[32] held 0 for the whole run. Substituting the net into the
process leaves event nets (resets, an inverted clock) as they are.
"""

import re
import sys

ASSIGN = re.compile(r'^\s*assign\s+(\w+)\s*=\s*(.*?);\s*$', re.M)
EDGE = re.compile(r'(always\s*@\((?:[^)]*edge[^)]*)\)\s*\n)(.*?)(?=^\s*(?:always|assign|endmodule))', re.S | re.M)
MODULE = re.compile(r'^module\s.*?^endmodule', re.S | re.M)


def expand(expression, nets, seen=()):
    def substitute(match):
        name = match.group(0)
        if name in nets and name not in seen:
            return '(' + expand(nets[name], nets, seen + (name,)) + ')'
        return name
    return re.sub(r'\b_\w+_\b|\b[A-Z]\w*\b', substitute, expression)


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: inline_flop_inputs.py CELLS_IN CELLS_OUT')
    text = open(sys.argv[1]).read()
    counts = {'modules': 0, 'processes': 0}

    def rewrite(match):
        module = match.group(0)
        counts['modules'] += 1
        internal = {name: value for name, value in ASSIGN.findall(module) if name.startswith('_')}

        def clocked(match):
            body, found = re.subn(r'<=\s*(.*?);', lambda m: '<= ' + expand(m.group(1), internal) + ';',
                                  match.group(2))
            if found == 0:
                sys.exit(f'inline_flop_inputs: a clocked process without a nonblocking assignment:\n{match.group(0)}')
            counts['processes'] += 1
            return match.group(1) + body

        return EDGE.sub(clocked, module)

    out = MODULE.sub(rewrite, text)
    if counts['modules'] == 0 or counts['processes'] == 0:
        sys.exit(f'inline_flop_inputs: {counts["modules"]} modules and {counts["processes"]} clocked processes '
                 f'in {sys.argv[1]}')
    with open(sys.argv[2], 'w') as handle:
        handle.write(out)
    print(f'{counts["processes"]} clocked processes in {counts["modules"]} modules')


if __name__ == '__main__':
    main()
