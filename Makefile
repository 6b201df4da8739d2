include tools/tools.mk
include tools/checks.mk
include tools/mutant_proofs.mk

.DEFAULT_GOAL := place

DESIGN = fdms
THREADS = 8
BUILD = build/$(DESIGN)
PLAN = $(BUILD)/plan
REPORTS = $(BUILD)/reports

# RELEASE
# Hand-off views carry the release and the last commit that changed the RTL, never the commit that
# adds the views, which would change them. Release 1.1 is an ECO on the routed database of release 1.0.
# Its make runs in a patched copy of the project, which is no checkout, so the parent make passes the
# commits of the RTL and of the patch, and the views name both. Release 1.2 is a metal-only ECO on the
# routed database of release 1.1, built in a copy that carries both patches.
# Release 1.3 is a speed grade of release 1.2, laid out again from synthesis in a copy that carries
# the two patches of 1.1 and 1.2 and a third of its own. Release 1.4 is release 1.3 with its power
# recovered, laid out again from synthesis in a copy that carries the three patches and a fourth; its
# make runs with GRADE set to the fourth patch's name. Release 2.0, the wide-line derivative, is laid out
# from synthesis in an outline of its own, in a copy that carries the four patches and a fifth, with GRADE
# set to the fifth patch's name. Release 2.1 is release 2.0 laid out again in a smaller outline, in a copy
# that carries the five patches and a sixth, with GRADE set to the sixth patch's name. Releases 1.5 and 2.2
# are a metal-only ECO on the routed databases of releases 1.4 and 2.1, in copies that carry those releases'
# patches and one more each; their make runs with GRADE set to the part's patch and ECO to the third ECO's.
ECO_NAME = eco1
ECO2_NAME = eco2
GRADE_NAME = 130
LP_NAME = 130lp
WIDE_NAME = wide
COMPACT_NAME = wide_compact
ECO3_NAME = eco3
ifeq ($(ECO),)
RTL_COMMIT := $(shell git log -1 --format=%H -- rtl/ 2>/dev/null | cut -c1-7)
ECO_COMMIT := $(shell git log -1 --format=%H -- eco/$(DESIGN)_$(ECO_NAME).patch 2>/dev/null | cut -c1-7)
ECO2_COMMIT := $(shell git log -1 --format=%H -- eco/$(DESIGN)_$(ECO2_NAME).patch 2>/dev/null | cut -c1-7)
GRADE_COMMIT := $(shell git log -1 --format=%H -- eco/$(DESIGN)_$(GRADE_NAME).patch 2>/dev/null | cut -c1-7)
LP_COMMIT := $(shell git log -1 --format=%H -- eco/$(DESIGN)_$(LP_NAME).patch 2>/dev/null | cut -c1-7)
WIDE_COMMIT := $(shell git log -1 --format=%H -- eco/$(DESIGN)_$(WIDE_NAME).patch 2>/dev/null | cut -c1-7)
COMPACT_COMMIT := $(shell git log -1 --format=%H -- eco/$(DESIGN)_$(COMPACT_NAME).patch 2>/dev/null | cut -c1-7)
LP_ECO3_COMMIT := $(shell git log -1 --format=%H -- eco/$(DESIGN)_$(LP_NAME)_$(ECO3_NAME).patch 2>/dev/null | cut -c1-7)
COMPACT_ECO3_COMMIT := $(shell git log -1 --format=%H -- eco/$(DESIGN)_$(COMPACT_NAME)_$(ECO3_NAME).patch 2>/dev/null | cut -c1-7)
FLOW_VARIANT = base
ifeq ($(GRADE),)
RELEASE = 1.0
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)
VIEW_SOURCE = $(RTL_COMMIT)
else ifeq ($(GRADE),$(GRADE_NAME))
RELEASE = 1.3
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)_$(ECO_NAME)_$(ECO_COMMIT)_$(ECO2_NAME)_$(ECO2_COMMIT)_$(GRADE)_$(GRADE_COMMIT)
VIEW_SOURCE = $(RTL_COMMIT) with patch $(ECO_NAME) of commit $(ECO_COMMIT), patch $(ECO2_NAME) of commit $(ECO2_COMMIT) \
	and patch $(GRADE) of commit $(GRADE_COMMIT)
else ifeq ($(GRADE),$(LP_NAME))
RELEASE = 1.4
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)_$(ECO_NAME)_$(ECO_COMMIT)_$(ECO2_NAME)_$(ECO2_COMMIT)_$(GRADE_NAME)_$(GRADE_COMMIT)_$(GRADE)_$(LP_COMMIT)
VIEW_SOURCE = $(RTL_COMMIT) with patch $(ECO_NAME) of commit $(ECO_COMMIT), patch $(ECO2_NAME) of commit $(ECO2_COMMIT), \
	patch $(GRADE_NAME) of commit $(GRADE_COMMIT) and patch $(GRADE) of commit $(LP_COMMIT)
else ifeq ($(GRADE),$(COMPACT_NAME))
RELEASE = 2.1
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)_$(ECO_NAME)_$(ECO_COMMIT)_$(ECO2_NAME)_$(ECO2_COMMIT)_$(GRADE_NAME)_$(GRADE_COMMIT)_$(LP_NAME)_$(LP_COMMIT)_$(WIDE_NAME)_$(WIDE_COMMIT)_$(GRADE)_$(COMPACT_COMMIT)
VIEW_SOURCE = $(RTL_COMMIT) with patch $(ECO_NAME) of commit $(ECO_COMMIT), patch $(ECO2_NAME) of commit $(ECO2_COMMIT), \
	patch $(GRADE_NAME) of commit $(GRADE_COMMIT), patch $(LP_NAME) of commit $(LP_COMMIT), patch $(WIDE_NAME) of commit $(WIDE_COMMIT) \
	and patch $(GRADE) of commit $(COMPACT_COMMIT)
else
RELEASE = 2.0
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)_$(ECO_NAME)_$(ECO_COMMIT)_$(ECO2_NAME)_$(ECO2_COMMIT)_$(GRADE_NAME)_$(GRADE_COMMIT)_$(LP_NAME)_$(LP_COMMIT)_$(GRADE)_$(WIDE_COMMIT)
VIEW_SOURCE = $(RTL_COMMIT) with patch $(ECO_NAME) of commit $(ECO_COMMIT), patch $(ECO2_NAME) of commit $(ECO2_COMMIT), \
	patch $(GRADE_NAME) of commit $(GRADE_COMMIT), patch $(LP_NAME) of commit $(LP_COMMIT) and patch $(GRADE) of commit $(WIDE_COMMIT)
endif
else ifeq ($(ECO),$(ECO3_NAME))
FLOW_VARIANT = $(ECO)
ifeq ($(GRADE),$(LP_NAME))
RELEASE = 1.5
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)_$(ECO_NAME)_$(ECO_COMMIT)_$(ECO2_NAME)_$(ECO2_COMMIT)_$(GRADE_NAME)_$(GRADE_COMMIT)_$(GRADE)_$(LP_COMMIT)_$(ECO)_$(LP_ECO3_COMMIT)
VIEW_SOURCE = $(RTL_COMMIT) with patch $(ECO_NAME) of commit $(ECO_COMMIT), patch $(ECO2_NAME) of commit $(ECO2_COMMIT), \
	patch $(GRADE_NAME) of commit $(GRADE_COMMIT), patch $(GRADE) of commit $(LP_COMMIT) and patch $(GRADE)_$(ECO) of commit $(LP_ECO3_COMMIT)
else
RELEASE = 2.2
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)_$(ECO_NAME)_$(ECO_COMMIT)_$(ECO2_NAME)_$(ECO2_COMMIT)_$(GRADE_NAME)_$(GRADE_COMMIT)_$(LP_NAME)_$(LP_COMMIT)_$(WIDE_NAME)_$(WIDE_COMMIT)_$(GRADE)_$(COMPACT_COMMIT)_$(ECO)_$(COMPACT_ECO3_COMMIT)
VIEW_SOURCE = $(RTL_COMMIT) with patch $(ECO_NAME) of commit $(ECO_COMMIT), patch $(ECO2_NAME) of commit $(ECO2_COMMIT), \
	patch $(GRADE_NAME) of commit $(GRADE_COMMIT), patch $(LP_NAME) of commit $(LP_COMMIT), patch $(WIDE_NAME) of commit $(WIDE_COMMIT), \
	patch $(GRADE) of commit $(COMPACT_COMMIT) and patch $(GRADE)_$(ECO) of commit $(COMPACT_ECO3_COMMIT)
endif
else ifeq ($(ECO),$(ECO_NAME))
RELEASE = 1.1
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)_$(ECO)_$(ECO_COMMIT)
FLOW_VARIANT = $(ECO)
VIEW_SOURCE = $(RTL_COMMIT) with patch $(ECO) of commit $(ECO_COMMIT)
else
RELEASE = 1.2
VIEW_TAG = $(DESIGN)_$(RELEASE)_$(RTL_COMMIT)_$(ECO_NAME)_$(ECO_COMMIT)_$(ECO)_$(ECO2_COMMIT)
FLOW_VARIANT = $(ECO)
VIEW_SOURCE = $(RTL_COMMIT) with patch $(ECO_NAME) of commit $(ECO_COMMIT) and patch $(ECO) of commit $(ECO2_COMMIT)
endif
# Each level has its own sign-off configuration, signoff/LEVEL.toml.
LEVEL = $(DESIGN)$(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO))
SYNTH_RESULTS = $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
RESULTS = $(BUILD)/results/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
LOGS = $(BUILD)/logs/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC = constraints/func.sdc
TEST_MODE_SDC = constraints/shift.sdc constraints/capture.sdc
MODE_SDC = $(FLOW_SDC) $(TEST_MODE_SDC)

# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The memories are those that design.json lists, so the wide-line derivative takes its 1024-word macros.
MACRO_MASTERS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lef/$(m).lef)

# Scan flops, latches and delay cells are left to the scan and hold steps of the layout, and the
# two-output flop is barred so that every register has a one-output scan twin.
SYNTH_DONT_USE = sg13g2_sdfrbp* sg13g2_sdfbbp_1 sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 \
	sg13g2_sighold sg13g2_antennanp

NETLIST = $(SYNTH_RESULTS)/1_2_yosys.v
STAGES = $(BUILD)/synth_stages
FLOORPLAN = $(RESULTS)/2_floorplan.odb
PLACED = $(RESULTS)/3_place.odb
PLACED_DEF = $(BUILD)/placed.def
PLACED_NETLIST = $(BUILD)/placed.v

# The stock flow takes the netlist of our own synthesis step and must never remake it.
export PLAN_DIR = $(abspath $(PLAN))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) FLOW_VARIANT=$(FLOW_VARIANT) \
	-o $(abspath $(NETLIST)) -o $(abspath $(SYNTH_RESULTS)/1_2_yosys.sdc)

.PHONY: synth floorplan place cts groute route gds views review signoff equivalence early early-netlist check-floorplan \
	check-floorplan-bad-input check-routed-floorplan power-sources picture ci-flow clean

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stamp is rewritten
# only when the checksums of its files differ from those of the last build.
SUMS = $(BUILD)/sums

define content_stamp
$(SUMS)/$(1).sum: FORCE
	@mkdir -p $(SUMS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl))
$(eval $(call content_stamp,plan,flow/floorplan.py))
$(eval $(call content_stamp,floorplan,flow/config.mk flow/tracks.tcl flow/layers.tcl flow/macros.tcl flow/pdn.tcl \
	flow/scan.tcl flow/scan_swap.tcl))
$(eval $(call content_stamp,place,flow/scan_stitch.tcl flow/pins.tcl flow/spare_groups.tcl flow/spare_sites.py \
	flow/spare_outputs.tcl flow/global_place_end.tcl $(wildcard flow/read_branches.tcl)))
$(eval $(call content_stamp,place_report,flow/report_place.tcl flow/timing_triage.py $(MODE_SDC)))
$(eval $(call content_stamp,cts,flow/config.mk flow/cts_repair.tcl flow/clock_skew.tcl flow/test_modes.tcl \
	constraints/flow.sdc $(TEST_MODE_SDC)))
$(eval $(call content_stamp,route,flow/config.mk flow/global_route.tcl flow/detail_route.tcl flow/test_modes.tcl \
	constraints/flow.sdc $(TEST_MODE_SDC)))
