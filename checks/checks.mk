.PHONY: check-four-state check-scan-shift check-counts

check-four-state:
	cd $(VSDB_ROOT) && python3 checks/four_state.py

check-scan-shift: place
	cd $(VSDB_ROOT) && python3 checks/scan_shift.py --odb $(VSDB_RESULTS)/3_place.odb \
	  --chains $(VSDB_RESULTS)/scan_chains.txt

check-counts: place
	cd $(VSDB_ROOT) && python3 checks/netlist_counts.py $(VSDB_RESULTS)/3_place.odb
