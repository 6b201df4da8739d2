# PLACE AND ROUTE
# The stock flow and our own layout scripts run on this executable, which takes OpenROAD's command line.
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit -no_init

# The ECO stage places, routes and repairs its edits with the router's own commands.
export ECO_ROUTE_TCL = $(abspath tools/eco_route.tcl)

# SYNTHESIS
# The script takes DESIGN_NAME, RTL_FILES, SYNTH_SDC, SYNTH_LIB_FILES, SYNTH_LEF_FILES, SYNTH_DONT_USE,
# SYNTH_NETLIST, SYNTH_STAGES and NUM_CORES from the environment that the Makefile sets.
define synthesize
	gatesyn tools/synth.tcl > $(1) 2>&1 || (tail -20 $(1); exit 1)
	grep -E "^(cells|registers|area|worst slack) " $(1)
endef

# EQUIVALENCE
# The checker refuses links and inputs in its own folder, so it runs in the real build folder with
# copies one level below. Scan outputs come off both sides, and tools/eqcheck.yaml holds scan_en low.
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(foreach f,$(SLOW_LIBS),--lib $(f)) --remove-port scan_out \
	  --findings $(1)/in/reference.found -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
	python3 flow/drop_ports.py $(2) $(1)/in/placed.v --top $(DESIGN) --port scan_out
	cp -r $(3) $(1)/in/stages
	cp $(word 1,$(SLOW_LIBS)) $(1)/in/stdcell.lib
	cp $(word 2,$(SLOW_LIBS)) $(1)/in/sram_512x64.lib
	cp $(word 3,$(SLOW_LIBS)) $(1)/in/sram_512x32.lib
	cp tools/eqcheck.yaml $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef

# The target of the Makefile under the checker's own name.
.PHONY: eqcheck
eqcheck: equivalence
