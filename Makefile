# Brampton-PE cluster: RTL to GDS in ASAP7.

SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all test ci model bench signoff-early clean

all: pe-place cluster-place

include flow/flow.mk

# CI
test ci:
	bash scripts/ci.sh

# PROTOCOL MODELS
model:
	command -v rumur >/dev/null || apt-get install -y -qq rumur
	bash model/run.sh

# BENCH ONLY
bench:
	signoff run signoff/cluster.toml --only lock,design,bench

clean:
	rm -rf build/pe build/cluster build/signoff
