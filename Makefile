# SBFD self-interference canceller prototype

export TMPDIR := /tmp
BUILD ?= build
PYTHON ?= python3

.PHONY: all test lint release help
all: test

# The top-level testbench is the longest chain of the test target, so make -j starts its build first
# and its two longest phases as soon as the build is done
test: top-build top-test-resets+bursts top-test-lockloss

include $(sort $(wildcard mk/*.mk))

# Lint of every unit and of the whole image
lint: core-lint fft-lint host-lint conv-lint cdc-lint sdram-lint pins-lint top-lint

# CI: lint, model tests, unit, core and top-level testbenches, constraint checks, planted faults,
# synthesis and pack of the whole image. The mk/ fragments add their own tests to this target.
test: lint wrappers-test fft-test fusion-test core-test-compare pinplan lpfcheck pack

# Full-size runs, outside CI
release: pnr core-coverage top-coverage reset4-test reset4-test-fault netlist-smoke netlist-smoke-fault top-test-full
