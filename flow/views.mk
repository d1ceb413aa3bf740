# HAND-OFF VIEWS
# The views are written from the final database as it stands in VIEWS_FROM, which make views never rebuilds:
# make gds, or make signoff, comes first. The text views are committed under views/ by make views_commit once the
# database is signed off, and sign-off compares them with the ones built here.
VIEWS_FROM ?= $(BACKEND_BUILD)
VIEWS_BUILD := build/views
VIEWS_SIGNOFF := build/signoff/rambutan_scl
VIEW_INPUTS := $(foreach file,odb def gds spef v,$(VIEWS_FROM)/6_final.$(file)) $(BUILD)/reports/scan_chains.txt \
    $(MACRO_LIBS)
VIEW_ENV := VIEWS_DIR=$(VIEWS_BUILD) VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef
# The netlists stay in the build folder with the GDS, DEF and SPEF, since the repository holds no netlist; the
# committed manifest holds their checksums.
TEXT_VIEWS := rambutan_scl.lef $(foreach corner,ss tt ff,rambutan_scl_$(corner).lib) \
    rambutan_scl_func.sdc rambutan_scl_shift.sdc rambutan_scl_scan.txt rambutan_scl.sha256

.PHONY: views views_power views_commit model_test

views:
	for file in $(VIEW_INPUTS); do \
	    [ -s $$file ] || { echo "VIEWS FAIL: $$file is missing or empty"; exit 1; }; \
	done
	rm -rf $(VIEWS_BUILD)
	mkdir -p $(VIEWS_BUILD)/reports $(VIEWS_BUILD)/logs

# ABSTRACT, NETLISTS AND PIN CHECK
	$(VIEW_ENV) $(OPENROAD) flow/views_layout.tcl > $(VIEWS_BUILD)/logs/layout.log 2>&1
	tclsh flow/check_lef_pins.tcl $(VIEWS_BUILD)/rambutan_scl.lef |& tee $(VIEWS_BUILD)/reports/lef_pins.rpt

# TIMING MODELS, ONE CORNER A SESSION
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner $(VIEW_ENV) $(OPENROAD) flow/views_timing.tcl > $(VIEWS_BUILD)/logs/timing_$$corner.log 2>&1 \
	        || { tail $(VIEWS_BUILD)/logs/timing_$$corner.log; exit 1; }; \
	done

# CONSTRAINTS BY MODE
	for mode in func shift; do \
	    VIEW_MODE=$$mode $(VIEW_ENV) $(OPENROAD) flow/views_sdc.tcl > $(VIEWS_BUILD)/logs/sdc_$$mode.log 2>&1 \
	        || { tail $(VIEWS_BUILD)/logs/sdc_$$mode.log; exit 1; }; \
	done

# SCAN CHAINS
	VIEWS_CHAINS=$(BUILD)/reports/scan_chains.txt $(VIEW_ENV) $(OPENROAD) flow/views_scan.tcl |& \
	    tee $(VIEWS_BUILD)/logs/scan.log | grep "Chain "

# LAYOUT, DEF AND SPEF
	$(PYTHON_EXE) flow/views_gds.py $(VIEWS_FROM)/6_final.gds $(VIEWS_BUILD)/rambutan_scl.gds
	cp $(VIEWS_FROM)/6_final.def $(VIEWS_BUILD)/rambutan_scl.def
	for corner in ss tt ff; do cp $(VIEWS_FROM)/6_final.spef $(VIEWS_BUILD)/rambutan_scl_$$corner.spef; done

# REPORTS
	VT_MIX_DB=$(VIEWS_FROM)/6_final.odb $(OPENROAD) flow/vt_mix.tcl |& tee $(VIEWS_BUILD)/reports/vt_mix.rpt
	for corner in SS TT FF; do \
	    CLOCK_REPORT_DB=$(VIEWS_FROM)/6_final.odb CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SPEF=$(VIEWS_FROM)/6_final.spef \
	        $(OPENROAD) flow/clock_report.tcl > $(VIEWS_BUILD)/reports/clock_$$corner.rpt 2>&1 \
	        || { tail $(VIEWS_BUILD)/reports/clock_$$corner.rpt; exit 1; }; \
	done

# MANIFEST
	python3 flow/views_manifest.py write $(VIEWS_BUILD) $(VIEWS_BUILD)/rambutan_scl.sha256
	python3 flow/views_manifest.py check $(VIEWS_BUILD) $(VIEWS_BUILD)/rambutan_scl.sha256 views/rambutan_scl.sha256

# The power and IR report, from sign-off's own figures, once sign-off has run. It is no view that the top reads,
# so it stays out of the manifest.
views_power:
	[ -s $(VIEWS_SIGNOFF)/report.json ] || { echo "VIEWS FAIL: $(VIEWS_SIGNOFF)/report.json is missing or empty"; exit 1; }
	mkdir -p $(VIEWS_BUILD)/reports
	python3 flow/views_power.py $(VIEWS_SIGNOFF)/report.json $(VIEWS_FROM)/6_final.odb $(VIEWS_BUILD)/reports/power_ir.rpt

# The signed-off text views and the manifest, for the commit that hands the block off.
views_commit:
	mkdir -p views
	for view in $(TEXT_VIEWS); do cp $(VIEWS_BUILD)/$$view views/; done

# The Liberty models against flat timing of the final netlist at SS and FF.
model_test:
	BACKEND_BUILD=$(VIEWS_FROM) tests/model/run_model_test.sh $(VIEWS_BUILD) build/model_test
