# Odihamo-CLL build, checks and hand-off views. Every result is rebuilt from committed files.

SHELL := /bin/bash
export NUM_CORES ?= 4
STAGE := scripts/cached_stage.sh
CARRIER_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cll_carrier.json'))['files']))")
TOP_RTL := $(filter-out $(CARRIER_RTL),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
OPENROAD_SCRIPTS := flow/run_stage.sh flow/scripts/open_level.tcl
# The top's stages also read its calibrated wire estimate.
TOP_OPENROAD_SCRIPTS := $(OPENROAD_SCRIPTS) flow/scripts/top/estimate.tcl
PLACE_SCRIPTS := flow/scripts/place.tcl flow/scripts/stitch_scan.tcl flow/scripts/timing_report.tcl
CTS_SCRIPTS := flow/scripts/cts.tcl flow/scripts/mend_hold.tcl flow/scripts/timing_report.tcl
ECO_SCRIPTS := flow/scripts/eco_find.tcl flow/scripts/eco.tcl flow/scripts/electrical.tcl flow/scripts/mend_hold.tcl flow/scripts/antennas.tcl flow/scripts/timing_report.tcl
ROUTE_SCRIPTS := flow/scripts/route.tcl flow/scripts/antennas.tcl flow/scripts/timing_report.tcl
FINAL_SCRIPTS := flow/scripts/final.tcl flow/scripts/timing_report.tcl
# The top's ECO and final report time each mode and corner in a session of its own.
CORNER_SCRIPTS := flow/scripts/corner_sessions.tcl flow/scripts/corner_timing.tcl

# Detailed routing runs on 8 threads at the carrier and 12 at the top (its route, ECO and final stage),
# every other stage on NUM_CORES; all are pinned so that runs repeat.
ROUTE_CORES := 8
TOP_ROUTE_CORES := 12

# The carrier's views come from its final database; CI, which stops at placement, asks for the placed one.
CARRIER_VIEW_STAGE ?= 6_final

.PHONY: all model model-study bench bench-carrier mutants ci early signoff signoff-carrier signoff-top probes search-vectors scan-sim four-state utilization flat-timing clock-skew ir-straps sdc-crossings \
        carrier-synth carrier-place carrier-cts carrier-route carrier-eco carrier-final carrier-check carrier-image carrier-units carrier-abstract \
        top-synth top-place top-cts top-route top-eco top-final top-check top-image top-units clean

all: carrier-place top-place

# MODEL AND BENCH
model:
	python3 model/cll_model.py --check

model-study:
	python3 model/cll_model.py --study
	python3 model/cancel_study.py
	python3 model/projection_study.py
	python3 model/narrowband_study.py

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

$(B)/4_cts.odb: $(B)/3_place.odb FORCE
	$(STAGE) cll_carrier cts $@ $< $(CTS_SCRIPTS) $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

$(B)/5_route.odb: $(B)/4_cts.odb FORCE
	NUM_CORES=$(ROUTE_CORES) $(STAGE) cll_carrier route $@ $< $(ROUTE_SCRIPTS) $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

$(B)/5_eco.odb: $(B)/5_route.odb FORCE
	NUM_CORES=$(ROUTE_CORES) $(STAGE) cll_carrier eco $@ $< $(ECO_SCRIPTS) $(CORNER_SCRIPTS) $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

$(B)/6_final.odb $(B)/6_final.gds &: $(B)/5_eco.odb FORCE
	$(STAGE) cll_carrier final "$(B)/6_final.odb $(B)/6_final.gds" $< $(FINAL_SCRIPTS) $(OPENROAD_SCRIPTS) $(CARRIER_SDC)

# The abstract stage writes the LEF and all three timing views, one corner a session, so they are one target.
# The abstract writer leaves the pins without antenna areas, so they are added from the same database
# on every run; the script leaves a LEF that already has them unchanged.
$(CARRIER_VIEWS) &: $(B)/$(CARRIER_VIEW_STAGE).odb FORCE
	ABSTRACT_STAGE=$(CARRIER_VIEW_STAGE) $(STAGE) cll_carrier abstract "$(CARRIER_VIEWS)" $< flow/scripts/abstract.tcl $(OPENROAD_SCRIPTS) flow/cll_carrier.func.sdc
	openroad -python -no_init -no_splash -threads 1 -exit flow/scripts/carrier/lef_antennas.py $< $(B)/views/cll_carrier.lef

carrier-synth: $(B)/1_synth.v
carrier-place: $(B)/3_place.odb
carrier-cts: $(B)/4_cts.odb
carrier-route: $(B)/5_route.odb
carrier-eco: $(B)/5_eco.odb
carrier-final: $(B)/6_final.odb
carrier-abstract: $(CARRIER_VIEWS)

carrier-check: carrier-place
	flow/run_stage.sh cll_carrier check

carrier-image: carrier-place
	flow/run_stage.sh cll_carrier image 3_place

# Each placed cell in its unit's colour, from the final database; the colours are in the .txt beside it.
carrier-units: carrier-final
	openroad -python -no_init -no_splash -threads 1 -exit flow/scripts/unit_image.py $(B)/6_final.odb runs/cll_carrier_units.png 1400

# TOP
T := build/cll_top
TOP_SDC := flow/cll_top.func.sdc flow/cll_top.shift.sdc

# Synthesis keeps each carrier as a black box with the pins and arcs of its slow view, and every
# later stage reads the views, so all of them follow the carrier's placed database.
$(T)/1_synth.v: $(CARRIER_VIEWS) FORCE
	$(STAGE) cll_top synth $@ $(TOP_RTL) flow/run_stage.sh flow/cll_top/config.mk flow/cll_top.func.sdc $(B)/views/cll_carrier_slow.lib

$(T)/2_1_scan.odb: $(T)/1_synth.v $(CARRIER_VIEWS) FORCE
	$(STAGE) cll_top scan $@ $< flow/scripts/scan.tcl $(TOP_OPENROAD_SCRIPTS) $(TOP_SDC) $(CARRIER_VIEWS)

$(T)/2_2_floorplan.odb: $(T)/2_1_scan.odb FORCE
	$(STAGE) cll_top floorplan $@ $< flow/scripts/top/floorplan.tcl $(TOP_OPENROAD_SCRIPTS) $(TOP_SDC)

$(T)/2_3_pins.odb: $(T)/2_2_floorplan.odb FORCE
	$(STAGE) cll_top pins $@ $< flow/scripts/top/pins.tcl $(TOP_OPENROAD_SCRIPTS) $(TOP_SDC)

$(T)/2_4_pdn.odb: $(T)/2_3_pins.odb FORCE
	$(STAGE) cll_top pdn $@ $< flow/scripts/top/pdn.tcl $(TOP_OPENROAD_SCRIPTS) $(TOP_SDC)

$(T)/3_place.odb: $(T)/2_4_pdn.odb FORCE
	$(STAGE) cll_top place $@ $< $(PLACE_SCRIPTS) $(TOP_OPENROAD_SCRIPTS) $(TOP_SDC)

$(T)/4_cts.odb: $(T)/3_place.odb FORCE
	$(STAGE) cll_top cts $@ $< $(CTS_SCRIPTS) flow/scripts/top/balance.tcl flow/scripts/top/tree_check.tcl $(TOP_OPENROAD_SCRIPTS) \
	    $(TOP_SDC) $(CARRIER_VIEWS) $(foreach corner,slow typ fast,$(B)/views/cll_carrier_clock_$(corner).txt)

$(T)/5_route.odb: $(T)/4_cts.odb FORCE
	NUM_CORES=$(TOP_ROUTE_CORES) $(STAGE) cll_top route $@ $< $(ROUTE_SCRIPTS) flow/scripts/top/edge_antennas.tcl $(TOP_OPENROAD_SCRIPTS) $(TOP_SDC) $(CARRIER_VIEWS)

$(T)/5_eco.odb: $(T)/5_route.odb FORCE
	NUM_CORES=$(TOP_ROUTE_CORES) $(STAGE) cll_top eco $@ $< $(ECO_SCRIPTS) $(CORNER_SCRIPTS) $(TOP_OPENROAD_SCRIPTS) $(TOP_SDC) $(CARRIER_VIEWS)

# The top's final stage first repairs the boundary on flat timing with the carrier's final layout.
BOUNDARY_SCRIPTS := flow/scripts/top/boundary.tcl flow/scripts/top/boundary_flat.tcl flow/scripts/antennas.tcl \
    scripts/open_flat.tcl scripts/flat_clocks.tcl flow/cll_carrier.func.sdc $(B)/6_final.odb $(B)/6_final.v

$(T)/6_final.odb $(T)/6_final.gds &: $(T)/5_eco.odb $(B)/6_final.gds FORCE
	NUM_CORES=$(TOP_ROUTE_CORES) $(STAGE) cll_top final "$(T)/6_final.odb $(T)/6_final.gds" $< $(B)/6_final.gds $(FINAL_SCRIPTS) \
	    $(BOUNDARY_SCRIPTS) $(CORNER_SCRIPTS) $(TOP_OPENROAD_SCRIPTS) $(TOP_SDC) $(CARRIER_VIEWS)

top-synth: $(T)/1_synth.v
top-place: $(T)/3_place.odb
top-cts: $(T)/4_cts.odb
top-route: $(T)/5_route.odb
top-eco: $(T)/5_eco.odb
top-final: $(T)/6_final.odb

top-check: top-place
	flow/run_stage.sh cll_top check

top-image: top-place
	flow/run_stage.sh cll_top image 3_place

top-units: top-final
	openroad -python -no_init -no_splash -threads 1 -exit flow/scripts/unit_image.py $(T)/6_final.odb runs/cll_top_units.png 1000

# SIGN-OFF BEFORE ROUTING
early: carrier-place top-synth
	signoff run signoff/cll_carrier.toml --early $(B)/3_place.odb
	signoff run signoff/cll_top.toml --early $(T)/1_synth.v

# OWN CHECKS
# What sign-off does not judge: scan shift through every chain, a four-state start from reset,
# utilization as the specification defines it, flat timing and clock skew across the levels, the
# IR drop between the top's straps, and exceptions across the DSP clocks. Flat timing and clock
# skew read both levels' sign-off runs, and the exception check reads the synthesized netlists.
scan-sim:
	python3 scripts/scan_shift_sim.py cll_carrier
	python3 scripts/scan_shift_sim.py cll_top

four-state:
	python3 scripts/four_state_sim.py

# The lag search, its CORDIC and gain estimate against the model's search vectors word for word, with
# and without the projection, and after another carrier's search cancelled at each of its steps.
search-vectors:
	scripts/search_vectors.sh

# Timing probes of the channel-table SRAM inputs, the divider gate enables and the registers that
# sample what a reset clears, kept out of the sign-off bench because they reach inside the design.
probes:
	tb/run_probes.sh

utilization:
	openroad -no_init -no_splash -threads 1 -exit scripts/utilization.tcl

flat-timing:
	status=0; for mode in func shift; do for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl \
	        | tee build/flat_timing_$${mode}_$${corner}.log; \
	    [ $${PIPESTATUS[0]} = 0 ] || status=1; \
	done; done; exit $$status

clock-skew:
	status=0; for corner in slow fast; do \
	    FLAT_CORNER=$$corner sta -no_splash -threads $(NUM_CORES) -exit scripts/clock_skew.tcl \
	        | tee build/clock_skew_$$corner.log; \
	    [ $${PIPESTATUS[0]} = 0 ] || status=1; \
	done; exit $$status

ir-straps:
	openroad -python -no_init -no_splash -exit scripts/ir_straps.py | tee build/ir_straps.log; exit $${PIPESTATUS[0]}

# Functional-mode exceptions that can apply between two of clk_dsp, clk_half and clk_qtr, judged
# on the synthesized netlists of each level and in the flat design that flat-timing opens. Only
# a log that ends in its PASS line passes.
sdc-crossings:
	status=0; for level in cll_carrier cll_top flat; do \
	    if [ $$level = flat ]; then timer="sta -no_splash"; else timer="openroad -no_init -no_splash"; fi; \
	    CROSSINGS_LEVEL=$$level $$timer -threads $(NUM_CORES) -exit scripts/sdc_crossings.tcl \
	        | tee build/sdc_crossings_$$level.log; \
	    [ $${PIPESTATUS[0]} = 0 ] && tail -n 1 build/sdc_crossings_$$level.log | grep -q "^PASS sdc crossings $$level:" \
	        || status=1; \
	done; exit $$status

OWN_CHECKS := scan-sim four-state utilization flat-timing clock-skew ir-straps sdc-crossings

# SIGN-OFF
# Every level from a clean checkout to GDS, the command on each level, then the own checks. Each
# step runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record appends each verdict to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-carrier: carrier-final carrier-abstract
	signoff run signoff/cll_carrier.toml $(SIGNOFF_FLAGS)

signoff-top: top-final
	signoff run signoff/cll_top.toml $(SIGNOFF_FLAGS)

# The carrier's sign-off runs beside the top's build, which reads only the carrier's final layout
# and views; the top's sign-off waits for both, since it reads the carrier's report.
signoff:
	status=0; \
	$(MAKE) carrier-final carrier-abstract || status=1; \
	$(MAKE) signoff-carrier >build/signoff_carrier.log 2>&1 & carrier=$$!; \
	$(MAKE) top-final || status=1; \
	wait $$carrier || status=1; \
	cat build/signoff_carrier.log; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) views || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash .ci/checks.sh

clean:
	rm -rf build/cll_carrier build/cll_top build/signoff

FORCE:

# HAND-OFF VIEWS
# GDS, netlists and SPEF of both levels, the carrier's LEF and Liberty, each mode's SDC and the
# carrier's pin order, copied or extracted into build/views with a manifest. The top's final
# database is taken as it stands, so the top is brought up to date first (signoff does).
.PHONY: views
views: carrier-abstract
	flow/scripts/views.sh
