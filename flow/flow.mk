ifeq ($(wildcard flow/flow.mk),)
$(error run make from the repository root)
endif
ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow installation that holds platforms/asap7)
endif

THREADS ?= 4
PERIOD_PS ?= 1250
VTS ?= LVT RVT
YOSYS ?= yosys
OPENROAD ?= openroad
RTL_DIR ?= rtl

RTL_FILES = $(RTL_DIR)/pe_pkg.sv $(filter-out $(RTL_DIR)/pe_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
# The PE's own sources, as its design file lists them, so that a change in the top alone leaves it be.
PE_RTL_FILES = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pe.json"))["files"]))'))
FLOW_COMMON = flow/lib/kit.tcl flow/lib/common.tcl flow/lib/run.tcl flow/scan.tcl
FLOW_ROUTE = flow/lib/clock.tcl flow/lib/route.tcl
FLOW_VIEWS = flow/lib/views.tcl flow/lib/view_limits.py

# GDS
# Standard cells from the kit's GDS in the flavours used; the bank macro has none and stays empty.
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef
KIT_GDS = $(foreach vt,L R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The top's ECO puts the cells of its last setup misses into SLVT (flow/cluster/flavours.tcl), so
# its GDS reads the SLVT cells too.
PYTHON_EXE ?= python3

# $(call gds,DEF,TOP,OUT,LEFS,GDS)
define gds
	$(PYTHON_EXE) flow/gds.py $(1) $(2) $(3) $(KIT)/KLayout/asap7.lyt --lef $(4) --gds $(5) --empty 'fakeram_.*' \
	  > $(basename $(3))_gds.log
	@tail -n 1 $(basename $(3))_gds.log
endef

.DELETE_ON_ERROR:
.PHONY: FORCE pe-synth pe-floorplan pe-place pe-cts pe-grt pe-route pe-eco pe-recover pe-final cluster-cts cluster-grt \
  cluster-route cluster-eco cluster-balance cluster-recover cluster-align cluster-final pe-abstract cluster-abstract cluster-synth cluster-floorplan cluster-place \
  check-floorplan check-floorplan-cases scan-maps scan-maps-placement power-sources
FORCE:

# CONTENT STAMPS
# A stage's .sha holds the hash of its input files and settings. It is rewritten only when that
# hash changes, so make redoes a stage when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call openroad,SCRIPT,LOG)
# A constraint that matches nothing is only a warning in OpenSTA: the log is searched for one.
# STA-1111 (an arc that one corner's Liberty lacks) is not such a warning.
define openroad
	STAGE=$(1) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(2) flow/lib/run.tcl > /dev/null
	@! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(2) | grep -v "STA-1111"
endef

# PE
PE = build/pe
PE_FLOW_SDC = $(addprefix constraints/pe/,clocks.sdc environment.sdc interfaces.sdc flow.sdc)
PE_REPAIR_SDC = $(addprefix constraints/pe/,clocks.sdc environment.sdc interfaces.sdc repair.sdc)

$(PE)/synth.sha: FORCE
	$(call stamp,$(PE_RTL_FILES) flow/synth.tcl flow/lib/kit.tcl,$(PERIOD_PS) $(VTS))

$(PE)/synth.v: $(PE)/synth.sha
	TMPDIR=/tmp TOP=pe OUT=$(PE) PERIOD_PS=$(PERIOD_PS) VTS="$(VTS)" RTL="$(PE_RTL_FILES)" \
	  $(YOSYS) -q -l $(PE)/synth.log -c flow/synth.tcl
	@grep -m1 " cells$$" $(PE)/synth_cells.rpt

pe-synth: $(PE)/synth.v

$(PE)/floorplan.sha: $(PE)/synth.v FORCE
	$(call stamp,$(PE)/synth.v $(PE)/sync_first.txt $(FLOW_COMMON) flow/pe/setup.tcl flow/pe/floorplan.tcl \
	  flow/pe/pins.tcl flow/pe/pdn.tcl $(PE_FLOW_SDC),$(VTS))

$(PE)/floorplan.odb: $(PE)/floorplan.sha
	$(call openroad,flow/pe/floorplan.tcl,$(PE)/floorplan.log)

pe-floorplan: $(PE)/floorplan.odb

$(PE)/place.sha: $(PE)/floorplan.odb FORCE
	$(call stamp,$(PE)/floorplan.odb $(FLOW_COMMON) flow/pe/setup.tcl flow/pe/place.tcl flow/lib/spares.tcl $(PE_FLOW_SDC),$(VTS))

$(PE)/place.odb: $(PE)/place.sha
	$(call openroad,flow/pe/place.tcl,$(PE)/place.log)
	@cat $(PE)/place.rpt

pe-place: $(PE)/place.odb

# Setup and hold recovery after the ECO, on the ECO's extracted database (flow/stages/recover.tcl).
$(PE)/recover.sha: $(PE)/eco.odb FORCE
	$(call stamp,$(PE)/eco.odb $(PE)/eco.spef $(FLOW_COMMON) $(FLOW_ROUTE) flow/pe/setup.tcl flow/pe/closing.tcl \
	  flow/pe/recover.tcl flow/lib/eco_route.tcl flow/lib/clock_split.tcl flow/stages/recover.tcl $(PE_REPAIR_SDC),$(VTS))

$(PE)/recover.odb: $(PE)/recover.sha
	LEVEL=pe RECOVER_FROM=eco RECOVER_TO=recover $(call openroad,flow/stages/recover.tcl,$(PE)/recover.log)
	@cat $(PE)/recover.rpt

# A second round on the first's extracted database: the first round's clock repeaters move their
# registers' edges (u_arbiter.u_buffer.data[918]_reg's scan input -2.0 ps at FF behind
# recover_clock_111077 on the rebuilt PE).
$(PE)/recover2.sha: $(PE)/recover.odb FORCE
	$(call stamp,$(PE)/recover.odb $(PE)/recover.spef $(FLOW_COMMON) $(FLOW_ROUTE) flow/pe/setup.tcl flow/pe/closing.tcl \
	  flow/pe/recover.tcl flow/lib/eco_route.tcl flow/lib/clock_split.tcl flow/stages/recover.tcl $(PE_REPAIR_SDC),$(VTS))

$(PE)/recover2.odb: $(PE)/recover2.sha
	LEVEL=pe RECOVER_FROM=recover RECOVER_TO=recover2 $(call openroad,flow/stages/recover.tcl,$(PE)/recover2.log)
	@cat $(PE)/recover2.rpt

pe-recover: $(PE)/recover2.odb

$(PE)/final.sha: $(PE)/recover2.odb FORCE
	$(call stamp,$(PE)/recover2.odb $(FLOW_COMMON) flow/pe/setup.tcl flow/pe/closing.tcl flow/stages/final.tcl flow/gds.py,$(VTS))

$(PE)/final.gds: $(PE)/final.sha
	LEVEL=pe SOURCE=recover2 $(call openroad,flow/stages/final.tcl,$(PE)/final.log)
	$(call gds,$(PE)/final.def,pe,$@,$(KIT_LEFS),$(KIT_GDS))

pe-final: $(PE)/final.gds

$(PE)/place_views.sha: $(PE)/place.odb FORCE
	$(call stamp,$(PE)/place.odb $(FLOW_COMMON) flow/pe/setup.tcl flow/pe/abstract.tcl $(FLOW_VIEWS) flow/pe/supply_pins.py \
	  constraints/pe/abstract.sdc constraints/pe/clocks.sdc,$(VTS))

# The LEF gives each M5 supply strap in pieces. With one shape per 138 um strap the top's drop
# analysis drew 1.55 mA a strap through the stack nearest its middle and read 13.7 mV at the PEs,
# against 3.75 mV in the channel beside them.
$(PE)/pe.lef: $(PE)/place_views.sha
	SOURCE=place CORNER=SS $(call openroad,flow/pe/abstract.tcl,$(PE)/abstract_place.log)
	$(PYTHON_EXE) flow/pe/supply_pins.py $@

$(PE)/views.sha: $(PE)/final.gds FORCE
	$(call stamp,$(PE)/final.gds $(FLOW_COMMON) flow/pe/setup.tcl flow/pe/abstract.tcl $(FLOW_VIEWS) constraints/pe/abstract.sdc \
	  constraints/pe/clocks.sdc,$(VTS))

$(PE)/pe_slow.lib: $(PE)/views.sha
	SOURCE=final CORNER=SS $(call openroad,flow/pe/abstract.tcl,$(PE)/abstract_slow.log)
	SOURCE=final CORNER=TT $(call openroad,flow/pe/abstract.tcl,$(PE)/abstract_typical.log)
	SOURCE=final CORNER=FF $(call openroad,flow/pe/abstract.tcl,$(PE)/abstract_fast.log)

pe-abstract: $(PE)/pe.lef $(PE)/pe_slow.lib

# CLUSTER
# The PE is a black box: its Liberty view once the PE has been placed, its RTL header before.
CLUSTER = build/cluster
CLUSTER_FLOW_SDC = $(addprefix constraints/cluster/,clocks.sdc environment.sdc interfaces.sdc flow.sdc)
CLUSTER_REPAIR_SDC = $(addprefix constraints/cluster/,clocks.sdc environment.sdc interfaces.sdc repair.sdc)
CLUSTER_PE_LIB = $(wildcard $(PE)/pe_place_slow.lib)

$(CLUSTER)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/lib/kit.tcl,$(PERIOD_PS) $(VTS))

$(CLUSTER)/synth.v: $(CLUSTER)/synth.sha
	TMPDIR=/tmp TOP=cluster OUT=$(CLUSTER) PERIOD_PS=$(PERIOD_PS) VTS="$(VTS)" RTL="$(RTL_FILES)" \
	  BLOCKS=pe BLOCK_LIB="$(CLUSTER_PE_LIB)" $(YOSYS) -q -l $(CLUSTER)/synth.log -c flow/synth.tcl
	@grep -m1 " cells$$" $(CLUSTER)/synth_cells.rpt

cluster-synth: $(CLUSTER)/synth.v

$(CLUSTER)/floorplan.sha: $(CLUSTER)/synth.v $(PE)/pe.lef FORCE
	$(call stamp,$(CLUSTER)/synth.v $(CLUSTER)/sync_first.txt $(PE)/pe.lef $(PE)/pe_place_slow.lib $(FLOW_COMMON) \
	  flow/cluster/setup.tcl flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/pdn.tcl \
	  $(CLUSTER_FLOW_SDC),$(VTS))

$(CLUSTER)/floorplan.odb: $(CLUSTER)/floorplan.sha
	$(call openroad,flow/cluster/floorplan.tcl,$(CLUSTER)/floorplan.log)

cluster-floorplan: $(CLUSTER)/floorplan.odb

$(CLUSTER)/place.sha: $(CLUSTER)/floorplan.odb FORCE
	$(call stamp,$(CLUSTER)/floorplan.odb $(PE)/pe.lef $(PE)/pe_place_slow.lib $(FLOW_COMMON) flow/cluster/setup.tcl \
	  flow/cluster/place.tcl flow/lib/spares.tcl $(CLUSTER_FLOW_SDC),$(VTS))

$(CLUSTER)/place.odb: $(CLUSTER)/place.sha
	$(call openroad,flow/cluster/place.tcl,$(CLUSTER)/place.log)
	@cat $(CLUSTER)/place.rpt

cluster-place: $(CLUSTER)/place.odb

# Repeaters beside the PEs' clock pins on the routed top (flow/stages/balance.tcl).
$(CLUSTER)/balance.sha: $(CLUSTER)/eco.odb FORCE
	$(call stamp,$(CLUSTER)/eco.odb $(CLUSTER)/eco.spef $(PE)/pe_slow.lib $(PE)/pe_fast.lib $(PE)/clock_latency_slow.txt \
	  $(FLOW_COMMON) $(FLOW_ROUTE) flow/cluster/setup.tcl flow/cluster/closing.tcl flow/cluster/flavours.tcl \
	  flow/cluster/balance.tcl flow/lib/eco_route.tcl flow/stages/balance.tcl $(CLUSTER_REPAIR_SDC),$(VTS))

# The top's setup recovery and hold stage after its ECO (flow/stages/recover.tcl), in rounds, each
# on the database and extracted parasitics of the stage before it.
# $(call recover_round,ROUND,FROM)
define recover_round
$(CLUSTER)/$(1).sha: $(CLUSTER)/$(2).odb FORCE
	$$(call stamp,$(CLUSTER)/$(2).odb $(CLUSTER)/$(2).spef $(PE)/pe_slow.lib $(PE)/pe_fast.lib \
	  $(PE)/clock_latency_slow.txt $(FLOW_COMMON) $(FLOW_ROUTE) flow/cluster/setup.tcl flow/cluster/closing.tcl \
	  flow/cluster/flavours.tcl flow/cluster/balance.tcl flow/lib/eco_route.tcl flow/lib/clock_split.tcl flow/stages/recover.tcl \
	  $(CLUSTER_REPAIR_SDC),$(VTS))

$(CLUSTER)/$(1).odb: $(CLUSTER)/$(1).sha
	LEVEL=cluster RECOVER_FROM=$(2) RECOVER_TO=$(1) $$(call openroad,flow/stages/recover.tcl,$(CLUSTER)/$(1).log)
	@cat $(CLUSTER)/$(1).rpt
endef

# The first round takes out the register tree's delay buffers that the PEs' arrivals leave too
# many. The second reads the first's new nets extracted. A third: the second round's clock repeater
# on the ring route table's leaf put those registers' edge 18 ps later, for -6.2 ps of hold once
# extracted.
$(eval $(call recover_round,recover,balance))
$(eval $(call recover_round,recover2,recover))
$(eval $(call recover_round,recover3,recover2))

# Each PE's ring_clk pin brought into a window of skew against its clk pin in shift, by alignment
# buffers taken out and cells put in beside the pin, in three rounds (flow/stages/align.tcl and
# flow/cluster/pin_window.tcl), and a fourth recovery round on the extracted result.
# $(call align_round,ROUND,FROM,NUMBER,LAST)
define align_round
$(CLUSTER)/$(1).sha: $(CLUSTER)/$(2).odb FORCE
	$$(call stamp,$(CLUSTER)/$(2).odb $(CLUSTER)/$(2).spef $(PE)/pe_slow.lib $(PE)/pe_fast.lib \
	  $(FLOW_COMMON) $(FLOW_ROUTE) flow/cluster/setup.tcl flow/cluster/closing.tcl flow/cluster/flavours.tcl \
	  flow/cluster/balance.tcl flow/cluster/pin_window.tcl flow/lib/eco_route.tcl flow/stages/align.tcl \
	  $(CLUSTER_REPAIR_SDC),$(VTS))

$(CLUSTER)/$(1).odb: $(CLUSTER)/$(1).sha
	LEVEL=cluster ALIGN_FROM=$(2) ALIGN_TO=$(1) ALIGN_ROUND=$(3) ALIGN_LAST=$(4) \
	  $$(call openroad,flow/stages/align.tcl,$(CLUSTER)/$(1).log)
	@cat $(CLUSTER)/$(1).rpt
endef

$(eval $(call align_round,align,recover3,1,0))
$(eval $(call align_round,align2,align,2,0))
$(eval $(call align_round,align3,align2,3,1))

$(eval $(call recover_round,recover4,align3))

# A fifth round: on the third rebuild the align stage took alignment buffers out ahead of two PEs'
# ring_clk pins, the fourth round left u_pe_5's ring output into ring_out_data[12]_reg at +3.8 ps
# of hold, under its 4 ps, and the sign-off read -0.2 ps there.
$(eval $(call recover_round,recover5,recover4))

# The hold misses of the shift and capture modes and at the output ports, which the recovery
# rounds do not time, and the slew over the limit less a margin (flow/stages/mend.tcl).
# $(call mend_round,ROUND,FROM)
define mend_round
$(CLUSTER)/$(1).sha: $(CLUSTER)/$(2).odb FORCE
	$$(call stamp,$(CLUSTER)/$(2).odb $(CLUSTER)/$(2).spef $(PE)/pe_slow.lib $(PE)/pe_fast.lib \
	  $(PE)/clock_latency_slow.txt $(FLOW_COMMON) $(FLOW_ROUTE) flow/cluster/setup.tcl flow/cluster/closing.tcl \
	  flow/cluster/flavours.tcl flow/cluster/balance.tcl flow/lib/eco_route.tcl flow/lib/clock_split.tcl \
	  flow/cluster/pin_window.tcl flow/stages/mend.tcl \
	  $(CLUSTER_REPAIR_SDC) constraints/cluster/shift.sdc constraints/cluster/capture.sdc,$(VTS))

$(CLUSTER)/$(1).odb: $(CLUSTER)/$(1).sha
	rm -f $(CLUSTER)/$(1)_*.txt
	LEVEL=cluster MEND_FROM=$(2) MEND_TO=$(1) MEND_MODE=shift $$(call openroad,flow/stages/mend.tcl,$(CLUSTER)/$(1)_shift.log)
	LEVEL=cluster MEND_FROM=$(2) MEND_TO=$(1) MEND_MODE=capture $$(call openroad,flow/stages/mend.tcl,$(CLUSTER)/$(1)_capture.log)
	LEVEL=cluster MEND_FROM=$(2) MEND_TO=$(1) $$(call openroad,flow/stages/mend.tcl,$(CLUSTER)/$(1).log)
	@cat $(CLUSTER)/$(1).rpt
endef

$(eval $(call mend_round,mend,recover5))
$(eval $(call mend_round,mend2,mend))

cluster-balance: $(CLUSTER)/balance.odb
cluster-recover: $(CLUSTER)/recover3.odb
cluster-align: $(CLUSTER)/recover5.odb

$(CLUSTER)/final.sha: $(CLUSTER)/mend2.odb $(PE)/final.gds FORCE
	$(call stamp,$(CLUSTER)/mend2.odb $(PE)/final.gds $(PE)/pe.lef $(FLOW_COMMON) flow/cluster/setup.tcl flow/cluster/closing.tcl \
	  flow/stages/final.tcl flow/gds.py,$(VTS))

$(CLUSTER)/final.gds: $(CLUSTER)/final.sha
	LEVEL=cluster SOURCE=mend2 $(call openroad,flow/stages/final.tcl,$(CLUSTER)/final.log)
	$(call gds,$(CLUSTER)/final.def,cluster,$@,$(KIT_LEFS) $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PE)/pe.lef,$(KIT_GDS) \
	  $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(PE)/final.gds)

