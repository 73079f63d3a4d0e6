#!/usr/bin/env python3
"""Fit the flow's wire and layer RC to a routed layout's extracted parasitics.

Writes flow/wire_rc.tcl from a routed DEF, the Steiner lengths of its nets (scripts/steiner_lengths.tcl) and one
extracted SPEF per corner (the timing ECO's, build/sic/eco/CORNER.spef).
"""

import argparse
import collections
import re
import sys

import numpy

ROUTING_LAYERS = ['met1', 'met2', 'met3', 'met4']
CUT_LAYERS = ['mcon', 'via', 'via2', 'via3']
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
SEGMENT = re.compile(r'(?:\+ ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?(.*)')
# signal nets shorter than this at placement carry little delay and are left out of the wire fit
SIGNAL_LEAST_LENGTH = 100.0


def plain(name):
    return name.replace('\\', '')


def routed_lengths(path):
    """Per net, the routed length on each layer in um and the number of vias."""
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS'):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                name = plain(text.split()[1])
                nets[name] = collections.Counter()
                continue
            match = SEGMENT.match(text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            points = POINT.findall(rest)
            tail = POINT.sub('', rest).replace(';', '').split()
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == '*' else x1
                y1 = y0 if y1 == '*' else y1
                nets[name][layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
            if tail and tail[0] != 'RECT':
                nets[name]['vias'] += 1
    if not nets:
        sys.exit(f'fit_rc: no routed nets in {path}')
    return nets


def steiner_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            name, length = line.rsplit(None, 1)
            lengths[plain(name)] = float(length)
    return lengths


def extracted(path):
    """Per net, total capacitance in pF and the sum of its resistors in ohm."""
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    in_resistors = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                in_resistors = False
            elif line.startswith('*RES'):
                in_resistors = True
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                in_resistors = False
            elif line.startswith('*END'):
                net = None
                in_resistors = False
            elif in_resistors and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
            elif net is None and re.match(r'\*\d+\s+\S+$', line):
                key, value = line.split()
                names[key] = value
    if not capacitance:
        sys.exit(f'fit_rc: no nets in {path}')
    return capacitance, resistance


def fit_corner(routes, steiner, capacitance, resistance):
    rows, caps, resistances = [], [], []
    for name, layers in routes.items():
        if name not in capacitance:
            continue
        lengths = [layers[layer] for layer in ROUTING_LAYERS]
        if sum(lengths) >= 20.0:
            rows.append(lengths + [layers['vias']])
            caps.append(capacitance[name])
            resistances.append(resistance[name])
    if len(rows) < 1000:
        sys.exit('fit_rc: too few routed nets matched the extracted ones')
    matrix = numpy.array(rows)
    layer_cap = numpy.linalg.lstsq(matrix[:, :4], numpy.array(caps), rcond=None)[0]
    layer_res = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)[0]
    if (layer_cap <= 0).any() or (layer_res <= 0).any():
        sys.exit(f'fit_rc: a fitted value is not positive: {layer_cap} {layer_res}')

    # Wire resistance per um of Steiner length counts the layers' wires alone. A net's vias stand mostly at its
    # pins, where their resistance drives only the pin, and spread over the length they made a clock trunk about
    # fifteen times too resistive. Clock trees are routed on met3 and met4, which give the clock's resistance.
    signal = numpy.zeros(3)
    clock = numpy.zeros(3)
    clock_layers = numpy.zeros(2)
    for name, layers in routes.items():
        if name not in capacitance:
            continue
        length = steiner.get(name, 0.0)
        wire = sum(layer_res[i] * layers[layer] for i, layer in enumerate(ROUTING_LAYERS))
        if name.startswith('clknet'):
            clock += (length, capacitance[name], wire)
            clock_layers += (layers['met3'], layers['met4'])
        elif length >= SIGNAL_LEAST_LENGTH:
            signal += (length, capacitance[name], wire)
    if signal[0] == 0.0 or clock[0] == 0.0 or clock_layers.sum() == 0.0:
        sys.exit('fit_rc: no signal or clock net matched the extracted ones')
    clock_res = (layer_res[2] * clock_layers[0] + layer_res[3] * clock_layers[1]) / clock_layers.sum()
    fit = {
        # ohm/um to kohm/um, pF/um
        'signal': (signal[2] / signal[0] * 1e-3, signal[1] / signal[0]),
        'clock': (clock_res * 1e-3, clock[1] / clock[0]),
        'layers': {layer: (layer_res[i] * 1e-3, layer_cap[i]) for i, layer in enumerate(ROUTING_LAYERS)},
        'via': layer_res[4] * 1e-3,
        'nets': (len(rows), int(signal[0]), int(clock[0])),
    }
    return fit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--steiner', required=True)
    parser.add_argument('--spef', action='append', required=True, metavar='CORNER=FILE')
    parser.add_argument('--run', required=True, help='name of the run whose layout is fitted')
    args = parser.parse_args()

    routes = routed_lengths(args.def_file)
    steiner = steiner_lengths(args.steiner)
    lines = [
        f'# generated by scripts/fit_rc.py from the routed layout and extracted parasitics of run {args.run}',
        '# wire per um of Steiner length for placement estimates, layer per um of routed length and via for global',
        '# route estimates, in kohm and pF',
        'set wire_rc {',
    ]
    layers = ['set layer_rc {']
    for item in args.spef:
        corner, path = item.split('=', 1)
        fit = fit_corner(routes, steiner, *extracted(path))
        signal, clock = fit['signal'], fit['clock']
        lines.append(f'    {corner} {{signal {{{signal[0]:.4e} {signal[1]:.4e}}} '
                     f'clock {{{clock[0]:.4e} {clock[1]:.4e}}}}}')
        entries = ' '.join(f'{layer} {{{r:.4e} {c:.4e}}}' for layer, (r, c) in fit['layers'].items())
        layers.append(f'    {corner} {{{entries} vias {fit["via"]:.4e}}}')
        print(f'{corner}: {fit["nets"][0]} nets in the layer fit, {fit["nets"][1]} um of signal and '
              f'{fit["nets"][2]} um of clock Steiner length', file=sys.stderr)
    lines.append('}')
    layers.append('}')
    print('\n'.join(lines + layers + [f'set via_layers {{{" ".join(CUT_LAYERS)}}}']))


if __name__ == '__main__':
    main()