$(eval $(call content_stamp,views,flow/views.tcl flow/extract.tcl $(MODE_SDC)))

.PHONY: FORCE
FORCE:

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(SUMS)/synth.sum
	mkdir -p $(SYNTH_RESULTS) $(LOGS)
	DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIB_FILES="$(SLOW_LIBS)" SYNTH_LEF_FILES="$(TECH_LEF) $(word 1,$(CELL_LEFS))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$(abspath $@) SYNTH_STAGES=$(abspath $(STAGES)) \
	NUM_CORES=$(THREADS) $(call synthesize,$(LOGS)/1_2_synth.log)
	cp $(FLOW_SDC) $(SYNTH_RESULTS)/1_2_yosys.sdc

# FLOORPLAN
floorplan: $(FLOORPLAN)

$(PLAN)/plan.json: $(NETLIST) $(SUMS)/plan.sum
	python3 flow/floorplan.py --netlist $(NETLIST) $(foreach f,$(CELL_LEFS),--lef $(f)) --out $(PLAN)

$(FLOORPLAN): $(PLAN)/plan.json $(SUMS)/floorplan.sum
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) floorplan

# PLACEMENT
# Placement ends with a report that fails on a name in any mode's constraints that matches nothing,
# an unconstrained endpoint, an illegal macro or a supply pin that is not connected.
place: $(PLACED_DEF)

# A speed grade places its pins where release 1.2 has them. START_DEF names that release's routed DEF,
# which is copied only when its content changes.
# Release 1.4 places them where release 1.3 has them, the same places.
ifneq ($(filter $(GRADE_NAME) $(LP_NAME),$(GRADE)),)
FROZEN_DEF = $(BUILD)/frozen/$(DESIGN)_$(if $(filter $(LP_NAME),$(GRADE)),1.3,1.2).def
export PIN_DEF = $(abspath $(FROZEN_DEF))

# The grade carries the spare groups of release 1.1's plan, found by the same site script, and groups
# of spare muxes beside the RGB output registers.
export SPARE_GROUPS = 64
export SPARE_REACH = 150
export SPARE_OUTPUT_GROUPS = 4

$(FROZEN_DEF): FORCE
	@test -n "$(START_DEF)" || { echo "grade: START_DEF names no routed DEF of the release before"; exit 1; }
	mkdir -p $(dir $@)
	cmp -s $(START_DEF) $@ || cp $(START_DEF) $@
endif

# The wide-line derivative places its pins from its own plan. It carries the spare groups of release 1.3,
# as many for each square millimetre of its larger outline, and the same spare muxes at the RGB outputs.
ifeq ($(GRADE),$(WIDE_NAME))
export SPARE_GROUPS = 96
export SPARE_REACH = 150
export SPARE_OUTPUT_GROUPS = 4
endif

# Release 2.1 scales the general groups to its outline (96 x 4.17 / 5.22 mm2) and keeps the four groups
# at the RGB outputs, whose number follows the output bits.
ifeq ($(GRADE),$(COMPACT_NAME))
export SPARE_GROUPS = 77
export SPARE_REACH = 150
export SPARE_OUTPUT_GROUPS = 4

# Release 2.1 places its pins in release 2.0's order, read from release 2.0's routed DEF (START_DEF).
FROZEN_DEF = $(BUILD)/frozen/$(DESIGN)_2.0.def
export PIN_ORDER_DEF = $(abspath $(FROZEN_DEF))

$(FROZEN_DEF): FORCE
	@test -n "$(START_DEF)" || { echo "compact: START_DEF names no routed DEF of release 2.0"; exit 1; }
	mkdir -p $(dir $@)
	cmp -s $(START_DEF) $@ || cp $(START_DEF) $@
endif

$(PLACED): $(FLOORPLAN) $(SUMS)/place.sum $(FROZEN_DEF)
	rm -f $(RESULTS)/3_*
	$(ORFS) place

REPORT_ENV = PLACED_ODB=$(PLACED) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)"

$(PLACED_DEF): $(PLACED) $(SUMS)/place_report.sum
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

# CLOCK TREE
CTS = $(RESULTS)/4_cts.odb

cts: $(CTS)

$(CTS): $(PLACED) $(SUMS)/cts.sum
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts

# ROUTING
# Ideas are judged at global route, which groute stops at.
GROUTED = $(RESULTS)/5_1_grt.odb
ROUTED = $(RESULTS)/5_route.odb

groute: $(GROUTED)

$(GROUTED): $(CTS) $(SUMS)/route.sum
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) grt

route: $(ROUTED)

$(ROUTED): $(CTS) $(SUMS)/route.sum
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) route

# GDS
FINAL_DEF = $(BUILD)/final.def
FINAL_GDS = $(BUILD)/final.gds

gds: $(FINAL_GDS)

ifeq ($(ECO),)
$(FINAL_GDS): $(ROUTED)
	rm -f $(RESULTS)/6_*
	$(ORFS) finish
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
else ifeq ($(ECO),$(ECO_NAME))
# ECO STAGE
# The stage edits the routed database of release 1.0 (START_ODB, with its DEF and constraints) until it
# matches the netlist synthesized from the patched copy, and writes it as the filled database of its own
# flow variant. The stock flow's final report and GDS merge then run on it as on a routed database.
ECO_FILLED = $(RESULTS)/6_1_fill.odb
START_DB = $(BUILD)/start
SPARE_GROUPS = 64
SPARE_REACH = 150
$(eval $(call content_stamp,eco,flow/eco.tcl flow/eco_netlist.py flow/spares.tcl flow/spare_sites.py flow/test_modes.tcl \
	tools/eco_route.tcl \
	constraints/flow.sdc $(TEST_MODE_SDC)))

$(ECO_FILLED): $(NETLIST) $(SUMS)/eco.sum
	@test -n "$(START_ODB)" || { echo "eco: START_ODB names no routed database of release 1.0"; exit 1; }
	rm -rf $(RESULTS) $(START_DB) && mkdir -p $(RESULTS) $(LOGS) $(REPORTS) $(START_DB)
	cp $(START_DEF) $(START_DB)/$(DESIGN).def
	cp $(START_SDC) $(RESULTS)/6_1_fill.sdc
	python3 flow/eco_netlist.py --start $(START_NETLIST) --new $(NETLIST) --out $(RESULTS)/eco_edits.tcl \
	  > $(REPORTS)/eco_netlist.txt || { cat $(REPORTS)/eco_netlist.txt; exit 1; }
	cat $(REPORTS)/eco_netlist.txt
	python3 flow/spare_sites.py $(START_DEF) --groups $(SPARE_GROUPS) --reach $(SPARE_REACH) \
	  --out $(RESULTS)/spare_sites.tcl > $(REPORTS)/spare_sites.txt
	cat $(REPORTS)/spare_sites.txt
	START_ODB=$(START_ODB) ECO_EDITS=$(RESULTS)/eco_edits.tcl ECO_SPARE_SITES=$(RESULTS)/spare_sites.tcl \
	ECO_ODB=$@ REPORT_DIR=$(REPORTS) \
	SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" FLOW_TIMING_SDC=constraints/flow.sdc \
	TEST_MODE_SDC_FILES="$(TEST_MODE_SDC)" NUM_CORES=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) flow/eco.tcl > $(LOGS)/6_0_eco.log 2>&1 || { tail -20 $(LOGS)/6_0_eco.log; rm -f $@; exit 1; }
	grep "^ECO " $(LOGS)/6_0_eco.log

$(FINAL_GDS): $(ECO_FILLED)
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
else
# METAL-ONLY ECO STAGE
# The plan rewires cells of the start database, and the stage routes the touched nets and times their
# paths. It fails if any cell is added, removed, resized or moved. Release 1.2 maps the new registers and
# gates onto spare cells of release 1.1's database. Releases 1.5 and 2.2 tie the resets of the registers
# that the new netlist leaves without one to spare high ties of the database of release 1.4 or 2.1.
ECO_FILLED = $(RESULTS)/6_1_fill.odb
START_DB = $(BUILD)/start
ifeq ($(ECO),$(ECO3_NAME))
METAL_PLAN_SCRIPT = flow/reset_tie_plan.py
METAL_EDITS = $(RESULTS)/reset_edits.tcl
METAL_PLAN = python3 $(METAL_PLAN_SCRIPT) --def $(START_DEF) --netlist $(NETLIST) --edits $(METAL_EDITS) \
	--report $(REPORTS)/reset_tie_plan.txt
else
METAL_PLAN_SCRIPT = flow/spare_plan.py
METAL_EDITS = $(RESULTS)/spare_edits.tcl
METAL_PLAN = python3 $(METAL_PLAN_SCRIPT) $(START_DEF) --edits $(METAL_EDITS) --report $(REPORTS)/spare_plan.txt \
	> /dev/null || { cat $(REPORTS)/spare_plan.txt; exit 1; }
endif
$(eval $(call content_stamp,$(ECO),flow/eco_metal.tcl $(METAL_PLAN_SCRIPT) flow/test_modes.tcl tools/eco_route.tcl \
	constraints/flow.sdc $(TEST_MODE_SDC)))

$(ECO_FILLED): $(NETLIST) $(SUMS)/$(ECO).sum
	@test -n "$(START_ODB)" || { echo "eco: START_ODB names no routed database to start from"; exit 1; }
	rm -rf $(RESULTS) $(START_DB) && mkdir -p $(RESULTS) $(LOGS) $(REPORTS) $(START_DB)
	cp $(START_DEF) $(START_DB)/$(DESIGN).def
	cp $(START_SDC) $(RESULTS)/6_1_fill.sdc
	$(METAL_PLAN)
	START_ODB=$(START_ODB) ECO_EDITS=$(METAL_EDITS) ECO_ODB=$@ \
	SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" FLOW_TIMING_SDC=constraints/flow.sdc \
	TEST_MODE_SDC_FILES="$(TEST_MODE_SDC)" NUM_CORES=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) flow/eco_metal.tcl > $(LOGS)/6_0_eco.log 2>&1 || { grep "^METAL" $(LOGS)/6_0_eco.log; tail -5 $(LOGS)/6_0_eco.log; rm -f $@; exit 1; }
	grep "^METAL \(start\|pins\|cells\|touched\|routed\|chains\)" $(LOGS)/6_0_eco.log

$(FINAL_GDS): $(ECO_FILLED)
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	python3 flow/spare_report.py $(FINAL_DEF) > $(REPORTS)/spares.txt
	head -8 $(REPORTS)/spares.txt

# Picture of the touched nets' wires and the rewired cells.
.PHONY: metal-picture

metal-picture: $(FINAL_GDS)
	python3 flow/eco2_picture.py $(FINAL_DEF) $(METAL_EDITS) $(foreach f,$(CELL_LEFS),--lef $(f)) --pixels 700 \
	  --out $(BUILD)/metal_change.png
endif

# HAND-OFF VIEWS
# Every view carries the release and the RTL commit in its name and header. Each corner's timing view
# and each mode's constraints are written in a session of their own.
VIEWS = $(BUILD)/views
VIEW_WORK = $(BUILD)/view_work
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(VIEWS)/$(VIEW_TAG).spef
VIEW_ENV = LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" FINAL_ODB=$(FINAL_ODB) FINAL_GDS=$(FINAL_GDS) \
	FINAL_NETLIST=$(RESULTS)/6_final.v VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_TAG=$(VIEW_TAG) \
	RELEASE=$(RELEASE) RTL_COMMIT="$(VIEW_SOURCE)" PLATFORM_DIR=$(PLATFORM_DIR) SDC_DIR=constraints \
	VIEW_SDC=$(VIEW_WORK)/timing_view.sdc

$(eval $(call content_stamp,view_scripts,flow/scan_chains.tcl))

# Release 1.0 went out with timing views of the functional mode only. From release 1.1 on, set
# SHIFT_LIBERTY = 1 for views of the shift mode at slow and fast, which time the scan and BIST ports.
SHIFT_LIBERTY = 0
SHIFT_SDC = constraints/shift.sdc
SHIFT_VIEWS = $(if $(filter 1,$(SHIFT_LIBERTY)),shift_slow shift_fast)

# From release 1.4 on, the views' parasitics are extracted from the routed DEF by OpenROAD's extractor,
# as sign-off extracts its own. The router's extraction of release 1.4's layout read 6.3% more
# capacitance (median over nets) than sign-off's with the same rules, which made its views up to 69 ps
# optimistic at the slow corner (run 50). Releases 1.0 to 1.3 keep the views that they were released with.
VIEW_OPEN_EXTRACTION = $(if $(filter $(LP_NAME) $(WIDE_NAME) $(COMPACT_NAME),$(GRADE)),1,0)

