#!/usr/bin/env python3
"""Group the worst setup path of every endpoint by class, and optionally
compare two such lists.

A path's class is the unit of its start point and the unit of its end
point. A unit is the instance path of the register, macro or clock gate
with its own name, the generate blocks and every index left out
(gen_lane[1].u_lane.u_noise.s9_remainder[3]$_DFF_PP0_/D is in
u_lane.u_noise, a register of the top level is in top); a port is its name
without the index. The list comes from flow/path_classes.tcl (make path-classes).

    path_classes.py LIST [--compare OTHER_LIST] [--top N]

With --compare, each class of LIST is given with the slack of the same
class in OTHER_LIST, or "--" where OTHER_LIST has no endpoint of that class
within its bound; then the classes among OTHER_LIST's N worst that LIST
has not within its own bound. Every line of a list must parse, or the script fails.
"""
import re
import sys


def unit(name):
    if '/' not in name:                  # a port
        return 'port ' + re.sub(r'\[\d+\]$', '', name)
    instance = name.rsplit('/', 1)[0]    # the register, macro or gate
    parts = instance.split('.')[:-1]     # without its own name
    parts = [re.sub(r'\[\d+\]', '', p) for p in parts if not p.startswith('gen_')]
    return '.'.join(parts) if parts else 'top'


def read(path):
    classes = {}
    header = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip('\n')
            if line.startswith('#'):
                header.append(line)
                continue
            m = re.fullmatch(r'(-?\d+\.\d+) (\S+) -> (\S+)', line)
            if not m:
                sys.exit(f'path classes: {path}:{number}: cannot parse {line!r}')
            slack, start, end = float(m[1]), m[2], m[3]
            key = (unit(start), unit(end))
            worst, count = classes.get(key, (slack, 0))
            classes[key] = (min(worst, slack), count + 1)
    if not classes:
        sys.exit(f'path classes: {path} holds no path')
    return header, classes


def main(argv):
    args = argv[1:]
    top = 25
    other = None
    if '--top' in args:
        i = args.index('--top')
        top = int(args[i + 1])
        del args[i:i + 2]
    if '--compare' in args:
        i = args.index('--compare')
        other = args[i + 1]
        del args[i:i + 2]
    if len(args) != 1:
        sys.exit(__doc__)
    header, classes = read(args[0])
    print('\n'.join(header))
    if other:
        other_header, other_classes = read(other)
        print('# compared with:')
        print('\n'.join(other_header))
    print(f'{"slack":>8} {"ends":>5} {"other":>8}  class' if other else f'{"slack":>8} {"ends":>5}  class')
    for key, (slack, count) in sorted(classes.items(), key=lambda kv: kv[1][0])[:top]:
        name = f'{key[0]} -> {key[1]}'
        if other:
            theirs = other_classes.get(key)
            theirs = f'{theirs[0]:8.3f}' if theirs else f'{"--":>8}'
            print(f'{slack:8.3f} {count:5d} {theirs}  {name}')
        else:
            print(f'{slack:8.3f} {count:5d}  {name}')
    if other:
        worst_other = sorted(other_classes.items(), key=lambda kv: kv[1][0])[:top]
        missing = [(key, value) for key, value in worst_other if key not in classes]
        print(f'# classes among the {top} worst of the other list with no endpoint in this one:')
        for key, (slack, count) in missing:
            print(f'{"--":>8} {count:5d} {slack:8.3f}  {key[0]} -> {key[1]}')


if __name__ == '__main__':
    main(sys.argv)
