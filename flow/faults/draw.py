#!/usr/bin/env python3
# Draw planted faults and keep the fault table

import argparse
import csv
import os
import random
import sys

import faultlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ATTEMPTS = 200


def read_domain(path):
    with open(path, newline='') as handle:
        return list(csv.DictReader(handle))


def read_lines(root, path):
    with open(os.path.join(root, path)) as handle:
        return handle.read().split('\n')


def same_fault(row, other):
    keys = ('file', 'operator', 'line', 'original', 'faulty', 'occurrence')
    return all(row[key] == other[key] for key in keys)


def draw_one(root, entries, rows, rng, seed):
    """Draw file, line, operator and occurrence until the fault is new, unambiguous and builds."""
    for _ in range(ATTEMPTS):
        entry = rng.choice(entries)
        path = entry['file']
        lines = read_lines(root, path)
        candidates = faultlib.candidates_for(path, lines, random.Random(f'{seed}:{path}'))
        if not candidates:
            print(f'  {path}: no operator applies to any line')
            continue

        # pick a line, then an operator on it, then an occurrence
        by_line = {}
        for candidate in candidates:
            by_line.setdefault(candidate[0], []).append(candidate)
        index = rng.choice(sorted(by_line))
        operators = sorted({candidate[1] for candidate in by_line[index]})
        operator = rng.choice(operators)
        candidate = rng.choice([item for item in by_line[index] if item[1] == operator])

        row = faultlib.make_row(path, lines, candidate)
        if row is None:
            print(f'  rejected {path}:{index + 1} {operator}: anchor text repeats')
            continue
        if any(same_fault(row, other) for other in rows):
            print(f'  rejected {path}:{index + 1} {operator}: already in the table')
            continue
        text, line_number = faultlib.apply_fault('\n'.join(lines), row)
        error = faultlib.build_probe(root, path, text, line_number)
        if error:
            print(f'  rejected {path}:{line_number} {operator}: does not build ({error})')
            continue
        row.update(check=entry['check'], status='active', note='')
        return row
    raise faultlib.FaultError(f'no buildable fault after {ATTEMPTS} attempts')


def append(rows, row, seed, pick):
    row['id'] = f'F{len(rows) + 1:03d}'
    row['seed'] = f'{seed}/{pick}'
    rows.append({column: row.get(column, '') for column in faultlib.COLUMNS})
    print(f'{row["id"]} {row["file"]} {row["operator"]} ({row["check"]})')
    print(f'  line     {row["line"]}')
    print(f'  original {row["original"]!r} -> faulty {row["faulty"]!r}, occurrence {row["occurrence"]}')
    return rows[-1]


def find_row(rows, identifier):
    for row in rows:
        if row['id'] == identifier:
            return row
    raise faultlib.FaultError(f'{identifier} is not in the table')


def command_draw(args, rows):
    entries = read_domain(args.domain)
    if args.kind:
        entries = [entry for entry in entries if entry['kind'] == args.kind]
    if args.file:
        entries = [entry for entry in entries if entry['file'] == args.file]
    if not entries:
        raise faultlib.FaultError('no file of the domain matches')
    rng = random.Random(args.seed)
    for pick in range(args.count):
        row = draw_one(args.root, entries, rows, rng, args.seed)
        append(rows, row, args.seed, pick)


def command_equivalent(args, rows):
    row = find_row(rows, args.id)
    if row['status'] != 'active':
        raise faultlib.FaultError(f'{args.id} is {row["status"]}, not active')
    row['status'] = 'equivalent'
    row['note'] = args.reason
    print(f'{args.id} marked equivalent: {args.reason}')

    # draw its replacement in the same file
    entries = [entry for entry in read_domain(args.domain) if entry['file'] == row['file']]
    if not entries:
        raise faultlib.FaultError(f'{row["file"]} has left the domain, draw the replacement with draw')
    replacement = draw_one(args.root, entries, rows, random.Random(args.seed), args.seed)
    replacement['note'] = f'replaces {args.id}'
    append(rows, replacement, args.seed, 0)


def command_retire(args, rows):
    row = find_row(rows, args.id)
    if not (args.reason.startswith('does not build') or args.reason.startswith('logic deleted')):
        raise faultlib.FaultError('a row leaves only when its fault does not build or its logic is deleted; '
                                  'begin the reason with "does not build" or "logic deleted"')
    row['status'] = 'retired'
    row['note'] = '; '.join(filter(None, [row['note'], args.reason]))
    print(f'{args.id} retired: {args.reason}')