cluster-final: $(CLUSTER)/final.gds

# The cluster's own views for the chip: LEF and a timing view of each corner, from the final
# database, with the PE's final views inside.
$(CLUSTER)/views.sha: $(CLUSTER)/final.gds $(PE)/pe_slow.lib FORCE
	$(call stamp,$(CLUSTER)/final.gds $(PE)/pe_slow.lib $(PE)/pe_typical.lib $(PE)/pe_fast.lib $(FLOW_COMMON) \
	  flow/cluster/setup.tcl flow/cluster/abstract.tcl $(FLOW_VIEWS) constraints/cluster/abstract.sdc constraints/cluster/clocks.sdc,$(VTS))

$(CLUSTER)/cluster_slow.lib: $(CLUSTER)/views.sha
	CORNER=SS $(call openroad,flow/cluster/abstract.tcl,$(CLUSTER)/abstract_slow.log)
	CORNER=TT $(call openroad,flow/cluster/abstract.tcl,$(CLUSTER)/abstract_typical.log)
	CORNER=FF $(call openroad,flow/cluster/abstract.tcl,$(CLUSTER)/abstract_fast.log)

cluster-abstract: $(CLUSTER)/cluster_slow.lib

# CLOCK TREE TO ECO
# The same stage scripts serve both levels; a level's own settings stand in its closing.tcl.
# $(call closing_stages,LEVEL,REPAIR_SDC,EXTRA_INPUTS,EXTRA_PREREQUISITES,ECO_INPUTS)
define closing_stages
build/$(1)/cts.sha: build/$(1)/place.odb $(4) FORCE
	$$(call stamp,build/$(1)/place.odb $(3) $$(FLOW_COMMON) $$(FLOW_ROUTE) flow/$(1)/setup.tcl flow/$(1)/closing.tcl $$(wildcard flow/$(1)/balance.tcl flow/$(1)/flavours.tcl) \
	  flow/stages/cts.tcl $(2),$$(VTS))

