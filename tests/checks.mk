# Project checks: scan shift through every chain, four-state reset

.PHONY: scan-check scan-check-bad reset-check reset-check-bad reset-check-netlist

CHECKS_WORK = build/checks
SCAN_DB ?= build/flow/results/sky130hd/e5acq/base/3_place.odb
SCAN_CHAINS ?= build/flow/reports/sky130hd/e5acq/base/3_scan_chains.txt

# The netlist and the chain order are copied together, because the flow may be rerun meanwhile.
$(CHECKS_WORK)/scan/e5acq.v: $(SCAN_DB) $(SCAN_CHAINS) scripts/scan_shift_netlist.tcl
	mkdir -p $(@D)
	cp $(SCAN_CHAINS) $(CHECKS_WORK)/scan/chains.txt
	ODB_FILE=$(SCAN_DB) VERILOG_FILE=$@ $(PNR_EXE) -exit -no_init -no_splash -threads 4 scripts/scan_shift_netlist.tcl

scan-check: $(CHECKS_WORK)/scan/e5acq.v
	python3 scripts/scan_shift.py --netlist $< --chains $(CHECKS_WORK)/scan/chains.txt --work $(CHECKS_WORK)/scan

scan-check-bad: $(CHECKS_WORK)/scan/e5acq.v
	tests/scan/run_bad.sh $< $(CHECKS_WORK)/scan/chains.txt

RESET_RTL ?= rtl
RESET_WORK ?= build/checks/reset_x

reset-check:
	tools/reset_x.sh $(RESET_RTL) $(RESET_WORK)

reset-check-bad:
	tests/reset_x/run_bad.sh

# The stitched netlist, where scan_out comes from the last flop of each chain
reset-check-netlist: $(CHECKS_WORK)/scan/e5acq.v
	tools/reset_x.sh $< $(CHECKS_WORK)/reset_x_netlist

# Random resets around the sample FIFO. Release 1.4 must pass and release 1.3 must fail, unless
# every core reset is held for 100 ns or more.
.PHONY: fifo-reset-check

fifo-reset-check: mend-src rsfix-src
	tests/fifo_reset/run.sh