# The views are written again whenever the set of views or what they name as their source changes.
$(SUMS)/view_set.sum: FORCE
	@mkdir -p $(SUMS)
	@echo "mode views: $(SHIFT_VIEWS); source: $(VIEW_SOURCE); open extraction: $(VIEW_OPEN_EXTRACTION)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call write_view,VIEW,LIBERTY,ENVIRONMENT)
define write_view
	$(VIEW_ENV) $(3) VIEW=$(1) LIB_FILES="$(2)" $(PNR) flow/views.tcl > $(LOGS)/views_$(1).log 2>&1 \
	  || { tail -5 $(LOGS)/views_$(1).log; exit 1; }
endef

.PHONY: manifest committed-views

views: $(VIEWS)/fdms.v

$(VIEWS)/$(VIEW_TAG).v: $(FINAL_GDS) $(SUMS)/views.sum $(SUMS)/view_scripts.sum $(SUMS)/view_set.sum
	@test -n "$(RTL_COMMIT)" || { echo "views: no commit has changed rtl/, so the views have no tag"; exit 1; }
	@test -n "$(ECO)$(GRADE)" || git diff --quiet HEAD -- rtl/ || { echo "views: rtl/ differs from its commit $(RTL_COMMIT)"; exit 1; }
	rm -rf $(VIEWS) $(VIEW_WORK) && mkdir -p $(VIEWS) $(VIEW_WORK)
ifeq ($(VIEW_OPEN_EXTRACTION),1)
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" EXTRACT_DEF=$(FINAL_DEF) EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(VIEW_WORK)/extracted.spef openroad -exit -no_init -no_splash flow/extract.tcl \
	  > $(LOGS)/views_extract.log 2>&1 || { tail -5 $(LOGS)/views_extract.log; exit 1; }
	$(call write_view,layout,$(TYP_LIBS),VIEW_SPEF=$(VIEW_WORK)/extracted.spef)
else
	$(call write_view,layout,$(TYP_LIBS))
endif
	grep -v "^set_driving_cell" $(FLOW_SDC) > $(VIEW_WORK)/timing_view.sdc
	$(call write_view,slow,$(SLOW_LIBS))
	$(call write_view,typ,$(TYP_LIBS))
	$(call write_view,fast,$(FAST_LIBS))
ifeq ($(SHIFT_LIBERTY),1)
	grep -v "^set_driving_cell" $(SHIFT_SDC) > $(VIEW_WORK)/timing_view_shift.sdc
	$(call write_view,shift_slow,$(SLOW_LIBS),VIEW_SDC=$(VIEW_WORK)/timing_view_shift.sdc)
	$(call write_view,shift_fast,$(FAST_LIBS),VIEW_SDC=$(VIEW_WORK)/timing_view_shift.sdc)
endif
	$(call write_view,func,$(TYP_LIBS))
	$(call write_view,shift,$(TYP_LIBS))
	$(call write_view,capture,$(TYP_LIBS))
	$(VIEW_ENV) $(PNR) flow/scan_chains.tcl > $(LOGS)/views_scan_chains.log 2>&1 \
	  || { tail -5 $(LOGS)/views_scan_chains.log; exit 1; }
	grep "FLW-0956" $(LOGS)/views_scan_chains.log

# The own checks and the design review still read the netlist under its old name.
$(VIEWS)/fdms.v: $(VIEWS)/$(VIEW_TAG).v
	ln -sf $(VIEW_TAG).v $@

# The power step writes its report into the same folder, and the manifest must follow it.
POWER_REPORT = $(VIEWS)/$(VIEW_TAG)_power.rpt

manifest: $(VIEWS)/fdms.v
	python3 flow/manifest.py $(VIEWS) --tag $(VIEW_TAG) --release $(RELEASE) --commit "$(VIEW_SOURCE)" \
	  $(if $(SHIFT_VIEWS),--shift-liberty) \
	  --power $(POWER_REPORT) --out $(VIEWS)/$(VIEW_TAG)_manifest.txt

# The text views that integration reads are kept in the repository, and sign-off holds them equal
# to the ones just built.
COMMITTED_VIEWS = $(VIEW_TAG).lef $(VIEW_TAG)_slow.lib $(VIEW_TAG)_typ.lib $(VIEW_TAG)_fast.lib \
	$(foreach view,$(SHIFT_VIEWS),$(VIEW_TAG)_$(view).lib) \
	$(VIEW_TAG)_func.sdc $(VIEW_TAG)_shift.sdc $(VIEW_TAG)_capture.sdc $(VIEW_TAG)_scan_chains.txt

# Each release keeps its own views, so only this release's files are replaced.
committed-views: $(VIEWS)/fdms.v
	rm -f views/$(DESIGN)_$(RELEASE)_*
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# READ-BACK OF THE VIEWS
# The open timer, not the layout tool that wrote them, reads the LEF and each corner's Liberty around one
# instance in a small top, with each mode's port budgets as the top would set them. Its port slacks are
# compared with those of the last sign-off run. A run empties its folder, so point SIGNOFF_REFERENCE at a
# copy to compare the views with an earlier one.
SIGNOFF_REFERENCE = build/signoff/$(LEVEL)
READ_BACK = $(BUILD)/read_back
READ_BACK_CORNERS = slow:$(firstword $(SLOW_LIBS)):slow_1p08V_125C typ:$(firstword $(TYP_LIBS)):typ_1p20V_25C \
	fast:$(firstword $(FAST_LIBS)):fast_1p32V_m40C
READ_BACK_COMPARE = python3 flow/read_back.py --reference $(SIGNOFF_REFERENCE)/timing \
	$(foreach view,$(SHIFT_VIEWS),--mode-view $(view))

# The top's constraints of the speed grade differ from the others by the core period alone, and
# release 1.4 has the grade's period. The wide-line derivative has the base period, and its copy carries
# a top with its wider BIST address.
VIEWS_TOP_SDC = tests/cases/views_top$(if $(filter $(GRADE_NAME) $(LP_NAME),$(GRADE)),_$(GRADE_NAME))

