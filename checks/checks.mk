.PHONY: check-four-state check-scan-shift check-counts check-clock-skew check-power check-sram-enables

check-four-state:
	cd $(VSDB_ROOT) && python3 checks/four_state.py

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
