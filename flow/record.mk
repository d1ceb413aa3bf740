# TIMING RECORD
# Worst paths, exceptions and hold cells of a routed database, one session per corner and mode, then the clock
# arrivals at SS, TT and FF. RECORD_SPEF may name one file for every corner or hold % for the corner's name, as
# for sign-off's own extraction (RECORD_SPEF=BUILD/signoff/parasitics/%.spef).
RECORD_DB ?= $(BACKEND_BUILD)/6_final.odb
RECORD_SPEF ?= $(BACKEND_BUILD)/6_final.spef
RECORD_DIR ?= $(BACKEND_BUILD)/reports/record
RECORD_SESSIONS = SS:func:setup,ports,exceptions FF:func:hold,ports,hold_buffers FF:shift:hold,exceptions
# Hold cells are counted by the stage that added them, from the hold cells of each stage's database.
RECORD_STAGES ?= 4_1_cts 4_2_shift_hold 5_1_global_route 5_3_eco 5_3_eco_shift

.PHONY: record
record: $(MACRO_LIBS)
	mkdir -p $(RECORD_DIR)
	status=0; \
	lists=""; \
	for stage in $(RECORD_STAGES); do \
	    HOLD_CELLS_DB=$(BACKEND_BUILD)/$$stage.odb HOLD_CELLS_LIST=$(RECORD_DIR)/hold_cells_$$stage.txt \
	        $(OPENROAD) flow/hold_cells.tcl > $(RECORD_DIR)/hold_cells_$$stage.log 2>&1 || \
	        { echo "FAIL hold cells of $$stage (see $(RECORD_DIR)/hold_cells_$$stage.log)"; status=1; }; \
	    lists="$$lists $$stage:$(RECORD_DIR)/hold_cells_$$stage.txt"; \
	done; \
	for session in $(RECORD_SESSIONS); do \
	    IFS=: read corner mode reports <<< "$$session"; \
	    RECORD_CORNER=$$corner RECORD_MODE=$$mode RECORD_REPORTS="$${reports//,/ }" RECORD_DB=$(RECORD_DB) \
	        RECORD_STAGE_LISTS="$$lists" \
	        RECORD_SPEF=$$(echo '$(RECORD_SPEF)' | sed "s/%/$$corner/") RECORD_DIR=$(RECORD_DIR) \
	        $(OPENROAD) flow/timing_record.tcl > $(RECORD_DIR)/$${mode}_$$corner.log 2>&1 || \
	        { echo "FAIL $$mode at $$corner (see $(RECORD_DIR)/$${mode}_$$corner.log)"; status=1; }; \
	    grep -E "^(Worst|Port groups|Exceptions|Hold cells|\[ERROR)" $(RECORD_DIR)/$${mode}_$$corner.log || true; \
	done; \
	for corner in SS TT FF; do \
	    CLOCK_REPORT_DB=$(RECORD_DB) CLOCK_REPORT_CORNER=$$corner \
	        CLOCK_REPORT_SPEF=$$(echo '$(RECORD_SPEF)' | sed "s/%/$$corner/") \
	        $(OPENROAD) flow/clock_report.tcl > $(RECORD_DIR)/clock_$$corner.rpt 2>&1 || \
	        { echo "FAIL clock arrivals at $$corner (see $(RECORD_DIR)/clock_$$corner.rpt)"; status=1; }; \
	done; \
	exit $$status
