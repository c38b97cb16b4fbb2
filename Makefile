# Brampton-PE cluster: RTL to GDS in ASAP7.

SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all test ci model bench clean pictures four-state four-state-cases signoff handoff own-views
.PHONY: layout-targets layout-targets-cases ir-sum ir-sum-cases flat-timing flat-timing-cases
.PHONY: scan-shift-sim scan-shift-sim-cases mbist-netlist-sim mbist-netlist-sim-cases
.PHONY: scan-capture-sim scan-capture-sim-cases mbist-fault-sim mbist-fault-sim-cases

all: handoff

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
# runs/*_place.png and runs/*_layout.png are made here from the placed and the final databases and
# committed.
runs/%_layout.png: build/%/final.odb scripts/layout_dump.tcl scripts/layout_picture.py
	mkdir -p build/pictures
	ODB=$< BOXES=build/pictures/$*_layout.boxes openroad -exit -no_init scripts/layout_dump.tcl > build/pictures/$*_dump.log
	BOXES=build/pictures/$*_layout.boxes PNG=$@ $(PYTHON_EXE) scripts/layout_picture.py

runs/%_place.png: build/%/place.odb scripts/layout_dump.tcl scripts/layout_picture.py
	mkdir -p build/pictures
	ODB=$< BOXES=build/pictures/$*_place.boxes openroad -exit -no_init scripts/layout_dump.tcl > build/pictures/$*_dump.log
	BOXES=build/pictures/$*_place.boxes PNG=$@ $(PYTHON_EXE) scripts/layout_picture.py

pictures: runs/pe_place.png runs/cluster_place.png runs/pe_layout.png runs/cluster_layout.png

# OWN PHYSICAL TARGETS
# Utilisation, channels and SLVT share on the final databases, the two levels' IR drop added per
# rail, and flat timing with clock arrivals across both levels. Each cases target runs the bad
# inputs tests/cases/pd_*, every one of which must fail with the message named in it.
PE_DB ?= build/pe/final.odb
CLUSTER_DB ?= build/cluster/final.odb
SIGNOFF_PE ?= build/signoff/pe
SIGNOFF_CLUSTER ?= build/signoff/cluster
PD_OUT = build/checks

layout-targets:
	@mkdir -p $(PD_OUT)
	@PE_DB=$(PE_DB) CLUSTER_DB=$(CLUSTER_DB) $(OPENROAD) -exit -no_init -threads 1 scripts/layout_targets.tcl \
	  > $(PD_OUT)/layout_targets.log 2>&1; status=$$?; \
	grep -E "^(FAIL|utilisation|channel|spine|strip|slvt|layout_targets)" $(PD_OUT)/layout_targets.log; \
	exit $$status

