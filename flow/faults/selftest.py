#!/usr/bin/env python3
# Self-test of the fault operators and the runner

import os
import random
import shutil
import subprocess
import sys

import faultlib

HERE = os.path.dirname(os.path.abspath(__file__))

MAKEFILE = """\
limits:
\tgrep -q '^limit = 3$$' settings.txt
\tgrep -q '^depth = 16$$' settings.txt

names:
\tgrep -q '^name = widget$$' settings.txt

slow:
\tsleep 30

broken:
\tfalse
"""

SETTINGS = """\
# limit of the widget
limit = 3
depth = 16
name = widget
colour = blue
"""

DOMAIN = 'file,kind,check\nsettings.txt,constraints,limits\n'


def row(identifier, line, original, faulty, check='limits', status='active', note='', context=''):
    return {'id': identifier, 'status': status, 'file': 'settings.txt', 'check': check,
            'operator': 'flow-option-value', 'line': line, 'context': context, 'original': original,
            'faulty': faulty, 'occurrence': '1', 'seed': '0/0', 'note': note}


def base_rows():
    return [
        row('F001', 'limit = 3', '3', '4'),
        row('F002', 'depth = 16', '16', '17'),
        row('F003', 'name = widget', 'widget', 'gadget', check='names'),
        row('F004', 'colour = blue', 'blue', 'red', status='equivalent', note='colour is read by no check'),
    ]


SV_SOURCE = """\
module sample (
  input  logic       clk,
  input  logic       first,
  input  logic       second,
  output logic       flag
);
  logic [3:0] count;
  logic [3:0] limit;
  always_ff @(posedge clk)
    if (first == second)
      count <= count + 4'd1;
  assign flag = count != limit; // 1 + 1 == 2
  assign limit = 4'd15;
endmodule"""

PY_SOURCE = """\
def step(value):
    if value == 2:  # 1 + 1
        return value + 1
    return "a+b"
"""

LPF_SOURCE = """\
FREQUENCY PORT "ref_clk" 122.88 MHz;
LOCATE COMP "ref_clk" SITE "A2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
"""

REPEATED = """\
  if (ready) begin
    total <= total + 1;
  end
  if (valid) begin
    total <= total + 1;
  end"""


def faults_of(candidates):
    return {(candidate[1], candidate[3], candidate[4]) for candidate in candidates}


def operator_cases():
    """Check the operators and the anchors on small sources. Return (passed, failed)."""
    results = []
    sv = faultlib.sv_candidates(SV_SOURCE.split('\n'))
    expected = {('sv-swap-equality', '==', '!='), ('sv-swap-equality', '!=', '=='), ('sv-swap-add-sub', '+', '-'),
                ('sv-off-by-one', "4'd1", "4'd2"), ('sv-off-by-one', "4'd15", "4'd14"),
                ('sv-invert-condition', '(first == second)', '(!(first == second))'),
                ('sv-neighbour-signal', 'first', 'second'), ('sv-neighbour-signal', 'count', 'limit'),
                ('sv-stuck-at-zero', "<= count + 4'd1;", "<= '0;")}
    results.append(('systemverilog operators', expected <= faults_of(sv)))
    comment = SV_SOURCE.split('\n')[11].strip().index('//')
    results.append(('systemverilog comment left alone',
                    all(candidate[0] != 11 or candidate[2] < comment for candidate in sv)))
    results.append(('systemverilog ports and declarations left alone', all(candidate[0] >= 9 for candidate in sv)))

    py = faultlib.py_candidates(PY_SOURCE.split('\n'))
    expected = {('py-swap-equality', '==', '!='), ('py-off-by-one', '2', '3'), ('py-off-by-one', '1', '2'),
                ('py-swap-add-sub', '+', '-'), ('py-invert-condition', 'value == 2', 'not (value == 2)')}
    results.append(('python operators', faults_of(py) == expected))

    lines = LPF_SOURCE.split('\n')
    lpf = faultlib.lpf_candidates(lines, random.Random(0))
    balls = faultlib.package_balls()
    moved = [candidate for candidate in lpf if candidate[1] == 'lpf-locate-bank']
    results.append(('lpf frequency halved', ('lpf-frequency', '122.88', '61.44') in faults_of(lpf)))
    results.append(('lpf ball moved within its bank', len(moved) == 1 and moved[0][4] != 'A2'
                    and balls[moved[0][4]] == balls['A2']))
    results.append(('lpf io type changed', ('lpf-io-type', 'LVCMOS33', 'LVCMOS25') in faults_of(lpf)))

    # follow a repeated line by its context, and a moved line by its text
    lines = REPEATED.split('\n')
    candidate = [item for item in faultlib.sv_candidates(lines) if item[0] == 4 and item[1] == 'sv-swap-add-sub'][0]
    fields = faultlib.make_row('repeated.sv', lines, candidate)
    text, line_number = faultlib.apply_fault(REPEATED, fields)
    results.append(('repeated line found by its context', line_number == 5 and 'total - 1' in text.split('\n')[4]
                    and 'total + 1' in text.split('\n')[1]))
    moved_text = '\n'.join(['  // new first line', ''] + REPEATED.split('\n')[3:])
    text, line_number = faultlib.apply_fault(moved_text, fields)
    results.append(('moved line followed', line_number == 4 and 'total - 1' in text))
    try:
        faultlib.apply_fault(REPEATED.replace('total <= total + 1;', 'total_q <= total_q + 1;'), fields)
        results.append(('rewritten line reported', False))
    except faultlib.FaultError as error:
        results.append(('rewritten line reported', 'closest is line' in str(error)))

    for name, good in results:
        print(f'{"pass" if good else "FAIL"} {name}', flush=True)
    passed = sum(1 for _, good in results if good)
    return passed, len(results) - passed


