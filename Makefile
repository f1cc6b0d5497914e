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
RC_TABLE := flow/layer_rc.tcl
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_ARGS ?=

export BUILD THREADS SETUP NETLIST
export SDC := $(SDC_FUNC)

.PHONY: cts groute route final gds check-scan check-xstate check-vt check-cases check-guards picture ci all setup synth floorplan place check-floorplan bench saturation early equiv ci signoff signoff-command check-final-floorplan check-final-scan check-final-xstate check-final-vt check-clock-arrival check-routed-cases check-rc check-margins layer-rc clean views check-views report-hold picture-routed FORCE

all: place

# STAGE STAMPS
# Each stage depends on the content of its inputs through a stamp file.

$(STAMPS)/setup.sum: FORCE
	@$(SUM) $@ flow/technology.tcl $(RC_TABLE)

$(STAMPS)/synth.sum: $(SETUP) FORCE
	@$(SUM) $@ $(RTL) $(SDC_FUNC) $(SETUP) $(RC_TABLE) tools/synth.tcl

$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	@$(SUM) $@ $(NETLIST) $(SETUP) $(SDC_FUNC) flow/settings.tcl flow/guards.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

$(STAMPS)/place.sum: $(PNR)/1_floorplan.odb FORCE
	@$(SUM) $@ $(PNR)/1_floorplan.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/place.tcl flow/scan_stitch.tcl

$(STAMPS)/cts.sum: $(PNR)/2_place.odb FORCE
	@$(SUM) $@ $(PNR)/2_place.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/cts.tcl flow/scan_reorder.tcl

$(STAMPS)/groute.sum: $(PNR)/3_cts.odb FORCE
	@$(SUM) $@ $(PNR)/3_cts.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/route.tcl

$(STAMPS)/route.sum: $(PNR)/4_groute.odb FORCE
	@$(SUM) $@ $(PNR)/4_groute.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/route.tcl

$(STAMPS)/final.sum: $(PNR)/5_route.odb FORCE
	@$(SUM) $@ $(PNR)/5_route.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/finish.tcl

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

# The layer RC and stage margins are judged against the sign-off command's
# extraction and timing of the same routed run.
check-rc: $(PNR)/6_final.odb $(SIGNOFF_OUT)
	PNR_RUN="$(PNR_RUN)" scripts/check_rc_correlation.py --signoff $(SIGNOFF_OUT)

check-margins: $(PNR)/6_final.odb $(SIGNOFF_OUT)
	scripts/check_stage_margins.py --signoff $(SIGNOFF_OUT)

# Refits the RC table to a routed run. The flow must then run again on it.
layer-rc: $(PNR)/6_final.odb $(SIGNOFF_OUT)
	PNR_RUN="$(PNR_RUN)" scripts/fit_layer_rc.py --reference $(SIGNOFF_OUT)/parasitics/SS.spef

# The goals are judged in the whole run, since the die-area goal needs the layout.
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench -j $(SIGNOFF_CORES)

# All 128 monitor counters to saturation and back through the management
# port, about 1.1 million cycles. The sign-off bench keeps the short run of
# 5 counters, because this one takes about two minutes in Verilator.
saturation:
	mkdir -p $(BUILD)/checks/saturation
	printf '%s\n' $(abspath $(MODELS) tests/models/clock_gate_cells.v $(RTL) tb/xbar_model.sv tb/fibrolite_xbar_tb.sv) > $(BUILD)/checks/saturation/files.f
	timeout 600 $(SIM_CHECK) $(BUILD)/checks/saturation/files.f fibrolite_xbar_tb +test=saturation +every_counter > $(BUILD)/checks/saturation/run.log 2>&1 \
		|| { tail -30 $(BUILD)/checks/saturation/run.log; echo "saturation: the run failed, see $(BUILD)/checks/saturation/run.log"; exit 1; }
	@grep -q '^saturation: 128 of 128 counters driven past' $(BUILD)/checks/saturation/run.log \
		&& grep -qx 'BENCH PASS' $(BUILD)/checks/saturation/run.log && ! grep -q 'BENCH FAIL' $(BUILD)/checks/saturation/run.log \
		|| { tail -30 $(BUILD)/checks/saturation/run.log; echo "saturation: no pass line, see $(BUILD)/checks/saturation/run.log"; exit 1; }
	@grep '^saturation: 128 of 128' $(BUILD)/checks/saturation/run.log

