#!/usr/bin/env python3
# Planted-fault runner

import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

import faultlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MAKE_VARIABLES = ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES', 'BUILD')
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


def tracked_files(root):
    result = subprocess.run(['git', '-C', root, 'ls-files', '-z', '--cached', '--others', '--exclude-standard'],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise faultlib.FaultError(f'git ls-files failed in {root}: {result.stderr.strip()}')
    files = [name for name in result.stdout.split('\0') if name]
    if not files:
        raise faultlib.FaultError(f'no files listed in {root}')
    return files


def copy_tree(root, files, target):
    shutil.rmtree(target, ignore_errors=True)
    for name in files:
        source = os.path.join(root, name)
        if not os.path.lexists(source):
            continue
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(source, destination, follow_symlinks=False)


def run_check(tree, check, log_path, timeout):
    """Run one make target in a copy. Return its exit status, or None on a time-out."""
    environment = {key: value for key, value in os.environ.items() if key not in MAKE_VARIABLES}
    environment['TMPDIR'] = '/tmp'
    with open(log_path, 'w') as log:
        process = subprocess.Popen(['make', '--no-print-directory', check], cwd=tree, stdout=log,
                                   stderr=subprocess.STDOUT, env=environment, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def failed_step(path):
    """Name the make target whose recipe failed first, from the log."""
    with open(path, errors='replace') as handle:
        for line in handle:
            match = re.match(r'make(?:\[\d+\])?: \*\*\* \[[^\]]*?:\d+: ([^\]]+)\]', line)
            if match:
                return match.group(1)
    return 'unknown step'


def log_tail(path, count=8):
    with open(path, errors='replace') as handle:
        lines = handle.read().splitlines()
    return '\n'.join(f'    | {line}' for line in lines[-count:])


def clean_job(root, files, out, check, timeout):
    work = os.path.join(out, f'clean-{check}')
    tree = os.path.join(work, 'tree')
    copy_tree(root, files, tree)
    start = time.monotonic()
    status = run_check(tree, check, os.path.join(work, 'check.log'), timeout)
    seconds = time.monotonic() - start
    if status == 0:
        shutil.rmtree(tree, ignore_errors=True)
        say(f'clean {check}: passes ({seconds:.0f} s)')
        return True, ''
    reason = 'timed out' if status is None else f'fails with exit status {status}'
    say(f'clean {check}: {reason} on the unchanged tree ({seconds:.0f} s)\n'
        f'{log_tail(os.path.join(work, "check.log"))}')
    return False, reason


def fault_job(root, files, out, row, timeout):
    """Plant one fault in a copy and run its check. Return (caught, message)."""
    work = os.path.join(out, row['id'])
    tree = os.path.join(work, 'tree')
    copy_tree(root, files, tree)
    path = os.path.join(tree, row['file'])
    if not os.path.exists(path):
        return False, f'{row["file"]} does not exist'
    with open(path) as handle:
        text = handle.read()
    try:
        faulty, line_number = faultlib.apply_fault(text, row)
    except faultlib.FaultError as error:
        return False, f'fault does not apply: {error}'
    with open(path, 'w') as handle:
        handle.write(faulty)
    error = faultlib.build_probe(tree, row['file'], faulty, line_number)
    if error:
        return False, f'fault does not build, so the row must be retired: {error}'

    start = time.monotonic()
    log_path = os.path.join(work, 'check.log')
    status = run_check(tree, row['check'], log_path, timeout)
    seconds = time.monotonic() - start
    where = f'{row["file"]}:{line_number}'
    if status is None:
        return False, f'{row["check"]} timed out after {timeout} s with the fault at {where}, undecided'
    if status == 0:
        return False, f'not caught: {row["check"]} passes with the fault at {where}\n{log_tail(log_path)}'
    shutil.rmtree(tree, ignore_errors=True)
    step = failed_step(log_path)
    stage = '' if step == row['check'] else f' in {step}'
    return True, f'caught by {row["check"]}{stage} (exit status {status}, {seconds:.0f} s) at {where}'


def guarded(job, *args):
    """Run a job and turn any crash into a failed result."""
    try:
        return job(*args)
    except Exception as error:
        return False, f'runner error: {type(error).__name__}: {error}'


def table_rules(rows, domain):
    """Check the rules that the table itself must keep."""
    problems = faultlib.validate_table(rows)
    active = [row for row in rows if row['status'] == 'active']
    if len(active) < 3:
        problems.append(f'{len(active)} active rows, at least 3 are needed')
    kinds = {entry['file']: entry['kind'] for entry in domain}
    planted = [row for row in active if kinds.get(row['file']) in ('constraints', 'flow')]
    if not planted:
        problems.append('no active row in the constraints or the flow settings')
    return problems


def main():
    parser = argparse.ArgumentParser(description='Plant every fault of the table in a copy and run its check.')
    parser.add_argument('--table', default=os.path.join(ROOT, 'faults', 'table.csv'))
    parser.add_argument('--domain', default=os.path.join(ROOT, 'flow', 'faults', 'domain.csv'))
    parser.add_argument('--root', default=ROOT)
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'faults'))
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=900, help='seconds for one check')
    parser.add_argument('--only', nargs='*', help='run these rows only')
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    passed = 0
    failed = 0

    # read and check the table
    try:
        rows = faultlib.read_table(args.table)
        with open(args.domain, newline='') as handle:
            domain = list(csv.DictReader(handle))
        files = tracked_files(root)
    except (faultlib.FaultError, OSError) as error:
        print(f'error: {error}')
        print('0 passed, 1 failed')
        return 1
    if not rows:
        print(f'error: {args.table} has no rows')
        print('0 passed, 1 failed')
        return 1
    problems = table_rules(rows, domain)
    for problem in problems:
        say(f'FAIL table: {problem}')
    failed += len(problems)
    if not problems:
        passed += 1
        say(f'table: {len(rows)} rows, rules kept')
    if args.only:
        rows = [row for row in rows if row['id'] in args.only]

    # list the rows that are not run
    for row in rows:
        if row['status'] == 'retired':
            say(f'{row["id"]} retired, not run: {row["note"]}')
        elif row['status'] == 'equivalent':
            path = os.path.join(root, row['file'])
            try:
                with open(path) as handle:
                    faultlib.apply_fault(handle.read(), row)
            except (faultlib.FaultError, OSError) as error:
                say(f'FAIL {row["id"]} equivalent, but its anchor is lost: {error}')
                failed += 1
                continue
            say(f'{row["id"]} equivalent, not run: {row["note"]}')

    # Start the checks in the order of the domain, which lists the slowest first, so that the long runs
    # overlap the short ones.
    active = [row for row in rows if row['status'] == 'active']
    order = [entry['check'] for entry in domain]
    checks = sorted({row['check'] for row in active}, key=lambda check: (order + [check]).index(check))
    os.makedirs(out, exist_ok=True)
    say(f'planting {len(active)} faults, {len(checks)} checks on clean copies, {args.jobs} jobs')
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = {}
        planted = {}
        for check in checks:
            clean[check] = pool.submit(guarded, clean_job, root, files, out, check, args.timeout)
            for row in active:
                if row['check'] != check:
                    continue
                planted[row['id']] = pool.submit(guarded, fault_job, root, files, out, row, args.timeout)
                planted[row['id']].add_done_callback(
                    lambda future, row=row: say(f'{row["id"]} done: {future.result()[1].splitlines()[0]}'))
        clean_results = {check: future.result() for check, future in clean.items()}
        results = {identifier: future.result() for identifier, future in planted.items()}

    # judge each fault against its clean run
    say('results')
    for check, (ok, reason) in clean_results.items():
        if ok:
            passed += 1
        else:
            failed += 1
            say(f'FAIL clean {check}: {reason}, so no fault of this check counts as caught')
    for row in active:
        caught, message = results[row['id']]
        if caught and clean_results[row['check']][0]:
            passed += 1
            say(f'pass {row["id"]} {row["operator"]}: {message}')
        else:
            failed += 1
            say(f'FAIL {row["id"]} {row["operator"]}: {message}')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
