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

.PHONY: check-scan check-xstate check-vt check-cases check-guards picture ci all setup synth floorplan place check-floorplan bench early equiv ci signoff clean FORCE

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

signoff:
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
