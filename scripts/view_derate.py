#!/usr/bin/env python3
"""Add the SDC's OCV derate to a timing view's setup and hold arcs.

write_timing_model writes every arc as an underated session sees it. The delay arcs of the view
are derated at the next level up like any cell's, but its setup and hold arcs are checks and are
not. scripts/view_derate.tcl measures, for each input port of the block, how much the derate
takes from its worst setup and hold slack; this script adds those steps to the constraint tables
of the port's setup and hold arcs, and writes a note of it into the library's comment.

    view_derate.py patch RAW.lib STEPS.csv OUT.lib
    view_derate.py check RAW.lib STEPS.csv VIEW.lib

'check' fails unless VIEW is RAW with every step added: every input port that has a setup or hold
arc has a row, every step is at least zero, and every constraint value of VIEW is that of RAW
plus its step. Any line of a timing group that it cannot read is an error.
"""
import csv
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
TABLE = re.compile(r'^\s*(rise|fall)_constraint\s*\(')
VALUES = re.compile(r'^\s*values\s*\(')
QUOTED = re.compile(r'"([^"]*)"')
CHECKS = {'setup_rising': 'setup', 'setup_falling': 'setup', 'hold_rising': 'hold', 'hold_falling': 'hold'}
NOTE = 'constraint arcs carry the SDC OCV derate (scripts/view_derate.tcl)'


class Fail(Exception):
    pass


def read_steps(path):
    steps = {}
    with open(path) as f:
        rows = list(csv.reader(f))
    if not rows or rows[0] != ['port', 'setup_rise', 'setup_fall', 'hold_rise', 'hold_fall']:
        raise Fail(f'{path}: not a table of derate steps')
    for row in rows[1:]:
        if len(row) != 5:
            raise Fail(f'{path}: unparsed row {row}')
        entry = {}
        for key, text in zip(('setup_rise', 'setup_fall', 'hold_rise', 'hold_fall'), row[1:]):
            if text == '':
                continue
            value = float(text)
            if value < 0:
                raise Fail(f'{path}: {row[0]} {key} is negative ({value})')
            entry[key] = value
        steps[row[0]] = entry
    if len(steps) < 1:
        raise Fail(f'{path}: no ports')
    return steps


def numbers(lines):
    """The numbers of a values group, from the quoted strings of its lines."""
    out = []
    for line in lines:
        for text in QUOTED.findall(line):
            for part in text.replace(',', ' ').split():
                out.append(float(part))
    if not out:
        raise Fail(f'no values in {lines!r}')
    return out


def shift(line, step):
    def moved(m):
        parts = [p.strip() for p in m.group(1).split(',')]
        return '"' + ', '.join(f'{float(p) + step:.5f}' for p in parts) + '"'
    return QUOTED.sub(moved, line)


def walk(lines):
    """Yield (first, last, pin, check, edge): the line span of each setup or hold values group."""
    pin = None
    check = None
    edge = None
    depth_pin = None
    depth = 0
    in_timing = False
    timing_depth = None
    i = 0
    while i < len(lines):
        line = lines[i]
        m = PIN.match(line)
        if m:
            pin = m.group(1)
            depth_pin = depth
        if re.match(r'^\s*timing\s*\(\s*\)\s*\{', line):
            in_timing = True
            timing_depth = depth
            check = None
        last = i
        if in_timing:
            t = TYPE.match(line)
            if t:
                check = CHECKS.get(t.group(1))
            tb = TABLE.match(line)
            if tb:
                edge = tb.group(1)
            if check and VALUES.match(line):
                if edge is None or pin is None:
                    raise Fail(f'line {i + 1}: constraint values outside a pin or table')
                while not re.search(r'\)\s*;\s*$', lines[last]):
                    if not lines[last].rstrip().endswith('\\') or last + 1 >= len(lines):
                        raise Fail(f'line {last + 1}: unparsed values line {lines[last].strip()!r}')
                    last += 1
                for k in range(i, last + 1):
                    rest = QUOTED.sub('', lines[k])
                    if re.search(r'[0-9]', rest):
                        raise Fail(f'line {k + 1}: a number outside quotes {lines[k].strip()!r}')
                yield i, last, pin, check, edge
            elif check and 'values' in line:
                raise Fail(f'line {i + 1}: unparsed values line {line.strip()!r}')
        for k in range(i, last + 1):
            depth += lines[k].count('{') - lines[k].count('}')
        if in_timing and depth <= timing_depth:
            in_timing = False
            check = None
            edge = None
        if pin is not None and depth <= depth_pin:
            pin = None
        i = last + 1


