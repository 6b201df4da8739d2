include tools/tools.mk

.DEFAULT_GOAL := place

DESIGN = fdms
THREADS = 8
BUILD = build/$(DESIGN)
PLAN = $(BUILD)/plan
RESULTS = $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
LOGS = $(BUILD)/logs/ihp-sg13g2/$(DESIGN)/base
REPORTS = $(BUILD)/reports

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC = constraints/func.sdc
TEST_MODE_SDC = constraints/shift.sdc constraints/capture.sdc
MODE_SDC = $(FLOW_SDC) $(TEST_MODE_SDC)

# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lef/$(m).lef)

# Scan flops, latches and delay cells are left to the scan and hold steps of the layout, and the
# two-output flop is barred so that every register has a one-output scan twin.
SYNTH_DONT_USE = sg13g2_sdfrbp* sg13g2_sdfbbp_1 sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 \
	sg13g2_sighold sg13g2_antennanp

NETLIST = $(RESULTS)/1_2_yosys.v
STAGES = $(BUILD)/synth_stages
FLOORPLAN = $(RESULTS)/2_floorplan.odb
PLACED = $(RESULTS)/3_place.odb
PLACED_DEF = $(BUILD)/placed.def
PLACED_NETLIST = $(BUILD)/placed.v

# The stock flow takes the netlist of our own synthesis step and must never remake it.
export PLAN_DIR = $(abspath $(PLAN))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
	-o $(abspath $(NETLIST)) -o $(abspath $(RESULTS)/1_2_yosys.sdc)

.PHONY: synth floorplan place equivalence early check-floorplan power-sources picture ci-flow clean

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(RESULTS) $(LOGS)
	DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIB_FILES="$(SLOW_LIBS)" SYNTH_LEF_FILES="$(TECH_LEF) $(word 1,$(CELL_LEFS))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$(abspath $@) SYNTH_STAGES=$(abspath $(STAGES)) \
	NUM_CORES=$(THREADS) $(call synthesize,$(LOGS)/1_2_synth.log)
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

# FLOORPLAN
floorplan: $(FLOORPLAN)

$(PLAN)/plan.json: $(NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $(NETLIST) $(foreach f,$(CELL_LEFS),--lef $(f)) $(FLOORPLAN_ARGS) --out $(PLAN)

$(FLOORPLAN): $(PLAN)/plan.json flow/config.mk flow/tracks.tcl flow/layers.tcl flow/macros.tcl flow/pdn.tcl \
		flow/scan.tcl flow/scan_swap.tcl
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) floorplan

# PLACEMENT
# Placement ends with a report that fails on a name in any mode's constraints that matches nothing,
# an unconstrained endpoint, an illegal macro or a supply pin that is not connected.
place: $(PLACED_DEF)

$(PLACED): $(FLOORPLAN) flow/scan_stitch.tcl flow/pins.tcl
	rm -f $(RESULTS)/3_*
	$(ORFS) place

REPORT_ENV = PLACED_ODB=$(PLACED) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)"

$(PLACED_DEF): $(PLACED) flow/report_place.tcl flow/timing_triage.py $(MODE_SDC)
	mkdir -p $(REPORTS)
	for sdc in $(TEST_MODE_SDC); do \
	  $(REPORT_ENV) MODE_SDC=$$sdc $(PNR) flow/report_place.tcl > $(LOGS)/3_report_$$(basename $$sdc .sdc).log 2>&1 \
	    || { grep "^FAIL" $(LOGS)/3_report_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	$(REPORT_ENV) MODE_SDC=$(FLOW_SDC) PLACED_DEF=$@ PLACED_NETLIST=$(PLACED_NETLIST) REPORT_DIR=$(REPORTS) \
	$(PNR) flow/report_place.tcl > $(LOGS)/3_report.log 2>&1 || { grep "^FAIL" $(LOGS)/3_report.log; rm -f $@; exit 1; }
	grep -E "^(wns|tns|worst slack) " $(LOGS)/3_report.log
	python3 flow/timing_triage.py $(REPORTS)/place_endpoints.rpt > $(REPORTS)/place_units.rpt
	head -12 $(REPORTS)/place_units.rpt

# CHECKS OF THE PLACED DESIGN
check-floorplan: $(PLACED_DEF) flow/check_floorplan.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" CHECKED_DEF=$(PLACED_DEF) CHECKED_STAGE=placed \
	FLOW_CONFIG=flow/config.mk FLOW_LAYERS=flow/layers.tcl \
	openroad -exit -no_init -no_splash flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Utilization|Chain|[0-9]+ checks)" $(LOGS)/check_floorplan.log; exit $$status

equivalence: $(PLACED_DEF)
	$(call prove_equivalence,$(BUILD)/equivalence,$(PLACED_NETLIST),$(STAGES))

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/signoff_early

ci-flow: place check-floorplan equivalence early

# FEED POINTS FOR STATIC DROP
power-sources: $(PLACED_DEF) flow/power_sources.py
	python3 flow/power_sources.py $(PLACED_DEF) signoff/$(DESIGN)_power.toml

# PICTURE
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ \
	openroad -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

clean:
	rm -rf $(BUILD)