build/$(1)/grt.sha: build/$(1)/cts.odb FORCE
	$$(call stamp,build/$(1)/cts.odb $(3) $$(FLOW_COMMON) $$(FLOW_ROUTE) flow/$(1)/setup.tcl flow/$(1)/closing.tcl $$(wildcard flow/$(1)/balance.tcl flow/$(1)/flavours.tcl) \
	  flow/stages/grt.tcl $(2),$$(VTS))

build/$(1)/route.sha: build/$(1)/grt.odb FORCE
	$$(call stamp,build/$(1)/grt.odb $(3) $$(FLOW_COMMON) $$(FLOW_ROUTE) flow/$(1)/setup.tcl flow/$(1)/closing.tcl $$(wildcard flow/$(1)/balance.tcl flow/$(1)/flavours.tcl) \
	  flow/stages/route.tcl $(2),$$(VTS))

build/$(1)/eco.sha: build/$(1)/route.odb $(5) FORCE
	$$(call stamp,build/$(1)/route.odb $(3) $(5) $$(FLOW_COMMON) $$(FLOW_ROUTE) flow/$(1)/setup.tcl flow/$(1)/closing.tcl $$(wildcard flow/$(1)/balance.tcl flow/$(1)/flavours.tcl) \
	  flow/lib/eco_route.tcl flow/stages/eco.tcl $(2),$$(VTS))

