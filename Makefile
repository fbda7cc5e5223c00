# Lourmarin-DDM build and check targets
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
FFT_POINTS ?= 128

.PHONY: all test ci cases bench early signoff clean

all: place

# test inputs and expected frames from the reference model
cases:
	$(PYTHON) model/generate_cases.py

# lock, design and bench on the RTL, as CI runs them
bench:
	signoff run signoff/ddm.toml --only lock,design,bench

# the test command of the README
test: ci

-include flow/Makefile

clean:
	rm -rf build/flow build/signoff
