# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the recovered block
# ----------------------------------------------------------------------------

.PHONY: views

# ==== Inputs ====

# The views read the database and GDS as they stand and never start a flow
# stage, so the block must be recovered first. VIEWS_ESTIMATE=1 takes
# placement estimates and an ideal clock in place of the extraction, for a
# block that is not routed yet, and VIEWS_GDS may then be left empty.
VIEWS_DB       ?= $(RESULTS)/7_recovered.odb
VIEWS_GDS      ?= $(VIEWS_DB:.odb=.gds)
VIEWS_OUT      ?= $(BUILD)/views
VIEWS_ESTIMATE ?= 0

VIEWS_LOGS     = $(VIEWS_OUT)/logs
VIEWS_TEXT     = $(DESIGN_NAME).lef $(DESIGN_NAME).v $(DESIGN_NAME)_pg.v \
                 $(foreach corner,ss tt ff,$(DESIGN_NAME)_$(corner).lib $(DESIGN_NAME)_$(corner).spef) \
                 $(foreach mode,func shift,$(DESIGN_NAME)_$(mode).sdc)
VIEWS_SESSION  = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) \
                 openroad -no_init -no_splash -exit
VIEWS_SCRIPT   = flow/scripts/views.tcl

# ==== Views ====

# One corner a session. The three timing models run side by side with one
# thread each and the other sessions take three, so the target never runs
# more than three threads at a time.
views:
	test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB)"; exit 1; }
	test -z "$(VIEWS_GDS)" || test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	mkdir -p $(VIEWS_LOGS)
	rm -f $(addprefix $(VIEWS_OUT)/,$(VIEWS_TEXT) $(DESIGN_NAME).gds) $(VIEWS_OUT)/*.raw
	VIEWS_STEP=parasitics $(VIEWS_SESSION) -threads 1 $(VIEWS_SCRIPT) 2>&1 | tee $(VIEWS_LOGS)/parasitics.log
	VIEWS_STEP=abstract $(VIEWS_SESSION) -threads 3 $(VIEWS_SCRIPT) 2>&1 | tee $(VIEWS_LOGS)/abstract.log
	status=0; jobs=""; \
	for corner in SS TT FF; do \
	  VIEWS_STEP=liberty VIEWS_CORNER=$$corner $(VIEWS_SESSION) -threads 1 $(VIEWS_SCRIPT) \
	    > $(VIEWS_LOGS)/liberty_$$corner.log 2>&1 & jobs="$$jobs $$!:$$corner"; \
	done; \
	for job in $$jobs; do \
	  if ! wait $${job%%:*}; then \
	    tail -n 20 $(VIEWS_LOGS)/liberty_$${job##*:}.log; echo "views: Liberty at $${job##*:} failed"; status=1; \
	  fi; \
	done; exit $$status
	for mode in func shift; do \
	  VIEWS_STEP=sdc VIEWS_MODE=$$mode $(VIEWS_SESSION) -threads 3 $(VIEWS_SCRIPT) \
	    2>&1 | tee $(VIEWS_LOGS)/sdc_$$mode.log; \
	done
	if [ -n "$(VIEWS_GDS)" ]; then \
	  cp $(VIEWS_GDS) $(VIEWS_OUT)/$(DESIGN_NAME).gds; \
	else \
	  echo "views: no GDS copied, VIEWS_GDS is empty"; \
	fi
	VIEWS_STEP=check $(VIEWS_SESSION) -threads 1 $(VIEWS_SCRIPT) 2>&1 | tee $(VIEWS_LOGS)/check.log
	cd $(VIEWS_OUT) && ls -l $(VIEWS_TEXT) $(if $(VIEWS_GDS),$(DESIGN_NAME).gds)
