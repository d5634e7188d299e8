# Model test set-up

import os
import sys

# Keep NumPy on one thread, because other jobs share the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

_counts = {"passed": 0, "failed": 0}


def pytest_runtest_logreport(report):
    if report.when == "call" and report.passed:
        _counts["passed"] += 1
    elif report.failed or report.skipped:
        _counts["failed"] += 1


def pytest_sessionfinish(session, exitstatus):
    # Count a skipped test as a failure, because a check that did not run is never a pass
    if _counts["failed"] and session.exitstatus == 0:
        session.exitstatus = 1


def pytest_unconfigure(config):
    print(f"{_counts['passed']} passed, {_counts['failed']} failed")
