# Brampton-PE cluster: RTL to GDS in ASAP7.

SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all test ci model bench clean pictures four-state four-state-cases signoff handoff own-views
.PHONY: layout-targets layout-targets-cases ir-sum ir-sum-cases flat-timing flat-timing-cases
.PHONY: hop-timing hop-timing-cases view-check view-check-cases
.PHONY: scan-shift-sim scan-shift-sim-cases mbist-netlist-sim mbist-netlist-sim-cases abutment abutment-cases
.PHONY: scan-capture-sim scan-capture-sim-cases mbist-fault-sim mbist-fault-sim-cases
.PHONY: mbist-map map-cases integration-tables formal formal-cases spare-map spare-map-cases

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

# RING SLICE SNAPSHOT PROOF
# sby on the ring slice's RTL with clk and ring_clk free: the status words stay still from the
# clk side's snapshot to the ring side's copy.
formal:
	bash scripts/formal_ring_slice.sh

formal-cases:
	bash scripts/formal_ring_slice.sh --cases

# BENCH ONLY
bench:
	signoff run signoff/cluster.toml --only lock,design,bench

clean:
	rm -rf build/pe build/cluster build/signoff

# LAYOUT PICTURES
# runs/*_place.png and runs/*_layout.png are made here from the placed and the final databases and
# committed.
# The final database is written with the GDS; as a prerequisite of its own it would match the
# stages' pattern rule, which runs the final stage again.
runs/%_layout.png: build/%/final.gds scripts/layout_dump.tcl scripts/layout_picture.py
	mkdir -p build/pictures
	ODB=build/$*/final.odb BOXES=build/pictures/$*_layout.boxes openroad -exit -no_init scripts/layout_dump.tcl > build/pictures/$*_dump.log
	BOXES=build/pictures/$*_layout.boxes PNG=$@ $(PYTHON_EXE) scripts/layout_picture.py

runs/%_place.png: build/%/place.odb scripts/layout_dump.tcl scripts/layout_picture.py
	mkdir -p build/pictures
	ODB=$< BOXES=build/pictures/$*_place.boxes openroad -exit -no_init scripts/layout_dump.tcl > build/pictures/$*_dump.log
	BOXES=build/pictures/$*_place.boxes PNG=$@ $(PYTHON_EXE) scripts/layout_picture.py

pictures: runs/pe_place.png runs/cluster_place.png runs/pe_layout.png runs/cluster_layout.png

# OWN PHYSICAL TARGETS
# PE utilisation on the placed database, channels and SLVT share on the final databases, the two
# levels' IR drop added per rail, and flat timing with clock arrivals across both levels. Each cases
# target runs the bad inputs tests/cases/pd_*, every one of which must fail with the message named
# in it.
PE_VIEWS ?= build/pe
CLUSTER_VIEWS ?= build/cluster
PE_DB ?= $(PE_VIEWS)/final.odb
PE_PLACE_DB ?= $(PE_VIEWS)/place.odb
CLUSTER_DB ?= $(CLUSTER_VIEWS)/final.odb
SIGNOFF_PE ?= build/signoff/pe
SIGNOFF_CLUSTER ?= build/signoff/cluster
PD_OUT = build/checks

layout-targets:
	@mkdir -p $(PD_OUT)
	@PE_DB=$(PE_DB) PE_PLACE_DB=$(PE_PLACE_DB) CLUSTER_DB=$(CLUSTER_DB) $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/layout_targets.tcl > $(PD_OUT)/layout_targets.log 2>&1; status=$$?; \
	grep -E "^(FAIL|utilisation|channel|spine|strip|slvt|layout_targets)" $(PD_OUT)/layout_targets.log; \
	exit $$status

