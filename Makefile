# SBFD self-interference canceller prototype

export TMPDIR := /tmp
BUILD ?= build
PYTHON ?= python3

.PHONY: all test help
all: test

include $(sort $(wildcard mk/*.mk))