def command_reanchor(args, rows):
    row = find_row(rows, args.id)
    path = args.file or row['file']
    lines = read_lines(args.root, path)
    hits = faultlib.locate(lines, args.line.strip(), args.context or '')
    if len(hits) != 1:
        raise faultlib.FaultError(f'the new line is found {len(hits)} times in {path}, give --context')
    index = hits[0]
    candidates = [candidate for candidate in faultlib.candidates_for(path, lines, random.Random(args.seed))
                  if candidate[0] == index and candidate[1] == row['operator']]
    if args.pick:
        candidates = candidates[args.pick - 1:args.pick]
    elif len(candidates) > 1:
        same = [candidate for candidate in candidates if candidate[3] == row['original']]
        candidates = same if len(same) == 1 else candidates
    if len(candidates) != 1:
        choices = ', '.join(f'{number}: {item[3]!r} -> {item[4]!r}' for number, item in enumerate(candidates, 1))
        raise faultlib.FaultError(f'{row["operator"]} applies {len(candidates)} times on the new line, '
                                  f'choose with --pick ({choices})')
    fields = faultlib.make_row(path, lines, candidates[0])
    if fields is None:
        raise faultlib.FaultError('the new line repeats and its context does not tell it apart')

    # keep the drawn ball when the LOCATE still names the same one
    if row['operator'] == 'lpf-locate-bank' and fields['original'] == row['original']:
        fields['faulty'] = row['faulty']
    text, line_number = faultlib.apply_fault('\n'.join(lines), fields)
    error = faultlib.build_probe(args.root, path, text, line_number)
    if error:
        raise faultlib.FaultError(f'the fault on the new line does not build: {error}')
    old = row['line'] if path == row['file'] else f'{row["file"]}: {row["line"]}'
    row.update({key: fields[key] for key in ('file', 'line', 'context', 'original', 'faulty', 'occurrence')})
    row['note'] = '; '.join(filter(None, [row['note'], f're-anchored from "{old}" ({args.reason})']))
    print(f'{args.id} follows its line to {path}:{line_number}: {row["original"]!r} -> {row["faulty"]!r}')


def main():
    parser = argparse.ArgumentParser(description='Draw planted faults into the fault table and maintain it.')
    parser.add_argument('--table', default=os.path.join(ROOT, 'faults', 'table.csv'))
    parser.add_argument('--domain', default=os.path.join(ROOT, 'flow', 'faults', 'domain.csv'))
    parser.add_argument('--root', default=ROOT)
    commands = parser.add_subparsers(dest='command', required=True)

    draw = commands.add_parser('draw', help='append newly drawn rows')
    draw.add_argument('--seed', type=int, required=True)
    draw.add_argument('--count', type=int, default=1)
    draw.add_argument('--kind', help='restrict the draw to files of one kind (rtl, model, constraints, flow)')
    draw.add_argument('--file', help='restrict the draw to one file of the domain')

    equivalent = commands.add_parser('equivalent', help='mark a row equivalent and draw its replacement')
    equivalent.add_argument('--id', required=True)
    equivalent.add_argument('--reason', required=True)
    equivalent.add_argument('--seed', type=int, required=True)

    retire = commands.add_parser('retire', help='take a row out of the runs')
    retire.add_argument('--id', required=True)
    retire.add_argument('--reason', required=True)

    reanchor = commands.add_parser('reanchor', help='move a row to its rewritten or renamed line')
    reanchor.add_argument('--id', required=True)
    reanchor.add_argument('--line', required=True, help='the text of the line as it reads now')
    reanchor.add_argument('--file', help='the file, when it was renamed')
    reanchor.add_argument('--context', help='text of the preceding line, when the new line repeats')
    reanchor.add_argument('--pick', type=int, help='which application of the operator on the new line')
    reanchor.add_argument('--reason', required=True)
    reanchor.add_argument('--seed', type=int, default=0)

    args = parser.parse_args()
    try:
        rows = faultlib.read_table(args.table)
        problems = faultlib.validate_table(rows)
        if problems:
            raise faultlib.FaultError('; '.join(problems))
        before = len(rows)
        {'draw': command_draw, 'equivalent': command_equivalent, 'retire': command_retire,
         'reanchor': command_reanchor}[args.command](args, rows)
        if len(rows) < before:
            raise faultlib.FaultError('rows may only be added')
    except faultlib.FaultError as error:
        print(f'error: {error}', file=sys.stderr)
        return 1
    faultlib.write_table(args.table, rows)
    print(f'{args.table}: {len(rows)} rows')
    return 0


if __name__ == '__main__':
    sys.exit(main())