early: $(PNR)/2_place.odb
	signoff run $(CONFIG) --early $(PNR)/2_place.def --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

equiv: $(PNR)/2_place.odb
	$(EQUIV_PLACED)

# SIGN-OFF
# The sign-off command, then the project's own checks on the routed layout.
signoff: $(PNR)/6_final.gds
	BUILD=$(BUILD) CONFIG=$(CONFIG) SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff.sh

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
signoff-command: $(PNR)/6_final.gds
	signoff run $(CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

check-final-floorplan: $(PNR)/6_final.odb
	$(FLOORPLAN_CHECK) $(PNR)/6_final.def

# The simulations take the routed netlist without taps, fill and decaps.
FINAL_LOGIC := $(BUILD)/checks/6_final_logic.v
$(FINAL_LOGIC): $(PNR)/6_final.odb
	mkdir -p $(BUILD)/checks
	LAYOUT=$(PNR)/6_final.odb NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(BUILD)/checks/6_final_logic.log 2>&1 || (tail -30 $(BUILD)/checks/6_final_logic.log; exit 1)

check-final-scan: $(FINAL_LOGIC)
	SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" scripts/check_scan_shift.py --netlist $(FINAL_LOGIC) --work $(BUILD)/checks/scan_final

check-final-xstate: $(FINAL_LOGIC)
	NETLIST=$(FINAL_LOGIC) SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" scripts/check_xstate.py --work $(BUILD)/checks/xstate_final

check-final-vt: $(PNR)/6_final.odb
	scripts/check_vt_mix.py $(PNR)/6_final.def

check-clock-arrival: $(PNR)/6_final.odb
	$(PNR_RUN) scripts/check_clock_arrival.tcl

# Hold buffers by the class of path that they repair, a report only.
report-hold: $(PNR)/6_final.odb
	$(PNR_RUN) scripts/report_hold_buffers.tcl

check-routed-cases: $(PNR)/6_final.odb
	PNR_RUN="$(PNR_RUN)" SIGNOFF_OUT=$(SIGNOFF_OUT) tests/routed_cases.sh

clean:
	rm -rf $(BUILD)/setup $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamps

# The viewer draws no cell below about a pixel a row, so the picture is
# drawn large and then reduced.
picture: $(PNR)/2_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT=$(PNR)/2_place.def IMAGE=$(PNR)/reports/placed.png openroad -no_init -exit flow/picture.tcl
	magick $(PNR)/reports/placed.png -resize 440x -colors 32 $(PNR)/reports/placed_small.png

picture-routed: $(PNR)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT=$(PNR)/6_final.def IMAGE=$(PNR)/reports/routed.png openroad -no_init -exit flow/picture.tcl
	magick $(PNR)/reports/routed.png -resize 440x -colors 64 $(PNR)/reports/routed_small.png

# VIEWS
# The hand-off views, each Liberty file and each mode's SDC from a session of
# its own. The LEF, Liberty and SDC files are committed under views/ once
# copied there from the build. The GDS, the netlists and the SPEF files are
# rebuilt here and never committed.
VIEWS := $(BUILD)/views
VIEW_STEPS := abstract SS TT FF func shift

views: $(PNR)/6_final.gds
	mkdir -p $(VIEWS)/logs
	cp $(PNR)/6_final.gds $(VIEWS)/$(TOP).gds
	LAYOUT=$(PNR)/6_final.odb NETLIST_OUT=$(VIEWS)/$(TOP).v $(PNR_RUN) scripts/write_netlist.tcl > $(VIEWS)/logs/netlist.log 2>&1 || (tail -30 $(VIEWS)/logs/netlist.log; exit 1)
	for step in $(VIEW_STEPS); do \
		VIEW_STEP=$$step $(PNR_RUN) flow/views.tcl > $(VIEWS)/logs/$$step.log 2>&1 || { tail -30 $(VIEWS)/logs/$$step.log; exit 1; }; \
	done

check-views: views
	scripts/check_views.py --views $(VIEWS) --def $(PNR)/6_final.def --signoff $(SIGNOFF_OUT)

FORCE:

ci:
	scripts/ci.sh