build/$(1)/%.odb: build/$(1)/%.sha
	LEVEL=$(1) $$(call openroad,flow/stages/$$*.tcl,build/$(1)/$$*.log)
	@cat build/$(1)/$$*.rpt

$(1)-cts: build/$(1)/cts.odb
$(1)-grt: build/$(1)/grt.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco.odb
endef

# Every stage of the top from its clock tree on reads the PE's final views (flow/cluster/closing.tcl).
$(eval $(call closing_stages,pe,$(PE_REPAIR_SDC),,,))
$(eval $(call closing_stages,cluster,$(CLUSTER_REPAIR_SDC),$(PE)/pe.lef $(PE)/pe_slow.lib $(PE)/pe_fast.lib \
  $(PE)/clock_latency_slow.txt,$(PE)/pe_slow.lib,))

# SCAN CHAIN MAPS
# The tester's maps are traced through the final databases (PE_DB, CLUSTER_DB) into build/handoff:
# one line per chain with its ports, length, domain and polarity, and every flop in shift order.
# The maps that flow/scan.tcl writes at placement are kept beside each level's scripts for the
# netlist simulations, and scan-maps-placement refreshes them.
scan-maps:
	@mkdir -p $(HANDOFF)/logs
	@PE_DB=$(PE_DB) CLUSTER_DB=$(CLUSTER_DB) OUT=$(HANDOFF) $(OPENROAD) -exit -no_init -threads 1 scripts/scan_maps.tcl \
	  > $(HANDOFF)/logs/scan_maps.log 2>&1; status=$$?; \
	grep -E "^(FAIL|pe:|cluster:|scan_maps)" $(HANDOFF)/logs/scan_maps.log; \
	exit $$status

