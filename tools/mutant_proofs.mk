# MUTANT PROOFS
# The checker reads no word-level candidate, so synthesis maps the mutated module to cells. The netlist
# is proved against the mutated RTL and then against the original, and only two passes prove the mutant.
MUTANT_CASES = tests/cases/mutants
MUTANT_THREADS = 4
MUTANT_WALL_S = 300
MUTANT_EMPTY :=
MUTANT_SPACE := $(MUTANT_EMPTY) $(MUTANT_EMPTY)
MUTANT_COMMA := ,

# Conditions of the claims
# any_state: registers paired one to one, from any state and any input
# after_reset: rst_n low for one clk edge, then any input
# any_power_up: registers free, every power-up of the mutant acts as some power-up of the original
MUTANT_JOB_any_state = 'mode: strict'
MUTANT_JOB_after_reset = 'mode: reset' 'reset: {rst_n: 0}' 'reset_cycles: 1'
MUTANT_JOB_any_power_up = 'mode: replace'

# $(call mutant_job,GOLDEN,MODULE,CLOCKS,CONDITION,FILE)
mutant_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/$(1).v', 'in/$(1).v.boxes']" \
	"  - ['in/mutant.v', 'in/$(1).v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: ['in/stdcell.lib', 'in/sram_512x64.lib', 'in/sram_512x32.lib']" \
	"coarse_cells: true" \
	"clock: [$(subst $(MUTANT_SPACE),$(MUTANT_COMMA) ,$(patsubst %,'%',$(strip $(3))))]" \
	$(if $(word 2,$(3)),"control_rule: off") \
	$(MUTANT_JOB_$(4)) \
	"hints: ['in/stages']" \
	"threads: $(MUTANT_THREADS)" \
	"budget_wall_s: $(MUTANT_WALL_S)" \
	"report_json: '$(1).json'" \
	"log_file: '$(1).log'" > $(5)

# $(call mutant_files,TREE) lists the RTL of TREE's design.json.
mutant_files = python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1)

# $(call mutant_verdict,REPORT)
mutant_verdict = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1) 2>/dev/null || echo "no report"

# $(call prove_mutant,TREE,MUTANT,MODULE,CLOCKS,CONDITION,PARAMETERS) plants MUTANT's patch in a copy
# of TREE's RTL under TREE/build and prints one line. It exits with the checker's code against the
# original where the netlist passed against its own RTL, and with 2 otherwise, so that a failed
# synthesis or an undecided step never reads as a difference.
prove_mutant = ( \
	work=$(1)/build/mutant_proofs/$(2); own=-; original=-; verdict="not run"; start=$$(date +%s); \
	rm -rf $$work && mkdir -p $$work/in $$work/copy \
	&& cp -r $(1)/rtl $(1)/design.json $$work/copy/ \
	&& patch -p1 -s -d $$work/copy < $(MUTANT_CASES)/$(2).patch \
	&& cp $(word 1,$(SLOW_LIBS)) $$work/in/stdcell.lib \
	&& cp $(word 2,$(SLOW_LIBS)) $$work/in/sram_512x64.lib \
	&& cp $(word 3,$(SLOW_LIBS)) $$work/in/sram_512x32.lib \
	&& gatesyn ref --top $(3) $(foreach p,$(6),-G $(p)) $(foreach f,$(SLOW_LIBS),--lib $(f)) --ignore-assertions \
	  --findings $$work/in/original.found -o $$work/in/original.v $$($(call mutant_files,$(1))) \
	  > $$work/original_reference.log 2>&1 \
	&& gatesyn ref --top $(3) $(foreach p,$(6),-G $(p)) $(foreach f,$(SLOW_LIBS),--lib $(f)) --ignore-assertions \
	  --findings $$work/in/own.found -o $$work/in/own.v $$($(call mutant_files,$$work/copy)) \
	  > $$work/own_reference.log 2>&1 \
	&& gatesyn --top $(3) $(foreach p,$(6),-G $(p)) $(foreach f,$(SLOW_LIBS),--lib $(f)) --registers keep \
	  --same-polarity --provable --ignore-assertions --threads $(MUTANT_THREADS) --stages $$work/in/stages \
	  -o $$work/in/mutant.v $$($(call mutant_files,$$work/copy)) > $$work/synthesis.log 2>&1 \
	&& test -n "$(MUTANT_JOB_$(5))" \
	&& $(call mutant_job,own,$(3),$(4),$(5),$$work/own.yaml) \
	&& $(call mutant_job,original,$(3),$(4),$(5),$$work/original.yaml) \
	&& cd $$(realpath $$work) \
	&& { eqcheck --config own.yaml > own.out 2>&1; own=$$?; \
	  eqcheck --config original.yaml > original.out 2>&1; original=$$?; \
	  verdict=$$($(call mutant_verdict,original.json)); }; \
	if [ "$$own" = 0 ] && [ "$$original" = 0 ]; then result=PROVED; else result="NOT PROVED"; fi; \
	printf '%-30s %-10s  eqcheck exit %s (%s) against the original, %s against its own RTL, %s s\n' \
	  $(2) "$$result" "$$original" "$$verdict" "$$own" $$(( $$(date +%s) - start )); \
	if [ "$$own" = 0 ] && [ "$$original" != - ]; then exit $$original; fi; \
	exit 2 )

