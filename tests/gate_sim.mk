# ----------------------------------------------------------------------------
# gate_sim.mk
# Gate-level scan shift and reset checks on the layout
# ----------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-fault reset-x reset-x-fault

# ==== Inputs ====

GATE_DB     ?= $(RESULTS)/6_final.odb
GATE_CHAINS ?= $(RESULTS)/scan_chains.txt
GATESIM      = $(BUILD)/gatesim
GATE_SOURCE  = --db $(GATE_DB) --platform $(PLATFORM_DIR)

# ==== Scan shift ====

scan-shift: $(GATE_DB) $(GATE_CHAINS)
	python3 tests/scan_shift.py $(GATE_SOURCE) --chains $(GATE_CHAINS) --out $(GATESIM)/scan_shift

# In the netlist copy chain 2 loses the flop after position 500 and chain 5
# has the scan input at position 300 left open. The chain list read for
# chain 6 has positions 700 and 701 exchanged, which scan_out cannot show and
# the flop readback must. Exactly the other five chains may pass.
scan-shift-fault: $(GATE_DB) $(GATE_CHAINS)
	mkdir -p $(GATESIM)
	status=0; \
	python3 tests/scan_shift.py $(GATE_SOURCE) --chains $(GATE_CHAINS) --out $(GATESIM)/scan_shift_fault \
	  --plant bypass:2:500 --plant cut:5:300 --plant swap:6:700 \
	  | tee $(GATESIM)/scan_shift_fault.log || status=$$?; \
	test $$status -eq 1 && \
	grep -q "^FAIL  chain 2 .* expected [0-9]* " $(GATESIM)/scan_shift_fault.log && \
	grep -q "^FAIL  chain 5 .* X or Z on scan_out" $(GATESIM)/scan_shift_fault.log && \
	grep -q "^FAIL  chain 6 .* 2 flops hold a wrong bit from position 700" $(GATESIM)/scan_shift_fault.log && \
	test $$(grep -c "^PASS  chain" $(GATESIM)/scan_shift_fault.log) -eq 5 && \
	echo "scan-shift refused the bypassed, the open and the reordered chain"

# ==== Reset ====

# A 1-cycle pulse from an unknown start. A longer pulse holds the same
# leaves in reset for longer and clears nothing more.
reset-x: $(GATE_DB)
	python3 tests/reset_x.py $(GATE_SOURCE) --out $(GATESIM)/reset_x --reset-cycles 1

# The same bench with core_rst_n never asserted must leave a handshake X.
reset-x-fault: $(GATE_DB)
	mkdir -p $(GATESIM)
	status=0; \
	python3 tests/reset_x.py $(GATE_SOURCE) --out $(GATESIM)/reset_x_fault --reset-cycles 1 --no-reset \
	  | tee $(GATESIM)/reset_x_fault.log || status=$$?; \
	test $$status -eq 1 && \
	grep -q "^FAIL  \(s_axis_tready\|m_axis_tvalid\)" $(GATESIM)/reset_x_fault.log && \
	echo "reset-x refused the run without reset"
