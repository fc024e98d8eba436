# ----------------------------------------------------------------------------
# ready_fault.mk
# Input ready checks against faults planted in a copy of the RTL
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

# ==== Ellipse pass one digit late ====

# In a copy of the sources the ellipse solver ends each multiply pass one
# digit late. The results are the same, but every build with an elliptical
# window holds s_axis_tready low for longer. Only the directed case runs, and
# its first failure must be the build hold-off check.
BUILD_FAULT = $(BUILD)/build_fault

.PHONY: build-hold-fault

build-hold-fault:
	rm -rf $(BUILD_FAULT)
	mkdir -p $(BUILD_FAULT)
	rsync -a --exclude build --exclude .git ./ $(BUILD_FAULT)/tree/
	python3 tests/ready_fault.py $(BUILD_FAULT)/tree --fault iteration --case directed
	status=0; \
	(cd $(BUILD_FAULT)/tree && signoff run signoff/taupo_dtm.toml --only bench -j $(READY_FAULT_CORES) \
	  --out $(abspath $(BUILD_FAULT))/signoff) > $(BUILD_FAULT)/signoff.log 2>&1 || status=$$?; \
	cat $(BUILD_FAULT)/signoff.log; \
	test $$status -eq 1 && \
	grep -q "^FAIL  bench " $(BUILD_FAULT)/signoff.log && \
	grep -q "^BENCH FAIL test=directed edge [0-9]*: s_axis_tready high [0-9]* cycles after a built packet's last beat with no pixel beat in flight, not [0-9]*$$" \
	  $(BUILD_FAULT)/signoff/bench/run.test=directed.log && \
	echo "the bench refused the late end of the ellipse solver's multiply pass"