def run_case(work, name, rows, expect_status, expect_text, extra=()):
    folder = os.path.join(work, name)
    table = os.path.join(folder, 'table.csv')
    faultlib.write_table(table, rows)
    command = [sys.executable, os.path.join(HERE, 'run.py'), '--root', os.path.join(work, 'repo'),
               '--table', table, '--domain', os.path.join(work, 'repo', 'domain.csv'),
               '--out', os.path.join(folder, 'out'), '--jobs', '2', *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, 'run.log'), 'w') as handle:
        handle.write(output)
    last = output.strip().splitlines()[-1] if output.strip() else ''
    good = ((result.returncode == 0) == (expect_status == 0) and expect_text in output
            and last.endswith(' failed'))
    print(f'{"pass" if good else "FAIL"} {name}: exit status {result.returncode}, "{last}"', flush=True)
    if not good:
        print(f'  expected exit status {expect_status} and the text {expect_text!r}')
        print('\n'.join(f'  | {line}' for line in output.strip().splitlines()[-12:]))
    return good


def main():
    work = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else 'build/faults/selftest')
    shutil.rmtree(work, ignore_errors=True)
    repo = os.path.join(work, 'repo')
    os.makedirs(repo)
    for name, text in (('Makefile', MAKEFILE), ('settings.txt', SETTINGS), ('domain.csv', DOMAIN)):
        with open(os.path.join(repo, name), 'w') as handle:
            handle.write(text)
    subprocess.run(['git', 'init', '-q', repo], check=True)

    # plant faults that the checks catch, with one equivalent row
    cases = [('caught', base_rows(), 0, 'F004 equivalent, not run')]

    # change a comment, which no check can see
    rows = base_rows() + [row('F005', '# limit of the widget', 'limit', 'size')]
    cases.append(('comment-change-missed', rows, 1, 'FAIL F005 flow-option-value: not caught'))

    # lose the anchor line
    rows = base_rows() + [row('F005', 'limit = 5', '5', '6')]
    cases.append(('anchor-lost', rows, 1, 'FAIL F005 flow-option-value: fault does not apply'))

    # break the check on the unchanged tree
    rows = base_rows() + [row('F005', 'limit = 3', '3', '2', check='broken')]
    cases.append(('clean-check-fails', rows, 1, 'clean broken: fails with exit status 2 on the unchanged tree'))

    # keep fewer than three active rows
    rows = base_rows()
    rows[1]['status'] = 'retired'
    rows[1]['note'] = 'logic deleted: depth setting removed'
    cases.append(('too-few-rows', rows, 1, '2 active rows, at least 3 are needed'))

    # renumber a row
    rows = base_rows()
    rows[2]['id'] = 'F009'
    cases.append(('ids-renumbered', rows, 1, 'id F009, expected F003'))

    # let a check run past its time-out
    rows = base_rows() + [row('F005', 'limit = 3', '3', '2', check='slow')]
    cases.append(('time-out', rows, 1, 'timed out', ['--timeout', '3']))

    passed, failed = operator_cases()
    for case in cases:
        name, rows, status, text = case[:4]
        extra = case[4] if len(case) > 4 else ()
        if run_case(work, name, rows, status, text, extra):
            passed += 1
        else:
            failed += 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