# $(call read_back_views,RESULTS,LIBERTY_FOLDER) times every mode at every corner. A mode is read through
# its own Liberty where the views have one at that corner, and through the functional one elsewhere.
define read_back_views
	rm -rf $(1) && mkdir -p $(1)
	for mode in func shift capture; do \
	  for entry in $(READ_BACK_CORNERS); do \
	    corner=$${entry%%:*}; folder=$${entry##*:}; cells=$${entry#*:}; cells=$${cells%:*}; \
	    view=$$corner; case " $(SHIFT_VIEWS) " in *" $${mode}_$$corner "*) view=$${mode}_$$corner;; esac; \
	    TECH_LEF=$(TECH_LEF) BLOCK_LEF=$(VIEWS)/$(VIEW_TAG).lef LIB_FILES="$$cells $(2)/$(VIEW_TAG)_$$view.lib" \
	    TOP_NETLIST=tests/cases/views_top.v TOP_SDC=$(VIEWS_TOP_SDC)_$$mode.sdc \
	    SIGNOFF_TIMING=$(SIGNOFF_REFERENCE)/timing/$$mode/$$folder/sta.tsv OUT=$(1)/$${mode}_$$corner.tsv \
	    openroad -exit -no_init -no_splash flow/read_back.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
	      || { tail -3 $(1)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
endef

.PHONY: views-read-back views-read-back-bad-input

views-read-back: $(VIEWS)/fdms.v flow/read_back.tcl flow/read_back.py
	$(call read_back_views,$(READ_BACK),$(VIEWS))
	$(READ_BACK_COMPARE) --results $(READ_BACK) > $(READ_BACK)/comparison.txt; status=$$?; \
	  sed -n '/^Summary/,$$p' $(READ_BACK)/comparison.txt; exit $$status

# The slow shift view with every delay and constraint halved must fail the comparison (exit 1), with
# optimistic checks at that mode and corner only.
READ_BACK_BAD = $(BUILD)/read_back_bad

views-read-back-bad-input: $(VIEWS)/fdms.v flow/read_back.tcl flow/read_back.py tests/cases/checks/scale_liberty.py
	@test "$(SHIFT_LIBERTY)" = 1 || { echo "views-read-back-bad-input: cannot run without the shift views (SHIFT_LIBERTY = 1)"; exit 2; }
	rm -rf $(READ_BACK_BAD) && mkdir -p $(READ_BACK_BAD)/liberty
	cp $(VIEWS)/*.lib $(READ_BACK_BAD)/liberty/
	python3 tests/cases/checks/scale_liberty.py 0.5 $(VIEWS)/$(VIEW_TAG)_shift_slow.lib \
	  $(READ_BACK_BAD)/liberty/$(VIEW_TAG)_shift_slow.lib
	$(call read_back_views,$(READ_BACK_BAD)/tables,$(READ_BACK_BAD)/liberty)
	$(READ_BACK_COMPARE) --results $(READ_BACK_BAD)/tables > $(READ_BACK_BAD)/comparison.txt; status=$$?; \
	  sed -n '/over the tolerance/,/^$$/p' $(READ_BACK_BAD)/comparison.txt > $(READ_BACK_BAD)/optimistic.txt; \
	  sed -n '/^Summary/,$$p' $(READ_BACK_BAD)/comparison.txt; \
	  test $$status -eq 1 && grep -q "^shift    slow" $(READ_BACK_BAD)/optimistic.txt \
	  && ! grep -v -e "^shift    slow" -e "over the tolerance" -e "^$$" $(READ_BACK_BAD)/optimistic.txt

# DESIGN REVIEW REPORTS
# Read capture at the SRAM pins, hold into the SRAMs after the tree, and the paths to bist_dout in
# each mode, on the routed design.
review: $(VIEWS)/fdms.v flow/review.tcl
	for mode in func shift capture; do \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) SDC_DIR=constraints REVIEW_MODE=$$mode REPORT_DIR=$(REPORTS) \
	  $(PNR) flow/review.tcl > $(LOGS)/review_$$mode.log 2>&1 || { tail -5 $(LOGS)/review_$$mode.log; exit 1; }; \
	done
	cat $(REPORTS)/sram_capture.rpt $(REPORTS)/sram_hold.rpt
	head -9 $(REPORTS)/bist_dout_*.rpt

# SIGN-OFF
# Everything is built again from the sources. HOME must be set: the extractor behind sign-off's LVS
# crashed (signal 11) in a run with HOME unset and passed with it set. The project's own checks run even
# where the sign-off command fails, and either failure fails the target. The power check writes its report
# into the views, so the manifest follows the checks, and the views are read back against this run's port
# slacks.
# The layouts are built first, one after the other: the ECOs of releases 1.1, 1.2, 1.5 and 2.2 edit the
# routed database before each, and the grades take their pins from the release before. Each level's
# sign-off, own checks, manifest and read-back then run in its own copy and folder, in four lanes side by
# side with four, four, four and three threads, and the release runs of 2.1 and 2.2 follow them.
# VIEWS_BUILT keeps the lanes from building copies or views again, which two lanes would otherwise do
# in one folder.
LANE_THREADS = 4
LAST_LANE_THREADS = 3
LANE_MAKE = $(MAKE) --no-print-directory THREADS=$(LANE_THREADS) WIDE_THREADS=$(LANE_THREADS) VIEWS_BUILT=1
LAST_LANE_MAKE = $(MAKE) --no-print-directory THREADS=$(LAST_LANE_THREADS) COMPACT_THREADS=$(LAST_LANE_THREADS) VIEWS_BUILT=1

.PHONY: base-signoff signoff-lane-1 signoff-lane-2 signoff-lane-3 signoff-lane-4

signoff:
	@test -n "$$HOME" && test -d "$$HOME" && test -w "$$HOME" || { echo "signoff: HOME must name a writable folder, since the LVS extractor that sign-off runs crashed without one"; exit 1; }
	$(MAKE) clean
	$(MAKE) gds views eco-views eco2-views grade-views lp-views wide-views compact-views lp-eco3-views compact-eco3-views
	status=0; \
	$(LANE_MAKE) signoff-lane-1 > build/signoff_lane_1.log 2>&1 & one=$$!; \
	$(LANE_MAKE) signoff-lane-2 > build/signoff_lane_2.log 2>&1 & two=$$!; \
	$(LANE_MAKE) signoff-lane-3 > build/signoff_lane_3.log 2>&1 & three=$$!; \
	$(LAST_LANE_MAKE) signoff-lane-4 > build/signoff_lane_4.log 2>&1 & four=$$!; \
	wait $$one || status=1; wait $$two || status=1; wait $$three || status=1; wait $$four || status=1; \
	grep -H -E "^SIGNOFF |^make.*Error|^read-back:" build/signoff_lane_*.log; \
	$(MAKE) --no-print-directory compact-release > build/signoff_release_2_1.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory compact-eco3-release > build/signoff_release_2_2.log 2>&1 || status=1; \
	grep -H -E "^SIGNOFF |^make.*Error" build/signoff_release_2_1.log build/signoff_release_2_2.log; \
	exit $$status

# Releases 1.4 and 1.5 with their release runs.
signoff-lane-1:
	status=0; \
	$(MAKE) lp-signoff || status=1; \
	$(MAKE) lp-release || status=1; \
	$(MAKE) lp-eco3-signoff || status=1; \
	$(MAKE) lp-eco3-release || status=1; \
	exit $$status

# Release 1.3 with its release run, then release 1.0.
signoff-lane-2:
	status=0; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) grade-release || status=1; \
	$(MAKE) base-signoff || status=1; \
	exit $$status

# Release 2.0 with its release run, then releases 1.2 and 1.1.
signoff-lane-3:
	status=0; \
	$(MAKE) wide-signoff || status=1; \
	$(MAKE) wide-release || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# Releases 2.1 and 2.2. Their release runs end make signoff, once every lane is done.
signoff-lane-4:
	status=0; \
	$(MAKE) compact-signoff || status=1; \
	$(MAKE) compact-eco3-signoff || status=1; \
	exit $$status

base-signoff: $(if $(VIEWS_BUILT),,views)
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks check-bad-inputs || status=1; \
	$(MAKE) manifest views-read-back || status=1; \
	exit $$status

# RELEASE 1.1
# The patch in eco/ changes the RTL, the model and the testbench. It is applied to a copy of the
# checkout's files under build/, and that copy's own make synthesizes it with the same script, runs the
# ECO stage on this build's routed database, and writes the views of release 1.1. Files are copied only
# where their content changed, so the copy's stages are redone only when their inputs change.
ECO_COPY = build/$(ECO_NAME)
ECO_PATCH = eco/$(DESIGN)_$(ECO_NAME).patch
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_COPY) ECO=$(ECO_NAME) RTL_COMMIT=$(RTL_COMMIT) \
	ECO_COMMIT=$(ECO_COMMIT) PLAN_DIR=$(abspath $(PLAN)) SHIFT_LIBERTY=1 THREADS=$(THREADS) \
	START_ODB=$(abspath $(FINAL_ODB)) START_DEF=$(abspath $(FINAL_DEF)) \
	START_SDC=$(abspath $(RESULTS)/6_final.sdc) START_NETLIST=$(abspath $(RESULTS)/6_final.v)

.PHONY: eco-copy eco-gds eco-views eco-signoff eco-function eco-committed-views eco-picture

eco-copy:
	@test -n "$(ECO_COMMIT)" || { echo "eco: no commit has changed eco/"; exit 1; }
	rm -rf $(ECO_COPY).new && mkdir -p $(ECO_COPY).new $(ECO_COPY)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(ECO_COPY).new
	patch -p1 -s --fuzz=0 -d $(ECO_COPY).new < $(ECO_PATCH)
	rsync -rlc --delete --exclude /build $(ECO_COPY).new/ $(ECO_COPY)/
	rm -rf $(ECO_COPY).new

eco-gds: $(FINAL_GDS) eco-copy
	$(ECO_MAKE) gds

eco-views: $(FINAL_GDS) eco-copy
	@git diff --quiet HEAD -- rtl/ eco/ || { echo "views: rtl/ or eco/ differs from its commit"; exit 1; }
	$(ECO_MAKE) views

# The ECO's own checks read its views; its sign-off runs from the copy's root, where the RTL is patched.
eco-signoff: $(if $(VIEWS_BUILT),,eco-views)
	status=0; \
	cd $(ECO_COPY) && signoff run signoff/$(DESIGN)_$(ECO_NAME).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	cd $(CURDIR); \
	$(ECO_MAKE) -k checks check-bad-inputs || status=1; \
	$(ECO_MAKE) manifest views-read-back || status=1; \
	exit $$status

# Picture of the ECO's cells around the median's new registers, kept in runs/.
eco-picture: eco-gds
	python3 flow/eco_picture.py $(ECO_COPY)/build/$(DESIGN)/start/$(DESIGN).def $(ECO_COPY)/build/$(DESIGN)/final.def \
	  $(foreach f,$(CELL_LEFS),--lef $(f)) --out runs/eco1_median.png

# The views of release 1.1 are written in the copy and kept beside those of release 1.0.
eco-committed-views: eco-views
	$(ECO_MAKE) committed-views
	rm -f views/$(DESIGN)_1.1_*
	cp $(ECO_COPY)/views/$(DESIGN)_1.1_* views/

eco-function: eco-copy
	cd $(ECO_COPY) && python3 -m unittest discover -s model
	cd $(ECO_COPY) && signoff run signoff/$(DESIGN)_$(ECO_NAME).toml --only $(SIGNOFF_FUNCTION) \
	  --out build/signoff_function

# RELEASE 1.2
# The second patch applies after the first to another copy. That copy's make rewires spare cells of
# release 1.1's routed database, which the first copy builds, and writes the views of release 1.2.
ECO2_COPY = build/$(ECO2_NAME)
ECO2_PATCH = eco/$(DESIGN)_$(ECO2_NAME).patch
ECO_RESULTS = $(ECO_COPY)/$(BUILD)/results/ihp-sg13g2/$(DESIGN)/$(ECO_NAME)
ECO2_MAKE = $(MAKE) --no-print-directory -C $(ECO2_COPY) ECO=$(ECO2_NAME) RTL_COMMIT=$(RTL_COMMIT) PLAN_DIR=$(abspath $(PLAN)) \
	ECO_COMMIT=$(ECO_COMMIT) ECO2_COMMIT=$(ECO2_COMMIT) SHIFT_LIBERTY=1 THREADS=$(THREADS) \
	START_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) START_DEF=$(abspath $(ECO_COPY)/$(FINAL_DEF)) \
	START_SDC=$(abspath $(ECO_RESULTS)/6_final.sdc)

.PHONY: eco2-copy eco2-gds eco2-views eco2-signoff eco2-function eco2-committed-views eco2-plan-table eco2-picture

eco2-copy:
	@test -n "$(ECO2_COMMIT)" || { echo "eco2: no commit has changed $(ECO2_PATCH)"; exit 1; }
	rm -rf $(ECO2_COPY).new && mkdir -p $(ECO2_COPY).new $(ECO2_COPY)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(ECO2_COPY).new
	patch -p1 -s --fuzz=0 -d $(ECO2_COPY).new < $(ECO_PATCH)
	patch -p1 -s --fuzz=0 -d $(ECO2_COPY).new < $(ECO2_PATCH)
	rsync -rlc --delete --exclude /build $(ECO2_COPY).new/ $(ECO2_COPY)/
	rm -rf $(ECO2_COPY).new

eco2-gds: eco-gds eco2-copy
	$(ECO2_MAKE) gds

eco2-views: eco-gds eco2-copy
	@git diff --quiet HEAD -- rtl/ eco/ || { echo "views: rtl/ or eco/ differs from its commit"; exit 1; }
	$(ECO2_MAKE) views

eco2-signoff: $(if $(VIEWS_BUILT),,eco2-views)
	status=0; \
	cd $(ECO2_COPY) && signoff run signoff/$(DESIGN)_$(ECO2_NAME).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	cd $(CURDIR); \
	$(ECO2_MAKE) -k checks check-bad-inputs || status=1; \
	$(ECO2_MAKE) manifest views-read-back || status=1; \
	exit $$status

eco2-committed-views: eco2-views
	$(ECO2_MAKE) committed-views
	rm -f views/$(DESIGN)_1.2_*
	cp $(ECO2_COPY)/views/$(DESIGN)_1.2_* views/

# Picture of the touched nets' wires and the used spares, kept in runs/.
eco2-picture: eco2-gds
	python3 flow/eco2_picture.py $(ECO2_COPY)/$(FINAL_DEF) \
	  $(ECO2_COPY)/$(BUILD)/results/ihp-sg13g2/$(DESIGN)/$(ECO2_NAME)/spare_edits.tcl \
	  $(foreach f,$(CELL_LEFS),--lef $(f)) --out runs/eco2_swap.png

# The plan's map of spare cells, kept in doc/, from release 1.1's routed DEF.
eco2-plan-table: eco-gds
	python3 flow/spare_plan.py $(ECO_COPY)/$(FINAL_DEF) --edits $(BUILD)/spare_edits.tcl \
	  --report $(BUILD)/spare_plan.txt --table doc/release_1_2_spares.rst > /dev/null

eco2-function: eco2-copy
	cd $(ECO2_COPY) && python3 -m unittest discover -s model
	cd $(ECO2_COPY) && signoff run signoff/$(DESIGN)_$(ECO2_NAME).toml --only $(SIGNOFF_FUNCTION) \
	  --out build/signoff_function

# Proofs of three mutant survivors of release 1.2, each under the condition of its claim in the run record.
# The blanking term is proved by induction, first its invariants on the line timing alone and then the
# miter with the same invariants. Release 2.0 leaves the same blanking survivor in its wider line timing,
# which gets the same two inductions with the harness and miter set to its 12-bit width. Each bad input
# must be found different (exit 1).
LINE_TIMING_HARNESS = line_timing_invariants.sv line_timing_harness.sv
LINE_TIMING_MITER = line_timing_invariants.sv line_timing_miter.sv
WIDE_LINE_TIMING = WIDTH_BITS=12

.PHONY: mutant-proofs
mutant-proofs: eco2-copy wide-copy
	@missed=; \
	$(call prove_mutant,$(ECO2_COPY),lab_product_bit8,fdms_lab_convert,clk,any_state,CUBE_ROOT_SEGMENTS=128) \
	  || missed="$$missed lab_product_bit8"; \
	$(call prove_mutant,$(ECO2_COPY),median_equal_swap,fdms_median9,clk,any_state,) \
	  || missed="$$missed median_equal_swap"; \
	$(call induct,$(ECO2_COPY),line_timing_invariants,,fdms_line_timing_harness,$(LINE_TIMING_HARNESS)) \
	  || missed="$$missed line_timing_invariants"; \
	$(call induct,$(ECO2_COPY),blanking_short_idle,blanking_short_idle,fdms_line_timing_miter,$(LINE_TIMING_MITER)) \
	  || missed="$$missed blanking_short_idle"; \
	$(call induct,$(WIDE_COPY),wide_line_timing_invariants,,fdms_line_timing_harness,$(LINE_TIMING_HARNESS),$(WIDE_LINE_TIMING)) \
	  || missed="$$missed wide_line_timing_invariants"; \
	$(call induct,$(WIDE_COPY),wide_blanking_short_idle,blanking_short_idle,fdms_line_timing_miter,$(LINE_TIMING_MITER),$(WIDE_LINE_TIMING)) \
	  || missed="$$missed wide_blanking_short_idle"; \
	$(call prove_mutant,$(ECO2_COPY),lab_product_bit9,fdms_lab_convert,clk,any_state,CUBE_ROOT_SEGMENTS=128); \
	  test $$? -eq 1 || missed="$$missed lab_product_bit9(bad_input)"; \
	$(call induct,$(ECO2_COPY),since_start_reset_zero,since_start_reset_zero,fdms_line_timing_harness,$(LINE_TIMING_HARNESS)); \
	  test $$? -eq 1 || missed="$$missed since_start_reset_zero(bad_input)"; \
	$(call induct,$(ECO2_COPY),blanking_short_no_minimum,blanking_short_no_minimum,fdms_line_timing_miter,$(LINE_TIMING_MITER)); \
	  test $$? -eq 1 || missed="$$missed blanking_short_no_minimum(bad_input)"; \
	$(call induct,$(WIDE_COPY),wide_since_start_reset_zero,since_start_reset_zero,fdms_line_timing_harness,$(LINE_TIMING_HARNESS),$(WIDE_LINE_TIMING)); \
	  test $$? -eq 1 || missed="$$missed wide_since_start_reset_zero(bad_input)"; \
	$(call induct,$(WIDE_COPY),wide_blanking_short_narrow_sum,blanking_short_narrow_sum,fdms_line_timing_miter,$(LINE_TIMING_MITER),$(WIDE_LINE_TIMING)); \
	  test $$? -eq 1 || missed="$$missed wide_blanking_short_narrow_sum(bad_input)"; \
	test -z "$$missed" || { echo "not proved, or a bad input not found different:$$missed"; exit 1; }

# RELEASE 1.3
# The speed grade's patch applies after the two ECO patches to a third copy, whose make runs the whole
# flow from synthesis at the grade's clock. The grade keeps release 1.0's floorplan plan, so its outline
# and pins are those of every release, and it is built on its own, not on another release's database.
GRADE_COPY = build/$(DESIGN)_$(GRADE_NAME)
GRADE_PATCH = eco/$(DESIGN)_$(GRADE_NAME).patch
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_COPY) GRADE=$(GRADE_NAME) RTL_COMMIT=$(RTL_COMMIT) \
	ECO_COMMIT=$(ECO_COMMIT) ECO2_COMMIT=$(ECO2_COMMIT) GRADE_COMMIT=$(GRADE_COMMIT) SHIFT_LIBERTY=1 \
	THREADS=$(THREADS) START_DEF=$(abspath $(ECO2_COPY)/$(FINAL_DEF))

.PHONY: grade-copy grade-scope grade-scope-bad-input grade-picture grade-place grade-gds grade-views grade-signoff grade-release grade-function \
	grade-committed-views

# The grade's patch may change the RTL, the constraints, design.json and the flow, never the bench, its
# cases or the model, which stay as released in 1.2.
GRADE_LOCKED = tb/ tests/cases/ model/

grade-scope:
	python3 flow/patch_scope.py $(GRADE_PATCH) $(foreach path,$(GRADE_LOCKED),--locked $(path))

# A patch that edits a bench case must fail the scope check (exit 1).
grade-scope-bad-input:
	python3 flow/patch_scope.py tests/cases/checks/bench_patch.patch $(foreach path,$(GRADE_LOCKED),--locked $(path)); \
	  test $$? -eq 1

grade-copy: grade-scope
	@test -n "$(GRADE_COMMIT)" || { echo "grade: no commit has changed $(GRADE_PATCH)"; exit 1; }
	rm -rf $(GRADE_COPY).new && mkdir -p $(GRADE_COPY).new $(GRADE_COPY)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(GRADE_COPY).new
	patch -p1 -s --fuzz=0 -d $(GRADE_COPY).new < $(ECO_PATCH)
	patch -p1 -s --fuzz=0 -d $(GRADE_COPY).new < $(ECO2_PATCH)
	patch -p1 -s --fuzz=0 -d $(GRADE_COPY).new < $(GRADE_PATCH)
	rsync -rlc --delete --exclude /build $(GRADE_COPY).new/ $(GRADE_COPY)/
	rm -rf $(GRADE_COPY).new

grade-place: eco2-gds grade-copy
	$(GRADE_MAKE) place

grade-gds: eco2-gds grade-copy
	$(GRADE_MAKE) gds

grade-views: eco2-gds grade-copy
	@git diff --quiet HEAD -- rtl/ eco/ || { echo "views: rtl/ or eco/ differs from its commit"; exit 1; }
	$(GRADE_MAKE) views

GRADE_SIGNOFF = signoff/$(DESIGN)_$(GRADE_NAME).toml

grade-signoff: $(if $(VIEWS_BUILT),,grade-views)
	status=0; \
	cd $(GRADE_COPY) && signoff run $(GRADE_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	cd $(CURDIR); \
	$(GRADE_MAKE) -k checks check-bad-inputs || status=1; \
	$(GRADE_MAKE) manifest views-read-back || status=1; \
	exit $$status

# The release bars of the grade, on the database that grade-signoff judged.
grade-release:
	cd $(GRADE_COPY) && signoff run $(GRADE_SIGNOFF) -j $(THREADS) --release --out build/signoff_release

grade-committed-views: grade-views
	$(GRADE_MAKE) committed-views
	rm -f views/$(DESIGN)_1.3_*
	cp $(GRADE_COPY)/views/$(DESIGN)_1.3_* views/

# Picture of the grade's routed layout, kept in runs/.
grade-picture: grade-gds
	$(GRADE_MAKE) $(BUILD)/routed.png
	cp $(GRADE_COPY)/$(BUILD)/routed.png runs/release_1_3.png

grade-function: grade-copy
	cd $(GRADE_COPY) && signoff run $(GRADE_SIGNOFF) --only $(GRADE_FUNCTION) --out build/signoff_function

# RELEASE 1.4
# The power recovery's patch applies after the grade's to a fourth copy, whose make runs the whole flow
# from synthesis at the grade's clock, in release 1.3's outline and with its pins.
LP_COPY = build/$(DESIGN)_$(LP_NAME)
LP_PATCH = eco/$(DESIGN)_$(LP_NAME).patch
LP_MAKE = $(MAKE) --no-print-directory -C $(LP_COPY) GRADE=$(LP_NAME) RTL_COMMIT=$(RTL_COMMIT) \
	ECO_COMMIT=$(ECO_COMMIT) ECO2_COMMIT=$(ECO2_COMMIT) GRADE_COMMIT=$(GRADE_COMMIT) LP_COMMIT=$(LP_COMMIT) \
	SHIFT_LIBERTY=1 THREADS=$(THREADS) START_DEF=$(abspath $(GRADE_COPY)/$(FINAL_DEF))
LP_SIGNOFF = signoff/$(DESIGN)_$(LP_NAME).toml

.PHONY: lp-copy lp-scope lp-scope-bad-input lp-picture lp-place lp-gds lp-views lp-signoff lp-release lp-function \
	lp-committed-views

# Like the grade's, the patch may change the RTL, the constraints, design.json and the flow, never the
# bench, its cases or the model.
lp-scope:
	python3 flow/patch_scope.py $(LP_PATCH) $(foreach path,$(GRADE_LOCKED),--locked $(path))

lp-scope-bad-input:
	python3 flow/patch_scope.py tests/cases/checks/bench_patch.patch $(foreach path,$(GRADE_LOCKED),--locked $(path)); \
	  test $$? -eq 1

lp-copy: lp-scope
	@test -n "$(LP_COMMIT)" || { echo "lp: no commit has changed $(LP_PATCH)"; exit 1; }
	rm -rf $(LP_COPY).new && mkdir -p $(LP_COPY).new $(LP_COPY)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(LP_COPY).new
	patch -p1 -s --fuzz=0 -d $(LP_COPY).new < $(ECO_PATCH)
	patch -p1 -s --fuzz=0 -d $(LP_COPY).new < $(ECO2_PATCH)
	patch -p1 -s --fuzz=0 -d $(LP_COPY).new < $(GRADE_PATCH)
	patch -p1 -s --fuzz=0 -d $(LP_COPY).new < $(LP_PATCH)
	rsync -rlc --delete --exclude /build $(LP_COPY).new/ $(LP_COPY)/
	rm -rf $(LP_COPY).new

lp-place: grade-gds lp-copy
	$(LP_MAKE) place

lp-gds: grade-gds lp-copy
	$(LP_MAKE) gds

lp-views: grade-gds lp-copy
	@git diff --quiet HEAD -- rtl/ eco/ || { echo "views: rtl/ or eco/ differs from its commit"; exit 1; }
	$(LP_MAKE) views

lp-signoff: $(if $(VIEWS_BUILT),,lp-views)
	status=0; \
	cd $(LP_COPY) && signoff run $(LP_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	cd $(CURDIR); \
	$(LP_MAKE) -k checks check-bad-inputs || status=1; \
	$(LP_MAKE) manifest views-read-back || status=1; \
	exit $$status

lp-release:
	cd $(LP_COPY) && signoff run $(LP_SIGNOFF) -j $(THREADS) --release --out build/signoff_release

lp-committed-views: lp-views
	$(LP_MAKE) committed-views
	rm -f views/$(DESIGN)_1.4_*
	cp $(LP_COPY)/views/$(DESIGN)_1.4_* views/

lp-picture: lp-gds
	$(LP_MAKE) $(BUILD)/routed.png
	cp $(LP_COPY)/$(BUILD)/routed.png runs/release_1_4.png

lp-function: lp-copy
	cd $(LP_COPY) && signoff run $(LP_SIGNOFF) --only $(GRADE_FUNCTION) --out build/signoff_function

# RELEASE 2.0
# The wide-line derivative's patch applies after the four released patches to a fifth copy, whose make
# runs the whole flow from synthesis in the derivative's own outline, with its own pins and memories. It
# takes no database of another release, so it is built beside them.
WIDE_COPY = build/$(DESIGN)_$(WIDE_NAME)
WIDE_PATCH = eco/$(DESIGN)_$(WIDE_NAME).patch
WIDE_THREADS = $(THREADS)
WIDE_MAKE = $(MAKE) --no-print-directory -C $(WIDE_COPY) GRADE=$(WIDE_NAME) RTL_COMMIT=$(RTL_COMMIT) \
	ECO_COMMIT=$(ECO_COMMIT) ECO2_COMMIT=$(ECO2_COMMIT) GRADE_COMMIT=$(GRADE_COMMIT) LP_COMMIT=$(LP_COMMIT) \
	WIDE_COMMIT=$(WIDE_COMMIT) SHIFT_LIBERTY=1 THREADS=$(WIDE_THREADS)
WIDE_SIGNOFF = signoff/$(DESIGN)_$(WIDE_NAME).toml

.PHONY: wide-copy wide-scope wide-scope-bad-input wide-picture wide-place wide-gds wide-views wide-signoff wide-release \
	wide-function wide-committed-views wide-power-sources

# The derivative's patch may change the RTL, the model, the bench and its cases, the constraints, the flow,
# design.json and the port lists of the own checks' two benches, and nothing else: not the released
# patches, the sign-off configuration or its limits, the views, the checks' scripts or the documents.
WIDE_ALLOWED = rtl/ model/ tb/ tests/cases/ constraints/ flow/ design.json checks/reset_x_tb.sv checks/scan_shift_tb.sv

wide-scope:
	python3 flow/patch_scope.py $(WIDE_PATCH) $(foreach path,$(WIDE_ALLOWED),--allowed $(path))

# A patch that also edits the derivative's limits and a released patch must fail the scope check (exit 1).
wide-scope-bad-input:
	python3 flow/patch_scope.py tests/cases/checks/wide_patch.patch $(foreach path,$(WIDE_ALLOWED),--allowed $(path)); \
	  test $$? -eq 1

wide-copy: wide-scope
	@test -n "$(WIDE_COMMIT)" || { echo "wide: no commit has changed $(WIDE_PATCH)"; exit 1; }
	rm -rf $(WIDE_COPY).new && mkdir -p $(WIDE_COPY).new $(WIDE_COPY)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(WIDE_COPY).new
	patch -p1 -s --fuzz=0 -d $(WIDE_COPY).new < $(ECO_PATCH)
	patch -p1 -s --fuzz=0 -d $(WIDE_COPY).new < $(ECO2_PATCH)
	patch -p1 -s --fuzz=0 -d $(WIDE_COPY).new < $(GRADE_PATCH)
	patch -p1 -s --fuzz=0 -d $(WIDE_COPY).new < $(LP_PATCH)
	patch -p1 -s --fuzz=0 -d $(WIDE_COPY).new < $(WIDE_PATCH)
	rsync -rlc --delete --exclude /build $(WIDE_COPY).new/ $(WIDE_COPY)/
	rm -rf $(WIDE_COPY).new

wide-place: wide-copy
	$(WIDE_MAKE) place

wide-gds: wide-copy
	$(WIDE_MAKE) gds

wide-views: wide-copy
	@git diff --quiet HEAD -- rtl/ eco/ || { echo "views: rtl/ or eco/ differs from its commit"; exit 1; }
	$(WIDE_MAKE) views

# The grid's feed points follow the derivative's own outline, and are kept beside the others in signoff/.
wide-power-sources: wide-copy
	$(WIDE_MAKE) power-sources
	cp $(WIDE_COPY)/$(WIDE_SIGNOFF:.toml=_power.toml) signoff/

wide-signoff: $(if $(VIEWS_BUILT),,wide-views)
	status=0; \
	cd $(WIDE_COPY) && signoff run $(WIDE_SIGNOFF) -j $(WIDE_THREADS) $(SIGNOFF_ARGS) || status=1; \
	cd $(CURDIR); \
	$(WIDE_MAKE) -k checks check-bad-inputs || status=1; \
	$(WIDE_MAKE) manifest views-read-back || status=1; \
	exit $$status

wide-release:
	cd $(WIDE_COPY) && signoff run $(WIDE_SIGNOFF) -j $(WIDE_THREADS) --release --out build/signoff_release

wide-committed-views: wide-views
	$(WIDE_MAKE) committed-views
	rm -f views/$(DESIGN)_2.0_*
	cp $(WIDE_COPY)/views/$(DESIGN)_2.0_* views/

wide-picture: wide-gds
	$(WIDE_MAKE) $(BUILD)/routed.png
	cp $(WIDE_COPY)/$(BUILD)/routed.png runs/release_2_0.png

wide-function: wide-copy
	cd $(WIDE_COPY) && python3 -m unittest discover -s model
	cd $(WIDE_COPY) && signoff run $(WIDE_SIGNOFF) --only $(GRADE_FUNCTION) --out build/signoff_function

# RELEASE 2.1
# The area-recovered derivative's patch applies after the five released patches to a sixth copy, whose
# make runs the whole flow from synthesis in the derivative's smaller outline, with release 2.0's RTL,
# bench, pins in their order and memories.
COMPACT_COPY = build/$(DESIGN)_$(COMPACT_NAME)
COMPACT_PATCH = eco/$(DESIGN)_$(COMPACT_NAME).patch
COMPACT_THREADS = $(THREADS)
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_COPY) GRADE=$(COMPACT_NAME) RTL_COMMIT=$(RTL_COMMIT) \
	ECO_COMMIT=$(ECO_COMMIT) ECO2_COMMIT=$(ECO2_COMMIT) GRADE_COMMIT=$(GRADE_COMMIT) LP_COMMIT=$(LP_COMMIT) \
	WIDE_COMMIT=$(WIDE_COMMIT) COMPACT_COMMIT=$(COMPACT_COMMIT) SHIFT_LIBERTY=1 THREADS=$(COMPACT_THREADS) \
	START_DEF=$(abspath $(WIDE_COPY)/$(FINAL_DEF))
COMPACT_SIGNOFF = signoff/$(DESIGN)_$(COMPACT_NAME).toml

# The patch may change the constraints, the flow, the floorplan, the synthesis settings and its own
# sign-off files, never the RTL, the model, the bench, its cases or the released patches. Of design.json
# it may change the flow, goal, spec and lineage entries, but not the bench or the file lists.
COMPACT_RELEASED = $(ECO_PATCH) $(ECO2_PATCH) $(GRADE_PATCH) $(LP_PATCH) $(WIDE_PATCH)
COMPACT_LOCKED = rtl/ model/ tb/ tests/cases/ $(COMPACT_RELEASED)
COMPACT_FROZEN = bench files inc top model macros
COMPACT_SCOPE = $(foreach path,$(COMPACT_LOCKED),--locked $(path)) --json design.json \
	$(foreach key,$(COMPACT_FROZEN),--frozen $(key)) $(foreach released,$(COMPACT_RELEASED),--base $(released))
COMPACT_BAD_INPUTS = rtl model tb cases bench files released

.PHONY: compact-copy compact-scope compact-scope-bad-input compact-picture compact-place compact-groute compact-gds \
	compact-views compact-signoff compact-release compact-function compact-committed-views compact-power-sources

compact-scope:
	python3 flow/patch_scope.py $(COMPACT_PATCH) $(COMPACT_SCOPE)

# Each bad input must fail the scope check (exit 1), and a patch of the flow alone must pass it.
compact-scope-bad-input:
	status=0; \
	for input in $(COMPACT_BAD_INPUTS); do \
	  python3 flow/patch_scope.py tests/cases/checks/compact_$$input.patch $(COMPACT_SCOPE); \
	  test $$? -eq 1 || { echo "compact scope: compact_$$input.patch was not rejected"; status=1; }; \
	done; \
	python3 flow/patch_scope.py tests/cases/checks/compact_flow.patch $(COMPACT_SCOPE) || status=1; \
	exit $$status

compact-copy: compact-scope
	@test -n "$(COMPACT_COMMIT)" || { echo "compact: no commit has changed $(COMPACT_PATCH)"; exit 1; }
	rm -rf $(COMPACT_COPY).new && mkdir -p $(COMPACT_COPY).new $(COMPACT_COPY)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(COMPACT_COPY).new
	patch -p1 -s --fuzz=0 -d $(COMPACT_COPY).new < $(ECO_PATCH)
	patch -p1 -s --fuzz=0 -d $(COMPACT_COPY).new < $(ECO2_PATCH)
	patch -p1 -s --fuzz=0 -d $(COMPACT_COPY).new < $(GRADE_PATCH)
	patch -p1 -s --fuzz=0 -d $(COMPACT_COPY).new < $(LP_PATCH)
	patch -p1 -s --fuzz=0 -d $(COMPACT_COPY).new < $(WIDE_PATCH)
	patch -p1 -s --fuzz=0 -d $(COMPACT_COPY).new < $(COMPACT_PATCH)
	rsync -rlc --delete --exclude /build $(COMPACT_COPY).new/ $(COMPACT_COPY)/
	rm -rf $(COMPACT_COPY).new

compact-place: wide-gds compact-copy
	$(COMPACT_MAKE) place

compact-groute: wide-gds compact-copy
	$(COMPACT_MAKE) groute

compact-gds: wide-gds compact-copy
	$(COMPACT_MAKE) gds

compact-views: wide-gds compact-copy
	@git diff --quiet HEAD -- rtl/ eco/ || { echo "views: rtl/ or eco/ differs from its commit"; exit 1; }
	$(COMPACT_MAKE) views

# The grid's feed points follow the smaller outline, and are kept beside the others in signoff/.
compact-power-sources: wide-gds compact-copy
	$(COMPACT_MAKE) power-sources
	cp $(COMPACT_COPY)/$(COMPACT_SIGNOFF:.toml=_power.toml) signoff/

compact-signoff: $(if $(VIEWS_BUILT),,compact-views)
	status=0; \
	cd $(COMPACT_COPY) && signoff run $(COMPACT_SIGNOFF) -j $(COMPACT_THREADS) $(SIGNOFF_ARGS) || status=1; \
	cd $(CURDIR); \
	$(COMPACT_MAKE) -k checks check-bad-inputs || status=1; \
	$(COMPACT_MAKE) manifest views-read-back || status=1; \
	exit $$status

compact-release:
	cd $(COMPACT_COPY) && signoff run $(COMPACT_SIGNOFF) -j $(COMPACT_THREADS) --release --out build/signoff_release

compact-committed-views: compact-views
	$(COMPACT_MAKE) committed-views
	rm -f views/$(DESIGN)_2.1_*
	cp $(COMPACT_COPY)/views/$(DESIGN)_2.1_* views/

compact-picture: compact-gds
	$(COMPACT_MAKE) $(BUILD)/routed.png
	cp $(COMPACT_COPY)/$(BUILD)/routed.png runs/release_2_1.png

# The area-recovered derivative runs release 2.0's bench, coverage and mutants in its copy. Its model is
# release 2.0's, whose tests wide-function runs.
compact-function: compact-copy
	cd $(COMPACT_COPY) && signoff run $(COMPACT_SIGNOFF) --only $(GRADE_FUNCTION) --out build/signoff_function

# RELEASES 1.5 AND 2.2
# The third ECO's patch gives the APB side's synchronizers of the core's levels no reset and adds a test of
# the first access after presetn to the bench. One patch applies after release 1.4's patches and another
# after release 2.1's, each to a copy of its own, whose make ties the synchronizers' resets in the routed
# database of its part. The patches may change the RTL and the bench, and nothing else.
ECO3_ALLOWED = rtl/ tb/
ECO3_SCOPE = $(foreach path,$(ECO3_ALLOWED),--allowed $(path))

.PHONY: eco3-scope eco3-scope-bad-input eco3-plan-bad-input

eco3-scope:
	python3 flow/patch_scope.py $(LP_ECO3_PATCH) $(ECO3_SCOPE)
	python3 flow/patch_scope.py $(COMPACT_ECO3_PATCH) $(ECO3_SCOPE)

# A patch that edits the model, and one that edits a released patch, must each fail the scope check (exit 1).
eco3-scope-bad-input:
	status=0; \
	for input in model released; do \
	  python3 flow/patch_scope.py tests/cases/checks/compact_$$input.patch $(ECO3_SCOPE); \
	  test $$? -eq 1 || { echo "eco3 scope: compact_$$input.patch was not rejected"; status=1; }; \
	done; \
	exit $$status

# The plan must find nothing to tie in release 1.4's own netlist (exit 1). It reads release 1.4's layout,
# which make signoff builds first.
eco3-plan-bad-input:
	@test -f $(LP_COPY)/$(FINAL_DEF) && test -f $(LP_COPY)/$(NETLIST) || { echo "eco3: release 1.4 is not built"; exit 2; }
	python3 flow/reset_tie_plan.py --def $(LP_COPY)/$(FINAL_DEF) --netlist $(LP_COPY)/$(NETLIST) \
	  --edits $(BUILD)/eco3_bad_edits.tcl --report $(BUILD)/eco3_bad_plan.txt; test $$? -eq 1

# Release 1.5, on release 1.4's routed database.
LP_ECO3_COPY = build/$(DESIGN)_$(LP_NAME)_$(ECO3_NAME)
LP_ECO3_PATCH = eco/$(DESIGN)_$(LP_NAME)_$(ECO3_NAME).patch
LP_RESULTS = $(LP_COPY)/$(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
LP_ECO3_MAKE = $(MAKE) --no-print-directory -C $(LP_ECO3_COPY) GRADE=$(LP_NAME) ECO=$(ECO3_NAME) RTL_COMMIT=$(RTL_COMMIT) \
	ECO_COMMIT=$(ECO_COMMIT) ECO2_COMMIT=$(ECO2_COMMIT) GRADE_COMMIT=$(GRADE_COMMIT) LP_COMMIT=$(LP_COMMIT) \
	LP_ECO3_COMMIT=$(LP_ECO3_COMMIT) SHIFT_LIBERTY=1 THREADS=$(THREADS) PLAN_DIR=$(abspath $(LP_COPY)/$(PLAN)) \
	START_ODB=$(abspath $(LP_RESULTS)/6_final.odb) START_DEF=$(abspath $(LP_COPY)/$(FINAL_DEF)) \
	START_SDC=$(abspath $(LP_RESULTS)/6_final.sdc)
LP_ECO3_SIGNOFF = signoff/$(DESIGN)_$(LP_NAME)_$(ECO3_NAME).toml

.PHONY: lp-eco3-copy lp-eco3-gds lp-eco3-views lp-eco3-signoff lp-eco3-release lp-eco3-function lp-eco3-committed-views \
	lp-eco3-picture

lp-eco3-copy: eco3-scope
	@test -n "$(LP_ECO3_COMMIT)" || { echo "eco3: no commit has changed $(LP_ECO3_PATCH)"; exit 1; }
	rm -rf $(LP_ECO3_COPY).new && mkdir -p $(LP_ECO3_COPY).new $(LP_ECO3_COPY)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(LP_ECO3_COPY).new
	for patch in $(ECO_PATCH) $(ECO2_PATCH) $(GRADE_PATCH) $(LP_PATCH) $(LP_ECO3_PATCH); do \
	  patch -p1 -s --fuzz=0 -d $(LP_ECO3_COPY).new < $$patch || exit 1; \
	done
	rsync -rlc --delete --exclude /build $(LP_ECO3_COPY).new/ $(LP_ECO3_COPY)/
	rm -rf $(LP_ECO3_COPY).new

lp-eco3-gds: lp-gds lp-eco3-copy
	$(LP_ECO3_MAKE) gds

lp-eco3-views: lp-gds lp-eco3-copy
	@git diff --quiet HEAD -- rtl/ eco/ || { echo "views: rtl/ or eco/ differs from its commit"; exit 1; }
	$(LP_ECO3_MAKE) views

lp-eco3-signoff: $(if $(VIEWS_BUILT),,lp-eco3-views)
	status=0; \
	cd $(LP_ECO3_COPY) && signoff run $(LP_ECO3_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	cd $(CURDIR); \
	$(LP_ECO3_MAKE) -k checks check-bad-inputs || status=1; \
	$(MAKE) --no-print-directory eco3-plan-bad-input || status=1; \
	$(LP_ECO3_MAKE) manifest views-read-back || status=1; \
	exit $$status

lp-eco3-release:
	cd $(LP_ECO3_COPY) && signoff run $(LP_ECO3_SIGNOFF) -j $(THREADS) --release --out build/signoff_release

lp-eco3-committed-views: lp-eco3-views
	$(LP_ECO3_MAKE) committed-views
	rm -f views/$(DESIGN)_1.5_*
	cp $(LP_ECO3_COPY)/views/$(DESIGN)_1.5_* views/

# Picture of the rewired registers and the tie nets' new wires, kept in runs/.
lp-eco3-picture: lp-eco3-gds
	$(LP_ECO3_MAKE) metal-picture
	cp $(LP_ECO3_COPY)/$(BUILD)/metal_change.png runs/release_1_5_ties.png

lp-eco3-function: lp-eco3-copy
	cd $(LP_ECO3_COPY) && signoff run $(LP_ECO3_SIGNOFF) --only $(GRADE_FUNCTION) --out build/signoff_function

# Release 2.2, on release 2.1's routed database.
COMPACT_ECO3_COPY = build/$(DESIGN)_$(COMPACT_NAME)_$(ECO3_NAME)
COMPACT_ECO3_PATCH = eco/$(DESIGN)_$(COMPACT_NAME)_$(ECO3_NAME).patch
COMPACT_RESULTS = $(COMPACT_COPY)/$(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
COMPACT_ECO3_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_ECO3_COPY) GRADE=$(COMPACT_NAME) ECO=$(ECO3_NAME) \
	RTL_COMMIT=$(RTL_COMMIT) ECO_COMMIT=$(ECO_COMMIT) ECO2_COMMIT=$(ECO2_COMMIT) GRADE_COMMIT=$(GRADE_COMMIT) \
	LP_COMMIT=$(LP_COMMIT) WIDE_COMMIT=$(WIDE_COMMIT) COMPACT_COMMIT=$(COMPACT_COMMIT) \
	COMPACT_ECO3_COMMIT=$(COMPACT_ECO3_COMMIT) SHIFT_LIBERTY=1 THREADS=$(COMPACT_THREADS) PLAN_DIR=$(abspath $(COMPACT_COPY)/$(PLAN)) \
	START_ODB=$(abspath $(COMPACT_RESULTS)/6_final.odb) START_DEF=$(abspath $(COMPACT_COPY)/$(FINAL_DEF)) \
	START_SDC=$(abspath $(COMPACT_RESULTS)/6_final.sdc)
COMPACT_ECO3_SIGNOFF = signoff/$(DESIGN)_$(COMPACT_NAME)_$(ECO3_NAME).toml

.PHONY: compact-eco3-copy compact-eco3-gds compact-eco3-views compact-eco3-signoff compact-eco3-release \
	compact-eco3-function compact-eco3-committed-views compact-eco3-picture

compact-eco3-copy: eco3-scope
	@test -n "$(COMPACT_ECO3_COMMIT)" || { echo "eco3: no commit has changed $(COMPACT_ECO3_PATCH)"; exit 1; }
	rm -rf $(COMPACT_ECO3_COPY).new && mkdir -p $(COMPACT_ECO3_COPY).new $(COMPACT_ECO3_COPY)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(COMPACT_ECO3_COPY).new
	for patch in $(COMPACT_RELEASED) $(COMPACT_PATCH) $(COMPACT_ECO3_PATCH); do \
	  patch -p1 -s --fuzz=0 -d $(COMPACT_ECO3_COPY).new < $$patch || exit 1; \
	done
	rsync -rlc --delete --exclude /build $(COMPACT_ECO3_COPY).new/ $(COMPACT_ECO3_COPY)/
	rm -rf $(COMPACT_ECO3_COPY).new

compact-eco3-gds: compact-gds compact-eco3-copy
	$(COMPACT_ECO3_MAKE) gds

compact-eco3-views: compact-gds compact-eco3-copy
	@git diff --quiet HEAD -- rtl/ eco/ || { echo "views: rtl/ or eco/ differs from its commit"; exit 1; }
	$(COMPACT_ECO3_MAKE) views

compact-eco3-signoff: $(if $(VIEWS_BUILT),,compact-eco3-views)
	status=0; \
	cd $(COMPACT_ECO3_COPY) && signoff run $(COMPACT_ECO3_SIGNOFF) -j $(COMPACT_THREADS) $(SIGNOFF_ARGS) || status=1; \
	cd $(CURDIR); \
	$(COMPACT_ECO3_MAKE) -k checks check-bad-inputs || status=1; \
	$(COMPACT_ECO3_MAKE) manifest views-read-back || status=1; \
	exit $$status

compact-eco3-release:
	cd $(COMPACT_ECO3_COPY) && signoff run $(COMPACT_ECO3_SIGNOFF) -j $(COMPACT_THREADS) --release --out build/signoff_release

compact-eco3-committed-views: compact-eco3-views
	$(COMPACT_ECO3_MAKE) committed-views
	rm -f views/$(DESIGN)_2.2_*
	cp $(COMPACT_ECO3_COPY)/views/$(DESIGN)_2.2_* views/

compact-eco3-picture: compact-eco3-gds
	$(COMPACT_ECO3_MAKE) metal-picture
	cp $(COMPACT_ECO3_COPY)/$(BUILD)/metal_change.png runs/release_2_2_ties.png

compact-eco3-function: compact-eco3-copy
	cd $(COMPACT_ECO3_COPY) && signoff run $(COMPACT_ECO3_SIGNOFF) --only $(GRADE_FUNCTION) --out build/signoff_function

# STANDARD-CELL AREA BY CLASS
# The routed layout's cells by class beside another routed DEF (AREA_BEFORE, for example release 2.0's).
AREA_BEFORE =

.PHONY: area-breakdown

area-breakdown: $(FINAL_GDS)
	python3 flow/area_breakdown.py $(FINAL_DEF) $(foreach f,$(TECH_LEF) $(CELL_LEFS),--lef $(f)) --label $(RELEASE) \
	  $(if $(AREA_BEFORE),--before $(AREA_BEFORE))

# CHECKS OF THE PLACED DESIGN
FLOORPLAN_CHECK_ENV = LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" FLOW_CONFIG=flow/config.mk FLOW_LAYERS=flow/layers.tcl \
	FLOW_PLAN=$(PLAN_DIR)/plan.json UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE)

check-floorplan: $(PLACED_DEF) flow/check_floorplan.tcl
	$(FLOORPLAN_CHECK_ENV) CHECKED_DEF=$(PLACED_DEF) CHECKED_STAGE=placed \
	openroad -exit -no_init -no_splash flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Utilization|Chain|[0-9]+ checks)" $(LOGS)/check_floorplan.log; exit $$status

# $(call floorplan_bad_input,DEF,STAGE,OUT) flips a memory of the DEF and moves lab2's edge onto a strap,
# which the check must both report (exit 1).
floorplan_bad_input = python3 tests/cases/checks/break_floorplan.py $(1) $(3).def \
	&& { $(FLOORPLAN_CHECK_ENV) CHECKED_DEF=$(3).def CHECKED_STAGE=$(2) \
	  openroad -exit -no_init -no_splash flow/check_floorplan.tcl > $(3).log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL .* is placed" $(3).log && grep "^FAIL a TopMetal1 strap runs 0.00 um from lab2" $(3).log; }

check-floorplan-bad-input: $(PLACED_DEF) flow/check_floorplan.tcl
	mkdir -p $(CHECKS)/bad
	$(call floorplan_bad_input,$(PLACED_DEF),placed,$(CHECKS)/bad/placed_floorplan)

# The routed layout of every level is held to the same floorplan and scan targets, where CI places only
# releases 1.0 and 2.0.
check-routed-floorplan:
	mkdir -p $(CHECKS)
	$(FLOORPLAN_CHECK_ENV) CHECKED_DEF=$(CHECK_DEF) CHECKED_STAGE=routed \
	openroad -exit -no_init -no_splash flow/check_floorplan.tcl > $(CHECKS)/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Utilization|Chain|[0-9]+ checks)" $(CHECKS)/check_floorplan.log; exit $$status

equivalence: $(PLACED_DEF)
	$(call prove_equivalence,$(BUILD)/equivalence,$(PLACED_NETLIST),$(STAGES))

early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# A level that CI does not place is held to its constraints on its synthesized netlist, without taps.
early-netlist: $(NETLIST)
	signoff run signoff/$(LEVEL).toml --early $(NETLIST) --out $(BUILD)/signoff_early_netlist

ci-flow: place check-floorplan check-floorplan-bad-input equivalence early

# FEED POINTS FOR STATIC DROP
power-sources: $(PLACED_DEF) flow/power_sources.py
	python3 flow/power_sources.py $(PLACED_DEF) signoff/$(DESIGN)$(if $(filter $(WIDE_NAME) $(COMPACT_NAME),$(GRADE)),_$(GRADE))_power.toml

# POWER AT A STAGE
# The bench's full-load run on the netlist of one stage (STAGE = 4_cts or 5_1_grt; before the tree the
# clock is ideal and has no power), with wires estimated from placement, to judge a lever before
# routing. flow/power_breakdown.py groups the instances' power by class and unit.
STAGE = 5_1_grt
STAGE_POWER = $(BUILD)/stage_power/$(STAGE)

.PHONY: stage-power

stage-power:
	rm -rf $(STAGE_POWER) && mkdir -p $(STAGE_POWER)
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" STAGE_ODB=$(RESULTS)/$(STAGE).odb STAGE_OUT=$(STAGE_POWER)/stage \
	  $(PNR) flow/stage_export.tcl > $(STAGE_POWER)/export.log 2>&1 || { tail -3 $(STAGE_POWER)/export.log; exit 1; }
	$(call dump_activity,$(STAGE_POWER)/stage.v,workload +period_ns=$(BENCH_PERIOD),$(STAGE_POWER)/workload.vcd)
	$(call vcd_ids,$(STAGE_POWER)/workload.vcd)
	PB_LIBS="$(TYP_LIBS)" PB_LEFS="$(TECH_LEF) $(CELL_LEFS)" PB_DEF=$(STAGE_POWER)/stage.def PB_SDC=$(FLOW_SDC) \
	  PB_VCD=$(STAGE_POWER)/workload.vcd PB_SCOPE=fdms_tb/dut PB_OUT=$(STAGE_POWER) PB_QUICK=1 \
	  openroad -no_splash -no_init -threads 4 -exit flow/power_breakdown.tcl > $(STAGE_POWER)/breakdown.log 2>&1; \
	  status=$$?; rm -f $(STAGE_POWER)/workload.vcd; test $$status -eq 0 || { tail -3 $(STAGE_POWER)/breakdown.log; exit 1; }
	python3 flow/power_breakdown.py $(STAGE_POWER) --quick --label "$(STAGE), full load, estimated wires" \
	  --json $(STAGE_POWER)/breakdown.json > $(STAGE_POWER)/breakdown.rst
	sed -n 3,17p $(STAGE_POWER)/breakdown.rst

# PICTURES
picture: $(BUILD)/placed.png $(BUILD)/routed.png

$(BUILD)/placed.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ PICTURE_WIDTH=1600 \
	openroad -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

$(BUILD)/routed.png: $(FINAL_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ PICTURE_WIDTH=800 \
	openroad -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1

clean:
	rm -rf $(BUILD) $(ECO_COPY) $(ECO2_COPY) $(GRADE_COPY) $(LP_COPY) $(WIDE_COPY) $(COMPACT_COPY) $(LP_ECO3_COPY) \
	  $(COMPACT_ECO3_COPY)

# CONTINUOUS INTEGRATION
# The README's test command.
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
GRADE_FUNCTION = design,bench,coverage,mutants

.PHONY: ci model-test function
ci: model-test function ci-flow eco-function eco2-function grade-scope grade-scope-bad-input grade-function \
	lp-scope lp-scope-bad-input lp-function wide-scope wide-scope-bad-input wide-function wide-ci-flow \
	compact-scope compact-scope-bad-input compact-function eco3-scope eco3-scope-bad-input lp-eco3-function \
	compact-eco3-function early-netlists

# CI places releases 1.0 and 2.0, which start from synthesis alone, and checks their floorplans, scan chains,
# equivalence and constraints. The other levels start from another release's routed layout: their
# constraints are held to their synthesized netlists here, and their floorplans and chains to their routed
# layouts in make signoff (check-routed-floorplan).
.PHONY: wide-ci-flow early-netlists

wide-ci-flow: wide-copy
	$(WIDE_MAKE) ci-flow

early-netlists: eco-copy eco2-copy grade-copy lp-copy compact-copy lp-eco3-copy compact-eco3-copy
	$(ECO_MAKE) early-netlist
	$(ECO2_MAKE) early-netlist
	$(GRADE_MAKE) early-netlist
	$(LP_MAKE) early-netlist
	$(COMPACT_MAKE) early-netlist
	$(LP_ECO3_MAKE) early-netlist
	$(COMPACT_ECO3_MAKE) early-netlist

model-test:
	python3 -m unittest discover -s model

function:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff_function

# OWN CHECKS
# They read the routed views, which make views writes. The SPEF comes from the kit's one set of rules.
CHECKS = $(BUILD)/checks
CHECK_NETLIST = $(VIEWS)/fdms.v
CHECK_DEF = $(FINAL_DEF)
CHECK_GDS = $(FINAL_GDS)
CHECK_SPEF = $(FINAL_SPEF)
LIBERTY_ARGS = $(foreach f,$(SLOW_LIBS),--liberty $(f))
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.PHONY: checks check-clock-gating check-reset-x check-scan check-utilization check-topmetal2 check-power check-routed-floorplan \
	check-bad-inputs check-unloaded-outputs check-spares check-floorplan-bad-input

# From release 1.3 on, no cell but a spare may drive nothing. Releases 1.1 and 1.2 keep the 18 tie cells
# that the router's repair of release 1.1 left without a load, so the check joins the grade's list only.
GRADE_CHECKS = $(if $(GRADE),check-unloaded-outputs check-spares)

checks: check-clock-gating check-reset-x check-scan check-utilization check-topmetal2 check-power check-routed-floorplan \
	$(GRADE_CHECKS)

check-clock-gating:
	python3 checks/clock_gating.py $(CHECK_NETLIST) $(LIBERTY_ARGS)

check-reset-x:
	mkdir -p $(CHECKS)
	python3 checks/reset_x.py --label RTL --log $(CHECKS)/reset_x_rtl.log -- \
	  $(call simulate_rtl,fdms_reset_x_tb,checks/reset_x_tb.sv)
	python3 checks/reset_x.py --label netlist --log $(CHECKS)/reset_x_netlist.log -- \
	  $(call simulate_netlist,fdms_reset_x_tb,checks/reset_x_tb.sv,$(CHECK_NETLIST))

check-scan:
	mkdir -p $(CHECKS)
	python3 checks/scan_shift.py $(CHECK_NETLIST) $(LIBERTY_ARGS) --log $(CHECKS)/scan_shift.log -- \
	  $(call simulate_netlist,fdms_scan_tb,checks/scan_shift_tb.sv,$(CHECK_NETLIST))

# The speed grade keeps release 1.2's outline, so its utilization is reported against the outline's 53%
# with a second point for what the grade adds: the hold buffers of its larger margin, the spare groups and
# the scan input flops (about 0.4 point over release 1.2's 53.66%). Release 1.4 is reported against
# release 1.3's 54.05% within one point, and release 2.1 against the 65.8% of its routed trial (run 76).
UTILIZATION_TARGET = $(if $(filter $(LP_NAME),$(GRADE)),54.05,$(if $(filter $(COMPACT_NAME),$(GRADE)),65.8,53))
UTILIZATION_TOLERANCE = $(if $(filter $(GRADE_NAME),$(GRADE)),2,1)

check-utilization:
	python3 checks/utilization.py $(CHECK_DEF) $(foreach f,$(TECH_LEF) $(CELL_LEFS),--lef $(f)) \
	  --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

check-unloaded-outputs:
	python3 checks/unloaded_outputs.py $(CHECK_DEF) $(foreach f,$(TECH_LEF) $(CELL_LEFS),--lef $(f))

# The spare report lists the spare cells by type and fails where a group lacks one.
check-spares:
	python3 flow/spare_report.py $(CHECK_DEF) > $(CHECKS)/spares.txt; status=$$?; cat $(CHECKS)/spares.txt; exit $$status

check-topmetal2:
	$(PYTHON_EXE) checks/topmetal2.py --layer-map $(LAYER_MAP) $(CHECK_DEF) $(CHECK_GDS)

# Each dump takes several GB, so each run is measured and its dump removed before the next is made.
# The report goes with the hand-off views.
POWER_MEASURE = python3 checks/power_workloads.py measure --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	--spef $(CHECK_SPEF) $(foreach f,$(TECH_LEF) $(CELL_LEFS),--lef $(f)) $(foreach f,$(TYP_LIBS),--liberty $(f)) \
	--sdc $(FLOW_SDC)

# Every run takes the core period of design.json, so the speed grade's power is that at 130 MHz.
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The timer's dump reader takes a code that starts with '#' after a space for a time stamp and stops
# (stoll). A dump of release 1.4's netlist gave one real variable such a code. Where the header gives
# one, $(call vcd_ids,VCD) puts '~' in front of every code that starts with '#': four-character codes
# are unused below 830,000 variables, so the codes stay unique. A dump without such a code is left as it is.
vcd_ids = if awk '/^\$$enddefinitions/ { exit 1 } /^\$$var [^ ]+ [^ ]+ \#/ { exit 0 }' $(1); then \
	sed -i -E 's/^([01xzXZ])\#/\1~\#/; s/^(\$$var \S+ \S+ )\#/\1~\#/; s/^([br]\S+ )\#/\1~\#/' $(1); fi

# $(call measure_power,RUN)
measure_power = $(call dump_activity,$(CHECK_NETLIST),$(1) +period_ns=$(BENCH_PERIOD),$(CHECKS)/power/$(1).vcd) \
	&& $(call vcd_ids,$(CHECKS)/power/$(1).vcd) \
	&& $(POWER_MEASURE) $(1) --activity $(CHECKS)/power/$(1).vcd --out $(CHECKS)/power/$(1); \
	status=$$?; rm -f $(CHECKS)/power/$(1).vcd; exit $$status

# $(call measure_option_power,RUN,OPTION) runs the workload with OPTION committed in every set.
measure_option_power = $(call dump_activity,$(CHECK_NETLIST),workload +option=$(2) +period_ns=$(BENCH_PERIOD),$(CHECKS)/power/$(1).vcd) \
	&& $(call vcd_ids,$(CHECKS)/power/$(1).vcd) \
	&& $(POWER_MEASURE) $(1) --bench-run workload --activity $(CHECKS)/power/$(1).vcd --out $(CHECKS)/power/$(1); \
	status=$$?; rm -f $(CHECKS)/power/$(1).vcd; exit $$status

# From release 1.2 on, the workload also runs with each option bit set alone.
OPTION_POWER = $(filter 1.2 1.3 1.4 1.5 2.0 2.1 2.2,$(RELEASE))

# Releases 1.4 and 1.5 idle at no more than release 1.3's 8.06 mW of standard-cell power (make check-power there).
IDLE_POWER_BOUND = $(if $(filter $(LP_NAME),$(GRADE)),8.06)

check-power:
	rm -rf $(CHECKS)/power && mkdir -p $(CHECKS)/power
	$(call measure_power,workload)
	$(call measure_power,idle)
	$(call measure_power,roi)
ifneq ($(OPTION_POWER),)
	$(call measure_option_power,workload_bypass,1)
	$(call measure_option_power,workload_swap,2)
endif
	python3 checks/power_workloads.py report $(CHECKS)/power --release $(RELEASE) --rtl-commit $(RTL_COMMIT) \
	  $(if $(OPTION_POWER),--option-runs) $(if $(IDLE_POWER_BOUND),--idle-max-mw $(IDLE_POWER_BOUND)) \
	  --report $(VIEWS)/$(VIEW_TAG)_power.rpt

# Each check must report a miss (exit 1) on its bad input.
check-bad-inputs:
	mkdir -p $(CHECKS)/bad
	python3 tests/cases/checks/grow_netlist.py $(NETLIST) $(CHECKS)/bad/grown.v
	python3 flow/floorplan.py --netlist $(CHECKS)/bad/grown.v $(foreach f,$(CELL_LEFS),--lef $(f)) \
	  --out $(CHECKS)/bad/plan; test $$? -eq 1
	python3 tests/cases/checks/break_netlist.py ungate $(CHECK_NETLIST) $(CHECKS)/bad/ungated.v $(LIBERTY_ARGS)
	python3 checks/clock_gating.py $(CHECKS)/bad/ungated.v $(LIBERTY_ARGS); test $$? -eq 1
	python3 tests/cases/checks/break_netlist.py unreset $(CHECK_NETLIST) $(CHECKS)/bad/unreset.v $(LIBERTY_ARGS)
	python3 checks/reset_x.py --label unreset -- \
	  $(call simulate_netlist,fdms_reset_x_tb,checks/reset_x_tb.sv,$(CHECKS)/bad/unreset.v); test $$? -eq 1
	python3 tests/cases/checks/break_netlist.py cut_scan $(CHECK_NETLIST) $(CHECKS)/bad/cut_scan.v $(LIBERTY_ARGS)
	python3 checks/scan_shift.py $(CHECKS)/bad/cut_scan.v $(LIBERTY_ARGS) -- \
	  $(call simulate_netlist,fdms_scan_tb,checks/scan_shift_tb.sv,$(CHECKS)/bad/cut_scan.v); test $$? -eq 1
	python3 tests/cases/checks/break_netlist.py hold_scan $(CHECK_NETLIST) $(CHECKS)/bad/hold_scan.v $(LIBERTY_ARGS)
	python3 checks/scan_shift.py $(CHECKS)/bad/hold_scan.v $(LIBERTY_ARGS) -- \
	  $(call simulate_netlist,fdms_scan_tb,checks/scan_shift_tb.sv,$(CHECKS)/bad/hold_scan.v); test $$? -eq 1
	python3 checks/unloaded_outputs.py tests/cases/checks/unloaded_tie.def \
	  $(foreach f,$(TECH_LEF) $(CELL_LEFS),--lef $(f)); test $$? -eq 1
	python3 checks/utilization.py tests/cases/checks/crowded_core.def \
	  $(foreach f,$(TECH_LEF) $(CELL_LEFS),--lef $(f)); test $$? -eq 1
	$(call floorplan_bad_input,$(CHECK_DEF),routed,$(CHECKS)/bad/routed_floorplan)
	$(PYTHON_EXE) tests/cases/checks/add_topmetal2.py $(SRAM_DIR)/gds/$(word 1,$(MACRO_MASTERS)).gds \
	  $(CHECKS)/bad/topmetal2.gds
	$(PYTHON_EXE) checks/topmetal2.py --layer-map $(LAYER_MAP) tests/cases/checks/topmetal2_strap.def \
	  $(CHECKS)/bad/topmetal2.gds; test $$? -eq 1
	# The power check reads the figures that check-power measured, under limits that they miss.
	python3 checks/power_workloads.py report $(CHECKS)/power --limits tests/cases/checks/power_limits.toml \
	  $(if $(OPTION_POWER),--option-runs) --release $(RELEASE) --rtl-commit $(RTL_COMMIT) \
	  --report $(CHECKS)/bad/power.rpt > $(CHECKS)/bad/power.log; \
	  status=$$?; cat $(CHECKS)/bad/power.log; test $$status -eq 1 && ! grep -q "^missing" $(CHECKS)/bad/power.log \
	  && test $$(grep -c "of full load, target" $(CHECKS)/bad/power.log) -eq 2 \
	  && grep -q "^miss: idle standard-cell power is .* mW, target at most 1 mW" $(CHECKS)/bad/power.log
	# The read-back's bad input is a timing view of the shift mode, which releases carry from 1.1 on.
	$(if $(SHIFT_VIEWS),$(MAKE) --no-print-directory views-read-back-bad-input)
