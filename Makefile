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
# A grade's settings and stage files, none for the released layouts
GRADE_FILES ?=

export BUILD THREADS SETUP NETLIST
export SDC := $(SDC_FUNC)

.PHONY: grade-source grade-bench grade-synth grade-place grade-groute grade grade-early grade-start-classes grade-classes grade-views grade-signoff-command grade-check-floorplan grade-check-scan grade-check-xstate grade-check-vt grade-check-clock-arrival grade-check-rc grade-check-margins grade-check-views grade-report-hold grade-check-routed-cases cts groute route final gds check-scan check-xstate check-vt check-cases check-guards picture ci all setup synth floorplan place check-floorplan bench saturation eco-source eco-bench eco-synth eco eco-views eco-signoff-command eco-check-floorplan eco-check-scan eco-check-xstate eco-check-vt eco-check-clock-arrival eco-check-rc eco-check-margins eco-check-views eco-report-hold eco-metal-source eco-metal eco-metal-signoff early equiv ci signoff signoff-command check-final-floorplan check-final-scan check-final-xstate check-final-vt check-clock-arrival check-routed-cases check-rc check-margins layer-rc clean views check-views report-hold picture-routed picture-eco picture-grade FORCE

all: place

# STAGE STAMPS
# Each stage depends on the content of its inputs through a stamp file.

$(STAMPS)/setup.sum: FORCE
	@$(SUM) $@ flow/technology.tcl $(RC_TABLE)

$(STAMPS)/synth.sum: $(SETUP) FORCE
	@$(SUM) $@ $(RTL) $(SDC_FUNC) $(SETUP) $(RC_TABLE) tools/synth.tcl

$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	@$(SUM) $@ $(NETLIST) $(SETUP) $(SDC_FUNC) flow/settings.tcl flow/guards.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(GRADE_FILES)

$(STAMPS)/place.sum: $(PNR)/1_floorplan.odb FORCE
	@$(SUM) $@ $(PNR)/1_floorplan.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/place.tcl flow/pins.tcl views/eco/$(TOP).lef flow/scan_stitch.tcl $(GRADE_FILES)

$(STAMPS)/cts.sum: $(PNR)/2_place.odb FORCE
	@$(SUM) $@ $(PNR)/2_place.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/cts.tcl flow/scan_reorder.tcl $(GRADE_FILES)

$(STAMPS)/groute.sum: $(PNR)/3_cts.odb FORCE
	@$(SUM) $@ $(PNR)/3_cts.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/route.tcl $(GRADE_FILES)

$(STAMPS)/route.sum: $(PNR)/4_groute.odb FORCE
	@$(SUM) $@ $(PNR)/4_groute.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/route.tcl $(GRADE_FILES)

$(STAMPS)/final.sum: $(PNR)/5_route.odb FORCE
	@$(SUM) $@ $(PNR)/5_route.odb $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/guards.tcl flow/timing.tcl flow/finish.tcl $(GRADE_FILES)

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

check-guards: $(PNR)/2_place.odb grade-source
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

# RELEASE 1.1
# Release 1.0's RTL and bench stay as they are. Release 1.1 is a copy of them
# with eco/revision.patch applied, and a design.json that points into it.
ECO_SOURCE := $(BUILD)/eco/source
ECO_PATCH := eco/revision.patch
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_INPUTS := $(sort $(shell find rtl tb tests/models constraints -type f)) design.json $(ECO_PATCH) scripts/eco_design.py

$(ECO_SOURCE)/content.sum: FORCE
	@$(SUM) $@ $(ECO_INPUTS)

eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/content.sum
	rm -rf $@ $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO_SOURCE)/constraints
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb constraints $(ECO_SOURCE)/
	cp -r tests/models $(ECO_SOURCE)/tests/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH)) > $(ECO_SOURCE)/patch.log 2>&1 \
		|| { cat $(ECO_SOURCE)/patch.log; echo "eco-source: $(ECO_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	scripts/eco_design.py design.json $(ECO_SOURCE) $@

eco-bench: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/eco_bench -j $(SIGNOFF_CORES)

# The patched copy is synthesized as the reference of the ECO's proof, with
# the synthesis script of the frozen design.
ECO := $(BUILD)/eco
ECO_NETLIST := $(ECO)/synth/$(TOP).v
ECO_PNR := $(ECO)/pnr
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_eco

$(STAMPS)/eco_synth.sum: $(ECO_SOURCE)/design.json $(SETUP) FORCE
	@$(SUM) $@ $(wildcard $(ECO_SOURCE)/rtl/*.v) $(ECO_SOURCE)/constraints/func.sdc $(SETUP) $(RC_TABLE) tools/synth.tcl

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sum
	mkdir -p $(ECO)/synth
	cd $(ECO_SOURCE) && BUILD=$(abspath $(BUILD)) NETLIST=$(abspath $@) SETUP=$(abspath $(SETUP)) $(SYNTH_RUN) $(abspath tools/synth.tcl) > $(abspath $(ECO)/synth/synth.log) 2>&1 \
		|| (tail -30 $(ECO)/synth/synth.log; exit 1)

# The ECO edits release 1.0's routed database, which make builds first.
$(STAMPS)/eco.sum: $(PNR)/6_final.odb $(ECO_NETLIST) FORCE
	@$(SUM) $@ $(PNR)/6_final.odb $(ECO_SOURCE)/rtl/mgmt_port.v $(SETUP) $(RC_TABLE) $(SDC_FUNC) $(SDC_SHIFT) flow/settings.tcl flow/eco_settings.tcl flow/guards.tcl flow/timing.tcl flow/eco.tcl

eco: $(ECO_PNR)/6_final.gds
$(ECO_PNR)/6_final.odb: $(STAMPS)/eco.sum
	mkdir -p $(ECO_PNR)/reports
	ECO_DIR=$(ECO_PNR) ECO_RTL=$(ECO_SOURCE)/rtl/mgmt_port.v $(PNR_RUN) flow/eco.tcl > $(ECO_PNR)/eco.log 2>&1 || (tail -30 $(ECO_PNR)/eco.log; exit 1)

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.odb
	klayout -zz -r flow/gds.py -rd setup=$(SETUP) -rd layout=$(ECO_PNR)/6_final.def -rd output=$@ > $(ECO_PNR)/6_final_gds.log 2>&1 || (tail -30 $(ECO_PNR)/6_final_gds.log; exit 1)

eco-views: $(ECO_PNR)/6_final.gds
	mkdir -p $(ECO)/views/logs
	cp $(ECO_PNR)/6_final.gds $(ECO)/views/$(TOP).gds
	LAYOUT=$(ECO_PNR)/6_final.odb NETLIST_OUT=$(ECO)/views/$(TOP).v $(PNR_RUN) scripts/write_netlist.tcl > $(ECO)/views/logs/netlist.log 2>&1 || (tail -30 $(ECO)/views/logs/netlist.log; exit 1)
	for step in $(VIEW_STEPS); do \
		LAYOUT=$(ECO_PNR)/6_final.odb VIEW_DIR=$(ECO)/views VIEW_STEP=$$step $(PNR_RUN) flow/views.tcl > $(ECO)/views/logs/$$step.log 2>&1 || { tail -30 $(ECO)/views/logs/$$step.log; exit 1; }; \
	done

eco-signoff-command: $(ECO_PNR)/6_final.gds
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# OWN CHECKS ON THE ECO LAYOUT
ECO_LOGIC := $(ECO)/checks/6_final_logic.v
$(ECO_LOGIC): $(ECO_PNR)/6_final.odb
	mkdir -p $(ECO)/checks
	LAYOUT=$(ECO_PNR)/6_final.odb NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(ECO)/checks/6_final_logic.log 2>&1 || (tail -30 $(ECO)/checks/6_final_logic.log; exit 1)

eco-check-floorplan: $(ECO_PNR)/6_final.odb
	$(FLOORPLAN_CHECK) $(ECO_PNR)/6_final.def

eco-check-scan: $(ECO_LOGIC)
	SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" scripts/check_scan_shift.py --netlist $(ECO_LOGIC) --work $(ECO)/checks/scan_final

eco-check-xstate: $(ECO_LOGIC)
	NETLIST=$(ECO_LOGIC) SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" scripts/check_xstate.py --work $(ECO)/checks/xstate_final

eco-check-vt: $(ECO_PNR)/6_final.odb
	scripts/check_vt_mix.py $(ECO_PNR)/6_final.def

eco-check-clock-arrival: $(ECO_PNR)/6_final.odb
	LAYOUT=$(ECO_PNR)/6_final.odb SPEF=$(ECO_PNR)/6_final.spef RESULT=$(ECO_PNR)/reports/clock_arrival.rpt $(PNR_RUN) scripts/check_clock_arrival.tcl

# The layer RC estimate is taken on the ECO's own global route, which holds
# the new nets too. The slack is held to the margins of release 1.0's stages,
# whose endpoints the ECO keeps.
eco-check-rc: $(ECO_PNR)/6_final.odb $(ECO_SIGNOFF_OUT)
	PNR_RUN="$(PNR_RUN)" scripts/check_rc_correlation.py --layout $(ECO_PNR)/eco_groute.odb --routes $(ECO_PNR)/6_final.def --signoff $(ECO_SIGNOFF_OUT) --work $(ECO)/checks/rc_correlation

eco-check-margins: $(ECO_PNR)/6_final.odb $(ECO_SIGNOFF_OUT)
	scripts/check_stage_margins.py --signoff $(ECO_SIGNOFF_OUT)

eco-check-views: eco-views
	scripts/check_views.py --views $(ECO)/views --def $(ECO_PNR)/6_final.def --signoff $(ECO_SIGNOFF_OUT)

eco-report-hold: $(ECO_PNR)/6_final.odb
	LAYOUT=$(ECO_PNR)/6_final.odb SPEF=$(ECO_PNR)/6_final.spef RESULT=$(ECO_PNR)/reports/hold_buffers.rpt $(PNR_RUN) scripts/report_hold_buffers.tcl

# REVISION IN METAL
# The ECO layout's revision changed by its tie pairs alone, to show that a
# later release needs no new cells. It tests the method and is not released.
ECO_METAL := $(ECO)/metal
ECO_METAL_SOURCE := $(ECO)/metal_source
ECO_METAL_REVISION ?= 0x0102

eco-metal-source: $(ECO_SOURCE)/design.json
	rm -rf $(ECO_METAL_SOURCE)
	mkdir -p $(ECO_METAL_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO_SOURCE)/constraints $(ECO_METAL_SOURCE)/
	sed -i "s/REVISION = 16'h[0-9a-fA-F]*/REVISION = 16'h$(patsubst 0x%,%,$(ECO_METAL_REVISION))/" $(ECO_METAL_SOURCE)/rtl/mgmt_port.v $(ECO_METAL_SOURCE)/tb/xbar_model.sv
	grep -q "REVISION = 16'h$(patsubst 0x%,%,$(ECO_METAL_REVISION))" $(ECO_METAL_SOURCE)/rtl/mgmt_port.v
	grep -q "REVISION = 16'h$(patsubst 0x%,%,$(ECO_METAL_REVISION))" $(ECO_METAL_SOURCE)/tb/xbar_model.sv
	scripts/eco_design.py design.json $(ECO_METAL_SOURCE) $(ECO_METAL_SOURCE)/design.json

eco-metal: $(ECO_PNR)/6_final.gds eco-metal-source
	mkdir -p $(ECO_METAL)/reports
	ECO_START=$(ECO_PNR)/6_final.odb ECO_DIR=$(ECO_METAL) ECO_REVISION=$(ECO_METAL_REVISION) $(PNR_RUN) flow/eco_metal.tcl > $(ECO_METAL)/eco_metal.log 2>&1 || (tail -30 $(ECO_METAL)/eco_metal.log; exit 1)
	klayout -zz -r flow/gds.py -rd setup=$(SETUP) -rd layout=$(ECO_METAL)/6_final.def -rd output=$(ECO_METAL)/6_final.gds > $(ECO_METAL)/6_final_gds.log 2>&1 || (tail -30 $(ECO_METAL)/6_final_gds.log; exit 1)

eco-metal-signoff: eco-metal
	signoff run signoff/$(TOP)_eco_metal.toml -D build=$(BUILD) --only frozen,rtl,routing,drc,lvs --out $(BUILD)/signoff/$(TOP)_eco_metal -j $(SIGNOFF_CORES)

# RELEASE 1.2
# The 1.2 GHz grade: release 1.1's copy with the grade's revision, and both
# modes' constraints with the core period and the crossings' one-period
# bound at 833 ps. It is synthesized and laid out anew in $(BUILD)/grade by
# the stages above, with the grade's settings after the block's.
GRADE := $(BUILD)/grade
GRADE_SOURCE := $(GRADE)/source
GRADE_PERIOD_PS := 833
GRADE_REVISION := 0102
GRADE_CONFIG := signoff/$(TOP)_1200.toml
GRADE_NETLIST := $(GRADE)/synth/$(TOP).v
GRADE_PNR := $(GRADE)/pnr
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_1200
GRADE_SETTINGS := flow/grade_1200.tcl
GRADE_STAGE_FILES := $(GRADE_SETTINGS) $(sort $(wildcard flow/grade_1200_*.tcl))

$(GRADE_SOURCE)/content.sum: FORCE
	@$(SUM) $@ $(ECO_INPUTS) Makefile

grade-source: $(GRADE_SOURCE)/design.json
$(GRADE_SOURCE)/design.json: $(ECO_SOURCE)/design.json $(GRADE_SOURCE)/content.sum
	rm -rf $@ $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(GRADE_SOURCE)/tests $(GRADE_SOURCE)/constraints
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO_SOURCE)/constraints $(GRADE_SOURCE)/
	sed -i "s/REVISION = 16'h0101;/REVISION = 16'h$(GRADE_REVISION);/" $(GRADE_SOURCE)/rtl/mgmt_port.v $(GRADE_SOURCE)/tb/xbar_model.sv
	test "$$(grep -c "REVISION = 16'h$(GRADE_REVISION);" $(GRADE_SOURCE)/rtl/mgmt_port.v $(GRADE_SOURCE)/tb/xbar_model.sv | tr '\n' ' ')" = "$(GRADE_SOURCE)/rtl/mgmt_port.v:1 $(GRADE_SOURCE)/tb/xbar_model.sv:1 " \
		|| { echo "grade-source: the revision is not set once in the RTL and once in the model"; exit 1; }
	sed -i 's/\b909\b/$(GRADE_PERIOD_PS)/g' $(GRADE_SOURCE)/constraints/func.sdc $(GRADE_SOURCE)/constraints/shift.sdc
	test "$$(grep -c '\b$(GRADE_PERIOD_PS)\b' $(GRADE_SOURCE)/constraints/func.sdc) $$(grep -c '\b$(GRADE_PERIOD_PS)\b' $(GRADE_SOURCE)/constraints/shift.sdc)" = "5 4" \
		|| { echo "grade-source: the constraints do not hold the core period where expected"; exit 1; }
	scripts/eco_design.py --clock clk=$(GRADE_PERIOD_PS) design.json $(GRADE_SOURCE) $@

grade-bench: $(GRADE_SOURCE)/design.json
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/grade_bench -j $(SIGNOFF_CORES)

$(STAMPS)/grade_synth.sum: $(GRADE_SOURCE)/design.json $(SETUP) FORCE
	@$(SUM) $@ $(wildcard $(GRADE_SOURCE)/rtl/*.v) $(GRADE_SOURCE)/constraints/func.sdc $(SETUP) $(RC_TABLE) tools/synth.tcl

grade-synth: $(GRADE_NETLIST)
$(GRADE_NETLIST): $(STAMPS)/grade_synth.sum
	mkdir -p $(GRADE)/synth
	cd $(GRADE_SOURCE) && BUILD=$(abspath $(GRADE)) NETLIST=$(abspath $@) SETUP=$(abspath $(SETUP)) $(SYNTH_RUN) $(abspath tools/synth.tcl) > $(abspath $(GRADE)/synth/synth.log) 2>&1 \
		|| (tail -30 $(GRADE)/synth/synth.log; exit 1)

# The stages above run again with the grade's build folder, netlist,
# constraints and settings. The technology set-up and the netlist are made
# here, so the inner make takes them as they are.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) SETUP=$(SETUP) NETLIST=$(GRADE_NETLIST) \
	SDC_FUNC=$(GRADE_SOURCE)/constraints/func.sdc SDC_SHIFT=$(GRADE_SOURCE)/constraints/shift.sdc \
	GRADE_SETTINGS=$(GRADE_SETTINGS) GRADE_FILES="$(GRADE_STAGE_FILES)" -o $(SETUP) -o $(GRADE_NETLIST)

grade-place: $(GRADE_NETLIST) $(SETUP)
	$(GRADE_MAKE) place

grade-groute: $(GRADE_NETLIST) $(SETUP)
	$(GRADE_MAKE) groute

grade: $(GRADE_PNR)/6_final.odb
$(GRADE_PNR)/6_final.odb: $(GRADE_NETLIST) $(SETUP) FORCE
	$(GRADE_MAKE) gds

# The grade's constraints held to its limits on its synthesized netlist,
# before any layout: no taps are judged.
grade-early: $(GRADE_NETLIST)
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --early $(GRADE_NETLIST) --out $(BUILD)/signoff/grade_early -j $(SIGNOFF_CORES)

# Release 1.1's routed layout timed at the grade's period, one corner a
# session, from the sign-off command's own extraction of it, with every
# failing endpoint sorted by class. It needs a sign-off run of release 1.1.
GRADE_ENV = BUILD=$(GRADE) SETUP=$(SETUP) SDC=$(GRADE_SOURCE)/constraints/func.sdc \
	SDC_SHIFT=$(GRADE_SOURCE)/constraints/shift.sdc GRADE_SETTINGS=$(GRADE_SETTINGS)

grade-start-classes: $(ECO_PNR)/6_final.odb $(GRADE_SOURCE)/design.json
	mkdir -p $(GRADE)/start
	for corner in SS TT FF; do \
		env $(GRADE_ENV) CORNER=$$corner LAYOUT=$(ECO_PNR)/6_final.odb SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef \
			RESULT=$(GRADE)/start/classes_$$corner.rpt $(PNR_RUN) scripts/classify_endpoints.tcl > $(GRADE)/start/classes_$$corner.log 2>&1 \
			|| { tail -30 $(GRADE)/start/classes_$$corner.log; exit 1; }; \
	done

# The same classes on the grade's own routed layout and its sign-off extraction.
grade-classes: $(GRADE_PNR)/6_final.odb $(GRADE_SIGNOFF_OUT)
	for corner in SS TT FF; do \
		env $(GRADE_ENV) CORNER=$$corner LAYOUT=$(GRADE_PNR)/6_final.odb SPEF=$(GRADE_SIGNOFF_OUT)/parasitics/$$corner.spef \
			RESULT=$(GRADE_PNR)/reports/classes_$$corner.rpt $(PNR_RUN) scripts/classify_endpoints.tcl > $(GRADE_PNR)/reports/classes_$$corner.log 2>&1 \
			|| { tail -30 $(GRADE_PNR)/reports/classes_$$corner.log; exit 1; }; \
	done

grade-views: grade
	mkdir -p $(GRADE)/views/logs
	cp $(GRADE_PNR)/6_final.gds $(GRADE)/views/$(TOP).gds
	LAYOUT=$(GRADE_PNR)/6_final.odb NETLIST_OUT=$(GRADE)/views/$(TOP).v $(PNR_RUN) scripts/write_netlist.tcl > $(GRADE)/views/logs/netlist.log 2>&1 || (tail -30 $(GRADE)/views/logs/netlist.log; exit 1)
	for step in $(VIEW_STEPS); do \
		env $(GRADE_ENV) LAYOUT=$(GRADE_PNR)/6_final.odb VIEW_DIR=$(GRADE)/views VIEW_STEP=$$step $(PNR_RUN) flow/views.tcl > $(GRADE)/views/logs/$$step.log 2>&1 || { tail -30 $(GRADE)/views/logs/$$step.log; exit 1; }; \
	done

grade-signoff-command: grade
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --out $(GRADE_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# OWN CHECKS ON THE GRADE'S LAYOUT
GRADE_LOGIC := $(GRADE)/checks/6_final_logic.v
$(GRADE_LOGIC): $(GRADE_PNR)/6_final.odb
	mkdir -p $(GRADE)/checks
	LAYOUT=$(GRADE_PNR)/6_final.odb NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(GRADE)/checks/6_final_logic.log 2>&1 || (tail -30 $(GRADE)/checks/6_final_logic.log; exit 1)

grade-check-floorplan: $(GRADE_PNR)/6_final.odb
	$(FLOORPLAN_CHECK) $(GRADE_PNR)/6_final.def

grade-check-scan: $(GRADE_LOGIC)
	SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" scripts/check_scan_shift.py --netlist $(GRADE_LOGIC) --work $(GRADE)/checks/scan_final

grade-check-xstate: $(GRADE_LOGIC)
	NETLIST=$(GRADE_LOGIC) SIM_CHECK="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)" scripts/check_xstate.py --work $(GRADE)/checks/xstate_final

grade-check-vt: $(GRADE_PNR)/6_final.odb
	scripts/check_vt_mix.py $(GRADE_PNR)/6_final.def

grade-check-clock-arrival: $(GRADE_PNR)/6_final.odb
	env $(GRADE_ENV) LAYOUT=$(GRADE_PNR)/6_final.odb SPEF=$(GRADE_PNR)/6_final.spef RESULT=$(GRADE_PNR)/reports/clock_arrival.rpt $(PNR_RUN) scripts/check_clock_arrival.tcl

grade-check-rc: $(GRADE_PNR)/6_final.odb $(GRADE_SIGNOFF_OUT)
	env $(GRADE_ENV) PNR_RUN="$(PNR_RUN)" scripts/check_rc_correlation.py --layout $(GRADE_PNR)/4_groute.odb --routes $(GRADE_PNR)/6_final.def --signoff $(GRADE_SIGNOFF_OUT) --work $(GRADE)/checks/rc_correlation

grade-check-margins: $(GRADE_PNR)/6_final.odb $(GRADE_SIGNOFF_OUT)
	env $(GRADE_ENV) scripts/check_stage_margins.py --stages $(GRADE_PNR)/reports --signoff $(GRADE_SIGNOFF_OUT)

grade-check-views: grade-views
	scripts/check_views.py --views $(GRADE)/views --def $(GRADE_PNR)/6_final.def --signoff $(GRADE_SIGNOFF_OUT)

# The bad cases of the routed-layout checks, on the grade's layout and run.
grade-check-routed-cases: $(GRADE_PNR)/6_final.odb $(GRADE_SIGNOFF_OUT)
	env $(GRADE_ENV) PNR_RUN="$(PNR_RUN)" SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) tests/routed_cases.sh

grade-report-hold: $(GRADE_PNR)/6_final.odb
	env $(GRADE_ENV) LAYOUT=$(GRADE_PNR)/6_final.odb SPEF=$(GRADE_PNR)/6_final.spef RESULT=$(GRADE_PNR)/reports/hold_buffers.rpt $(PNR_RUN) scripts/report_hold_buffers.tcl

# SIGN-OFF
# The sign-off command, then the project's own checks on the routed layout.
signoff: $(PNR)/6_final.gds $(ECO_PNR)/6_final.gds grade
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

# The grade's routed layout, drawn as release 1.0's is. The reduced copy is
# runs/grade_routed.png.
picture-grade: $(GRADE_PNR)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT=$(GRADE_PNR)/6_final.def IMAGE=$(GRADE_PNR)/reports/routed.png openroad -no_init -exit flow/picture.tcl
	magick $(GRADE_PNR)/reports/routed.png -resize 440x -colors 64 $(GRADE_PNR)/reports/routed_small.png

# Release 1.1's ECO: the 15 x 21 um region around the management port's
# read_hold registers, with the cells that the ECO added picked out. The
# reduced copy is runs/eco_region.png.
picture-eco: $(ECO_PNR)/6_final.odb
	mkdir -p $(ECO_PNR)/reports
	QT_QPA_PLATFORM=offscreen LAYOUT=$(ECO_PNR)/6_final.def IMAGE=$(ECO_PNR)/reports/eco_region.png REGION="122 219 137 240" HIGHLIGHT="eco_revision_*" PIXELS=1008 openroad -no_init -exit flow/picture.tcl
	magick $(ECO_PNR)/reports/eco_region.png -resize 360x -colors 64 $(ECO_PNR)/reports/eco_region_small.png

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