def step_for(steps, pin, check, edge, where):
    if pin not in steps:
        raise Fail(f'{where}: {pin} has a {check} arc but no derate step')
    key = f'{check}_{edge}'
    if key not in steps[pin]:
        raise Fail(f'{where}: {pin} has a {check} {edge} arc but no measured {key} path')
    return steps[pin][key]


def patch(raw, steps_path, out):
    steps = read_steps(steps_path)
    lines = open(raw).read().split('\n')
    count = 0
    for first, last, pin, check, edge in list(walk(lines)):
        step = step_for(steps, pin, check, edge, raw)
        for k in range(first, last + 1):
            lines[k] = shift(lines[k], step)
        count += 1
    if count == 0:
        raise Fail(f'{raw}: no setup or hold arcs')
    comments = [i for i, line in enumerate(lines) if re.match(r'^\s*comment\s*:', line)]
    if len(comments) != 1:
        raise Fail(f'{raw}: expected one library comment, found {len(comments)}')
    lines[comments[0]] = re.sub(r':.*', f': "{NOTE}";', lines[comments[0]])
    with open(out + '.partial', 'w') as f:
        f.write('\n'.join(lines))
    import os
    os.replace(out + '.partial', out)
    print(f'view derate: {count} constraint tables shifted in {out}')


def check(raw, steps_path, view):
    steps = read_steps(steps_path)
    a = open(raw).read().split('\n')
    b = open(view).read().split('\n')
    if len(a) != len(b):
        raise Fail(f'{view}: {len(b)} lines against {len(a)} in {raw}')
    raw_arcs = list(walk(a))
    view_arcs = list(walk(b))
    if [x[:5] for x in raw_arcs] != [x[:5] for x in view_arcs]:
        raise Fail(f'{view}: its setup and hold tables are not those of {raw}')
    if not raw_arcs:
        raise Fail(f'{raw}: no setup or hold arcs')
    for first, last, pin, chk, edge in raw_arcs:
        step = step_for(steps, pin, chk, edge, raw)
        before = numbers(a[first:last + 1])
        after = numbers(b[first:last + 1])
        if len(before) != len(after):
            raise Fail(f'{view} line {first + 1}: table size changed')
        for x, y in zip(before, after):
            if abs(y - (x + step)) > 1e-3:
                raise Fail(f'{view} line {first + 1}: {pin} {chk} {edge} is {y:.3f}, '
                           f'not {x:.3f} + {step:.3f} derate')
    spans = set()
    for first, last, *_ in raw_arcs:
        spans.update(range(first, last + 1))
    for k, (x, y) in enumerate(zip(a, b)):
        if k not in spans and x != y and 'comment' not in x:
            raise Fail(f'{view} line {k + 1}: differs from {raw} outside a setup or hold table')
    if not any(NOTE in line for line in b):
        raise Fail(f'{view}: no derate note in the comment')
    print(f'view derate check: {len(raw_arcs)} constraint tables of {view} carry their steps')


def main(argv):
    if len(argv) != 5 or argv[1] not in ('patch', 'check'):
        print(__doc__)
        return 2
    try:
        (patch if argv[1] == 'patch' else check)(*argv[2:])
    except (Fail, OSError, ValueError) as e:
        print(f'FAIL: {e}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
