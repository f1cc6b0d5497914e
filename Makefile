TOP := fibrolite_xbar
BUILD ?= build
THREADS ?= 8
SIGNOFF_CORES ?= 8

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.v))
MODELS := rtl/models/fakeregfile_128x64.v
SETUP := $(BUILD)/setup/technology.tcl
NETLIST := $(BUILD)/synth/$(TOP).v
PNR := $(BUILD)/pnr
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
STAMPS := $(BUILD)/stamps
SUM := scripts/content_sum.sh
CONFIG := signoff/$(TOP).toml

export BUILD THREADS SETUP NETLIST
export SDC := $(SDC_FUNC)

.PHONY: cts groute route final gds check-scan check-xstate check-vt check-cases check-guards picture ci all setup synth floorplan place check-floorplan bench early equiv ci signoff clean FORCE

all: place

# STAGE STAMPS
# Each stage depends on the content of its inputs through a stamp file.

$(STAMPS)/setup.sum: FORCE
	@$(SUM) $@ flow/technology.tcl

$(STAMPS)/synth.sum: $(SETUP) FORCE
	@$(SUM) $@ $(RTL) $(SDC_FUNC) $(SETUP) tools/synth.tcl

$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	@$(SUM) $@ $(NETLIST) $(SETUP) $(SDC_FUNC) flow/settings.tcl flow/guards.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

$(STAMPS)/place.sum: $(PNR)/1_floorplan.odb FORCE
	@$(SUM) $@ $(PNR)/1_floorplan.odb $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/place.tcl flow/scan_stitch.tcl

$(STAMPS)/cts.sum: $(PNR)/2_place.odb FORCE
	@$(SUM) $@ $(PNR)/2_place.odb $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/cts.tcl

$(STAMPS)/groute.sum: $(PNR)/3_cts.odb FORCE
	@$(SUM) $@ $(PNR)/3_cts.odb flow/settings.tcl flow/timing.tcl flow/route.tcl

$(STAMPS)/route.sum: $(PNR)/4_groute.odb FORCE
	@$(SUM) $@ $(PNR)/4_groute.odb flow/settings.tcl flow/timing.tcl flow/route.tcl

$(STAMPS)/final.sum: $(PNR)/5_route.odb FORCE
	@$(SUM) $@ $(PNR)/5_route.odb flow/settings.tcl flow/timing.tcl flow/finish.tcl

$(STAMPS)/gds.sum: $(PNR)/6_final.odb FORCE
	@$(SUM) $@ $(PNR)/6_final.def $(SETUP) flow/gds.py

# STAGES

setup: $(SETUP)
$(SETUP): $(STAMPS)/setup.sum
	tclsh flow/technology.tcl $(BUILD)/setup

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)

floorplan: $(PNR)/1_floorplan.odb
$(PNR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(PNR)/reports
	$(PNR_RUN) flow/floorplan.tcl > $(PNR)/1_floorplan.log 2>&1 || (tail -30 $(PNR)/1_floorplan.log; exit 1)

place: $(PNR)/2_place.odb
$(PNR)/2_place.odb: $(STAMPS)/place.sum
	$(PNR_RUN) flow/place.tcl > $(PNR)/2_place.log 2>&1 || (tail -30 $(PNR)/2_place.log; exit 1)

cts: $(PNR)/3_cts.odb
$(PNR)/3_cts.odb: $(STAMPS)/cts.sum
	$(PNR_RUN) flow/cts.tcl > $(PNR)/3_cts.log 2>&1 || (tail -30 $(PNR)/3_cts.log; exit 1)

groute: $(PNR)/4_groute.odb
$(PNR)/4_groute.odb: $(STAMPS)/groute.sum
	ROUTE_STEP=global $(PNR_RUN) flow/route.tcl > $(PNR)/4_groute.log 2>&1 || (tail -30 $(PNR)/4_groute.log; exit 1)

route: $(PNR)/5_route.odb
$(PNR)/5_route.odb: $(STAMPS)/route.sum
	ROUTE_STEP=detailed $(PNR_RUN) flow/route.tcl > $(PNR)/5_route.log 2>&1 || (tail -30 $(PNR)/5_route.log; exit 1)

final: $(PNR)/6_final.odb
$(PNR)/6_final.odb: $(STAMPS)/final.sum
	$(PNR_RUN) flow/finish.tcl > $(PNR)/6_final.log 2>&1 || (tail -30 $(PNR)/6_final.log; exit 1)

gds: $(PNR)/6_final.gds
$(PNR)/6_final.gds: $(STAMPS)/gds.sum
	klayout -zz -r flow/gds.py -rd setup=$(SETUP) -rd layout=$(PNR)/6_final.def -rd output=$@ > $(PNR)/6_final_gds.log 2>&1 || (tail -30 $(PNR)/6_final_gds.log; exit 1)

# CHECKS

check-floorplan: $(PNR)/2_place.odb
	$(FLOORPLAN_CHECK) $(PNR)/2_place.def

check-guards: $(PNR)/2_place.odb
	PNR_RUN="$(PNR_RUN)" tests/guards.sh

check-scan: $(PNR)/2_place.odb
	PNR_RUN="$(PNR_RUN)" SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" scripts/check_scan_shift.py

check-xstate: $(NETLIST)
	SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" scripts/check_xstate.py

check-vt: $(PNR)/2_place.odb
	scripts/check_vt_mix.py $(PNR)/2_place.def

check-cases: $(PNR)/2_place.odb
	PNR_RUN="$(PNR_RUN)" SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" tests/check_cases.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,goals --out $(BUILD)/signoff/bench -j $(SIGNOFF_CORES)

early: $(PNR)/2_place.odb
	signoff run $(CONFIG) --early $(PNR)/2_place.def --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

equiv: $(PNR)/2_place.odb
	$(EQUIV_PLACED)

signoff: $(PNR)/6_final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf $(BUILD)/setup $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamps

# The viewer draws no cell below about a pixel a row, so the picture is
# drawn large and then reduced.
picture: $(PNR)/2_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT=$(PNR)/2_place.def IMAGE=$(PNR)/reports/placed.png openroad -no_init -exit flow/picture.tcl
	magick $(PNR)/reports/placed.png -resize 440x -colors 32 $(PNR)/reports/placed_small.png

FORCE:

ci:
	scripts/ci.sh
