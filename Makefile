# Brampton-PE cluster: RTL to GDS in ASAP7.

SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all test ci model bench clean pictures four-state four-state-cases

all: pe-place cluster-place

include flow/flow.mk

# CI
test ci:
	bash scripts/ci.sh

# PROTOCOL MODELS
model:
	command -v rumur >/dev/null || apt-get install -y -qq rumur
	bash model/run.sh

# FOUR-STATE RESET
# Icarus on both netlists from unknown flops: no control output may stay unknown after reset.
four-state: pe-synth cluster-synth
	bash scripts/four_state_reset.sh

four-state-cases: pe-synth cluster-synth
	bash scripts/four_state_reset.sh --bad

# BENCH ONLY
bench:
	signoff run signoff/cluster.toml --only lock,design,bench

clean:
	rm -rf build/pe build/cluster build/signoff

# LAYOUT PICTURES
# runs/*_place.png are made here from the placed databases and committed.
runs/%_place.png: build/%/place.odb scripts/layout_dump.tcl scripts/layout_picture.py
	mkdir -p build/pictures
	ODB=$< BOXES=build/pictures/$*_place.boxes openroad -exit -no_init scripts/layout_dump.tcl > build/pictures/$*_dump.log
	BOXES=build/pictures/$*_place.boxes PNG=$@ $(PYTHON_EXE) scripts/layout_picture.py

pictures: runs/pe_place.png runs/cluster_place.png
