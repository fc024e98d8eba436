# ----------------------------------------------------------------------------
# ready_fault.mk
# Input ready check against a late pending clear
# ----------------------------------------------------------------------------

.PHONY: ready-hold-fault

# ==== Settings ====

READY_FAULT       = $(BUILD)/ready_fault
READY_FAULT_CORES ?= 3

# ==== Late pending clear ====

# In a copy of the sources the pending clear is one register late, so every
# dropped packet holds s_axis_tready low at a fifth edge. Only the packets
# case runs, and its first failure must be the ready check.
ready-hold-fault:
	rm -rf $(READY_FAULT)
	mkdir -p $(READY_FAULT)
	rsync -a --exclude build --exclude .git ./ $(READY_FAULT)/tree/
	python3 tests/ready_fault.py $(READY_FAULT)/tree --fault pending --case packets
	status=0; \
	(cd $(READY_FAULT)/tree && signoff run signoff/taupo_dtm.toml --only bench -j $(READY_FAULT_CORES) \
	  --out $(abspath $(READY_FAULT))/signoff) > $(READY_FAULT)/signoff.log 2>&1 || status=$$?; \
	cat $(READY_FAULT)/signoff.log; \
	test $$status -eq 1 && \
	grep -q "^FAIL  bench " $(READY_FAULT)/signoff.log && \
	grep -q "^BENCH FAIL test=packets edge [0-9]*: s_axis_tready low with no reset, build, packet end or output stall" \
	  $(READY_FAULT)/signoff/bench/run.test=packets.log && \
	echo "the bench refused the late pending clear"
