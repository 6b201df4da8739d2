# SIMULATION FOR THE PROJECT'S OWN CHECKS
# Every run is four-state and starts from X. A netlist takes the kit's cell models without their
# specify blocks. Behind the clock tree this shifted every scan chain without losing a bit, where
# Icarus loses bits until Q has a delay, so no Liberty-derived models are needed.
CHECK_SIMULATE = poppy sim --threads 2 --build-threads 2
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS = -nospecify +define+FUNCTIONAL \
	$(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach master,$(MACRO_MASTERS),$(SRAM_VERILOG)/$(master).v)

# $(call simulate_rtl,TOP,HARNESS)
simulate_rtl = $(CHECK_SIMULATE) -f tb/rtl.f $(2) --top $(1)

# $(call simulate_netlist,TOP,HARNESS,NETLIST)
simulate_netlist = $(CHECK_SIMULATE) $(GATE_MODELS) $(3) $(2) --top $(1)

# $(call dump_activity,NETLIST,TEST,VCD) runs one test of the bench on a netlist and dumps every net.
dump_activity = $(call simulate_netlist,fdms_tb,tb/fdms_tb.sv,$(1)) +test=$(2) -vcd $(3) \
	> $(3:.vcd=.log) 2>&1 \
	|| (tail -5 $(3:.vcd=.log); rm -f $(3); exit 1)
