# ----------------------------------------------------------------------------
# ci.mk
# Continuous integration: function checks beside the flow
# ----------------------------------------------------------------------------

.PHONY: ci ci-function ci-flow

# ==== Settings ====

# The two halves run side by side on the 15 cores of the CI machine, and
# every tool gets its thread count from here. The function checks take
# about 4 minutes and are done before global placement starts, so most
# cores go to the flow. Global placement takes about 19 minutes and gains
# little from more threads.
CI_BUILD          ?= build/ci
CI_FUNCTION_CORES ?= 5
CI_FLOW_CORES     ?= 10
CI_DB              = 3_2_scan_stitch.odb
CI_SIGNOFF         = signoff run signoff/taupo_dtm.toml

# ==== Side by side ====

# Under env -i the shell has a default PATH but does not export it, and the
# tools that signoff starts are then not found, so the recipe exports it.
# The function log is printed when both halves are done, so that the flow's
# output stays readable while it runs.
ci:
	mkdir -p $(CI_BUILD)
	export PATH; \
	elapsed() { echo "$$(( SECONDS / 60 )) min $$(( SECONDS % 60 )) s"; }; \
	{ function=0; $(MAKE) --no-print-directory ci-function > $(CI_BUILD)/function.log 2>&1 || function=$$?; \
	  echo "ci-function: exit $$function after $$(elapsed)" >> $(CI_BUILD)/function.log; \
	  exit $$function; } & function_job=$$!; \
	flow=0; $(MAKE) --no-print-directory ci-flow || flow=$$?; \
	echo "ci-flow: exit $$flow after $$(elapsed)"; \
	function=0; wait $$function_job || function=$$?; \
	cat $(CI_BUILD)/function.log; \
	echo "ci: $$(elapsed) with $(CI_FUNCTION_CORES) + $(CI_FLOW_CORES) cores"; \
	exit $$(( flow || function ))

# ==== Function checks ====

ci-function:
	OMP_NUM_THREADS=$(CI_FUNCTION_CORES) \
	  $(CI_SIGNOFF) -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff/function
	$(MAKE) --no-print-directory ready-hold-fault BUILD=$(CI_BUILD)/ready READY_FAULT_CORES=$(CI_FUNCTION_CORES)
	$(MAKE) --no-print-directory build-hold-fault BUILD=$(CI_BUILD)/ready READY_FAULT_CORES=$(CI_FUNCTION_CORES)

# ==== Flow ====

# The flow stops after scan stitching, which follows global placement and
# the spare cells, and the floorplan check and the early sign-off read that
# database. Repair and detailed placement run only in the full flow.
ci-flow:
	OMP_NUM_THREADS=$(CI_FLOW_CORES) $(MAKE) --no-print-directory check-floorplan check-floorplan-fault \
	  BUILD=$(CI_BUILD)/flow NUM_CORES=$(CI_FLOW_CORES) PLACED_DB=$(CI_DB)
	OMP_NUM_THREADS=$(CI_FLOW_CORES) \
	  $(CI_SIGNOFF) -j $(CI_FLOW_CORES) --early $(CI_BUILD)/flow/results/$(CI_DB) --out $(CI_BUILD)/signoff/early