layout-targets-cases:
	@mkdir -p $(PD_OUT)/cases
	@cases="$(wildcard tests/cases/pd_layout_*.tcl)"; \
	[ -n "$$cases" ] || { echo "no cases tests/cases/pd_layout_*.tcl"; exit 1; }; \
	for case in $$cases; do \
	  log=$(PD_OUT)/cases/$$(basename $$case .tcl).log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if CASE=$$case PE_DB=$(PE_DB) CLUSTER_DB=$(CLUSTER_DB) $(OPENROAD) -exit -no_init -threads 1 \
	      scripts/layout_targets.tcl > $$log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF "FAIL $$expect" $$log || { echo "$$case: no 'FAIL $$expect' in $$log"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

ir-sum:
	@python3 scripts/ir_sum.py --pe $(SIGNOFF_PE) --cluster $(SIGNOFF_CLUSTER) --report $(PD_OUT)/ir_sum.rpt

ir-sum-cases:
	@mkdir -p $(PD_OUT)/cases
	@cases="$(wildcard tests/cases/pd_ir_*/expect)"; \
	[ -n "$$cases" ] || { echo "no cases tests/cases/pd_ir_*/"; exit 1; }; \
	for expect_file in $$cases; do \
	  case=$$(dirname $$expect_file); \
	  log=$(PD_OUT)/cases/$$(basename $$case).log; \
	  expect=$$(cat $$expect_file); \
	  if python3 scripts/ir_sum.py --pe $$case/pe --cluster $$case/cluster \
	      --report $(PD_OUT)/cases/$$(basename $$case).rpt > $$log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF "FAIL $$expect" $$log || { echo "$$case: no 'FAIL $$expect' in $$log"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

flat-timing:
	@PE_OUT=$(SIGNOFF_PE) CLUSTER_OUT=$(SIGNOFF_CLUSTER) OUT=$(PD_OUT)/flat_timing bash scripts/flat_timing.sh

# A case builds sign-off folders of its own from the real ones, and is timed in func at SS alone.
flat-timing-cases:
	@mkdir -p $(PD_OUT)/cases
	@cases="$(wildcard tests/cases/pd_flat_*.sh)"; \
	[ -n "$$cases" ] || { echo "no cases tests/cases/pd_flat_*.sh"; exit 1; }; \
	for case in $$cases; do \
	  folder=$(PD_OUT)/cases/$$(basename $$case .sh); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if ! CASE_DIR=$$folder/input PE_OUT=$(SIGNOFF_PE) CLUSTER_OUT=$(SIGNOFF_CLUSTER) bash $$case \
	      > $$folder/prepare.log 2>&1; then \
	    echo "$$case: its input cannot be made (see $$folder/prepare.log)"; exit 1; \
	  fi; \
	  if PE_OUT=$$folder/input/pe CLUSTER_OUT=$$folder/input/cluster OUT=$$folder/out MODES=func CORNERS=SS \
	      bash scripts/flat_timing.sh > $$folder/run.log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; \
	  fi; \
	  grep "^FAIL" $$folder/run.log | grep -qF "$$expect" || { echo "$$case: no FAIL with '$$expect' in $$folder/run.log"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

# FLOW VIEWS FOR THE OWN CHECKS
# The flow's own netlists and extraction, laid out as the sign-off command lays out its outputs,
# so that flat timing and the netlist simulations can run before a full sign-off run. ASAP7 has one
# set of extraction rules, so the slow and fast corners share one SPEF.
own-views: pe-final cluster-final
	for level in pe cluster; do \
	  mkdir -p build/own/$$level/layout build/own/$$level/parasitics; \
	  ln -sfn ../../../$$level/final.v build/own/$$level/layout/final.v; \
	  for corner in SS TT FF; do ln -sfn ../../../$$level/final.spef build/own/$$level/parasitics/$$corner.spef; done; \
	done

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, then the project's own checks.
signoff: pe-final pe-abstract cluster-final
	bash scripts/signoff.sh

# HAND-OFF VIEWS
HANDOFF = build/handoff
handoff: pe-final pe-abstract cluster-final cluster-abstract
	mkdir -p $(HANDOFF)/pe $(HANDOFF)/cluster $(HANDOFF)/constraints
	cp build/pe/final.gds build/pe/pe.lef build/pe/pe_slow.lib build/pe/pe_typical.lib build/pe/pe_fast.lib \
	  build/pe/final.v build/pe/final.spef $(HANDOFF)/pe/
	cp build/cluster/final.gds build/cluster/cluster.lef build/cluster/cluster_slow.lib build/cluster/cluster_typical.lib \
	  build/cluster/cluster_fast.lib build/cluster/final.v build/cluster/final.spef $(HANDOFF)/cluster/
	cp -r constraints/pe constraints/cluster $(HANDOFF)/constraints/
	cp flow/pe/scan_chains.map $(HANDOFF)/pe/
	cp flow/cluster/scan_chains.map $(HANDOFF)/cluster/
	@ls -l $(HANDOFF)/pe $(HANDOFF)/cluster

# NETLIST SIMULATIONS
# Icarus on the final netlists of both levels: scan shift through all 106 chains, scan capture
# against the placed netlists, and March C- over the 48 banks read back over the ring, also with
# one stuck macro. The cases must fail.
PE_NETLIST ?= build/signoff/pe/layout/final.v
CLUSTER_NETLIST ?= build/signoff/cluster/layout/final.v
PE_PLACED ?= build/pe/place.odb
CLUSTER_PLACED ?= build/cluster/place.odb
NETLISTS = PE_NETLIST=$(PE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST)
PLACED = PE_PLACED=$(PE_PLACED) CLUSTER_PLACED=$(CLUSTER_PLACED)

scan-shift-sim:
	PE_NETLIST=$(PE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) bash scripts/scan_shift_sim.sh

scan-shift-sim-cases:
	PE_NETLIST=$(PE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) bash scripts/scan_shift_sim.sh --cases

mbist-netlist-sim:
	PE_NETLIST=$(PE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) bash scripts/mbist_netlist_sim.sh

mbist-netlist-sim-cases:
	PE_NETLIST=$(PE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) bash scripts/mbist_netlist_sim.sh --cases

scan-capture-sim:
	$(NETLISTS) $(PLACED) bash scripts/scan_capture_sim.sh

scan-capture-sim-cases:
	$(NETLISTS) $(PLACED) bash scripts/scan_capture_sim.sh --cases

mbist-fault-sim:
	$(NETLISTS) bash scripts/mbist_netlist_sim.sh --fault

mbist-fault-sim-cases:
	$(NETLISTS) bash scripts/mbist_netlist_sim.sh --fault-cases