scan-maps-placement: $(PE)/place.odb $(CLUSTER)/place.odb
	cp $(PE)/scan_chains.map flow/pe/scan_chains.map
	cp $(CLUSTER)/scan_chains.map flow/cluster/scan_chains.map

# CHECKS
# The floorplan and scan targets on both placed levels, then each bad case in tests/cases, which
# must fail with the message named on its first line.
check-floorplan: $(PE)/place.odb $(CLUSTER)/place.odb
	@status=0; \
	for level in pe cluster; do \
	  LEVEL=$$level $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > build/$$level/check_floorplan.log 2>&1 || status=1; \
	  grep -E "^(FAIL|OPEN|check_floorplan|scan|utilisation)" build/$$level/check_floorplan.log; \
	done; \
	exit $$status

FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: $(PE)/place.odb $(CLUSTER)/place.odb
	@for case in $(FLOORPLAN_CASES); do \
	  level=$$(basename $$case .tcl | cut -d_ -f2); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if CASE=$$case LEVEL=$$level $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(PE)/case.log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF "FAIL $$expect" $(PE)/case.log || { echo "$$case: no 'FAIL $$expect'"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

# SUPPLY FEED POINTS
# The top's pads for the drop analysis, generated from its floorplan and committed.
power-sources: $(CLUSTER)/floorplan.odb
	ODB=$< OUT=signoff/cluster.power.toml $(OPENROAD) -exit -no_init scripts/power_sources.tcl > build/cluster/power_sources.log
	@tail -n 2 build/cluster/power_sources.log
