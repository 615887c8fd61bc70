#!/usr/bin/env python3
"""Most coupled nets of an extraction."""

import argparse
import collections
import re
import sys


def read_spef(path):
    names = {}
    nets = {}
    inputs = collections.defaultdict(list)
    cells = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                _, name, total = line.split()[:3]
                net = {'name': name, 'total': float(total), 'ground': 0.0,
                       'coupling': collections.Counter(), 'driver': None, 'loads': []}
                nets[name] = net
                section = None
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES') or line.startswith('*END'):
                section = None
                if line.startswith('*END'):
                    net = None
            elif line.startswith('*NAME_MAP'):
                section = 'names'
            elif section == 'names' and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == 'conn' and net is not None and line[:2] in ('*I', '*P'):
                fields = line.split()
                if fields[2] == 'O' and net['driver'] is None:
                    net['driver'] = fields[1]
                elif fields[2] == 'I':
                    net['loads'].append(fields[1])
                if fields[0] == '*I':
                    instance = fields[1].rsplit(':', 1)[0]
                    if '*D' in fields:
                        cells[instance] = fields[fields.index('*D') + 1]
                    if fields[2] == 'I':
                        inputs[instance].append(net['name'])
            elif section == 'cap' and net is not None:
                fields = line.split()
                if len(fields) == 3:
                    net['ground'] += float(fields[2])
                elif len(fields) == 4:
                    other = fields[2].split(':')[0]
                    if other == net['name']:
                        other = fields[1].split(':')[0]
                    net['coupling'][other] += float(fields[3])
    return names, nets, inputs, cells


def source(net, nets, inputs, cells):
    """Driver of the net, found back through buffers and inverters."""
    seen = set()
    while net in nets and net not in seen:
        seen.add(net)
        driver = nets[net]['driver']
        if driver is None or ':' not in driver:
            return driver or net
        instance = driver.rsplit(':', 1)[0]
        if not re.match(r'(BUF|INV|HB)', cells.get(instance, '')) or len(inputs[instance]) != 1:
            return driver
        net = inputs[instance][0]
    return net


def plain(names, text):
    def swap(match):
        return names.get(match.group(0), match.group(0))
    return re.sub(r'\*\d+', swap, text).replace('\\', '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--match', default='',
                        help='regular expression on driver or loads that a net must match')
    parser.add_argument('--min-length', type=float, default=0.0,
                        help='least total capacitance in fF')
    args = parser.parse_args()

    print(f'couplings: reading {args.spef}', flush=True)
    names, nets, inputs, cells = read_spef(args.spef)
    if not nets:
        sys.exit(f'couplings: no nets in {args.spef}')
    scale = 1000.0
    total_coupling = sum(sum(n['coupling'].values()) for n in nets.values())
    total_ground = sum(n['ground'] for n in nets.values())
    print(f'couplings: {len(nets)} nets, coupling {total_coupling * scale:.0f} fF, '
          f'ground {total_ground * scale:.0f} fF')
    if total_coupling == 0:
        sys.exit('couplings: the extraction holds no coupling capacitance')

    pattern = re.compile(args.match) if args.match else None
    rows = []
    for net in nets.values():
        coupling = sum(net['coupling'].values())
        driver = plain(names, source(net['name'], nets, inputs, cells))
        loads = [plain(names, load) for load in net['loads']]
        if pattern and not (pattern.search(driver) or any(pattern.search(load) for load in loads)):
            continue
        if net['total'] * scale < args.min_length:
            continue
        rows.append((coupling, net, driver, loads))
    rows.sort(key=lambda row: row[0], reverse=True)

    buses = collections.defaultdict(list)
    for coupling, net, driver, loads in rows:
        buses[re.sub(r'\[\d+\].*', '', driver)].append((coupling, coupling / net['total']))
    print(f'{"bus (source)":40} {"nets":>5} {"mean ratio":>10} {"most fF":>8}')
    ranked = sorted(buses.items(), key=lambda item: sum(c for c, _ in item[1]), reverse=True)
    for bus, values in ranked[:args.count]:
        print(f'{bus:40} {len(values):5} {sum(r for _, r in values) / len(values):10.0%} '
              f'{max(c for c, _ in values) * scale:8.1f}')

    print(f'{"net":12} {"total fF":>9} {"coupling":>9} {"ratio":>6}  source; first load; aggressors by source (fF)')
    for coupling, net, driver, loads in rows[:args.count]:
        aggressors = ', '.join(f'{plain(names, source(other, nets, inputs, cells))} {value * scale:.1f}'
                               for other, value in net['coupling'].most_common(3))
        print(f'{plain(names, net["name"]):12} {net["total"] * scale:9.1f} {coupling * scale:9.1f} '
              f'{coupling / net["total"]:6.0%}  {driver}; {loads[0] if loads else "-"}; {aggressors}')


if __name__ == '__main__':
    main()