# INDUCTION PROOFS
# A claim that rests on an invariant of the states reached from reset goes to SymbiYosys: k-induction on
# smtbmc with z3. The harness holds rst_n low in the first step and leaves every other input free. The
# clock gate's latch needs both phases of the clock, so the model runs with multiclock on and one clock
# cycle takes two steps.
INDUCTION_DEPTH = 8
INDUCTION_WALL_S = 300
INDUCTION_MODULE = fdms_line_timing
INDUCTION_LIBRARY = rtl/fdms_pkg.sv rtl/fdms_clock_gate.sv tb/models/sg13g2_slgcp_1.v

# $(call induction_job,TOP,FILES,FILE,PARAMETERS) writes the job for the absolute paths in the shell
# words FILES, with each NAME=VALUE of PARAMETERS set on TOP.
induction_job = { \
	printf '%s\n' "[options]" "mode prove" "depth $(INDUCTION_DEPTH)" "multiclock on" \
	  "timeout $(INDUCTION_WALL_S)" "" "[engines]" "smtbmc z3" "" "[script]"; \
	printf 'read_slang --top $(1)$(foreach p,$(4), -G $(p))'; for file in $(2); do printf ' %s' $$(basename $$file); done; \
	printf '\n'; printf '%s\n' "prep -top $(1)" "" "[files]"; \
	printf '%s\n' $(2); } > $(3)

# $(call induct,TREE,NAME,PATCH,TOP,PROPERTIES,PARAMETERS) runs the job NAME on TREE's RTL under
# TREE/build and prints one line. The module under proof comes from TREE, or with a PATCH from a patched
# copy. A miter TOP reads both, the patched module renamed, and the PROPERTIES come from the case folder.
# PARAMETERS give TOP the port widths of TREE's module. It exits with 0 where the proof passes, with 1
# where the solver finds a trace from reset that breaks an assertion, and with 2 for any other end, so
# that a time-out or a failed induction step never reads as either.
induct = ( \
	work=$(1)/build/mutant_proofs/$(2); status=; rc=-; trace=; start=$$(date +%s); \
	rm -rf $$work && mkdir -p $$work/copy \
	&& cp -r $(1)/rtl $$work/copy/ \
	&& $(if $(3),patch -p1 -s -d $$work/copy < $(MUTANT_CASES)/$(3).patch,true) \
	&& files="$(foreach f,$(INDUCTION_LIBRARY),$(abspath $(1)/$(f)))" \
	&& if [ $(4) = $(INDUCTION_MODULE)_miter ]; then \
	  sed 's/^module $(INDUCTION_MODULE)$$/module $(INDUCTION_MODULE)_mutant/' \
	    $$work/copy/rtl/$(INDUCTION_MODULE).sv > $$work/$(INDUCTION_MODULE)_mutant.sv \
	  && grep -q '^module $(INDUCTION_MODULE)_mutant$$' $$work/$(INDUCTION_MODULE)_mutant.sv \
	  && files="$$files $(abspath $(1)/rtl/$(INDUCTION_MODULE).sv) $$(realpath $$work)/$(INDUCTION_MODULE)_mutant.sv"; \
	else \
	  files="$$files $$(realpath $$work)/copy/rtl/$(INDUCTION_MODULE).sv"; \
	fi \
	&& files="$$files $(foreach f,$(5),$(abspath $(MUTANT_CASES)/$(f)))" \
	&& $(call induction_job,$(4),$$files,$$work/job.sby,$(6)) \
	&& { timeout $$(( $(INDUCTION_WALL_S) + 60 )) sby -f -j $(MUTANT_THREADS) -d $$work/job $$work/job.sby \
	  > $$work/sby.out 2>&1; rc=$$?; \
	  status=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $$work/sby.out); \
	  if grep -q 'returned FAIL for basecase' $$work/sby.out; then \
	    failed=$$(sed -n 's/.*failed assertion .*\.\([a-z_]*\) at .*/\1/p' $$work/sby.out | sort -u | xargs); \
	    step=$$(sed -n 's/.*basecase: .*Checking assertions in step \([0-9]*\)\.\./\1/p' $$work/sby.out | tail -n 1); \
	    trace=", $$failed at step $$step"; \
	  fi; }; \
	if [ "$$rc" = 0 ] && [ "$$status" = PASS ]; then result=PROVED; else result="NOT PROVED"; fi; \
	printf '%-30s %-10s  sby exit %s (%s%s), %s s\n' $(2) "$$result" "$$rc" "$${status:-no status}" "$$trace" \
	  $$(( $$(date +%s) - start )); \
	if [ "$$rc" = 0 ] && [ "$$status" = PASS ]; then exit 0; fi; \
	if [ "$$rc" = 2 ] && [ "$$status" = FAIL ] && [ -n "$$trace" ]; then exit 1; fi; \
	exit 2 )
