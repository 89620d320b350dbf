# functional ECO 1 on the routed release 1.1 database: synthesis of the patched copy and the ECO stage
ECO_NETLIST = $(ECO_BUILD)/synth/$(DESIGN).v

.PHONY: eco-synth

eco-synth: $(ECO_STAMPS)/synth.done

$(ECO_STAMPS)/synth.sum: FORCE $(ECO_STAMPS)/source.done
	$(call content_sum,$(ECO_STAMPS)/source.sum tools/synth.tcl $(SYNTH_SDC) tools/tools.mk)

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sum
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTH) $(ECO_BUILD)/synth $(ECO_SRC)/rtl/files.f $(THREADS) $(PARAMETERS) > $(ECO_BUILD)/synth/log.txt 2>&1 || { tail -20 $(ECO_BUILD)/synth/log.txt; exit 1; }
	cat $(ECO_BUILD)/synth/cells_by_unit.txt
	touch $@

# the ECO stage starts from the base's routed database and writes its own in $(ECO_BUILD)
ECO_SCRIPTS = flow/eco1_edit.tcl flow/eco1_repair.tcl flow/eco1_final.tcl flow/merge_gds.py
ECO_START = $(BUILD)/5_5_threshold.odb

.PHONY: eco

eco: $(ECO_STAMPS)/eco.done

$(ECO_STAMPS)/eco.sum: FORCE $(STAMPS)/route.sum
	@mkdir -p $(ECO_STAMPS)
	$(call content_sum,$(ECO_SCRIPTS) $(COMMON) $(SDC_FILES) $(STAMPS)/route.sum)

define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "stage $(1)"
	@RESULTS_DIR=$(ECO_BUILD) START_DATABASE=$(ECO_START) $(PNR) $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.sum $(STAMPS)/route.done
	$(call eco_stage,7_1_eco,flow/eco1_edit.tcl)
	$(call eco_stage,7_2_eco_repair,flow/eco1_repair.tcl)
	$(call eco_stage,7_3_eco_final,flow/eco1_final.tcl)
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds > $(ECO_BUILD)/logs/7_4_gds.log 2>&1
	touch $@

# the hand-off views of the ECO layout, written and checked as the base's are
.PHONY: eco-views

eco-views: $(ECO_STAMPS)/eco.done
	rm -rf $(ECO_BUILD)/views
	@mkdir -p $(ECO_BUILD)/logs
	RESULTS_DIR=$(ECO_BUILD) $(PNR) flow/views.tcl > $(ECO_BUILD)/logs/views.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/views.log; exit 1; }
	for corner in SS TT FF; do \
	  RESULTS_DIR=$(ECO_BUILD) CORNER=$$corner $(PNR) flow/views_timing.tcl > $(ECO_BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/views/$(DESIGN).gds
	$(PYTHON_EXE) flow/views_gds.py $(ECO_BUILD)/views/$(DESIGN).gds $(ECO_BUILD)/views_reference.txt
	RESULTS_DIR=$(ECO_BUILD) sta -no_init -no_splash -exit flow/views_check.tcl > $(ECO_BUILD)/logs/views_check.log 2>&1; status=$$?; \
	grep -E '^(views check|Error)' $(ECO_BUILD)/logs/views_check.log; \
	[ $$status -eq 0 ] && grep -q '^views check: every view passed' $(ECO_BUILD)/logs/views_check.log

# the ECO layout's picture, with the ECO's cells drawn apart
.PHONY: eco-pictures
eco-pictures: $(ECO_STAMPS)/eco.done
	HIGHLIGHT='ECO 1 cells=u_pool.eco1_,u_pool.unit_walk' $(PYTHON_EXE) flow/picture.py $(ECO_BUILD)/6_final.def \
	  doc/layout_eco1.png $(ECO_BUILD)/layout_eco1_clock.png
