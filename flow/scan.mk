# Scan stage: scan flops and chains on the placed block, then the shift
# simulation through every chain

SCAN_INPUTS := $(SESSION) flow/lib/scan.tcl flow/lib/3_scan.tcl
SCAN_KEY := $(call key,$(PLACE_KEY),$(SCAN_INPUTS))
SCAN_STAMP := $(B)/.3_scan.$(SCAN_KEY)
$(call forget,$(B)/3_scan.odb,3_scan)
$(call forget,$(B)/3_scan.v,3_scan)

.PHONY: scan scan-shift

scan: $(SCAN_STAMP)

$(SCAN_STAMP): $(PLACE_STAMP)
	rm -f $(B)/.3_scan.*
	$(OPENROAD) -log $(B)/3_scan.log flow/lib/3_scan.tcl > /dev/null || { tail -n 40 $(B)/3_scan.log; exit 1; }
	touch $@

scan-shift: $(SCAN_STAMP)
	$(PYTHON) flow/checks/scan_shift.py $(B)/3_scan.v $(B)/reports/3_scan_chains.txt --work $(BUILD_DIR)/scan/shift
