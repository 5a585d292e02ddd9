#!/usr/bin/env python3
"""Timing model against flat port timing"""

import argparse
import bisect
import re
import sys


def parse_liberty(path):
    """Arcs of the model's one cell: {(pin, related, type): {rise|fall: value or (index, values)}}."""
    text = open(path).read()
    arcs = {}
    capacitance = {}
    pin = None
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{|capacitance\s*:\s*([-0-9.eE+]+);|timing\(\)\s*\{', text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2) and pin is not None and pin not in capacitance:
            capacitance[pin] = float(match.group(2))
        elif match.group(0).startswith('timing'):
            body = block(text, match.end() - 1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r'timing_type\s*:\s*(\w+)', body)
            if not kind:
                raise ValueError(f'{path}: timing group of {pin} without timing_type')
            tables = {}
            for name, table in re.findall(r'(\w+)\(\w+\)\s*\{([^}]*)\}', body):
                values = [float(v) for v in re.findall(r'[-0-9.eE+]+', re.search(r'values\(([^)]*)\)', table).group(1))]
                index = re.search(r'index_1\(([^)]*)\)', table)
                if index:
                    axis = [float(v) for v in re.findall(r'[-0-9.eE+]+', index.group(1))]
                    tables[name] = (axis, values)
                else:
                    tables[name] = values[0]
            arcs[(pin, related.group(1) if related else '', kind.group(1))] = tables
    return arcs, capacitance


def block(text, start):
    """The text between the brace at start and its partner."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError('unbalanced braces')


def lookup(table, load):
    """Linear interpolation along the load axis, extrapolated from the end segments."""
    if not isinstance(table, tuple):
        return table
    axis, values = table
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1 = axis[position - 1], axis[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def summary(rows):
    """Largest difference by kind, with its sign as model less flat."""
    worst = {}
    for row in rows:
        if row[2] not in worst or row[0] > abs(worst[row[2]]):
            worst[row[2]] = row[1]
    return ', '.join(f'{kind} {value:+.2f}' for kind, value in sorted(worst.items()))


def report(rows):
    for row in rows:
        print(f'check-views:     {row[2]} {row[3]} {row[4]} {row[5]} {row[6]}: model {row[7]:.2f} ps, flat {row[8]:.2f} ps')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--flat', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--bound', type=float, required=True, help='ps, against flat timing without derates')
    args = parser.parse_args()

    arcs, capacitance = parse_liberty(args.lib)
    print(f'check-views: {args.corner} model: {len(arcs)} arcs on {len(capacitance)} pins')

    # Pair each flat value with the model's arc
    # Inputs: setup and hold constraints by input transition. Outputs: the clock-to-output delay at the
    # pin's own load, since the model's constraints hold no output load; the model has one delay for
    # setup and hold.
    rows = {'derated': [], 'plain': []}
    unmatched = set()
    for line in open(args.flat):
        derate, kind, port, rf, clock, edge, value = line.split()
        value = float(value)
        if kind in ('setup', 'hold'):
            arc_type = f'{kind}_{"rising" if edge == "^" else "falling"}'
            table = f'{rf}_constraint'
        else:
            arc_type = 'rising_edge' if edge == '^' else 'falling_edge'
            table = f'cell_{rf}'
        arc = arcs.get((port, clock, arc_type))
        if arc is None or table not in arc:
            unmatched.add(f'{kind} {port} {rf} {clock} {edge}')
            continue
        model = lookup(arc[table], capacitance.get(port, 0.0))
        rows[derate].append((abs(model - value), model - value, kind, port, rf, clock, edge, model, value))

    # Bound what the model states: input setup and hold, and the latest clock-to-output delay, under the
    # model's own conditions. write_timing_model sets the derates aside and keeps one delay for each
    # output arc, so the earliest output arrival and the derated timing are shown, not bounded.
    failed = 0
    if unmatched:
        failed += 1
        print(f'check-views: FAIL {args.corner} model arcs: {len(unmatched)} flat values have no arc, '
              f'such as {", ".join(sorted(unmatched)[:3])}')
    bounded = [row for row in rows['plain'] if row[2] != 'early']
    if not bounded:
        failed += 1
        print(f'check-views: FAIL {args.corner} model against flat timing: no port compared')
    else:
        bounded.sort(reverse=True)
        worst = bounded[0]
        ok = worst[0] <= args.bound
        failed += not ok
        print(f'check-views: {"PASS" if ok else "FAIL"} {args.corner} model against flat timing without derates: '
              f'{len(bounded)} setup, hold and clock-to-output values, largest difference {worst[0]:.3f} ps '
              f'(bound {args.bound:g} ps), {summary(bounded)}')
        report(bounded[:3])
    for derate, label in (('plain', 'without derates'), ('derated', 'with the constraints\' derates')):
        shown = [row for row in rows[derate] if derate == 'derated' or row[2] == 'early']
        if not shown:
            continue
        shown.sort(reverse=True)
        print(f'check-views: {args.corner} not bounded, {label}: largest difference {shown[0][0]:.2f} ps, '
              f'{summary(shown)}')
        report(shown[:2])
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
