# Release 1.5 as a base-layer revision: the nets on which the decoder reads the sequencer state,
# and on which the sequencer reads select_done and window_ready, in release 1.4's routed netlist,
# and the own checks of the revision. The checks are the floorplan, banned cells, the instance
# change against release 1.4's revision (cells added only) and against the frozen database, the
# spares left whole, scan shift through the chains, and the four-state reset check on the patched
# RTL and on the revised netlist. All run when one fails.
ABORT_BOUNDARIES = build/abort/decoder_boundary.txt build/abort/sequencer_boundary.txt
READ_BOUNDARY = python3 scripts/read_boundary.py $(MEND_BASE_RESULTS)/6_final.v $(addprefix --liberty ,$(FAULT_LIBERTY))

build/abort/decoder_boundary.txt: $(MEND_BASE_RESULTS)/.done scripts/read_boundary.py scripts/fault_sites.py
	mkdir -p $(dir $@)
	$(READ_BOUNDARY) --source 'u_seq_ctrl.state[0]' --source 'u_seq_ctrl.state[1]' --unit u_cmd_dec --output $@

build/abort/sequencer_boundary.txt: $(MEND_BASE_RESULTS)/.done scripts/read_boundary.py scripts/fault_sites.py
	mkdir -p $(dir $@)
	$(READ_BOUNDARY) --source u_detector.select_done --source u_history.window_ready --unit u_seq_ctrl --output $@

ABORT_BASE_DEF = $(ABORT_BASE_RESULTS)/6_final.def
ABORT_BASE_ODB = $(ABORT_BASE_RESULTS)/6_final.odb
ABORT_BASE_CHAINS = $(ABORT_BASE_REPORTS)/abort_base_scan_chains.txt
ABORT_BASE_CHECKS = build/checks-abort-base

.PHONY: abort-base-check abort-base-fault-bound

abort-base-check: abort-base abort-src
	status=0; \
	python3 scripts/check_floorplan.py $(ABORT_BASE_DEF) || status=1; \
	python3 scripts/banned_cells.py $(ABORT_BASE_RESULTS)/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(MEND_BASE_DEF) $(ABORT_BASE_DEF) --spare-prefix spare_ --added-only abort_ || status=1; \
	python3 scripts/instance_change.py $(FLOW_RESULTS)/6_final.def $(ABORT_BASE_DEF) --spare-prefix spare_ --limit 10 || status=1; \
	python3 scripts/check_spare_use.py $(SPARE_DEF) $(ABORT_BASE_DEF) --lef $(CELL_LEF) --none-used || status=1; \
	$(STEP_MAKE) scan-check SCAN_DB=$(ABORT_BASE_ODB) SCAN_CHAINS=$(ABORT_BASE_CHAINS) \
	  CHECKS_WORK=$(ABORT_BASE_CHECKS) || status=1; \
	$(STEP_MAKE) reset-check RESET_RTL=$(ABORT_SRC)/rtl RESET_WORK=$(ABORT_BASE_CHECKS)/reset_x || status=1; \
	$(STEP_MAKE) reset-check-netlist SCAN_DB=$(ABORT_BASE_ODB) SCAN_CHAINS=$(ABORT_BASE_CHAINS) \
	  CHECKS_WORK=$(ABORT_BASE_CHECKS) || status=1; \
	exit $$status

# Stuck-at sites that no scan flop controls or observes, against release 1.4's revision
abort-base-fault-bound: abort-base
	mkdir -p $(FAULT_WORK)
	$(FAULT_SITES) $(ABORT_BASE_RESULTS)/6_final.v $(MEND_BASE_RESULTS)/6_final.v --list $(FAULT_WORK)/abort-base_lost.txt

# The boundary list on hand-written netlists, good and bad
.PHONY: read-boundary-test

read-boundary-test:
	tests/read_boundary/run.sh
