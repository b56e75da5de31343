.PHONY: check-four-state check-power-up check-scan-shift check-counts check-clock-skew check-power check-sram-enables \
  check-capture final-capture

check-four-state:
	cd $(VSDB_ROOT) && python3 checks/four_state.py

check-power-up:
	cd $(VSDB_ROOT) && python3 checks/power_up.py

check-scan-shift: place
	cd $(VSDB_ROOT) && python3 checks/scan_shift.py --odb $(VSDB_RESULTS)/3_place.odb \
	  --chains $(VSDB_RESULTS)/scan_chains.txt

check-counts: place
	cd $(VSDB_ROOT) && python3 checks/netlist_counts.py $(VSDB_RESULTS)/3_place.odb

check-clock-skew:
	cd $(VSDB_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit checks/clock_skew.tcl

check-power:
	cd $(VSDB_ROOT) && python3 checks/power.py --netlist $(VSDB_FINAL)/6_final.v --spef $(VSDB_FINAL)/6_final.spef

check-sram-enables: place
	cd $(VSDB_ROOT) && python3 checks/sram_enables.py --odb $(VSDB_RESULTS)/3_place.odb

check-capture: place
	cd $(VSDB_ROOT) && python3 checks/capture.py --odb $(VSDB_RESULTS)/3_place.odb \
	  --chains $(VSDB_RESULTS)/scan_chains.txt --reference $(VSDB_RESULTS)/1_2_yosys.v

final-capture: $(VSDB_FINAL_STAGE)
	cd $(VSDB_ROOT) && python3 checks/capture.py --netlist $(VSDB_FINAL)/6_final.v \
	  --chains $(VSDB_RESULTS)/scan_chains.txt --reference $(VSDB_RESULTS)/1_2_yosys.v

.PHONY: check-handoff

# read-back of the hand-off views, with the Liberty models timed against the flat netlist
check-handoff:
	cd $(VSDB_ROOT) && python3 checks/handoff.py --views $(abspath $(VSDB_HANDOFF))

.PHONY: check-bist check-bist-final check-power-split

# March C- started and read through the TAP, once as built and once with a read data bit stuck
check-bist: synth
	cd $(VSDB_ROOT) && python3 checks/bist.py --netlist $(VSDB_RESULTS)/1_2_yosys.v

check-bist-final:
	cd $(VSDB_ROOT) && python3 checks/bist.py --netlist $(VSDB_FINAL)/6_final.v

# power of the three loads with the clock tree, registers, logic, return-bus flops and each macro
check-power-split:
	cd $(VSDB_ROOT) && python3 checks/power.py --split --netlist $(VSDB_FINAL)/6_final.v \
	  --spef $(VSDB_FINAL)/6_final.spef