layout-targets-cases:
	@mkdir -p $(PD_OUT)/cases
	@cases="$(wildcard tests/cases/pd_layout_*.tcl)"; \
	[ -n "$$cases" ] || { echo "no cases tests/cases/pd_layout_*.tcl"; exit 1; }; \
	for case in $$cases; do \
	  log=$(PD_OUT)/cases/$$(basename $$case .tcl).log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if CASE=$$case PE_DB=$(PE_DB) PE_PLACE_DB=$(PE_PLACE_DB) CLUSTER_DB=$(CLUSTER_DB) \
	      $(OPENROAD) -exit -no_init -threads 1 scripts/layout_targets.tcl > $$log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF "FAIL $$expect" $$log || { echo "$$case: no 'FAIL $$expect' in $$log"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

# ABUTMENT
# The top's final database against copies of itself on all four sides: edge pins facing their
# partners, M8 and M9 straps meeting their copies, and the kit's spacing across every edge. Each
# case edits a copy of the database in a scratch folder, and the check must fail on it with the
# message named in the case.
TECH_LEF ?= $(KIT)/lef/asap7_tech_1x_201209.lef

abutment:
	@mkdir -p $(PD_OUT)
	@CLUSTER_DB=$(CLUSTER_DB) TECH_LEF=$(TECH_LEF) $(OPENROAD) -exit -no_init -threads 1 scripts/abutment.tcl \
	  > $(PD_OUT)/abutment.log 2>&1; status=$$?; \
	grep -E "^(FAIL|spacing|pins|straps|shapes|database|abutment)" $(PD_OUT)/abutment.log; \
	exit $$status

abutment-cases:
	@cases="$(wildcard tests/cases/pd_abut_*.tcl)"; \
	[ -n "$$cases" ] || { echo "no cases tests/cases/pd_abut_*.tcl"; exit 1; }; \
	for case in $$cases; do \
	  folder=$(PD_OUT)/cases/$$(basename $$case .tcl); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if ! CASE=$$case DB=$(CLUSTER_DB) OUT=$$folder/cluster.odb $(OPENROAD) -exit -no_init -threads 1 \
	      scripts/database_case.tcl > $$folder/prepare.log 2>&1 || [ ! -s $$folder/cluster.odb ]; then \
	    echo "$$case: its database cannot be made (see $$folder/prepare.log)"; exit 1; \
	  fi; \
	  if CLUSTER_DB=$$folder/cluster.odb TECH_LEF=$(TECH_LEF) $(OPENROAD) -exit -no_init -threads 1 \
	      scripts/abutment.tcl > $$folder/run.log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF "FAIL $$expect" $$folder/run.log || { echo "$$case: no 'FAIL $$expect' in $$folder/run.log"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	  rm -f $$folder/cluster.odb; \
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

# A case builds sign-off folders of its own from the real ones in $$input, and the command that
# follows times them into $$output. Each case's first line names the FAIL that it must give.
define timing_cases
	@mkdir -p $(PD_OUT)/cases
	@cases="$(wildcard tests/cases/$(1))"; \
	[ -n "$$cases" ] || { echo "no cases tests/cases/$(1)"; exit 1; }; \
	for case in $$cases; do \
	  folder=$(PD_OUT)/cases/$$(basename $$case .sh); \
	  input=$$folder/input; \
	  output=$$folder/out; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if ! CASE_DIR=$$input PE_OUT=$(SIGNOFF_PE) CLUSTER_OUT=$(SIGNOFF_CLUSTER) bash $$case \
	      > $$folder/prepare.log 2>&1; then \
	    echo "$$case: its input cannot be made (see $$folder/prepare.log)"; exit 1; \
	  fi; \
	  if $(2) > $$folder/run.log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; \
	  fi; \
	  grep "^FAIL" $$folder/run.log | grep -qF "$$expect" || { echo "$$case: no FAIL with '$$expect' in $$folder/run.log"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done
endef

# Flat timing cases are timed at SS alone, in func unless the case's input names other modes in a
# file modes.
flat-timing-cases:
	$(call timing_cases,pd_flat_*.sh,PE_OUT=$$input/pe CLUSTER_OUT=$$input/cluster OUT=$$output MODES="$$(cat $$input/modes 2>/dev/null || echo func)" CORNERS=SS bash scripts/flat_timing.sh)

# HAND-OFF VIEWS AGAINST FLAT TIMING
# Each level's Liberty view at SS, TT and FF: the clock insertion of every clock pin against the
# arrivals of the same databases timed flat, and the arcs that each mode needs. A case copies the
# views into $$input and edits one, which the comparison must fail, with the message named on the
# case's first line, against the flat arrivals of view-check.
view-check:
	@PE_VIEWS=$(PE_VIEWS) CLUSTER_VIEWS=$(CLUSTER_VIEWS) OUT=$(PD_OUT)/view_check bash scripts/view_check.sh

view-check-cases:
	@mkdir -p $(PD_OUT)/cases
	@cases="$(wildcard tests/cases/view_*.sh)"; \
	[ -n "$$cases" ] || { echo "no cases tests/cases/view_*.sh"; exit 1; }; \
	for case in $$cases; do \
	  folder=$(PD_OUT)/cases/$$(basename $$case .sh); \
	  input=$$folder/input; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$input; \
	  if ! CASE_DIR=$$input PE_VIEWS=$(PE_VIEWS) CLUSTER_VIEWS=$(CLUSTER_VIEWS) bash $$case > $$folder/prepare.log 2>&1; then \
	    echo "$$case: its input cannot be made (see $$folder/prepare.log)"; exit 1; \
	  fi; \
	  if python3 scripts/view_check.py --pe $$input --cluster $$input --arrivals $(PD_OUT)/view_check \
	      --corners SS TT FF > $$folder/run.log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; \
	  fi; \
	  grep "^FAIL" $$folder/run.log | grep -qF "$$expect" || { echo "$$case: no FAIL with '$$expect' in $$folder/run.log"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

# HOPS BETWEEN ABUTTED CLUSTERS
# Two copies of the cluster per pair, east to west and north to south, timed flat at SS and FF
# with the copies' clocks in step and 50 ps apart either way: every mesh link in func, and on the
# east-west pair the ring in func and mbist and the scan chains in shift and capture.
hop-timing:
	@PE_OUT=$(SIGNOFF_PE) CLUSTER_OUT=$(SIGNOFF_CLUSTER) OUT=$(PD_OUT)/hop_timing bash scripts/hop_timing.sh

# A hop case is timed on the east-west pair at SS with the clocks in step, in func unless its
# input names other modes in a file modes. A case that leaves a folder wrappers/ in its input is
# timed on the wrapper netlist found there, with the wire delays of hop_ew.sdc if present.
hop-timing-cases:
	$(call timing_cases,pd_hop_*.sh,WRAPPERS=$$([ -d $$input/wrappers ] && echo $$input/wrappers) MODES="$$(cat $$input/modes 2>/dev/null || echo func)" PE_OUT=$$input/pe CLUSTER_OUT=$$input/cluster OUT=$$output PAIRS=ew CORNERS=SS SKEWS=0 bash scripts/hop_timing.sh)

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
signoff: pe-final pe-abstract cluster-final cluster-abstract
	bash scripts/signoff.sh

# HAND-OFF VIEWS
# The cluster as a hard block for the wafer, with the PE's views beside it: GDS, LEF, Liberty at
# SS, TT and FF, netlist, SPEF, the SDC of each mode written whole from the final database, and the
# scan and MBIST maps. The views come from PE_VIEWS and CLUSTER_VIEWS, the build's own folders
# unless named. ASAP7 has one set of extraction rules, so one SPEF serves every corner.
HANDOFF = build/handoff
MODES = func mbist shift

handoff: pe-final pe-abstract cluster-final cluster-abstract
	mkdir -p $(HANDOFF)/pe $(HANDOFF)/cluster $(HANDOFF)/constraints $(HANDOFF)/logs
	for level in pe cluster; do \
	  views=$$([ $$level = pe ] && echo $(PE_VIEWS) || echo $(CLUSTER_VIEWS)); \
	  cp $$views/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$views/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$views/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_typical.lib $$views/$${level}_fast.lib \
	    $(HANDOFF)/$$level/; \
	done
	cp -r constraints/pe constraints/cluster $(HANDOFF)/constraints/
	for level in pe cluster; do \
	  views=$$([ $$level = pe ] && echo $(PE_VIEWS) || echo $(CLUSTER_VIEWS)); \
	  for mode in $(MODES); do \
	    LEVEL=$$level MODE=$$mode DB=$$views/final.odb SPEF=$$views/final.spef PE_LIB=$(PE_VIEWS)/pe_slow.lib \
	      OUT=$(HANDOFF)/$$level/$${level}_$$mode.sdc $(OPENROAD) -exit -no_init -threads 1 scripts/handoff_sdc.tcl \
	      > $(HANDOFF)/logs/$${level}_$$mode.sdc.log 2>&1 || { tail -n 3 $(HANDOFF)/logs/$${level}_$$mode.sdc.log; exit 1; }; \
	    tail -n 1 $(HANDOFF)/logs/$${level}_$$mode.sdc.log; \
	  done; \
	done
	$(MAKE) --no-print-directory scan-maps mbist-map spare-map PE_DB=$(PE_VIEWS)/final.odb CLUSTER_DB=$(CLUSTER_VIEWS)/final.odb
	@ls -l $(HANDOFF)/pe $(HANDOFF)/cluster

# MBIST MAP
# Each bank's fail bit traced through the final databases: the PE's mbist_fail[b] back to the one
# macro whose read data its sticky flag compares, and forward at the top to the sequencer's result
# bit, with the macro's place on the die.
mbist-map:
	@mkdir -p $(HANDOFF)/logs
	@PE_DB=$(PE_DB) CLUSTER_DB=$(CLUSTER_DB) OUT=$(HANDOFF) $(OPENROAD) -exit -no_init -threads 1 scripts/mbist_map.tcl \
	  > $(HANDOFF)/logs/mbist_map.log 2>&1; status=$$?; \
	grep -E "^(FAIL|mbist_map)" $(HANDOFF)/logs/mbist_map.log; \
	exit $$status

# SPARE CELLS
# The spare-cell map of each level's database (PE_DB, CLUSTER_DB) into build/handoff, and the map's
# bad cases on copies of those databases in a scratch folder.
spare-map:
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/pe $(HANDOFF)/cluster
	@status=0; \
	for level in pe cluster; do \
	  db=$$([ $$level = pe ] && echo $(PE_DB) || echo $(CLUSTER_DB)); \
	  DB=$$db LEVEL=$$level OUT=$(HANDOFF)/$$level/spare_map.csv $(OPENROAD) -exit -no_init -threads 1 \
	    scripts/spare_map.tcl > $(HANDOFF)/logs/spare_map_$$level.log 2>&1 || status=1; \
	  grep -E "^(FAIL|spare_map)" $(HANDOFF)/logs/spare_map_$$level.log; \
	done; \
	exit $$status

spare-map-cases:
	bash scripts/spare_map_cases.sh $(PE_DB) pe $(PD_OUT)/spare_cases/pe
	bash scripts/spare_map_cases.sh $(CLUSTER_DB) cluster $(PD_OUT)/spare_cases/cluster

# INTEGRATION TABLES
# The pin, clock and macro tables of doc/integration.rst, generated from the cluster's hand-off
# LEF, Liberty and MBIST map, and committed.
integration-tables:
	python3 scripts/integration_tables.py --lef $(HANDOFF)/cluster/cluster.lef \
	  --lib $(HANDOFF)/cluster/cluster_slow.lib $(HANDOFF)/cluster/cluster_typical.lib $(HANDOFF)/cluster/cluster_fast.lib \
	  --mbist $(HANDOFF)/cluster/mbist_map.csv --pins-out doc/integration_pins.rst \
	  --clocks-out doc/integration_clocks.rst --mbist-out doc/integration_mbist.rst

# Both map scripts on a missing, a truncated and an unreadable database, and on copies edited by
# the cases tests/cases/map_*.tcl, in a scratch folder.
map-cases:
	@bash scripts/map_cases.sh $(PE_DB) $(CLUSTER_DB) $(PD_OUT)/map_cases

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
