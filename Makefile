# Odihamo-CLL build, checks and hand-off views. Every result is rebuilt from committed files.

SHELL := /bin/bash
export NUM_CORES ?= 4
STAGE := scripts/cached_stage.sh
CARRIER_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cll_carrier.json'))['files']))")
TOP_RTL := $(filter-out $(CARRIER_RTL),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
OPENROAD_SCRIPTS := flow/run_stage.sh flow/scripts/open_level.tcl
PLACE_SCRIPTS := flow/scripts/place.tcl flow/scripts/stitch_scan.tcl flow/scripts/timing_report.tcl

.PHONY: all model bench bench-carrier mutants ci early \
        carrier-synth carrier-place carrier-check carrier-image carrier-abstract \
        top-synth top-place top-check top-image clean

all: carrier-place top-place

# MODEL AND BENCH
model:
	python3 model/cll_model.py --check

tables:
	python3 model/gen_tables.py
	python3 model/gen_cases.py

bench:
	signoff run signoff/cll_top.toml --only lock,design,bench

bench-carrier:
	signoff run signoff/cll_carrier.toml --only lock,design,bench

mutants:
	signoff run signoff/cll_top.toml --only mutants

# CARRIER
B := build/cll_carrier
CARRIER_SDC := flow/cll_carrier.func.sdc flow/cll_carrier.shift.sdc

CARRIER_VIEWS := $(B)/views/cll_carrier.lef $(foreach corner,slow typ fast,$(B)/views/cll_carrier_$(corner).lib)

$(B)/1_synth.v: FORCE
	$(STAGE) cll_carrier synth $@ $(CARRIER_RTL) flow/run_stage.sh flow/cll_carrier/config.mk flow/cll_carrier.func.sdc

$(B)/2_1_scan.odb: $(B)/1_synth.v FORCE
	$(STAGE) cll_carrier scan $@ $< flow/scripts/scan.tcl $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

$(B)/2_2_floorplan.odb: $(B)/2_1_scan.odb FORCE
	$(STAGE) cll_carrier floorplan $@ $< flow/scripts/carrier/floorplan.tcl $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

$(B)/2_3_pins.odb: $(B)/2_2_floorplan.odb FORCE
	$(STAGE) cll_carrier pins $@ $< flow/scripts/carrier/pins.tcl flow/cll_carrier.pins $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

$(B)/2_4_pdn.odb: $(B)/2_3_pins.odb FORCE
	$(STAGE) cll_carrier pdn $@ $< flow/scripts/carrier/pdn.tcl $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

$(B)/3_place.odb: $(B)/2_4_pdn.odb FORCE
	$(STAGE) cll_carrier place $@ $< $(PLACE_SCRIPTS) $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

# The abstract stage writes the LEF and all three timing views in one go, so they are one target.
$(CARRIER_VIEWS) &: $(B)/3_place.odb FORCE
	$(STAGE) cll_carrier abstract "$(CARRIER_VIEWS)" $< flow/scripts/abstract.tcl $(OPENROAD_SCRIPTS) flow/cll_carrier.func.sdc

carrier-synth: $(B)/1_synth.v
carrier-place: $(B)/3_place.odb
carrier-abstract: $(CARRIER_VIEWS)

carrier-check: carrier-place
	flow/run_stage.sh cll_carrier check

carrier-image: carrier-place
	flow/run_stage.sh cll_carrier image 3_place

# TOP
T := build/cll_top
TOP_SDC := flow/cll_top.func.sdc flow/cll_top.shift.sdc

# Synthesis keeps each carrier as a black box with the pins and arcs of its slow view, and every
# later stage reads the views, so all of them follow the carrier's placed database.
$(T)/1_synth.v: $(CARRIER_VIEWS) FORCE
	$(STAGE) cll_top synth $@ $(TOP_RTL) flow/run_stage.sh flow/cll_top/config.mk flow/cll_top.func.sdc $(B)/views/cll_carrier_slow.lib

$(T)/2_1_scan.odb: $(T)/1_synth.v $(CARRIER_VIEWS) FORCE
	$(STAGE) cll_top scan $@ $< flow/scripts/scan.tcl $(OPENROAD_SCRIPTS) $(TOP_SDC) $(CARRIER_VIEWS)

$(T)/2_2_floorplan.odb: $(T)/2_1_scan.odb FORCE
	$(STAGE) cll_top floorplan $@ $< flow/scripts/top/floorplan.tcl $(OPENROAD_SCRIPTS) $(TOP_SDC)

$(T)/2_3_pins.odb: $(T)/2_2_floorplan.odb FORCE
	$(STAGE) cll_top pins $@ $< flow/scripts/top/pins.tcl $(OPENROAD_SCRIPTS) $(TOP_SDC)

$(T)/2_4_pdn.odb: $(T)/2_3_pins.odb FORCE
	$(STAGE) cll_top pdn $@ $< flow/scripts/top/pdn.tcl $(OPENROAD_SCRIPTS) $(TOP_SDC)

$(T)/3_place.odb: $(T)/2_4_pdn.odb FORCE
	$(STAGE) cll_top place $@ $< $(PLACE_SCRIPTS) $(OPENROAD_SCRIPTS) $(TOP_SDC)

top-synth: $(T)/1_synth.v
top-place: $(T)/3_place.odb

top-check: top-place
	flow/run_stage.sh cll_top check

top-image: top-place
	flow/run_stage.sh cll_top image 3_place

# SIGN-OFF BEFORE ROUTING
early: carrier-place top-synth
	signoff run signoff/cll_carrier.toml --early $(B)/3_place.odb
	signoff run signoff/cll_top.toml --early $(T)/1_synth.v

# CONTINUOUS INTEGRATION
ci:
	bash .ci/checks.sh

clean:
	rm -rf build/cll_carrier build/cll_top build/signoff

FORCE:
